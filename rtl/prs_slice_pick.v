// Free register picker

module prs_slice_pick (
    core_clk,
    rst_q,
    level,
    req_group_valid,
    req_offer_taken,
    rsp_offer_valid,
    rsp_offer_index,
    take
);

// The sizing header holds more parameters than each module reads.
// verilator lint_off UNUSEDPARAM
`include "prs_config.vh"
// verilator lint_on UNUSEDPARAM

localparam integer SECTIONS = REGS_PER_SLICE / 8;

input  wire                        core_clk;
input  wire                        rst_q;
input  wire [3*REGS_PER_SLICE-1:0] level;
input  wire                        req_group_valid;
input  wire                        req_offer_taken;
output reg                         rsp_offer_valid;
output reg  [6:0]                  rsp_offer_index;
output wire [REGS_PER_SLICE-1:0]   take;

reg                       prev_valid_q;
reg  [6:0]                prev_index_q;
wire [REGS_PER_SLICE-1:0] eligible;
wire [SECTIONS-1:0]       section_any;
wire [SECTIONS-1:0]       section_first;
wire [7*SECTIONS-1:0]     index_bits;
wire                      pick_valid;
wire [6:0]                pick_index;
wire                      keep_offer;

// Leave out registers with pending updates and the two latest offers
genvar r;
genvar s;
genvar b;
generate
    for (r = 0; r < REGS_PER_SLICE; r = r + 1) begin : g_reg
        wire offered = rsp_offer_valid & (rsp_offer_index == r);
        wire previous = prev_valid_q & (prev_index_q == r);

        assign eligible[r] = (level[3*r+2:3*r] == 3'd0) & ~offered & ~previous;
        assign take[r] = req_offer_taken & previous;
    end

    // Find the lowest eligible register in each section of eight
    for (s = 0; s < SECTIONS; s = s + 1) begin : g_section
        localparam [3:0] SECTION = s;
        wire [7:0] candidates = eligible[8*s+7:8*s];
        wire [2:0] lowest;
        wire [6:0] index;

        assign section_any[s] = |candidates;
        assign lowest = candidates[0] ? 3'd0 :
                        candidates[1] ? 3'd1 :
                        candidates[2] ? 3'd2 :
                        candidates[3] ? 3'd3 :
                        candidates[4] ? 3'd4 :
                        candidates[5] ? 3'd5 :
                        candidates[6] ? 3'd6 : 3'd7;

        // Keep only the lowest section that has one
        if (s == 0) begin : g_first
            assign section_first[s] = section_any[s];
        end else begin : g_later
            assign section_first[s] = section_any[s] & ~(|section_any[s-1:0]);
        end

        assign index = {7{section_first[s]}} & {SECTION, lowest};

        for (b = 0; b < 7; b = b + 1) begin : g_bit
            assign index_bits[SECTIONS*b+s] = index[b];
        end
    end

    for (b = 0; b < 7; b = b + 1) begin : g_index
        assign pick_index[b] = |index_bits[SECTIONS*b+SECTIONS-1:SECTIONS*b];
    end
endgenerate

assign pick_valid = |section_any;

// Keep an untaken offer when nothing else is eligible
// An offer can be taken only in a cycle in which the top passes a group, and an offered register
// stays at level 0 until it is taken, because shares of a free register are refused. Without a
// group the offer is therefore still free, and a lone free register stays on offer in every cycle.
assign keep_offer = rsp_offer_valid & ~req_group_valid;

// Load the offer and remember the previous one
// An invalid offer keeps the index of a valid one for a cycle, so that the late group flag reaches
// the valid bit alone.
always @(posedge core_clk) begin
    if (rst_q) begin
        rsp_offer_valid <= 1'b0;
        rsp_offer_index <= 7'd0;
        prev_valid_q <= 1'b0;
        prev_index_q <= 7'd0;
    end else begin
        rsp_offer_valid <= pick_valid | keep_offer;
        rsp_offer_index <= pick_valid ? pick_index : {7{rsp_offer_valid}} & rsp_offer_index;
        prev_valid_q <= rsp_offer_valid;
        prev_index_q <= rsp_offer_index;
    end
end

endmodule
