// Reset synchronizer

module prs_reset_sync #(
  parameter ASSERT_AT_ONCE = 0
) (
  input  clock,
  input  reset_in_n,
  input  ready,
  output reset_out_n
);

  reg stage_q;
  reg sync_q;
  reg assert_q;
  reg reset_q;

  // Clear at once, release on the second edge after ready is high
  always @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      stage_q <= ready;
      sync_q <= stage_q;
    end
  end

  // Pass both edges through two more stages
  // By default they are plain, because registers that the reset does not clear must not see
  // its assertion at different times. With ASSERT_AT_ONCE they clear with the first two, for a
  // domain whose logic must stop at the reset's falling edge.
  generate
    if (ASSERT_AT_ONCE) begin : g_at_once
      always @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
          assert_q <= 1'b0;
          reset_q <= 1'b0;
        end else begin
          assert_q <= sync_q;
          reset_q <= assert_q;
        end
      end
    end else begin : g_plain
      always @(posedge clock) begin
        assert_q <= sync_q;
        reset_q <= assert_q;
      end
    end
  endgenerate

  assign reset_out_n = reset_q;

endmodule
