// Bagpipe-PRS top level

module prs_top (
  input         core_clk,
  input         core_rst_n,
  input  [7:0]  rn_share_valid,
  input  [79:0] rn_share_preg,
  input  [7:0]  rn_alloc_valid,
  output [7:0]  gr_valid,
  output [7:0]  gr_ok,
  output [5:0]  gr_group,
  output        gr_hold,
  output [7:0]  al_valid,
  output [79:0] al_preg,
  input  [7:0]  cm_valid,
  input  [79:0] cm_preg,
  input         fl_valid,
  input  [5:0]  fl_group,
  input         rp_clk,
  input         rp_rst_n,
  input         rp_req,
  input         rp_write,
  // No register decodes address bits 1:0 or takes write data above bit 3.
  // verilator lint_off UNUSEDSIGNAL
  input  [15:0] rp_addr,
  input  [31:0] rp_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output        rp_ack,
  output [31:0] rp_rdata,
  input         scan_en,
  // The layout stitches every chain through the top's flip-flops, and chains
  // 0 to 15 on into the slices, whose scan inputs are held low here as they
  // are outside shift mode.
  // verilator lint_off UNUSEDSIGNAL
  input  [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [16:0] scan_out
);

  wire        core_reset_n;
  wire        rp_reset_n;
  wire        handshake_reset_n;
  wire [7:0]  share_valid;
  wire [7:0]  alloc_valid;
  wire [63:0] req_share_valid;
  wire [55:0] req_share_index;
  wire [15:0] req_share_rank;
  wire        req_group_valid;
  wire        offer_hold;
  wire        slice_group_valid;
  wire [63:0] req_commit_valid;
  wire [55:0] req_commit_index;
  wire        req_flush_valid;
  wire [5:0]  req_flush_group;
  wire [7:0]  req_offer_taken;
  wire [7:0]  req_probe_valid;
  wire [6:0]  req_probe_index;
  wire [63:0] rsp_grant_ok;
  wire [7:0]  rsp_offer_valid;
  wire [55:0] rsp_offer_index;
  wire [23:0] rsp_probe_count;
  wire [31:0] rsp_error;
  wire        hold;
  wire        access_request;
  wire        access_acknowledge;
  wire        access_write;
  wire [15:2] access_address;
  wire [3:0]  access_write_data;
  wire        access_done;
  wire [31:0] access_read_data;

  // The walk state and the head are taken from slice 0 alone.
  // verilator lint_off UNUSEDSIGNAL
  wire [7:0]  rsp_walk_busy;
  wire [47:0] rsp_log_head;
  // verilator lint_on UNUSEDSIGNAL

  // Synchronize the resets
  prs_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .ready       (1'b1),
    .reset_out_n (core_reset_n)
  );

  // Take the register-port reset into both halves of the handshake
  // The rp_clk side stops at the falling edge of rp_rst_n. The core_clk side enters two
  // core_clk edges after it, and leaves only once the rp_clk side has left its reset, so that
  // it never finds a request that the rp_clk side has not yet cleared.
  prs_reset_sync #(
    .ASSERT_AT_ONCE (1)
  ) u_rp_reset_sync (
    .clock       (rp_clk),
    .reset_in_n  (rp_rst_n),
    .ready       (1'b1),
    .reset_out_n (rp_reset_n)
  );

  prs_reset_sync u_handshake_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (rp_rst_n),
    .ready       (rp_reset_n),
    .reset_out_n (handshake_reset_n)
  );

  // Input registers and steering
  prs_top_steer u_steer (
    .core_clk         (core_clk),
    .reset_n          (core_reset_n),
    .rn_share_valid   (rn_share_valid),
    .rn_share_preg    (rn_share_preg),
    .rn_alloc_valid   (rn_alloc_valid),
    .cm_valid         (cm_valid),
    .cm_preg          (cm_preg),
    .fl_valid         (fl_valid),
    .fl_group         (fl_group),
    .share_valid      (share_valid),
    .alloc_valid      (alloc_valid),
    .req_share_valid  (req_share_valid),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (req_group_valid),
    .req_commit_valid (req_commit_valid),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group)
  );

  // Hold allocations that no slice can serve
  // The slices see the hold through their group flag in the same cycle, so that a
  // retried allocation takes no tag and no log entry.
  assign offer_hold = (|alloc_valid) & ~(|rsp_offer_valid);
  assign slice_group_valid = req_group_valid & ~offer_hold;

  // Grant register
  prs_top_grant u_grant (
    .core_clk     (core_clk),
    .reset_n      (core_reset_n),
    .share_valid  (share_valid),
    .flush_valid  (req_flush_valid),
    .walk_busy    (rsp_walk_busy[0]),
    .offer_hold   (offer_hold),
    .log_head     (rsp_log_head[5:0]),
    .rsp_grant_ok (rsp_grant_ok),
    .hold         (hold),
    .gr_valid     (gr_valid),
    .gr_ok        (gr_ok),
    .gr_group     (gr_group),
    .gr_hold      (gr_hold)
  );

  // Allocation register
  prs_top_alloc u_alloc (
    .core_clk        (core_clk),
    .reset_n         (core_reset_n),
    .alloc_valid     (alloc_valid),
    .hold            (hold),
    .rsp_offer_valid (rsp_offer_valid),
    .rsp_offer_index (rsp_offer_index),
    .al_valid        (al_valid),
    .al_preg         (al_preg),
    .req_offer_taken (req_offer_taken)
  );

  // Register map
  prs_top_regs u_regs (
    .core_clk           (core_clk),
    .reset_n            (core_reset_n),
    .hold               (hold),
    .walk_busy          (rsp_walk_busy[0]),
    .log_head           (rsp_log_head[5:0]),
    .group_valid        (req_group_valid),
    .flush_valid        (req_flush_valid),
    .rsp_probe_count    (rsp_probe_count),
    .rsp_error          (rsp_error),
    .access_request     (access_request),
    .access_acknowledge (access_acknowledge),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .req_probe_valid    (req_probe_valid),
    .req_probe_index    (req_probe_index)
  );

  // Register port
  prs_top_regport u_regport (
    .rp_clk             (rp_clk),
    .rp_reset_n         (rp_reset_n),
    .rp_req             (rp_req),
    .rp_write           (rp_write),
    .rp_addr            (rp_addr[15:2]),
    .rp_wdata           (rp_wdata[3:0]),
    .rp_ack             (rp_ack),
    .rp_rdata           (rp_rdata),
    .core_clk           (core_clk),
    .handshake_reset_n  (handshake_reset_n),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_request     (access_request),
    .access_acknowledge (access_acknowledge),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data)
  );

  // Slices
  prs_slice u_slice_0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[1:0]),
    .req_share_valid  (req_share_valid[7:0]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[0]),
    .req_commit_valid (req_commit_valid[7:0]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[0]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[7:0]),
    .rsp_offer_valid  (rsp_offer_valid[0]),
    .rsp_offer_index  (rsp_offer_index[6:0]),
    .rsp_walk_busy    (rsp_walk_busy[0]),
    .rsp_log_head     (rsp_log_head[5:0]),
    .rsp_probe_count  (rsp_probe_count[2:0]),
    .rsp_error        (rsp_error[3:0])
  );

  prs_slice u_slice_1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[3:2]),
    .req_share_valid  (req_share_valid[15:8]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[1]),
    .req_commit_valid (req_commit_valid[15:8]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[1]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[15:8]),
    .rsp_offer_valid  (rsp_offer_valid[1]),
    .rsp_offer_index  (rsp_offer_index[13:7]),
    .rsp_walk_busy    (rsp_walk_busy[1]),
    .rsp_log_head     (rsp_log_head[11:6]),
    .rsp_probe_count  (rsp_probe_count[5:3]),
    .rsp_error        (rsp_error[7:4])
  );

  prs_slice u_slice_2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[5:4]),
    .req_share_valid  (req_share_valid[23:16]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[2]),
    .req_commit_valid (req_commit_valid[23:16]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[2]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[23:16]),
    .rsp_offer_valid  (rsp_offer_valid[2]),
    .rsp_offer_index  (rsp_offer_index[20:14]),
    .rsp_walk_busy    (rsp_walk_busy[2]),
    .rsp_log_head     (rsp_log_head[17:12]),
    .rsp_probe_count  (rsp_probe_count[8:6]),
    .rsp_error        (rsp_error[11:8])
  );

  prs_slice u_slice_3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[7:6]),
    .req_share_valid  (req_share_valid[31:24]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[3]),
    .req_commit_valid (req_commit_valid[31:24]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[3]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[31:24]),
    .rsp_offer_valid  (rsp_offer_valid[3]),
    .rsp_offer_index  (rsp_offer_index[27:21]),
    .rsp_walk_busy    (rsp_walk_busy[3]),
    .rsp_log_head     (rsp_log_head[23:18]),
    .rsp_probe_count  (rsp_probe_count[11:9]),
    .rsp_error        (rsp_error[15:12])
  );

  prs_slice u_slice_4 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[9:8]),
    .req_share_valid  (req_share_valid[39:32]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[4]),
    .req_commit_valid (req_commit_valid[39:32]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[4]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[39:32]),
    .rsp_offer_valid  (rsp_offer_valid[4]),
    .rsp_offer_index  (rsp_offer_index[34:28]),
    .rsp_walk_busy    (rsp_walk_busy[4]),
    .rsp_log_head     (rsp_log_head[29:24]),
    .rsp_probe_count  (rsp_probe_count[14:12]),
    .rsp_error        (rsp_error[19:16])
  );

  prs_slice u_slice_5 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[11:10]),
    .req_share_valid  (req_share_valid[47:40]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[5]),
    .req_commit_valid (req_commit_valid[47:40]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[5]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[47:40]),
    .rsp_offer_valid  (rsp_offer_valid[5]),
    .rsp_offer_index  (rsp_offer_index[41:35]),
    .rsp_walk_busy    (rsp_walk_busy[5]),
    .rsp_log_head     (rsp_log_head[35:30]),
    .rsp_probe_count  (rsp_probe_count[17:15]),
    .rsp_error        (rsp_error[23:20])
  );

  prs_slice u_slice_6 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[13:12]),
    .req_share_valid  (req_share_valid[55:48]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[6]),
    .req_commit_valid (req_commit_valid[55:48]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[6]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[55:48]),
    .rsp_offer_valid  (rsp_offer_valid[6]),
    .rsp_offer_index  (rsp_offer_index[48:42]),
    .rsp_walk_busy    (rsp_walk_busy[6]),
    .rsp_log_head     (rsp_log_head[41:36]),
    .rsp_probe_count  (rsp_probe_count[20:18]),
    .rsp_error        (rsp_error[27:24])
  );

  prs_slice u_slice_7 (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out[15:14]),
    .req_share_valid  (req_share_valid[63:56]),
    .req_share_index  (req_share_index),
    .req_share_rank   (req_share_rank),
    .req_group_valid  (slice_group_valid),
    .req_offer_taken  (req_offer_taken[7]),
    .req_commit_valid (req_commit_valid[63:56]),
    .req_commit_index (req_commit_index),
    .req_flush_valid  (req_flush_valid),
    .req_flush_group  (req_flush_group),
    .req_probe_valid  (req_probe_valid[7]),
    .req_probe_index  (req_probe_index),
    .rsp_grant_ok     (rsp_grant_ok[63:56]),
    .rsp_offer_valid  (rsp_offer_valid[7]),
    .rsp_offer_index  (rsp_offer_index[55:49]),
    .rsp_walk_busy    (rsp_walk_busy[7]),
    .rsp_log_head     (rsp_log_head[47:42]),
    .rsp_probe_count  (rsp_probe_count[23:21]),
    .rsp_error        (rsp_error[31:28])
  );

  // Tie off chain 16
  assign scan_out[16] = 1'b0;

endmodule
