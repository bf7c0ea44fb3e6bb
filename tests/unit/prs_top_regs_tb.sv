// Unit test of the top's register block: when a write to ERROR or CONTROL takes effect against
// error events and counted groups in the cycles around it.
//
// The bench plays the core side of the register-port handshake at the block's ports and holds the
// address on the register, so that the block's read data shows the register at every edge. It first
// finds, from the read data alone, the edge at which a write clears the register and how many edges
// an error event takes to reach ERROR, and then places events and groups relative to that edge:
//   * an event that reaches ERROR at the clear's edge keeps its bit set (Bagpipe-PRS interface,
//     Registers), whether the bit was set before or not;
//   * an event that reaches ERROR after that edge keeps its bit set until the next clear, and one that
//     reaches it an edge before is cleared with the rest;
//   * after a clear of GROUPS and FLUSHES, each later edge that samples a group or a flush adds one.
// Prints UNIT PASS or UNIT FAIL and stops with $error on a miss.

`timescale 1ns/1ps

module prs_top_regs_tb;

  localparam logic [15:2] ERROR_WORD = 14'h0001;
  localparam logic [15:2] GROUPS_WORD = 14'h0002;
  localparam logic [15:2] FLUSHES_WORD = 14'h0003;
  localparam logic [15:2] CONTROL_WORD = 14'h0004;

  logic        core_clk = 0;
  logic        reset_n = 0;
  logic        hold = 0;
  logic        walk_busy = 0;
  logic [5:0]  log_head = 0;
  logic        group_valid = 0;
  logic        flush_valid = 0;
  logic [23:0] rsp_probe_count = 0;
  logic [31:0] rsp_error = 0;
  logic        access_request = 0;
  logic        access_acknowledge = 0;   // driven below as the register port drives it
  logic        access_write = 0;
  logic [15:2] access_address = 0;
  logic [3:0]  access_write_data = 0;
  wire         access_done;
  wire  [31:0] access_read_data;
  wire  [7:0]  req_probe_valid;
  wire  [6:0]  req_probe_index;

  prs_top_regs dut (.*);

  always #0.588 core_clk = ~core_clk;

  int misses = 0;
  int edges = 0;
  always @(posedge core_clk) edges++;

  function automatic void miss(string text);
    misses++;
    $display("unit: FAIL %s", text);
  endfunction

  // Inputs change half a cycle before the edge that samples them
  task automatic step(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_block();
    reset_n = 0;
    rsp_error = 0;
    group_valid = 0;
    flush_valid = 0;
    access_request = 0;
    step(4);
    reset_n = 1;
    step(2);
  endtask

  // Raise a request at the next edge, and answer access_done as the core side of the handshake does
  task automatic request(logic write, logic [15:2] word, logic [3:0] data);
    access_write = write;
    access_address = word;
    access_write_data = data;
    access_request = 1;
  endtask

  // The core side's acknowledge, as the register port raises it: at the edge after access_done while
  // the request is high, and down again at the edge after the request falls
  always @(posedge core_clk) begin
    if (!reset_n && !access_request)
      access_acknowledge <= 0;
    else if (access_acknowledge)
      access_acknowledge <= access_request;
    else if (access_done && access_request)
      access_acknowledge <= 1;
  end

  task automatic finish_access();
    int waited = 0;
    while (!access_acknowledge) begin
      step();
      if (++waited > 20) begin
        miss("no acknowledge within 20 edges");
        break;
      end
    end
    access_request = 0;
    step(3);
  endtask

  // Present an error event for one cycle
  task automatic event_pulse(int bit_index);
    rsp_error[bit_index] = 1;
    step();
    rsp_error[bit_index] = 0;
  endtask

  function automatic logic error_bit(int bit_index);
    return access_read_data[bit_index];
  endfunction

  int event_edges;
  int clear_edges;

  // Edges from presenting an event until its bit shows in ERROR
  task automatic measure_event();
    int start;
    reset_block();
    request(0, ERROR_WORD, 0);
    access_request = 0;
    rsp_error[0] = 1;
    start = edges;
    step();
    rsp_error[0] = 0;
    while (!error_bit(0) && edges - start < 10) step();
    event_edges = edges - start;
    $display("unit: edges from an error event to its bit in ERROR: %0d", event_edges);
    if (!error_bit(0)) miss("an event never reached ERROR");
  endtask

  // Edges from raising a write to ERROR until the set bit it clears shows 0
  task automatic measure_clear();
    int start;
    reset_block();
    access_address = ERROR_WORD;
    event_pulse(0);
    step(4);
    if (!error_bit(0)) miss("bit 0 of ERROR was not set before the clear");
    request(1, ERROR_WORD, 4'h1);
    start = edges;
    step();
    while (error_bit(0) && edges - start < 10) step();
    clear_edges = edges - start;
    $display("unit: edges from a write request to the clear of ERROR: %0d", clear_edges);
    if (error_bit(0)) miss("a write to ERROR never cleared bit 0");
    finish_access();
  endtask

  // An event that reaches ERROR `offset` edges after the clear's edge (negative: before it), with the
  // bit set or not before the event. Bits 1 to 3 take no event and are cleared with bit 0.
  task automatic clear_against_event(int offset, logic set_before);
    int lead = event_edges - clear_edges - offset;   // edges from the event to the request
    logic expected = offset >= 0;
    reset_block();
    access_address = ERROR_WORD;
    if (set_before) begin
      rsp_error[31:28] = 4'hF;
      step();
      rsp_error = 0;
      step(4);
    end
    // Present the event and raise the request in the order and distance that put them `offset` apart
    for (int cycle = 0; cycle <= (lead < 0 ? -lead : lead); cycle++) begin
      rsp_error[0] = cycle == (lead < 0 ? -lead : 0);
      if (cycle == (lead > 0 ? lead : 0)) request(1, ERROR_WORD, 4'hF);
      step();
    end
    rsp_error[0] = 0;
    finish_access();
    step(4);
    if (error_bit(0) !== expected)
      miss($sformatf("event %0d edges %s the clear (bit %s before): ERROR[0] is %b, expected %b",
                     offset < 0 ? -offset : offset, offset < 0 ? "before" : "after or at",
                     set_before ? "set" : "clear", error_bit(0), expected));
    if (access_read_data[3:1] !== 3'b000)
      miss($sformatf("ERROR[3:1] is %b after a clear with no new event", access_read_data[3:1]));
  endtask

  // Groups or flushes at every edge across a clear of the counters
  task automatic clear_against_counting(logic [15:2] word);
    logic [31:0] previous;
    int counted = 0;
    int zero_edge = -1;
    reset_block();
    access_address = word;
    if (word == GROUPS_WORD) group_valid = 1; else flush_valid = 1;
    step(8);
    if (access_read_data < 5) miss($sformatf("counter at %0d after eight edges of traffic", access_read_data));
    request(1, CONTROL_WORD, 4'h1);
    // The address stays on the counter, as the write's fields reach only the write decode
    access_address = CONTROL_WORD;
    for (int i = 0; i < 30; i++) begin
      access_address = word;
      #0.01;
      previous = access_read_data;
      access_address = CONTROL_WORD;
      step();
      access_address = word;
      #0.01;
      if (zero_edge < 0 && access_read_data < previous) begin
        zero_edge = i;
        if (access_read_data !== 0) miss($sformatf("counter fell to %0d at the clear, not 0", access_read_data));
      end else if (zero_edge >= 0 && access_read_data !== previous + 1) begin
        miss($sformatf("%s counter went from %0d to %0d at edge %0d after the clear, with traffic at every edge",
                       word == GROUPS_WORD ? "GROUPS" : "FLUSHES", previous, access_read_data, i - zero_edge));
        break;
      end
      access_address = CONTROL_WORD;
      if (access_done) break;
    end
    access_address = CONTROL_WORD;
    if (zero_edge < 0) miss("the counter was never cleared");
    finish_access();
    group_valid = 0;
    flush_valid = 0;
  endtask

  initial begin
    measure_event();
    measure_clear();
    if (event_edges < 1 || clear_edges < 1) miss("no timing was measured");
    for (int offset = -2; offset <= 5; offset++) begin
      clear_against_event(offset, 0);
      clear_against_event(offset, 1);
    end
    clear_against_counting(GROUPS_WORD);
    clear_against_counting(FLUSHES_WORD);
    if (misses == 0) $display("UNIT PASS");
    else begin
      $display("UNIT FAIL, %0d misses", misses);
      $error("unit test failed");
    end
    $finish;
  end

  initial begin
    #5000;
    $display("UNIT FAIL, time-out");
    $error("unit test timed out");
    $finish;
  end

endmodule
