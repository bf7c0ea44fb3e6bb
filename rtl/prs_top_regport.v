// Register port

module prs_top_regport (
  input             rp_clk,
  input             rp_reset_n,
  input             rp_req,
  input             rp_write,
  input      [15:2] rp_addr,
  input      [3:0]  rp_wdata,
  output            rp_ack,
  output reg [31:0] rp_rdata,
  input             core_clk,
  input             handshake_reset_n,
  input             access_done,
  input      [31:0] access_read_data,
  output            access_request,
  output reg        access_acknowledge,
  output reg        access_write,
  output reg [15:2] access_address,
  output reg [3:0]  access_write_data
);

  reg        request_q;
  reg        acknowledge_q;
  reg [31:0] read_data_q;
  wire       acknowledge_seen;

  // Accept a request only when both sides are idle
  wire accept = rp_req & ~request_q & ~acknowledge_q & ~acknowledge_seen;

  // Capture the request
  always @(posedge rp_clk) begin
    if (!rp_reset_n) begin
      request_q <= 1'b0;
    end else if (accept) begin
      request_q <= 1'b1;
    end else if (acknowledge_seen) begin
      request_q <= 1'b0;
    end
  end

  // Capture the request fields
  // The fields cross without synchronizers, so they change only when a request is accepted and
  // have no reset. The core side can still start an abandoned access in the two core_clk edges
  // before rp_rst_n reaches it, and it must then find the fields of that access.
  always @(posedge rp_clk) begin
    if (rp_reset_n && accept) begin
      access_write <= rp_write;
      access_address <= rp_addr;
      access_write_data <= rp_wdata;
    end
  end

  // Pass the request to the core side
  prs_sync u_request_sync (
    .clock    (core_clk),
    .reset_n  (handshake_reset_n),
    .data_in  (request_q),
    .data_out (access_request)
  );

  // Acknowledge and hold the read data until the request falls
  always @(posedge core_clk) begin
    if (!handshake_reset_n) begin
      access_acknowledge <= 1'b0;
      read_data_q <= 32'd0;
    end else if (access_acknowledge) begin
      access_acknowledge <= access_request;
    end else if (access_done && access_request) begin
      access_acknowledge <= 1'b1;
      read_data_q <= access_read_data;
    end
  end

  // Return the acknowledge to the rp_clk side
  prs_sync u_acknowledge_sync (
    .clock    (rp_clk),
    .reset_n  (rp_reset_n),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Answer the requester
  always @(posedge rp_clk) begin
    if (!rp_reset_n) begin
      acknowledge_q <= 1'b0;
      rp_rdata <= 32'd0;
    end else if (acknowledge_q) begin
      acknowledge_q <= rp_req;
    end else if (request_q && acknowledge_seen) begin
      acknowledge_q <= 1'b1;
      rp_rdata <= read_data_q;
    end
  end

  // Drop the acknowledge at the reset's falling edge
  // rp_reset_n clears without a clock, so rp_ack falls with rp_rst_n and stays low until the
  // rp_clk side leaves its reset.
  assign rp_ack = acknowledge_q & rp_reset_n;

endmodule
