// Share grant check

module prs_slice_grant (
    core_clk,
    rst_q,
    hold,
    group,
    share_match,
    share_invalid,
    req_share_rank,
    level,
    commit_count,
    rsp_grant_ok,
    inc_next,
    inc_q,
    share_free_event,
    share_invalid_event
);

// The sizing header holds more parameters than each module reads.
// verilator lint_off UNUSEDPARAM
`include "prs_config.vh"
// verilator lint_on UNUSEDPARAM

input  wire                        core_clk;
input  wire                        rst_q;
input  wire                        hold;
input  wire                        group;
input  wire [8*REGS_PER_SLICE-1:0] share_match;
input  wire [7:0]                  share_invalid;
input  wire [15:0]                 req_share_rank;
input  wire [3*REGS_PER_SLICE-1:0] level;
input  wire [4*REGS_PER_SLICE-1:0] commit_count;
output wire [7:0]                  rsp_grant_ok;
output wire [2*REGS_PER_SLICE-1:0] inc_next;
output reg  [2*REGS_PER_SLICE-1:0] inc_q;
output wire                        share_free_event;
output wire                        share_invalid_event;

wire [REGS_PER_SLICE-1:0] free;
wire [REGS_PER_SLICE-1:0] ok_rank0;
wire [REGS_PER_SLICE-1:0] ok_rank1;
wire [REGS_PER_SLICE-1:0] ok_rank2;
wire [REGS_PER_SLICE-1:0] shared;

genvar lane;
genvar r;
generate
    // Headroom per register, from flops only
    for (r = 0; r < REGS_PER_SLICE; r = r + 1) begin : g_reg
        wire [2:0] pending = level[3*r+2:3*r];
        wire [7:0] column;
        wire [7:0] column_rank0;
        wire [7:0] column_rank1;
        wire [7:0] column_rank2;
        wire       granted0;
        wire       granted1;
        wire       granted2;

        assign free[r] = ({1'b0, pending} > commit_count[4*r+3:4*r]);
        assign ok_rank0[r] = free[r] & (pending <= 3'd6);
        assign ok_rank1[r] = free[r] & (pending <= 3'd5);
        assign ok_rank2[r] = free[r] & (pending <= 3'd4);

        // Gather the lanes that share this register
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            wire [1:0] rank = req_share_rank[2*lane+1:2*lane];

            assign column[lane] = share_match[REGS_PER_SLICE*lane+r];
            assign column_rank0[lane] = column[lane] & (rank == 2'd0);
            assign column_rank1[lane] = column[lane] & (rank == 2'd1);
            assign column_rank2[lane] = column[lane] & (rank == 2'd2);
        end

        assign shared[r] = |column;

        // Count granted shares of a group
        assign granted0 = group & ok_rank0[r] & (|column_rank0);
        assign granted1 = group & ok_rank1[r] & (|column_rank1);
        assign granted2 = group & ok_rank2[r] & (|column_rank2);
        assign inc_next[2*r+1:2*r] = {1'b0, granted0} + {1'b0, granted1} + {1'b0, granted2};
    end

    // Grant per lane
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_grant
        wire [1:0]                rank = req_share_rank[2*lane+1:2*lane];
        wire [REGS_PER_SLICE-1:0] row = share_match[REGS_PER_SLICE*lane+REGS_PER_SLICE-1:REGS_PER_SLICE*lane];
        wire [REGS_PER_SLICE-1:0] ok_rank;

        assign ok_rank = ({REGS_PER_SLICE{rank == 2'd0}} & ok_rank0)
                       | ({REGS_PER_SLICE{rank == 2'd1}} & ok_rank1)
                       | ({REGS_PER_SLICE{rank == 2'd2}} & ok_rank2);
        // Leave the top's offer hold out of the grant path, as the top clears held grants itself
        assign rsp_grant_ok[lane] = ~hold & (|(row & ok_rank));
    end
endgenerate

// Register granted increments
always @(posedge core_clk) begin
    if (rst_q)
        inc_q <= {2*REGS_PER_SLICE{1'b0}};
    else
        inc_q <= inc_next;
end

// Flag shares of free registers and invalid IDs
assign share_free_event = group & (|(shared & ~free));
assign share_invalid_event = group & (|share_invalid);

endmodule
