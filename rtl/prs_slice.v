// Bagpipe-PRS slice

module prs_slice (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_en,
    // Scan inputs reach the chains only when the layout flow stitches them.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [1:0]  scan_out,
    input  wire [7:0]  req_share_valid,
    input  wire [55:0] req_share_index,
    input  wire [15:0] req_share_rank,
    input  wire        req_group_valid,
    input  wire        req_offer_taken,
    input  wire [7:0]  req_commit_valid,
    input  wire [55:0] req_commit_index,
    input  wire        req_flush_valid,
    input  wire [5:0]  req_flush_group,
    input  wire        req_probe_valid,
    input  wire [6:0]  req_probe_index,
    output wire [7:0]  rsp_grant_ok,
    output wire        rsp_offer_valid,
    output wire [6:0]  rsp_offer_index,
    output wire        rsp_walk_busy,
    output wire [5:0]  rsp_log_head,
    output wire [2:0]  rsp_probe_count,
    output wire [3:0]  rsp_error
);

// The sizing header holds more parameters than each module reads.
// verilator lint_off UNUSEDPARAM
`include "prs_config.vh"
// verilator lint_on UNUSEDPARAM

reg                         rst_q;
reg  [3:0]                  error_q;
wire                        hold;
wire                        group;
wire [8*REGS_PER_SLICE-1:0] share_match;
wire [7:0]                  share_invalid;
wire [4*REGS_PER_SLICE-1:0] commit_count;
wire                        commit_invalid;
wire [3*REGS_PER_SLICE-1:0] level;
wire [2*REGS_PER_SLICE-1:0] inc_next;
wire [2*REGS_PER_SLICE-1:0] inc_q;
wire [REGS_PER_SLICE-1:0]   take;
wire                        share_free_event;
wire                        share_invalid_event;
wire                        commit_free_event;
wire                        busy;
wire                        read_enable;
wire [5:0]                  read_address;
wire                        read_valid;
wire                        decrement_valid;
wire [LOG_WIDTH-1:0]        log_data;

// Register the reset once more
always @(posedge core_clk) begin
    rst_q <= ~core_rst_n;
end

// Hold renames during a flush, a walk or reset
assign rsp_walk_busy = busy | rst_q;
assign hold = req_flush_valid | rsp_walk_busy;
assign group = req_group_valid & ~hold;

prs_slice_decode u_decode (
    .core_clk         (core_clk),
    .rst_q            (rst_q),
    .req_share_valid  (req_share_valid),
    .req_share_index  (req_share_index),
    .req_commit_valid (req_commit_valid),
    .req_commit_index (req_commit_index),
    .share_match      (share_match),
    .share_invalid    (share_invalid),
    .commit_count     (commit_count),
    .commit_invalid   (commit_invalid)
);

prs_slice_grant u_grant (
    .core_clk            (core_clk),
    .rst_q               (rst_q),
    .hold                (hold),
    .group               (group),
    .share_match         (share_match),
    .share_invalid       (share_invalid),
    .req_share_rank      (req_share_rank),
    .level               (level),
    .commit_count        (commit_count),
    .rsp_grant_ok        (rsp_grant_ok),
    .inc_next            (inc_next),
    .inc_q               (inc_q),
    .share_free_event    (share_free_event),
    .share_invalid_event (share_invalid_event)
);

prs_slice_update u_update (
    .core_clk          (core_clk),
    .rst_q             (rst_q),
    .inc_next          (inc_next),
    .inc_q             (inc_q),
    .take              (take),
    .decrement_valid   (decrement_valid),
    .log_data          (log_data),
    .commit_count      (commit_count),
    .req_probe_valid   (req_probe_valid),
    .req_probe_index   (req_probe_index),
    .level             (level),
    .commit_free_event (commit_free_event),
    .probe_count       (rsp_probe_count)
);

prs_slice_pick u_pick (
    .core_clk        (core_clk),
    .rst_q           (rst_q),
    .level           (level),
    .req_group_valid (req_group_valid),
    .req_offer_taken (req_offer_taken),
    .rsp_offer_valid (rsp_offer_valid),
    .rsp_offer_index (rsp_offer_index),
    .take            (take)
);

prs_slice_log u_log (
    .core_clk     (core_clk),
    .rst_q        (rst_q),
    .scan_en      (scan_en),
    .group        (group),
    .head         (rsp_log_head),
    .inc_q        (inc_q),
    .take         (take),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_valid   (read_valid),
    .log_data     (log_data)
);

prs_slice_walk u_walk (
    .core_clk        (core_clk),
    .rst_q           (rst_q),
    .group           (group),
    .flush_valid     (req_flush_valid),
    .flush_group     (req_flush_group),
    .head            (rsp_log_head),
    .busy            (busy),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .decrement_valid (decrement_valid)
);

// Register error events
always @(posedge core_clk) begin
    if (rst_q)
        error_q <= 4'd0;
    else
        error_q <= {commit_invalid, commit_free_event, share_invalid_event, share_free_event};
end

assign rsp_error = error_q;
assign scan_out = 2'b00;

endmodule
