// Grant collection

module prs_top_grant (
  input             core_clk,
  input             reset_n,
  input      [7:0]  share_valid,
  input             flush_valid,
  input             walk_busy,
  input             offer_hold,
  input      [5:0]  log_head,
  input      [63:0] rsp_grant_ok,
  output            hold,
  output reg [7:0]  gr_valid,
  output reg [7:0]  gr_ok,
  output reg [5:0]  gr_group,
  output reg        gr_hold
);

  (* keep *) wire [7:0] grant_west;
  wire [7:0] grant_east;
  wire [7:0] grant_any;

  // Hold the flush cycle, every walk, and allocations with no offer anywhere
  assign hold = flush_valid | walk_busy | offer_hold;

  // Merge the slices' grants
  // Slices 0, 1, 5 and 6 lie west of the hub and are merged first, so that
  // one net a lane crosses the spine cut on the west side. The west merge is
  // kept as a net, because synthesis otherwise regroups the OR across sides.
  assign grant_west = rsp_grant_ok[7:0] | rsp_grant_ok[15:8] | rsp_grant_ok[47:40] | rsp_grant_ok[55:48];
  assign grant_east = rsp_grant_ok[23:16] | rsp_grant_ok[31:24] | rsp_grant_ok[39:32] | rsp_grant_ok[63:56];
  assign grant_any = grant_west | grant_east;

  // Register the answer
  always @(posedge core_clk) begin
    if (!reset_n) begin
      gr_valid <= 8'd0;
      gr_ok <= 8'd0;
      gr_group <= 6'd0;
      gr_hold <= 1'b1;
    end else begin
      gr_valid <= share_valid;
      gr_ok <= hold ? 8'd0 : grant_any;
      gr_group <= log_head;
      gr_hold <= hold;
    end
  end

endmodule
