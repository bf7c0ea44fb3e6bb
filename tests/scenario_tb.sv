// Scenario cases on the RTL

`timescale 1ns/1ps

module scenario_tb;
  import prs_model_pkg::*;

`include "prs_config.vh"

  localparam int MAX_REPORTS = 12;

  real core_period = 1.176;
  real rp_period = 5.0;

  // Ports
  logic core_clk = 1'b0;
  logic rp_clk = 1'b0;
  logic rp_rst_n = 1'b0;
  prs_core_in_t port_in = '0;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;

  wire [7:0] gr_valid;
  wire [7:0] gr_ok;
  wire [5:0] gr_group;
  wire gr_hold;
  wire [7:0] al_valid;
  wire [79:0] al_preg;
  wire rp_ack;
  wire [31:0] rp_rdata;
  wire [16:0] scan_out;

  prs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (port_in.core_rst_n),
    .rn_share_valid (port_in.rn_share_valid),
    .rn_share_preg  (port_in.rn_share_preg),
    .rn_alloc_valid (port_in.rn_alloc_valid),
    .gr_valid       (gr_valid),
    .gr_ok          (gr_ok),
    .gr_group       (gr_group),
    .gr_hold        (gr_hold),
    .al_valid       (al_valid),
    .al_preg        (al_preg),
    .cm_valid       (port_in.cm_valid),
    .cm_preg        (port_in.cm_preg),
    .fl_valid       (port_in.fl_valid),
    .fl_group       (port_in.fl_group),
    .rp_clk         (rp_clk),
    .rp_rst_n       (rp_rst_n),
    .rp_req         (rp_req),
    .rp_write       (rp_write),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  always #(core_period / 2.0) core_clk = ~core_clk;
  always #(rp_period / 2.0) rp_clk = ~rp_clk;

  // Release the register port's reset after a few of its cycles
  initial begin
    repeat (3) @(posedge rp_clk);
    #(rp_period / 4.0);
    rp_rst_n = 1'b1;
  end

  prs_model     model;
  prs_core_in_t next_in;
  bit           reset_level = 1'b1;
  int           edges = 0;
  int           checks = 0;
  int           mismatches = 0;
  int           line_number = 0;
  int           compare_from = 1 << 30;
  bit           size_match = 1'b1;
  string        case_name;
  event         cycle_done;

  // RTL state read through the hierarchy
  function automatic logic [2:0] rtl_level(int slice, int index);
    case (slice)
      0: return dut.u_slice_0.level[3*index +: 3];
      1: return dut.u_slice_1.level[3*index +: 3];
      2: return dut.u_slice_2.level[3*index +: 3];
      3: return dut.u_slice_3.level[3*index +: 3];
      4: return dut.u_slice_4.level[3*index +: 3];
      5: return dut.u_slice_5.level[3*index +: 3];
      6: return dut.u_slice_6.level[3*index +: 3];
      default: return dut.u_slice_7.level[3*index +: 3];
    endcase
  endfunction

  function automatic logic [1:0] rtl_increment(int slice, int index);
    case (slice)
      0: return dut.u_slice_0.inc_q[2*index +: 2];
      1: return dut.u_slice_1.inc_q[2*index +: 2];
      2: return dut.u_slice_2.inc_q[2*index +: 2];
      3: return dut.u_slice_3.inc_q[2*index +: 2];
      4: return dut.u_slice_4.inc_q[2*index +: 2];
      5: return dut.u_slice_5.inc_q[2*index +: 2];
      6: return dut.u_slice_6.inc_q[2*index +: 2];
      default: return dut.u_slice_7.inc_q[2*index +: 2];
    endcase
  endfunction

  function automatic logic rtl_take(int slice, int index);
    case (slice)
      0: return dut.u_slice_0.take[index];
      1: return dut.u_slice_1.take[index];
      2: return dut.u_slice_2.take[index];
      3: return dut.u_slice_3.take[index];
      4: return dut.u_slice_4.take[index];
      5: return dut.u_slice_5.take[index];
      6: return dut.u_slice_6.take[index];
      default: return dut.u_slice_7.take[index];
    endcase
  endfunction

  function automatic logic rtl_slice_reset(int slice);
    case (slice)
      0: return dut.u_slice_0.rst_q;
      1: return dut.u_slice_1.rst_q;
      2: return dut.u_slice_2.rst_q;
      3: return dut.u_slice_3.rst_q;
      4: return dut.u_slice_4.rst_q;
      5: return dut.u_slice_5.rst_q;
      6: return dut.u_slice_6.rst_q;
      default: return dut.u_slice_7.rst_q;
    endcase
  endfunction

  // The level holds the count plus the increments not yet applied.
  function automatic logic [2:0] rtl_count(int preg);
    int index = (preg >> 3) & 127;
    if (index >= REGS_PER_SLICE)
      return 3'd0;
    return rtl_level(preg & 7, index) - 3'(rtl_increment(preg & 7, index));
  endfunction

  function automatic logic rtl_mapped(int preg);
    int index = (preg >> 3) & 127;
    if (index >= REGS_PER_SLICE)
      return 1'b0;
    return rtl_level(preg & 7, index) != 3'd0 || rtl_take(preg & 7, index);
  endfunction

  function automatic logic [5:0] rtl_head();
    return dut.u_slice_0.rsp_log_head;
  endfunction

  function automatic logic rtl_busy();
    return dut.u_slice_0.u_walk.busy;
  endfunction

  // Register values as a read would return them now
  function automatic logic [31:0] rtl_register(logic [15:0] addr);
    logic [9:0] preg;
    if (addr[15:12] == 4'h1) begin
      preg = addr[11:2];
      if (rtl_slice_reset(int'(preg[2:0])))
        return 32'd0;
      return {29'd0, rtl_count(int'(preg))};
    end
    case (addr[15:2])
      14'h0000: return {22'd0, dut.u_regs.hold, dut.u_regs.walk_busy, 2'b00, dut.u_regs.log_head};
      14'h0001: return {28'd0, dut.u_regs.error_q};
      14'h0002: return dut.u_regs.groups_q;
      14'h0003: return dut.u_regs.flushes_q;
      default: return 32'd0;
    endcase
  endfunction

  function automatic void report(string message);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("  %s:%0d: %s", case_name, line_number, message);
  endfunction

  // Compare the RTL with the model after every edge
  function automatic void compare_cycle();
    prs_core_out_t expected = model.outputs();
    if (edges < compare_from)
      return;
    if ({gr_valid, gr_ok, gr_group, gr_hold, al_valid, al_preg} !== expected)
      report($sformatf("edge %0d: outputs gr_valid %h gr_ok %h gr_group %0d gr_hold %b al_valid %h, model %h %h %0d %b %h",
                       edges, gr_valid, gr_ok, gr_group, gr_hold, al_valid,
                       expected.gr_valid, expected.gr_ok, expected.gr_group, expected.gr_hold, expected.al_valid));
    if (rtl_head() !== model.head() || rtl_busy() !== model.walk_busy())
      report($sformatf("edge %0d: head %0d busy %b, model %0d %b", edges, rtl_head(), rtl_busy(),
                       model.head(), model.walk_busy()));
    for (int preg = 0; preg < 1024; preg++)
      if (rtl_count(preg) !== model.count(preg)) begin
        report($sformatf("edge %0d: count of %0d is %0d, model %0d", edges, preg, rtl_count(preg), model.count(preg)));
        break;
      end
  endfunction

  // Step the model at every edge with what the RTL sampled
  // A register write takes effect at the edge that ends its access stage, so the model
  // takes it just before that edge, where a new error event still wins over the clear.
  always @(posedge core_clk) begin
    prs_core_in_t sampled;
    sampled = port_in;
    if (model != null) begin
      if (dut.u_regs.access_start && dut.u_regs.access_write)
        model.write_reg({dut.u_regs.access_address, 2'b00}, 32'(dut.u_regs.access_write_data));
      model.step(sampled);
      edges++;
      if (!sampled.core_rst_n && compare_from > edges + 3)
        compare_from = edges + 3;
      #(core_period / 4.0);
      compare_cycle();
      -> cycle_done;
    end
  end

  function automatic prs_core_in_t idle_input();
    prs_core_in_t in = '0;
    in.core_rst_n = reset_level;
    return in;
  endfunction

  task automatic apply_edges(prs_core_in_t in, int count);
    repeat (count) begin
      port_in = in;
      @(cycle_done);
    end
    port_in = idle_input();
  endtask

  // Write a register through the port, with the core lanes idle
  task automatic port_write(logic [15:0] addr, logic [31:0] data);
    port_in = idle_input();
    @(posedge rp_clk);
    #(rp_period / 4.0);
    rp_write = 1'b1;
    rp_addr = addr;
    rp_wdata = data;
    rp_req = 1'b1;
    for (int cycles = 0; rp_ack !== 1'b1; cycles++) begin
      if (cycles > 64) begin
        report($sformatf("no acknowledge for the write to %h", addr));
        break;
      end
      @(posedge rp_clk);
      #(rp_period / 4.0);
    end
    rp_req = 1'b0;
    while (rp_ack === 1'b1) begin
      @(posedge rp_clk);
      #(rp_period / 4.0);
    end
    @(cycle_done);
  endtask

  // Parse a decimal or 0x-prefixed hexadecimal number
  function automatic bit to_number(string token, output longint unsigned value);
    int first = 0;
    int base = 10;
    int digit;
    byte c;
    value = 0;
    if (token.len() > 2 && token.substr(0, 1) == "0x") begin
      base = 16;
      first = 2;
    end
    if (token.len() <= first)
      return 0;
    for (int i = first; i < token.len(); i++) begin
      c = token[i];
      if (c >= "0" && c <= "9")
        digit = c - "0";
      else if (base == 16 && c >= "a" && c <= "f")
        digit = c - "a" + 10;
      else if (base == 16 && c >= "A" && c <= "F")
        digit = c - "A" + 10;
      else
        return 0;
      value = value * base + longint'(digit);
    end
    return 1;
  endfunction

  function automatic longint unsigned number(string tokens[$], int position);
    longint unsigned value;
    if (!to_number(tokens[position], value))
      report($sformatf("'%s' is not a number", tokens[position]));
    return value;
  endfunction

  function automatic int lane_number(string tokens[$], int position);
    longint unsigned lane = number(tokens, position);
    if (lane > 7) begin
      report($sformatf("lane %0d is out of range", lane));
      return 0;
    end
    return int'(lane);
  endfunction

  function automatic void compare(string what, longint unsigned seen, longint unsigned wanted);
    checks++;
    if (seen != wanted)
      report($sformatf("after edge %0d, %s is 0x%0h on the RTL, expected 0x%0h", edges, what, seen, wanted));
  endfunction

  // Split a line into words, dropping a trailing comment
  function automatic void split(string line, ref string tokens[$]);
    string word = "";
    tokens.delete();
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == 8'd13) begin
        if (word.len() != 0)
          tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0)
      tokens.push_back(word);
  endfunction

  // Check an expectation on the RTL
  // Only the count of applied updates comes from the model, because the RTL keeps no such
  // counter. The model is held to the RTL's outputs and counts at every edge.
  function automatic void expect_value(string tokens[$]);
    string name = tokens[1];
    int lane;
    if (tokens.size() == 3) begin
      case (name)
        "gr_valid": compare(name, gr_valid, number(tokens, 2));
        "gr_ok":    compare(name, gr_ok, number(tokens, 2));
        "gr_group": compare(name, gr_group, number(tokens, 2));
        "gr_hold":  compare(name, gr_hold, number(tokens, 2));
        "al_valid": compare(name, al_valid, number(tokens, 2));
        "head":     compare(name, rtl_head(), number(tokens, 2));
        "busy":     compare(name, rtl_busy(), number(tokens, 2));
        "updates":  compare("updates (model)", model.updates_applied(), number(tokens, 2));
        default:    report($sformatf("unknown expectation '%s'", name));
      endcase
    end else if (tokens.size() == 4) begin
      case (name)
        "al": begin
          lane = lane_number(tokens, 2);
          compare($sformatf("al_preg lane %0d", lane), al_preg[10*lane +: 10], number(tokens, 3));
        end
        "count":  compare($sformatf("count of %s", tokens[2]), rtl_count(int'(number(tokens, 2))), number(tokens, 3));
        "mapped": compare($sformatf("mapped %s", tokens[2]), rtl_mapped(int'(number(tokens, 2))), number(tokens, 3));
        "reg":    compare($sformatf("register %s", tokens[2]), rtl_register(16'(number(tokens, 2))), number(tokens, 3));
        default:  report($sformatf("unknown expectation '%s'", name));
      endcase
    end else begin
      report("expect takes a name and one or two values");
    end
  endfunction

  // Run one command line
  task automatic execute(string tokens[$]);
    string command = tokens[0];
    int arguments = tokens.size() - 1;
    int lane;
    case (command)
      "size":
        if (arguments == 1 && tokens[1] == "any")
          size_match = 1'b1;
        else if (arguments == 1 && (tokens[1] == "64" || tokens[1] == "96" || tokens[1] == "128"))
          size_match = number(tokens, 1) == REGS_PER_SLICE;
        else
          report("size takes 64, 96, 128 or any");
      "revision":
        if (arguments == 1 && tokens[1] == "eco")
          model.revision = PRS_ECO;
        else if (arguments == 1 && tokens[1] == "base")
          model.revision = PRS_BASE;
        else
          report("revision takes base or eco");
      "reset":
        if (arguments == 1) begin
          prs_core_in_t in;
          in = idle_input();
          in.core_rst_n = 1'b0;
          apply_edges(in, int'(number(tokens, 1)));
          next_in = idle_input();
        end else begin
          report("reset takes an edge count");
        end
      "core_rst_n":
        if (arguments == 1 && (tokens[1] == "0" || tokens[1] == "1")) begin
          reset_level = tokens[1] == "1";
          next_in.core_rst_n = reset_level;
        end else begin
          report("core_rst_n takes 0 or 1");
        end
      "idle":
        if (arguments == 1)
          apply_edges(idle_input(), int'(number(tokens, 1)));
        else
          report("idle takes an edge count");
      "share":
        if (arguments == 2) begin
          lane = lane_number(tokens, 1);
          next_in.rn_share_valid[lane] = 1'b1;
          next_in.rn_share_preg[10*lane +: 10] = 10'(number(tokens, 2));
        end else begin
          report("share takes a lane and an ID");
        end
      "alloc":
        if (arguments >= 1)
          for (int i = 1; i <= arguments; i++)
            next_in.rn_alloc_valid[lane_number(tokens, i)] = 1'b1;
        else
          report("alloc takes one or more lanes");
      "commit":
        if (arguments == 2) begin
          lane = lane_number(tokens, 1);
          next_in.cm_valid[lane] = 1'b1;
          next_in.cm_preg[10*lane +: 10] = 10'(number(tokens, 2));
        end else begin
          report("commit takes a lane and an ID");
        end
      "flush":
        if (arguments == 1) begin
          next_in.fl_valid = 1'b1;
          next_in.fl_group = 6'(number(tokens, 1));
        end else begin
          report("flush takes a group tag");
        end
      "edge":
        if (arguments <= 1) begin
          apply_edges(next_in, (arguments == 0) ? 1 : int'(number(tokens, 1)));
          next_in = idle_input();
        end else begin
          report("edge takes at most an edge count");
        end
      "write":
        if (arguments == 2)
          port_write(16'(number(tokens, 1)), 32'(number(tokens, 2)));
        else
          report("write takes an address and data");
      "expect":
        if (arguments >= 2)
          expect_value(tokens);
        else
          report("expect takes a name and a value");
      default:
        report($sformatf("unknown command '%s'", command));
    endcase
  endtask

  initial begin
    int fd;
    string line;
    string revision_name;
    string tokens[$];

    if (!$value$plusargs("case=%s", case_name)) begin
      $display("SCENARIO FAIL no +case=FILE given");
      $finish;
    end
    fd = $fopen(case_name, "r");
    if (fd == 0) begin
      $display("SCENARIO FAIL %s: cannot open", case_name);
      $finish;
    end

    // Start the model at the first edge, both sides in reset
    // A case without a revision line runs with the model in the revision given by +revision.
    model = new();
    if ($value$plusargs("revision=%s", revision_name) && revision_name == "eco")
      model.revision = PRS_ECO;
    next_in = idle_input();
    port_in = idle_input();
    $display("case %s at %0d registers a slice", case_name, REGS_PER_SLICE);

    // Run the commands, and a few idle edges after the last to catch late differences
    while ($fgets(line, fd) != 0) begin
      line_number++;
      split(line, tokens);
      // Skip the lines of a size block for another build
      if (tokens.size() != 0 && (size_match || tokens[0] == "size"))
        execute(tokens);
    end
    $fclose(fd);
    line_number++;
    apply_edges(idle_input(), 8);

    if (checks == 0)
      $display("SCENARIO FAIL %s: no checks", case_name);
    else if (mismatches != 0)
      $display("SCENARIO FAIL %s: %0d errors, %0d expectations, %0d edges", case_name, mismatches, checks, edges);
    else
      $display("SCENARIO PASS %s: %0d expectations, %0d edges compared with the model", case_name, checks,
               edges - (compare_from < edges ? compare_from : edges) + 1);
    $finish;
  end
endmodule
