// Log macro clock edges

`timescale 1ns/1ps

module gate_edges_tb;

// The sizing header holds more parameters than the bench reads.
// verilator lint_off UNUSEDPARAM
`include "prs_config.vh"
// verilator lint_on UNUSEDPARAM

  localparam real CORE_PERIOD = 1.176;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam int MAX_REPORTS = 12;
  localparam int MAX_EDGES = 20000;
  localparam int NEVER = -1000;

  real period = CORE_PERIOD;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic group_valid = 1'b0;
  logic flush_valid = 1'b0;
  logic [5:0] flush_group = 6'd0;

  // verilator lint_off UNUSEDSIGNAL
  wire [1:0] scan_out;
  wire [7:0] grant_ok;
  wire offer_valid;
  wire [6:0] offer_index;
  wire walk_busy;
  wire [5:0] log_head;
  wire [2:0] probe_count;
  wire [3:0] error_events;
  // verilator lint_on UNUSEDSIGNAL

  prs_slice dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .req_share_valid  (8'd0),
    .req_share_index  (56'd0),
    .req_share_rank   (16'd0),
    .req_group_valid  (group_valid),
    .req_offer_taken  (1'b0),
    .req_commit_valid (8'd0),
    .req_commit_index (56'd0),
    .req_flush_valid  (flush_valid),
    .req_flush_group  (flush_group),
    .req_probe_valid  (1'b0),
    .req_probe_index  (7'd0),
    .rsp_grant_ok     (grant_ok),
    .rsp_offer_valid  (offer_valid),
    .rsp_offer_index  (offer_index),
    .rsp_walk_busy    (walk_busy),
    .rsp_log_head     (log_head),
    .rsp_probe_count  (probe_count),
    .rsp_error        (error_events)
  );

  always #(period / 2.0) core_clk = ~core_clk;

  // Rising edges at every macro clock pin
  bind fakeregfile_64x64 gate_edge_counter u_edge_counter (
    .read_clock  (rclk),
    .write_clock (wclk)
  );

  wire [31:0] read_edges [LOG_MACROS];
  wire [31:0] write_edges [LOG_MACROS];

  for (genvar m = 0; m < LOG_MACROS; m++) begin : g_count
    assign read_edges[m] = dut.u_log.g_macro[m].u_ram.u_macro.u_edge_counter.read_edges;
    assign write_edges[m] = dut.u_log.g_macro[m].u_ram.u_macro.u_edge_counter.write_edges;
  end

  // Expected log accesses, from the walk and group rules of each revision
  string    case_name;
  bit       eco = 1'b0;
  int       edge_number = 0;
  bit [5:0] head = 6'd0;
  bit [5:0] walk_from = 6'd0;
  int       reads_left = 0;
  int       last_read = NEVER;
  int       first_read = NEVER;
  int       write_edge = NEVER;
  int       last_logged = NEVER;
  bit       entry_valid = 1'b0;
  bit [5:0] entry_group = 6'd0;
  bit       registered_valid = 1'b0;
  bit [5:0] registered_group = 6'd0;
  bit       reset_q = 1'b0;
  bit       leaving_reset = 1'b0;
  int       resets = 0;
  bit       checking = 1'b0;
  bit       expect_read = 1'b0;
  bit       expect_write = 1'b0;

  // Totals of the case
  int groups_logged = 0;
  int walks_started = 0;
  int walks_extended = 0;
  int flushes_dropped = 0;
  int reads_functional = 0;
  int writes_functional = 0;
  int scan_cycles = 0;
  int edges_checked = 0;
  int mismatches = 0;
  int requirement_failures = 0;
  int read_expected_total = 0;
  int write_expected_total = 0;
  int read_seen_total [LOG_MACROS];
  int write_seen_total [LOG_MACROS];
  int read_mark [LOG_MACROS];
  int write_mark [LOG_MACROS];

  function automatic bit [5:0] distance(bit [5:0] from, bit [5:0] to);
    return from - to;
  endfunction

  // A walk runs from its start up to the edge of its last decrement
  function automatic int last_decrement();
    if (reads_left > 0)
      return edge_number + reads_left + 2;
    return last_read + 2;
  endfunction

  function automatic bit walk_running(int at_edge);
    return reads_left > 0 || at_edge <= last_read + 2;
  endfunction

  function automatic bit quiet();
    return !walk_running(edge_number + 1) && !entry_valid && !registered_valid && !reset_q && !leaving_reset;
  endfunction

  // Undo a flush's groups, or drop it when its target is already undone
  function automatic int undo_count(bit [5:0] target);
    bit [5:0] d = distance(walk_from, target);
    bit [5:0] m = distance(walk_from, head);
    if (d == 0 || d <= m)
      return 0;
    return int'(6'(d - m));
  endfunction

  // Start a walk, extend a running one, or drop a flush whose target is already undone
  function automatic void take_flush(bit [5:0] target, bit running);
    int groups = undo_count(target);
    if (groups == 0) begin
      flushes_dropped = flushes_dropped + 1;
      return;
    end
    if (running)
      walks_extended = walks_extended + 1;
    else
      walks_started = walks_started + 1;
    head = target;
    reads_left = reads_left + groups;
  endfunction

  // Keep the older of two flushes met during a walk (base revision)
  function automatic void keep_flush(bit [5:0] target);
    if (undo_count(target) == 0) begin
      flushes_dropped = flushes_dropped + 1;
      return;
    end
    if (!entry_valid || distance(walk_from, target) > distance(walk_from, entry_group)) begin
      entry_valid = 1'b1;
      entry_group = target;
    end
  endfunction

  function automatic void clear_state();
    head = 6'd0;
    walk_from = 6'd0;
    reads_left = 0;
    last_read = NEVER;
    write_edge = NEVER;
    entry_valid = 1'b0;
    registered_valid = 1'b0;
  endfunction

  // Step the model through one edge with the inputs that the slice samples there
  function automatic void model_edge(bit group, bit flush, bit [5:0] target, bit scan, bit reset_n);
    bit read_now = 1'b0;
    bit write_now = 1'b0;
    bit running;
    bit hold;

    edge_number = edge_number + 1;
    running = walk_running(edge_number);

    // Accesses at this edge
    if (reads_left > 0) begin
      read_now = 1'b1;
      reads_left = reads_left - 1;
      last_read = edge_number;
      if (first_read == NEVER)
        first_read = edge_number;
    end
    write_now = (write_edge == edge_number);
    expect_read = read_now | scan;
    expect_write = write_now | scan;

    if (checking) begin
      if (scan)
        scan_cycles = scan_cycles + 1;
      else begin
        reads_functional = reads_functional + int'(read_now);
        writes_functional = writes_functional + int'(write_now);
      end
    end

    // Reset, then flushes and groups
    if (reset_q) begin
      clear_state();
      leaving_reset = 1'b1;
      resets = resets + 1;
    end else begin
      hold = flush | running | leaving_reset | (eco & registered_valid);
      if (eco) begin
        if (registered_valid)
          take_flush(registered_group, running);
        registered_valid = flush;
        registered_group = target;
      end else begin
        if (flush && running)
          keep_flush(target);
        else if (flush)
          take_flush(target, 1'b0);
        if (running && reads_left == 0 && edge_number == last_read + 2 && entry_valid) begin
          entry_valid = 1'b0;
          take_flush(entry_group, 1'b1);
        end
      end
      if (group && !hold) begin
        write_edge = edge_number + 1;
        last_logged = edge_number;
        if (walk_from == head)
          walk_from = walk_from + 6'd1;
        head = head + 6'd1;
        groups_logged = groups_logged + 1;
      end
      leaving_reset = 1'b0;
    end
    reset_q = !reset_n;
  endfunction

  always @(posedge core_clk) begin
    model_edge(group_valid, flush_valid, flush_group, scan_en, core_rst_n);
  end

  // Compare the edges of the last cycle with the model
  always @(negedge core_clk) begin
    for (int m = 0; m < LOG_MACROS; m++) begin
      int read_seen;
      int write_seen;
      read_seen = int'(read_edges[m]) - read_mark[m];
      write_seen = int'(write_edges[m]) - write_mark[m];
      read_mark[m] = int'(read_edges[m]);
      write_mark[m] = int'(write_edges[m]);
      if (checking) begin
        read_seen_total[m] = read_seen_total[m] + read_seen;
        write_seen_total[m] = write_seen_total[m] + write_seen;
        if (read_seen != int'(expect_read))
          report_edge(m, "rclk", int'(expect_read), read_seen);
        if (write_seen != int'(expect_write))
          report_edge(m, "wclk", int'(expect_write), write_seen);
      end
    end
    if (checking) begin
      edges_checked = edges_checked + 1;
      read_expected_total = read_expected_total + int'(expect_read);
      write_expected_total = write_expected_total + int'(expect_write);
    end
    if (resets > 0)
      checking = 1'b1;
    if (edge_number > MAX_EDGES) begin
      $display("GATE_EDGES FAIL %s: time-out after %0d edges", case_name, edge_number);
      $finish;
    end
  end

  function automatic void report_edge(int macro, string pin, int expected, int seen);
    mismatches = mismatches + 1;
    if (mismatches <= MAX_REPORTS)
      $display("  edge %0d: u_log.g_macro[%0d].u_ram.u_macro %s, expected %0d, seen %0d", edge_number, macro, pin,
               expected, seen);
  endfunction

  function automatic void require(string what, int got, int want);
    if (got == want)
      return;
    requirement_failures = requirement_failures + 1;
    $display("  %s: expected %0d, got %0d", what, want, got);
  endfunction

  // Stimulus
  bit request_clear = 1'b1;

  // Present one cycle of requests, sampled at the next edge
  // The top's registers that drive these ports are cleared in every cycle after one with core_rst_n low, so the
  // bench clears the lanes there too.
  task automatic present(bit group, bit flushing = 1'b0, bit [5:0] target = 6'd0);
    group_valid = group & ~request_clear;
    flush_valid = flushing & ~request_clear;
    flush_group = (flushing & ~request_clear) ? target : 6'd0;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    request_clear = !core_rst_n;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) present(1'b0);
  endtask

  task automatic flush(bit [5:0] target);
    $display("gate_edges: edge %0d, flush to group %0d, head %0d, walk_from %0d", edge_number + 1, target, head,
             walk_from);
    present(1'b0, 1'b1, target);
  endtask

  // Hold core_rst_n low and return in the first cycle after reset, where a flush is taken and a group held
  task automatic reset_slice(int cycles);
    $display("gate_edges: edge %0d, core reset for %0d cycles", edge_number + 1, cycles);
    core_rst_n = 1'b0;
    idle(cycles);
    core_rst_n = 1'b1;
    idle(1);
  endtask

  // Present groups until the slice has logged the given number
  task automatic log_groups(int count);
    int target = groups_logged + count;
    int cycles = 0;
    while (groups_logged < target) begin
      present(1'b1);
      cycles++;
      if (cycles > 200) begin
        require("groups logged", groups_logged, target);
        return;
      end
    end
  endtask

  task automatic settle();
    int cycles = 0;
    while (!quiet() && cycles < 200) begin
      idle(1);
      cycles++;
    end
    idle(4);
  endtask

  task automatic wait_for_edge(int at_edge);
    while (edge_number < at_edge)
      idle(1);
  endtask

  // Simple generator, so that a seed gives the same traffic in every simulator
  bit [31:0] random_state = 32'd1;

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // Cases

  // One walk of ten groups, with groups presented throughout
  task automatic case_walk();
    int flush_edge;
    int logged_before;
    int first_after;
    log_groups(12);
    idle(2);
    flush_edge = edge_number + 1;
    flush(6'd2);
    logged_before = groups_logged;
    while (groups_logged == logged_before)
      present(1'b1);
    first_after = last_logged;
    log_groups(2);
    settle();
    require("first read", first_read, flush_edge + (eco ? 2 : 1));
    require("last read", last_read, flush_edge + (eco ? 11 : 10));
    require("first group logged after the walk", first_after, flush_edge + (eco ? 14 : 13));
    require("reads", reads_functional, 10);
    require("writes", writes_functional, 15);
  endtask

  // Flushes in consecutive cycles: older, younger, and three in a row
  task automatic case_back_to_back();
    log_groups(20);
    idle(2);
    flush(6'd15);
    flush(6'd10);
    settle();
    require("head after an older flush", int'(head), 10);
    log_groups(6);
    idle(1);
    flush(6'd10);
    flush(6'd13);
    settle();
    require("head after a younger flush", int'(head), 10);
    log_groups(12);
    idle(1);
    flush(6'd20);
    flush(6'd18);
    flush(6'd19);
    settle();
    require("head after three flushes", int'(head), 18);
    require("reads", reads_functional, 20);
    require("writes", writes_functional, 38);
  endtask

  // A second flush in each cycle around the end of a walk
  task automatic case_flush_at_walk_end();
    int offsets [4] = '{-2, -1, 0, 1};
    log_groups(40);
    idle(2);
    foreach (offsets[i]) begin
      bit [5:0] first_target = head - 6'd4;
      bit [5:0] second_target = first_target - 6'd3;
      int walk_end;
      flush(first_target);
      while (reads_left == 0)
        idle(1);
      walk_end = last_decrement();
      $display("gate_edges: walk ends at edge %0d, second flush seen at edge %0d", walk_end, walk_end + offsets[i]);
      wait_for_edge(walk_end + offsets[i] - 1);
      flush(second_target);
      settle();
      require("head after the second flush", int'(head), int'(second_target));
      log_groups(8);
      idle(1);
    end
    begin
      bit [5:0] first_target = head - 6'd4;
      int walk_end;
      flush(first_target);
      while (reads_left == 0)
        idle(1);
      walk_end = last_decrement();
      wait_for_edge(walk_end - 1);
      flush(first_target + 6'd2);
      settle();
      require("head after a younger flush", int'(head), int'(first_target));
    end
    log_groups(8);
    settle();
    require("reads", reads_functional, 32);
    require("writes", writes_functional, 80);
  endtask

  // Core reset after the sixth read of a walk, and in the cycle that a flush arrives
  task automatic case_reset_in_walk();
    log_groups(30);
    idle(2);
    flush(6'd5);
    while (reads_functional < 6)
      present(1'b1);
    core_rst_n = 1'b0;
    present(1'b1);
    idle(3);
    core_rst_n = 1'b1;
    idle(1);
    require("reads up to the reset", reads_functional, 8);
    log_groups(6);
    idle(1);
    flush(6'd2);
    settle();
    require("reads", reads_functional, 12);

    // The base revision starts the flush one edge before reset, the ECO revision compares it in reset
    log_groups(4);
    idle(1);
    core_rst_n = 1'b0;
    flush(6'd1);
    idle(3);
    core_rst_n = 1'b1;
    idle(1);
    settle();
    require("reads", reads_functional, eco ? 12 : 13);
    require("writes", writes_functional, 40);
  endtask

  // Core reset while a group is logged every cycle
  task automatic case_reset_in_write();
    log_groups(10);
    core_rst_n = 1'b0;
    present(1'b1);
    present(1'b1);
    present(1'b1);
    core_rst_n = 1'b1;
    repeat (12)
      present(1'b1);
    settle();
    require("writes", writes_functional, 21);
    require("reads", reads_functional, 0);
  endtask

  // Requests in the first cycles after reset
  task automatic case_first_cycle();
    // Group in the first cycle (held) and every cycle after
    repeat (4)
      present(1'b1);
    require("groups logged from the first cycle", groups_logged, 3);

    // Flush with nothing to undo in the first cycle, groups behind it
    reset_slice(3);
    flush(6'd0);
    repeat (4)
      present(1'b1);
    require("groups logged behind a flush at the head", groups_logged, eco ? 6 : 7);

    // Group in the first cycle it can be logged, then a flush of it
    reset_slice(3);
    present(1'b0);
    present(1'b1);
    flush(6'd0);
    settle();

    // Flush of three old words in the first cycle
    reset_slice(3);
    flush(6'd61);
    settle();
    require("reads", reads_functional, 4);
    require("writes", writes_functional, eco ? 7 : 8);
  endtask

  // Scan shift while idle, and across a core reset that meets a walk
  task automatic case_scan_shift();
    log_groups(6);
    settle();
    period = SHIFT_PERIOD;
    scan_en = 1'b1;
    idle(8);
    scan_en = 1'b0;
    period = CORE_PERIOD;
    idle(4);
    log_groups(14);
    idle(1);
    flush(6'd4);
    while (reads_functional < 3)
      idle(1);
    period = SHIFT_PERIOD;
    scan_en = 1'b1;
    core_rst_n = 1'b0;
    idle(24);
    scan_en = 1'b0;
    period = CORE_PERIOD;
    idle(3);
    core_rst_n = 1'b1;
    idle(1);
    log_groups(5);
    idle(1);
    flush(6'd3);
    settle();
    require("scan cycles", scan_cycles, 32);
    require("reads outside scan", reads_functional, 5);
    require("writes outside scan", writes_functional, 25);
  endtask

  // Legal traffic: groups up to 60 uncommitted, flushes to live or undone groups, a few resets
  task automatic case_random(int cycles);
    bit [5:0] oldest_live = 6'd0;
    int reset_cycles = 0;
    int seen_resets = resets;
    int flushes = 0;
    bit flushed = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      bit group;
      bit flushing;
      bit [5:0] target;

      if (resets != seen_resets) begin
        seen_resets = resets;
        oldest_live = 6'd0;
      end

      // Commit one group at a time while nothing is in flight
      if (quiet() && distance(head, oldest_live) > 0 && random_below(3) == 0)
        oldest_live = oldest_live + 6'd1;

      if (reset_cycles > 0) begin
        reset_cycles--;
        core_rst_n = (reset_cycles == 0);
      end else if (random_below(500) == 0) begin
        reset_cycles = 2 + random_below(3);
        core_rst_n = 1'b0;
      end

      // Flush often after a flush, so that flushes meet walks
      group = distance(head, oldest_live) < 60 && random_below(10) < 7;
      flushing = random_below(flushed ? 3 : 20) == 0;
      target = 6'd0;
      if (flushing) begin
        if (random_below(4) != 0)
          target = oldest_live + 6'(random_below(int'(distance(head, oldest_live)) + 1));
        else
          target = head + 6'(random_below(int'(distance(walk_from, head)) + 1));
        flushes++;
      end
      flushed = flushing;
      present(group, flushing, target);
    end
    core_rst_n = 1'b1;
    settle();
    $display("gate_edges: %0d cycles, %0d flushes presented, %0d walks, %0d extended, %0d dropped, %0d reset edges",
             cycles, flushes, walks_started, walks_extended, flushes_dropped, resets);
  endtask

  initial begin
    int seed;
    string revision_name;
    bit known_case;
    seed = 1;
    known_case = 1'b1;
    revision_name = "base";
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("GATE_EDGES FAIL no +case=NAME given");
      $finish;
    end
    if ($value$plusargs("revision=%s", revision_name))
      eco = (revision_name == "eco");
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed);
    foreach (read_mark[m]) begin
      read_mark[m] = 0;
      write_mark[m] = 0;
      read_seen_total[m] = 0;
      write_seen_total[m] = 0;
    end
    $display("gate_edges: case %s, %s revision, %0d registers and %0d log macros a slice", case_name, revision_name,
             REGS_PER_SLICE, LOG_MACROS);

    // Power-up reset
    @(posedge core_clk);
    #(DRIVE_DELAY);
    reset_slice(4);

    case (case_name)
      "walk": case_walk();
      "back_to_back": case_back_to_back();
      "flush_at_walk_end": case_flush_at_walk_end();
      "reset_in_walk": case_reset_in_walk();
      "reset_in_write": case_reset_in_write();
      "first_cycle": case_first_cycle();
      "scan_shift": case_scan_shift();
      "random": case_random(2000);
      default: known_case = 1'b0;
    endcase

    // Totals of every pin
    for (int m = 0; m < LOG_MACROS; m++) begin
      require($sformatf("rclk edges of macro %0d", m), read_seen_total[m], read_expected_total);
      require($sformatf("wclk edges of macro %0d", m), write_seen_total[m], write_expected_total);
    end

    if (!known_case)
      $display("GATE_EDGES FAIL %s: no such case", case_name);
    else if (edges_checked == 0 || read_expected_total + write_expected_total == 0)
      $display("GATE_EDGES FAIL %s: nothing was checked", case_name);
    else if (mismatches > 0 || requirement_failures > 0)
      $display("GATE_EDGES FAIL %s: %0d edge mismatches, %0d failed requirements, over %0d edges", case_name, mismatches,
               requirement_failures, edges_checked);
    else
      $display("GATE_EDGES PASS %s: %0d edges, rclk %0d and wclk %0d edges at each of %0d macros (%0d reads, %0d writes, %0d scan cycles)",
               case_name, edges_checked, read_expected_total, write_expected_total, LOG_MACROS, reads_functional,
               writes_functional, scan_cycles);
    $finish;
  end

endmodule

// Edge counter bound into every log macro

module gate_edge_counter (
  input wire read_clock,
  input wire write_clock
);

  int read_edges = 0;
  int write_edges = 0;

  always @(posedge read_clock)
    read_edges = read_edges + 1;

  always @(posedge write_clock)
    write_edges = write_edges + 1;

endmodule
