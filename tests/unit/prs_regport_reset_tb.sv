// Register-port reset of the top

`timescale 1ns/1ps

module prs_regport_reset_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real RP_PERIOD = 5.0;
  localparam real RP_PHASE = 0.0;
  localparam real CORE_PHASE = 0.291;
  localparam real REQUEST_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.1;
  localparam int WAIT_LIMIT = 40;
  localparam int REPORT_LIMIT = 4;

  localparam logic [15:0] ERROR_ADDRESS = 16'h0004;
  localparam logic [15:0] GROUPS_ADDRESS = 16'h0008;
  localparam logic [15:0] FLUSHES_ADDRESS = 16'h000C;
  localparam logic [15:0] UNLISTED_ADDRESS = 16'h0014;
  localparam logic [9:0] FREE_ID = 10'd403;

  localparam int ABANDONED_READ = 0;
  localparam int ABANDONED_WRITE = 1;
  localparam int HELD_READ = 2;

  localparam int DELAYED_READ = 0;
  localparam int DELAYED_FLUSHES_WRITE = 1;
  localparam int DELAYED_UNLISTED_WRITE = 2;

  // Pulse widths from a fraction of an rp_clk period to three periods
  localparam int WIDTHS = 9;
  localparam real WIDTH_NS [WIDTHS] = '{0.2, 0.52, 0.9, 1.06, 2.3, 3.655, 6.2, 9.7, 15.0};

  // Short pulses, their falls in the first nanosecond after an rp_clk edge, and core_clk phases
  localparam int SHORT_WIDTHS = 4;
  localparam real SHORT_WIDTH_NS [SHORT_WIDTHS] = '{0.1, 0.2, 0.5, 1.0};
  localparam int FALL_STEPS = 20;
  localparam real FALL_STEP = 0.05;
  localparam int CORE_PHASES = 8;
  localparam real FIRST_CORE_PHASE = 0.033;

  // Core pulses that delay a start to edge X, X at every rp_clk phase, and falls around X
  // The first phase and lead keep every fall at least 14 ps from the rp_clk edges and from the
  // core_clk edges X - 4 to X + 1, and the core_clk edges from the accept to X as far from the
  // rp_clk edges, so that no two of them meet after rounding to 1 ps.
  localparam int CORE_WIDTHS = 3;
  localparam real CORE_WIDTH_NS [CORE_WIDTHS] = '{0.4, 1.2, 3.1};
  localparam int X_PHASES = 20;
  localparam real FIRST_X_PHASE = 0.042;
  localparam real X_PHASE_STEP = 0.25;
  localparam int LEADS = 44;
  localparam real FIRST_LEAD = -0.386;
  localparam real LEAD_STEP = 0.1;
  localparam real RP_PULSE = 1.0;
  localparam real PLAN_MARGIN = 0.1;

  logic        core_clk = 1'b0;
  logic        rp_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rp_rst_n = 1'b0;
  logic [7:0]  rn_share_valid = '0;
  logic [79:0] rn_share_preg = '0;
  logic [7:0]  rn_alloc_valid = '0;
  logic [7:0]  cm_valid = '0;
  logic [79:0] cm_preg = '0;
  logic        fl_valid = 1'b0;
  logic [5:0]  fl_group = '0;
  logic        rp_req = 1'b0;
  logic        rp_write = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;

  wire [7:0]  gr_valid;
  wire [7:0]  gr_ok;
  wire [5:0]  gr_group;
  wire        gr_hold;
  wire [7:0]  al_valid;
  wire [79:0] al_preg;
  wire        rp_ack;
  wire [31:0] rp_rdata;
  wire [16:0] scan_out;

  prs_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rn_share_valid (rn_share_valid),
    .rn_share_preg  (rn_share_preg),
    .rn_alloc_valid (rn_alloc_valid),
    .gr_valid       (gr_valid),
    .gr_ok          (gr_ok),
    .gr_group       (gr_group),
    .gr_hold        (gr_hold),
    .al_valid       (al_valid),
    .al_preg        (al_preg),
    .cm_valid       (cm_valid),
    .cm_preg        (cm_preg),
    .fl_valid       (fl_valid),
    .fl_group       (fl_group),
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

  // Clocks with unrelated phases
  // A trial can set core_target to shift core_clk, which stretches one low phase so that
  // an edge falls at that time, and the clock runs on from there.
  real core_target = -1.0;

  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
      if (core_target > $realtime) begin
        #((core_target - $realtime) - CORE_PERIOD * $floor((core_target - $realtime) / CORE_PERIOD));
        core_target = -1.0;
      end
    end
  end

  initial begin
    #(RP_PHASE);
    forever begin
      rp_clk = 1'b1;
      #(RP_PERIOD / 2.0);
      rp_clk = 1'b0;
      #(RP_PERIOD / 2.0);
    end
  end

  int    misses = 0;
  int    trials = 0;
  string trial_name = "setup";
  int    misses_of[string];

  // Report the first few misses of each kind, and count them all
  function automatic void miss(string kind, string text);
    misses++;
    if (!misses_of.exists(kind))
      misses_of[kind] = 0;
    misses_of[kind]++;
    if (misses_of[kind] <= REPORT_LIMIT)
      $display("regport_reset: FAIL %s: %s", trial_name, text);
  endfunction

  // Time of the n-th rising rp_clk edge after a time
  function automatic real rp_edge_after(real time_ns, int n);
    real first = RP_PHASE + RP_PERIOD * ($floor((time_ns - RP_PHASE) / RP_PERIOD) + 1.0);
    return first + RP_PERIOD * (n - 1);
  endfunction

  // Time of the requester's next look at rp_ack, just before an rp_clk edge
  function automatic real rp_sample_after(real time_ns);
    return rp_edge_after(time_ns + SAMPLE_LEAD, 1) - SAMPLE_LEAD;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // Request fields that the rp_clk side accepted last
  // A request is accepted at the rp_clk edge that raises request_q. The requester changes its
  // outputs only REQUEST_DELAY after an edge, so their values at the edge are the fields.
  bit          accepted = 1'b0;
  logic        accepted_write;
  logic [15:2] accepted_word;
  logic [3:0]  accepted_data;
  logic        request_before;
  logic        write_at_edge;
  logic [15:2] word_at_edge;
  logic [3:0]  data_at_edge;

  always @(posedge rp_clk) begin
    request_before = dut.u_regport.request_q;
    write_at_edge = rp_write;
    word_at_edge = rp_addr[15:2];
    data_at_edge = rp_wdata[3:0];
    #0.01;
    if (request_before === 1'b0 && dut.u_regport.request_q === 1'b1) begin
      accepted = 1'b1;
      accepted_write = write_at_edge;
      accepted_word = word_at_edge;
      accepted_data = data_at_edge;
    end
  end

  // Core edges and the accesses that the register block starts
  // The block starts an access at the edge at which access_start is high outside the top's
  // reset, so their count shows how often the core side acted on a request. Every start must
  // carry the fields of the last accepted request, the write data only for a write.
  int          core_edges = 0;
  int          access_edge[$];
  logic        access_is_write[$];
  logic [15:2] access_word[$];
  logic [3:0]  access_data[$];

  always @(posedge core_clk) begin
    core_edges++;
    if (dut.u_regs.access_start === 1'b1 && dut.u_regs.reset_n === 1'b1) begin
      access_edge.push_back(core_edges);
      access_is_write.push_back(dut.u_regs.access_write);
      access_word.push_back(dut.u_regs.access_address);
      access_data.push_back(dut.u_regs.access_write_data);
      if (!accepted)
        miss("changed fields", $sformatf("core edge %0d started an access before any request was accepted",
                                         core_edges));
      else if (dut.u_regs.access_write !== accepted_write || dut.u_regs.access_address !== accepted_word
               || (accepted_write && dut.u_regs.access_write_data !== accepted_data))
        miss("changed fields", $sformatf({"core edge %0d at %0.3f ns started a %s of %h, data %h, ",
                                          "after a %s of %h, data %h was accepted"},
                                         core_edges, $realtime, dut.u_regs.access_write ? "write" : "read",
                                         {dut.u_regs.access_address, 2'b00}, dut.u_regs.access_write_data,
                                         accepted_write ? "write" : "read", {accepted_word, 2'b00}, accepted_data));
    end
    if (core_rst_n && core_edges > 8 && dut.u_regs.access_start === 1'bx)
      miss("unknown", $sformatf("the register block's access start is unknown at core edge %0d", core_edges));
  end

  // Core lanes, driven half a core cycle before the edge that samples them
  // A share of the free register sets ERROR[0]; a commit of it sets ERROR[2], and a flush to the
  // head undoes nothing and counts in FLUSHES.
  int          share_edge = -1;
  logic [7:0]  share_lanes = 8'h01;
  logic [9:0]  share_id = FREE_ID;
  int          event_edge = -1;

  always @(negedge core_clk) begin
    rn_share_valid <= '0;
    rn_share_preg <= '0;
    cm_valid <= '0;
    cm_preg <= '0;
    fl_valid <= 1'b0;
    fl_group <= '0;
    if (core_edges + 1 == share_edge) begin
      rn_share_valid <= share_lanes;
      rn_share_preg <= {8{share_id}};
    end
    if (core_edges + 1 == event_edge) begin
      cm_valid <= 8'h01;
      cm_preg <= {70'd0, FREE_ID};
      fl_valid <= 1'b1;
      fl_group <= dut.u_slice_0.rsp_log_head;
    end
  end

  // rp_ack must be 0 while the window is open
  bit ack_forbidden = 1'b0;

  always @(rp_ack or ack_forbidden) begin
    if (ack_forbidden && rp_ack !== 1'b0)
      miss("acknowledge in reset", $sformatf("rp_ack is %b at %0.3f ns, inside the reset window", rp_ack, $realtime));
  end

  task automatic open_window(real from_ns, real until_ns);
    fork
      begin
        wait_until(from_ns);
        ack_forbidden = 1'b1;
        wait_until(until_ns);
        ack_forbidden = 1'b0;
      end
    join_none
  endtask

  // Requester
  // It works as a register of rp_clk would: it samples rp_ack and rp_rdata just before an edge and
  // changes its outputs REQUEST_DELAY after it.
  task automatic raise(logic write, logic [15:0] address, logic [31:0] data);
    rp_write = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
  endtask

  task automatic wait_acknowledge(output logic [31:0] read_data, output bit acknowledged);
    acknowledged = 1'b0;
    read_data = 'x;
    for (int cycles = 0; cycles < WAIT_LIMIT; cycles++) begin
      wait_until(rp_sample_after($realtime));
      if (rp_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data = rp_rdata;
        wait_until(rp_edge_after($realtime, 1) + REQUEST_DELAY);
        return;
      end
    end
  endtask

  task automatic finish_access(string what);
    rp_req = 1'b0;
    for (int cycles = 0; cycles < WAIT_LIMIT; cycles++) begin
      wait_until(rp_sample_after($realtime));
      if (rp_ack === 1'b0) begin
        wait_until(rp_edge_after($realtime, 1) + REQUEST_DELAY);
        return;
      end
    end
    miss("acknowledge stuck", $sformatf("rp_ack stayed high after rp_req fell for the %s", what));
  endtask

  task automatic access(logic write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit acknowledged;
    wait_until(rp_edge_after($realtime, 1) + REQUEST_DELAY);
    raise(write, address, data);
    wait_acknowledge(read_data, acknowledged);
    if (!acknowledged)
      miss("no acknowledge", $sformatf("no acknowledge for the %s of %h", write ? "write" : "read", address));
    finish_access($sformatf("access to %h", address));
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected)
      miss("register value", $sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic core_wait(int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  // Power-up, and one register at count 3 for the abandoned reads
  int          flushes = 0;
  logic [9:0]  counted_id;
  logic [15:0] count_address;

  task automatic set_up();
    #(4.0 * RP_PERIOD + 0.7);
    core_rst_n = 1'b1;
    rp_rst_n = 1'b1;
    core_wait(12);
    @(negedge core_clk);
    rn_alloc_valid = 8'h01;
    @(negedge core_clk);
    rn_alloc_valid = 8'h00;
    @(posedge core_clk);
    #0.1;
    if (gr_hold !== 1'b0 || al_valid !== 8'h01)
      miss("setup", $sformatf("the allocation was not served: gr_hold %b al_valid %h", gr_hold, al_valid));
    counted_id = al_preg[9:0];
    share_lanes = 8'h03;
    share_id = counted_id;
    share_edge = core_edges + 5;
    core_wait(9);
    share_lanes = 8'h01;
    share_id = FREE_ID;
    count_address = 16'h1000 + {4'd0, counted_id, 2'b00};
    read_expect(count_address, 32'd3, $sformatf("COUNT of register %0d", counted_id));
    read_expect(ERROR_ADDRESS, 32'd0, "ERROR after setup");
  endtask

  // One reset pulse against one access
  // The requester drops rp_req at the fall, except in HELD_READ, and raises its next access in the
  // first rp_clk cycle after the rise. The commit of a free register and the flush are sampled at
  // the second core edge after the fall, when the reset has reached the core side. A core_phase of
  // 0 or more shifts core_clk so that one of its edges comes that long after the last rp_clk edge
  // before the fall.
  task automatic trial(int kind, real offset, real width, real core_phase = -1.0);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [31:0] expected;
    bit          acknowledged;
    bit          answered = 1'b0;
    real         start;
    real         raise_at;
    real         fall;
    real         rise;
    int          fall_edge;
    int          first_action;
    int          late_actions;
    int          early_actions;
    logic        next_write;
    logic [15:0] next_address;

    trials++;
    trial_name = $sformatf("%s, fall %0.2f ns after rp_req, pulse %0.2f ns",
                           kind == ABANDONED_READ ? "read" : kind == ABANDONED_WRITE ? "write" : "held read",
                           offset, width);
    if (core_phase >= 0.0)
      trial_name = $sformatf("%s, core_clk %0.3f ns after rp_clk", trial_name, core_phase);

    // Set ERROR[0] for the write that follows the pulse to clear
    share_edge = core_edges + 2;
    core_wait(6);
    if (dut.u_regs.error_q !== 4'b0001)
      miss("setup", $sformatf("ERROR is %b before the pulse, expected 0001", dut.u_regs.error_q));

    // Raise the access that the pulse abandons
    case (kind)
      ABANDONED_READ: begin address = count_address; data = 32'd0; end
      ABANDONED_WRITE: begin address = ERROR_ADDRESS; data = 32'h4; end
      default: begin address = FLUSHES_ADDRESS; data = 32'd0; end
    endcase

    // Shift core_clk, which takes at most one stretched period
    if (core_phase >= 0.0) begin
      raise_at = rp_edge_after($realtime + 2.0 * CORE_PERIOD, 1) + REQUEST_DELAY;
      core_target = rp_edge_after(raise_at + offset - RP_PERIOD, 1) + core_phase;
      core_wait(1);
    end else begin
      raise_at = rp_edge_after($realtime, 1) + REQUEST_DELAY;
    end

    wait_until(raise_at);
    raise(kind == ABANDONED_WRITE, address, data);
    start = $realtime;
    first_action = access_edge.size();
    fall = start + offset;
    rise = fall + width;

    // Serve the requester as usual until the fall
    while (rp_sample_after($realtime) < fall) begin
      wait_until(rp_sample_after($realtime));
      if (!answered && rp_ack === 1'b1) begin
        answered = 1'b1;
        if (kind != ABANDONED_WRITE && rp_rdata !== (kind == HELD_READ ? flushes : 3))
          miss("read data", $sformatf("the access before the pulse read %h", rp_rdata));
        if (rp_edge_after($realtime, 1) + REQUEST_DELAY < fall) begin
          wait_until(rp_edge_after($realtime, 1) + REQUEST_DELAY);
          rp_req = 1'b0;
        end
      end
    end

    // Pulse
    // rp_ack may fall up to two rp_clk edges late, except for a requester that keeps rp_req high.
    wait_until(fall);
    if (kind == HELD_READ && !answered)
      open_window(fall + 0.001, rp_edge_after(rise, 4) + 0.01);
    else
      open_window(rp_edge_after(fall, 2) + 0.01, rp_edge_after(rise, 4) + 0.01);
    fall_edge = core_edges + 1;
    event_edge = fall_edge + 1;
    rp_rst_n = 1'b0;
    if (kind != HELD_READ || answered)
      rp_req = 1'b0;
    wait_until(rise);
    rp_rst_n = 1'b1;
    flushes++;

    // Access in the first rp_clk cycle after the rise
    next_write = kind == ABANDONED_WRITE;
    next_address = kind == HELD_READ ? FLUSHES_ADDRESS : ERROR_ADDRESS;
    expected = kind == ABANDONED_WRITE ? 'x : kind == HELD_READ ? flushes : 32'h5;
    if (kind != HELD_READ || answered) begin
      wait_until(rp_edge_after(rise, 1) + REQUEST_DELAY);
      raise(next_write, next_address, next_write ? 32'h1 : 32'h0);
    end
    wait_acknowledge(read_data, acknowledged);
    if (!acknowledged)
      miss("no acknowledge", "no acknowledge for the access after the pulse");
    else if (expected !== 'x && read_data !== expected)
      miss("read data", $sformatf("the read after the pulse returned %h, expected %h", read_data, expected));
    finish_access("access after the pulse");

    // The abandoned access acted at most once, and only before the reset reached the core
    // side. The access after the pulse acted exactly once.
    early_actions = 0;
    late_actions = 0;
    for (int i = first_action; i < access_edge.size(); i++) begin
      if (access_edge[i] <= fall_edge + 2) begin
        early_actions++;
        if (access_is_write[i] !== (kind == ABANDONED_WRITE) || {access_word[i], 2'b00} !== address
            || (access_is_write[i] && access_data[i] !== data[3:0]))
          miss("stray access", $sformatf("core edge %0d started an access that was never requested", access_edge[i]));
      end else if (access_is_write[i] === next_write && {access_word[i], 2'b00} === next_address
                   && (!next_write || access_data[i] === 4'h1)) begin
        late_actions++;
        if (late_actions > 1)
          miss("access after the pulse", $sformatf("core edge %0d started the access after the pulse a second time",
                                                   access_edge[i]));
      end else begin
        miss("stray access", $sformatf("core edge %0d, %0d after the fall, started a %s of %h that no requester raised",
                                       access_edge[i], access_edge[i] - fall_edge + 1,
                                       access_is_write[i] ? "write" : "read", {access_word[i], 2'b00}));
      end
    end
    if (early_actions > 1)
      miss("stray access", $sformatf("the abandoned access was started %0d times", early_actions));
    if (late_actions == 0)
      miss("access after the pulse", "the access after the pulse was never started");

    // The error event stays set, and the write after the pulse cleared ERROR[0]
    read_expect(ERROR_ADDRESS, kind == ABANDONED_WRITE ? 32'h4 : 32'h5, "ERROR after the pulse");
    access(1'b1, ERROR_ADDRESS, 32'hF, read_data);
    core_wait(2);
  endtask

  // Timing of one core-reset trial
  // X comes a phase after an rp_clk edge. The core side starts the access at the third core_clk
  // edge after the accept, and core_rst_n rises in the cycle before X - 4, so that the top leaves
  // reset at X. The pulse takes effect in one of the access's four core cycles where it can, and
  // otherwise falls between the accept and the next core_clk edge, which delays the start to X.
  function automatic bit plan_core_reset(real accept_at, real phase, real width, output real x_at,
                                         output real core_fall, output bit restarted);
    real first_edge;
    real start_at;
    real fall_from;
    real fall_until;
    real rise_from;
    real rise_until;

    for (int early = 0; early < 2; early++) begin
      for (int periods = 1; periods <= 3; periods++) begin
        x_at = accept_at + RP_PERIOD * periods + phase;
        first_edge = x_at - CORE_PERIOD * $floor((x_at - accept_at) / CORE_PERIOD);
        start_at = first_edge + 2.0 * CORE_PERIOD;
        fall_from = early ? accept_at : first_edge;
        fall_until = early ? first_edge : start_at + 2.0 * CORE_PERIOD;
        rise_from = x_at - 5.0 * CORE_PERIOD;
        if (fall_from + width > rise_from)
          rise_from = fall_from + width;
        rise_until = x_at - 4.0 * CORE_PERIOD;
        if (fall_until + width < rise_until)
          rise_until = fall_until + width;
        if (rise_from + PLAN_MARGIN < rise_until - PLAN_MARGIN) begin
          core_fall = (rise_from + rise_until) / 2.0 - width;
          restarted = !early;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // One access delayed by a core reset, against an rp_rst_n fall around X
  // A share of the free register at X + 2 and a commit of it with a flush to the head at X + 5
  // give ERROR 0x5, GROUPS 1 and FLUSHES 1, which no access of these trials may change.
  int x_edge;
  int restarts_after_edge;

  task automatic core_reset_trial(int kind, real width, real phase, real lead);
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          acknowledged;
    bit          restarted;
    real         raise_at;
    real         accept_at;
    real         x_at;
    real         core_fall;
    real         fall;
    real         rise;
    int          first_action;
    int          fall_edge;
    int          before_reset = 0;
    int          after_reset = 0;
    int          next_actions = 0;

    trials++;
    case (kind)
      DELAYED_READ: begin address = GROUPS_ADDRESS; data = 32'd0; end
      DELAYED_FLUSHES_WRITE: begin address = FLUSHES_ADDRESS; data = 32'h1; end
      default: begin address = UNLISTED_ADDRESS; data = 32'h1; end
    endcase
    trial_name = $sformatf("%s of %h, core pulse %0.1f ns, X %0.3f ns after rp_clk, fall %0.3f ns before X",
                           kind == DELAYED_READ ? "read" : "write", address, width, phase, lead);

    // Place core_clk so that an edge falls at X
    raise_at = rp_edge_after($realtime + 2.0 * CORE_PERIOD, 1) + REQUEST_DELAY;
    accept_at = rp_edge_after(raise_at, 1);
    if (!plan_core_reset(accept_at, phase, width, x_at, core_fall, restarted)) begin
      miss("setup", "no core pulse places X at this phase");
      return;
    end
    core_target = x_at;
    core_wait(1);

    // Raise the access, and check that the top leaves reset at X
    wait_until(raise_at);
    raise(kind != DELAYED_READ, address, data);
    first_action = access_edge.size();
    x_edge = -1;
    fork
      begin
        wait_until(x_at - CORE_PERIOD - 0.1);
        if (dut.u_regs.reset_n !== 1'b0)
          miss("setup", "the top is not in reset at X - 1");
        wait_until(x_at - 0.1);
        if (dut.u_regs.reset_n !== 1'b1)
          miss("setup", "the top does not leave reset at X");
        wait_until(x_at + 0.1);
        x_edge = core_edges;
        share_edge = x_edge + 2;
        event_edge = x_edge + 5;
      end
    join_none

    // Core reset
    wait_until(core_fall);
    core_rst_n = 1'b0;
    wait_until(core_fall + width);
    core_rst_n = 1'b1;

    // rp_rst_n pulse, and the requester drops the access
    fall = x_at - lead;
    rise = fall + RP_PULSE;
    wait_until(fall);
    open_window(fall + 0.001, rp_edge_after(rise, 4) + 0.01);
    fall_edge = core_edges + 1;
    rp_rst_n = 1'b0;
    rp_req = 1'b0;
    wait_until(rise);
    rp_rst_n = 1'b1;

    // Read ERROR in the first rp_clk cycle after the rise
    wait_until(rp_edge_after(rise, 1) + REQUEST_DELAY);
    raise(1'b0, ERROR_ADDRESS, 32'd0);
    wait_acknowledge(read_data, acknowledged);
    if (!acknowledged)
      miss("no acknowledge", "no acknowledge for the read after both resets");
    else if (read_data !== 32'h5)
      miss("register value", $sformatf("ERROR after both resets reads %h, expected 00000005", read_data));
    finish_access("read after both resets");

    // The access started once before X, or never where the core reset came before its start,
    // and then at most once until the rp reset reached the core side.
    for (int i = first_action; i < access_edge.size(); i++) begin
      if (access_edge[i] < x_edge)
        before_reset++;
      else if (access_edge[i] <= fall_edge + 2)
        after_reset++;
      else if (!access_is_write[i] && {access_word[i], 2'b00} === ERROR_ADDRESS)
        next_actions++;
      else
        miss("stray access", $sformatf("core edge %0d, %0d after X, started a %s of %h that no requester raised",
                                       access_edge[i], access_edge[i] - x_edge,
                                       access_is_write[i] ? "write" : "read", {access_word[i], 2'b00}));
    end
    if (before_reset != (restarted ? 1 : 0))
      miss("setup", $sformatf("the access started %0d times before X, expected %0d", before_reset, restarted ? 1 : 0));
    if (after_reset > 1)
      miss("stray access", $sformatf("the abandoned access was started %0d times from X on", after_reset));
    if (next_actions != 1)
      miss("access after the pulse", $sformatf("the read after both resets was started %0d times", next_actions));
    if (after_reset == 1 && rp_edge_after(fall, 1) < x_at)
      restarts_after_edge++;

    // Registers that the abandoned access did not name
    read_expect(GROUPS_ADDRESS, 32'd1, "GROUPS after both resets");
    read_expect(FLUSHES_ADDRESS, 32'd1, "FLUSHES after both resets");
    core_wait(2);
  endtask

  // Sweep the fall across every phase of each access
  // Offsets step by 0.37 ns, which divides neither period, so the fall meets every
  // synchronizer stage on both sides, and each offset takes every width.
  initial begin
    set_up();
    for (int kind = ABANDONED_READ; kind <= HELD_READ; kind++) begin
      $display("regport_reset: %s trials from %0.1f ns", kind == ABANDONED_READ ? "abandoned read" :
               kind == ABANDONED_WRITE ? "abandoned write" : "held read", $realtime);
      for (real offset = 0.1; offset < (kind == HELD_READ ? 32.0 : 56.0); offset += 0.37)
        for (int width = 0; width < WIDTHS; width++)
          trial(kind, offset, WIDTH_NS[width]);
      $display("regport_reset: %0d trials, %0d misses so far", trials, misses);
    end

    // Sweep short pulses over the edges at which the request is high
    // The fall steps through the first nanosecond after the rp_clk edge that accepts the request
    // and after the next one, and core_clk is shifted to each phase against that edge. A core
    // side released on rp_rst_n alone could then sample the request before that side clears it.
    for (int kind = ABANDONED_READ; kind <= HELD_READ; kind++) begin
      $display("regport_reset: short %s trials from %0.1f ns", kind == ABANDONED_READ ? "abandoned read" :
               kind == ABANDONED_WRITE ? "abandoned write" : "held read", $realtime);
      for (int edge_index = 1; edge_index <= 2; edge_index++)
        for (int step = 0; step < FALL_STEPS; step++)
          for (int phase = 0; phase < CORE_PHASES; phase++)
            for (int width = 0; width < SHORT_WIDTHS; width++)
              trial(kind, edge_index * RP_PERIOD - REQUEST_DELAY + 0.01 + FALL_STEP * step, SHORT_WIDTH_NS[width],
                    FIRST_CORE_PHASE + CORE_PERIOD / CORE_PHASES * phase);
      $display("regport_reset: %0d trials, %0d misses so far", trials, misses);
    end

    // Sweep rp_rst_n falls around an access that a core reset delayed to X
    // The fall steps from 0.386 ns after X to 3.914 ns before it, past X - 3, at each of 20
    // phases of X after an rp_clk edge and each pulse width.
    for (int kind = DELAYED_READ; kind <= DELAYED_UNLISTED_WRITE; kind++) begin
      $display("regport_reset: core-reset %s trials from %0.1f ns", kind == DELAYED_READ ? "read of GROUPS" :
               kind == DELAYED_FLUSHES_WRITE ? "write of FLUSHES" : "write of 0x014", $realtime);
      restarts_after_edge = 0;
      for (int width = 0; width < CORE_WIDTHS; width++)
        for (int phase = 0; phase < X_PHASES; phase++)
          for (int lead = 0; lead < LEADS; lead++)
            core_reset_trial(kind, CORE_WIDTH_NS[width], FIRST_X_PHASE + X_PHASE_STEP * phase,
                             FIRST_LEAD + LEAD_STEP * lead);
      $display("regport_reset: %0d trials, %0d misses so far, %0d restarts at X after the fall's next rp_clk edge",
               trials, misses, restarts_after_edge);
      if (restarts_after_edge == 0)
        miss("setup", "no trial restarted the access at X after an rp_clk edge that followed the fall");
    end

    foreach (misses_of[kind])
      $display("regport_reset: %0d misses of kind %s", misses_of[kind], kind);
    if (misses == 0) begin
      $display("REGPORT RESET PASS, %0d trials", trials);
    end else begin
      $display("REGPORT RESET FAIL, %0d misses in %0d trials", misses, trials);
      $error("register-port reset test failed");
    end
    $finish;
  end

endmodule
