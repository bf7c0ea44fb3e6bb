// Reset synchronizer

module prs_reset_sync (
  input  clock,
  input  reset_in_n,
  output reset_out_n
);

  reg stage_q;
  reg sync_q;
  reg assert_q;
  reg reset_q;

  // Clear at once, release on the second edge
  always @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      sync_q <= stage_q;
    end
  end

  // Pass both edges through two plain stages
  // The synchronizer clears asynchronously, and registers that the reset does not
  // clear must not see that edge at different times.
  always @(posedge clock) begin
    assert_q <= sync_q;
    reset_q <= assert_q;
  end

  assign reset_out_n = reset_q;

endmodule
