// Bagpipe-PRS top-level testbench

`timescale 1ns/1ps

module prs_tb;
  import prs_model_pkg::*;

`include "prs_config.vh"

  localparam int LANES = 8;
  localparam int SLICES = 8;
  localparam int IDS = 1024;
  localparam int VALID_IDS = REGS_PER_SLICE * SLICES;
  localparam int TAGS = 64;
  localparam int RP_TIMEOUT = 64;
  localparam int SETTLE_LIMIT = 400;

  localparam logic [15:0] ADDR_STATUS = 16'h0000;
  localparam logic [15:0] ADDR_ERROR = 16'h0004;
  localparam logic [15:0] ADDR_GROUPS = 16'h0008;
  localparam logic [15:0] ADDR_FLUSHES = 16'h000C;
  localparam logic [15:0] ADDR_CONTROL = 16'h0010;
  localparam logic [15:0] ADDR_COUNT = 16'h1000;

  localparam logic [3:0] ERR_SHARE_FREE = 4'b0001;
  localparam logic [3:0] ERR_SHARE_INVALID = 4'b0010;
  localparam logic [3:0] ERR_COMMIT_FREE = 4'b0100;
  localparam logic [3:0] ERR_COMMIT_INVALID = 4'b1000;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.176;
  real rp_period = 5.0;
  real rp_phase = 1.3;
  real watchdog_us = 120.0;
  int max_errors = 5;
  int window_cycles = 256;
  int random_cycles = 3000;
  bit verbose = 0;

  // Ports
  logic core_clk = 1'b0;
  logic rp_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rp_rst_n = 1'b1;
  prs_core_in_t port_in = '0;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;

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
    .core_rst_n     (core_rst_n),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    bit expect_on;
    logic [31:0] expect_value;
  } rp_command_t;

  localparam real RP_SAMPLE = 0.5;
  localparam real RP_DRIVE = 1.0;

  class prs_bench;
    prs_model ref_model = new();

    // Values for the ports
    prs_core_in_t drive = '0;
    logic core_rst_value = 1'b0;
    logic rp_rst_value = 1'b0;
    logic rp_req_value = 1'b0;
    logic rp_write_value = 1'b0;
    logic [15:0] rp_addr_value = '0;
    logic [31:0] rp_wdata_value = '0;

    // Failure reporting
    int errors = 0;
    string first_error = "";
    int edge_count = 0;

    function void finish_fail(string reason);
      $display("BENCH FAIL %s", reason);
      $fatal(1, "%s", reason);
    endfunction

    function void fail(string msg);
      errors++;
      if (first_error == "")
        first_error = msg;
      $display("MISMATCH edge %0d (%0.1f ns): %s", edge_count, $realtime, msg);
      if (errors >= max_errors)
        finish_fail($sformatf("%0d errors, first: %s", errors, first_error));
    endfunction

    function void note(string msg);
      $display("[%0d] %s: %s", edge_count, test_name, msg);
    endfunction

    // Random numbers
    // A private generator keeps the stimulus identical in every simulator.
    longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    function int below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(rand32() % limit);
    endfunction

    function bit chance(int unsigned percent);
      return (rand32() % 100) < percent;
    endfunction

    // Register IDs
    function int preg_id(int slice, int index);
      return (index << 3) | slice;
    endfunction

    function int slice_of(int preg);
      return preg & 7;
    endfunction

    function bit valid_id(int preg);
      return (preg >> 3) < REGS_PER_SLICE;
    endfunction

    function int tag_distance(int from_tag, int to_tag);
      return (to_tag - from_tag) & (TAGS - 1);
    endfunction

    // Core-side bookkeeping
    // conf counts the mappings the bench holds on each register once every
    // answered update has landed. retired is the part of it that commit may
    // release, and group_map lists the mappings made by each live group.
    int conf[IDS];
    int retired[IDS];
    int pend_share[IDS];
    int cm_recent[IDS];
    int last_commit_edge[IDS];
    int claim_share[IDS];
    int claim_commit[IDS];
    bit hot[IDS];
    bit mapped_before[IDS];
    int group_map[TAGS][$];
    int recent_list[$];
    int claim_list[$];
    int hot_list[$];
    int head = 0;
    int undo_top = 0;
    int oldest_live = 0;
    int walk_end = -1;
    int held_start = -1;
    int groups_seen = 0;
    int flushes_seen = 0;
    int dropped_after_walk = 0;
    int started_in_open_range = 0;
    int reset_last_low = 0;
    int quiet_since = 1 << 30;
    bit counters_known = 1;
    bit error_known = 1;

    // Answer history, indexed by sampling edge
    prs_core_in_t hist_in[4];
    int hist_edge[4];
    bit hist_live[4];

    // Figures
    int window_first = -1;
    int window_last = -1;
    int window_updates = 0;
    int unsigned model_updates_start = 0;
    int unsigned model_updates_end = 0;
    bit mark_hot = 0;
    int hot_per_slice = 0;
    int slice_allocs[SLICES];
    int share_grants = 0;
    int allocations = 0;
    int commits_applied = 0;

    function void clear_bookkeeping();
      for (int r = 0; r < IDS; r++) begin
        conf[r] = 0;
        retired[r] = 0;
        pend_share[r] = 0;
        cm_recent[r] = 0;
        last_commit_edge[r] = -100;
        hot[r] = 0;
      end
      for (int t = 0; t < TAGS; t++)
        group_map[t].delete();
      recent_list.delete();
      hot_list.delete();
      for (int s = 0; s < SLICES; s++)
        slice_allocs[s] = 0;
      head = 0;
      undo_top = 0;
      oldest_live = 0;
      walk_end = -1;
      held_start = -1;
      groups_seen = 0;
      flushes_seen = 0;
      counters_known = 1;
      error_known = 1;
      for (int i = 0; i < 4; i++)
        hist_live[i] = 0;
    endfunction

    function int live_groups();
      return tag_distance(oldest_live, head);
    endfunction

    function void retire_groups(int keep);
      while (live_groups() > keep) begin
        for (int i = 0; i < group_map[oldest_live].size(); i++)
          retired[group_map[oldest_live][i]]++;
        group_map[oldest_live].delete();
        oldest_live = (oldest_live + 1) & (TAGS - 1);
      end
    endfunction

    function void undo_group(int tag);
      for (int i = 0; i < group_map[tag].size(); i++) begin
        int r = group_map[tag][i];
        conf[r]--;
        if (conf[r] < 0)
          fail($sformatf("bench: undo below zero on register %0d", r));
      end
      group_map[tag].delete();
    endfunction

    function void grant_mapping(int r, int tag);
      conf[r]++;
      share_grants++;
      if (conf[r] > 7)
        fail($sformatf("register %0d granted past a count of 7", r));
      group_map[tag].push_back(r);
    endfunction

    function void alloc_mapping(int r, int tag, int answer_edge);
      int s = slice_of(r);
      if (!valid_id(r)) begin
        fail($sformatf("allocated invalid ID %0d", r));
        return;
      end
      if (conf[r] != 0)
        fail($sformatf("register %0d allocated while the bench holds %0d mappings", r, conf[r]));
      if (last_commit_edge[r] > answer_edge - 4)
        fail($sformatf("register %0d allocated %0d edges after its last commit was sampled",
                       r, answer_edge - last_commit_edge[r]));
      if (mapped_before[r])
        fail($sformatf("register %0d allocated while the model has it mapped", r));
      conf[r] = 1;
      allocations++;
      group_map[tag].push_back(r);
      // Idle offers rotate over the three lowest free indices, so the
      // first allocations after reset may take them in any order.
      if (mark_hot) begin
        int lower_free = 0;
        for (int index = 0; index < (r >> 3); index++)
          if (conf[preg_id(s, index)] == 0)
            lower_free++;
        if (lower_free > 2)
          fail($sformatf("slice %0d offered index %0d with %0d lower indices free, as its allocation %0d after reset",
                         s, r >> 3, lower_free, slice_allocs[s]));
        hot[r] = (r >> 3) < hot_per_slice;
        if (hot[r])
          hot_list.push_back(r);
      end else begin
        hot[r] = 0;
      end
      slice_allocs[s]++;
    endfunction

    // Answer of the request sampled one edge before edge k
    function void process_answer(int k);
      int slot = (k - 1) & 3;
      prs_core_in_t request;
      bit rename;
      int taken[$];
      int tag;
      if (hist_edge[slot] != k - 1 || !hist_live[slot])
        return;
      request = hist_in[slot];
      rename = (request.rn_share_valid != 0) || (request.rn_alloc_valid != 0);
      tag = int'(gr_group);
      if (rename && !gr_hold) begin
        if (tag != head) begin
          fail($sformatf("group tag %0d, bench head %0d", tag, head));
          head = tag;
        end
        if (group_map[tag].size() != 0)
          fail($sformatf("bench: tag %0d reused while still live", tag));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.rn_share_valid[lane]) begin
          int r = int'(request.rn_share_preg[lane*10 +: 10]);
          pend_share[r]--;
          if (gr_ok[lane] === 1'b1) begin
            grant_mapping(r, tag);
            if (k - 1 >= window_first && k - 1 <= window_last)
              window_updates++;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.rn_alloc_valid[lane] && al_valid[lane] === 1'b1) begin
          int r = int'(al_preg[lane*10 +: 10]);
          foreach (taken[i])
            if (taken[i] == r)
              fail($sformatf("register %0d allocated to two lanes", r));
          taken.push_back(r);
          alloc_mapping(r, tag, k);
          if (k - 1 >= window_first && k - 1 <= window_last)
            window_updates++;
        end
      end
      // A group with allocation lanes saw at least one valid offer, so its
      // first allocation lane received a register.
      if (rename && !gr_hold && request.rn_alloc_valid != 0 && al_valid === 8'h00)
        fail($sformatf("group %0d has allocation lanes %b and no allocation, it should have been held",
                       tag, request.rn_alloc_valid));
      if (rename && !gr_hold) begin
        bit closed = undo_top == head;
        head = (tag + 1) & (TAGS - 1);
        if (closed)
          undo_top = head;
        groups_seen++;
      end
    endfunction

    // A flush is registered by the slices one edge after sampling, and it
    // joins a walk only if that walk is still applying decrements then.
    // undo_top stays above the head after a walk until new groups reach it,
    // and a flush to a tag from the head up to undo_top is dropped.
    function void apply_flush(int target, int k);
      int distance;
      int undoing;
      int groups;
      distance = tag_distance(target, undo_top);
      undoing = tag_distance(head, undo_top);
      if (verbose)
        note($sformatf("flush to %0d, head %0d, undone up to %0d, walk ends %0d", target, head, undo_top, walk_end));
      if (distance == 0 || distance <= undoing) begin
        if (undoing > 0 && walk_end < k + 1)
          dropped_after_walk++;
        return;
      end
      if (undoing > 0 && walk_end < k + 1)
        started_in_open_range++;
      groups = tag_distance(target, head);
      for (int tag = target; tag != head; tag = (tag + 1) & (TAGS - 1))
        undo_group(tag);
      if (walk_end < k + 1) begin
        walk_end = k + groups + 3;
      end else if (held_start >= k + 1) begin
        walk_end = walk_end + groups;
      end else begin
        held_start = walk_end;
        walk_end = walk_end + groups + 2;
      end
      head = target;
    endfunction

    // Request sampled at edge k
    function void process_sample(prs_core_in_t request, int k);
      int slot = k & 3;
      hist_in[slot] = request;
      hist_edge[slot] = k;
      hist_live[slot] = request.core_rst_n;
      foreach (recent_list[i])
        cm_recent[recent_list[i]] = 0;
      recent_list.delete();
      if (!request.core_rst_n) begin
        clear_bookkeeping();
        reset_last_low = k;
        quiet_since = k + 11;
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.cm_valid[lane] && k > reset_last_low + 4) begin
          int r = int'(request.cm_preg[lane*10 +: 10]);
          if (valid_id(r)) begin
            if (retired[r] > 0) begin
              retired[r]--;
              conf[r]--;
              cm_recent[r]++;
              recent_list.push_back(r);
              last_commit_edge[r] = k;
              commits_applied++;
              if (k >= window_first && k <= window_last)
                window_updates++;
            end else if (conf[r] > 0) begin
              fail($sformatf("bench: commit of register %0d, which has no retired mapping", r));
            end
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++)
        if (request.rn_share_valid[lane])
          pend_share[int'(request.rn_share_preg[lane*10 +: 10])]++;
      if (request.fl_valid && k > reset_last_low + 4) begin
        flushes_seen++;
        apply_flush(int'(request.fl_group), k);
      end
    endfunction

    function bit request_idle(prs_core_in_t request);
      return request.rn_share_valid == 0 && request.rn_alloc_valid == 0 && request.cm_valid == 0 && !request.fl_valid;
    endfunction

    // Output comparison
    bit compare_on = 0;
    int compared_cycles = 0;

    function void check_outputs(prs_core_out_t expected);
      if (!compare_on)
        return;
      compared_cycles++;
      if (gr_valid !== expected.gr_valid)
        fail($sformatf("gr_valid %b, model %b", gr_valid, expected.gr_valid));
      if (gr_ok !== expected.gr_ok)
        fail($sformatf("gr_ok %b, model %b", gr_ok, expected.gr_ok));
      if (gr_group !== expected.gr_group)
        fail($sformatf("gr_group %0d, model %0d", gr_group, expected.gr_group));
      if (gr_hold !== expected.gr_hold)
        fail($sformatf("gr_hold %b, model %b", gr_hold, expected.gr_hold));
      if (al_valid !== expected.al_valid)
        fail($sformatf("al_valid %b, model %b", al_valid, expected.al_valid));
      if (al_preg !== expected.al_preg)
        fail($sformatf("al_preg %h, model %h%s", al_preg, expected.al_preg,
                       allocation_difference(al_preg, expected.al_preg)));
      if (scan_out !== '0)
        fail($sformatf("scan_out %h in functional mode", scan_out));
    endfunction

    // Name the first lane whose register differs from the model
    function string allocation_difference(logic [79:0] seen, logic [79:0] modelled);
      for (int lane = 0; lane < LANES; lane++)
        if (seen[lane*10 +: 10] !== modelled[lane*10 +: 10])
          return $sformatf(" (lane %0d register %0d, model %0d)", lane, seen[lane*10 +: 10], modelled[lane*10 +: 10]);
      return "";
    endfunction

    // Core clock domain
    event cycle_done;

    function void clear_lanes();
      drive.rn_share_valid = '0;
      drive.rn_alloc_valid = '0;
      drive.cm_valid = '0;
      drive.fl_valid = 1'b0;
      foreach (claim_list[i]) begin
        claim_share[claim_list[i]] = 0;
        claim_commit[claim_list[i]] = 0;
      end
      claim_list.delete();
    endfunction

    // The model counts a register as mapped from the edge its offer is
    // taken, so the state is sampled one edge before an allocation shows.
    function void snapshot_mapped(int k);
      int slot = (k - 1) & 3;
      if (hist_edge[slot] != k - 1 || hist_in[slot].rn_alloc_valid == 0)
        return;
      for (int r = 0; r < IDS; r++)
        mapped_before[r] = ref_model.is_mapped(r);
    endfunction

    task core_domain();
      prs_core_in_t sampled;
      prs_core_out_t expected;
      for (int r = 0; r < IDS; r++) begin
        claim_share[r] = 0;
        claim_commit[r] = 0;
      end
      for (int i = 0; i < 4; i++)
        hist_edge[i] = -10;
      clear_bookkeeping();
      forever begin
        @(posedge core_clk);
        edge_count++;
        sampled = port_in;
        sampled.core_rst_n = core_rst_n;
        snapshot_mapped(edge_count);
        ref_model.step(sampled);
        expected = ref_model.outputs();
        if (window_on)
          window_add();
        if (edge_count == window_first + 1)
          model_updates_start = ref_model.updates_applied();
        if (edge_count == window_last + 2)
          model_updates_end = ref_model.updates_applied();
        #(core_period * 0.25);
        check_outputs(expected);
        process_answer(edge_count);
        process_sample(sampled, edge_count);
        if (!request_idle(sampled) || !sampled.core_rst_n || ref_model.walk_busy())
          if (quiet_since < edge_count + 1)
            quiet_since = edge_count + 1;
        clear_lanes();
        -> cycle_done;
      end
    endtask

    task next_cycle();
      @(cycle_done);
    endtask

    task idle_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    function bit quiet_for(int edges);
      return core_rst_n && edge_count - quiet_since >= edges;
    endfunction

    // Lane drivers, called between cycle_done and the next edge
    function void claim(int r);
      if (claim_share[r] == 0 && claim_commit[r] == 0)
        claim_list.push_back(r);
    endfunction

    function bit previous_rename();
      int slot = edge_count & 3;
      return hist_edge[slot] == edge_count && hist_live[slot]
             && (hist_in[slot].rn_share_valid != 0 || hist_in[slot].rn_alloc_valid != 0);
    endfunction

    // Retire the oldest groups when a new one would leave no tag to spare.
    // A request sampled with a flush is held and takes no tag.
    function void make_tag_room();
      int needed = live_groups() + 1 + (previous_rename() ? 1 : 0);
      if (drive.fl_valid)
        return;
      if (needed > TAGS - 1)
        retire_groups(TAGS - 2 - (previous_rename() ? 1 : 0));
    endfunction

    function void share(int lane, int r);
      if (drive.rn_share_valid == 0 && drive.rn_alloc_valid == 0)
        make_tag_room();
      drive.rn_share_valid[lane] = 1'b1;
      drive.rn_share_preg[lane*10 +: 10] = 10'(r);
      claim(r);
      claim_share[r]++;
    endfunction

    function void alloc(int lane);
      if (drive.rn_share_valid == 0 && drive.rn_alloc_valid == 0)
        make_tag_room();
      drive.rn_alloc_valid[lane] = 1'b1;
    endfunction

    function void alloc_all();
      for (int lane = 0; lane < LANES; lane++)
        alloc(lane);
    endfunction

    function void commit(int lane, int r);
      drive.cm_valid[lane] = 1'b1;
      drive.cm_preg[lane*10 +: 10] = 10'(r);
      claim(r);
      claim_commit[r]++;
    endfunction

    function void flush(int tag);
      drive.fl_valid = 1'b1;
      drive.fl_group = 6'(tag);
    endfunction

    function int free_lane_share();
      for (int lane = 0; lane < LANES; lane++)
        if (!drive.rn_share_valid[lane])
          return lane;
      return -1;
    endfunction

    function int free_lane_commit();
      for (int lane = 0; lane < LANES; lane++)
        if (!drive.cm_valid[lane])
          return lane;
      return -1;
    endfunction

    // A share the unit must grant: the free test sees every commit but
    // this cycle's, and the saturation test may still count the commits of
    // the last cycle and every unanswered share.
    function bit can_share(int r);
      return valid_id(r) && conf[r] >= 1 && claim_share[r] < 3
             && conf[r] + pend_share[r] + cm_recent[r] + claim_share[r] <= 6;
    endfunction

    function bit can_commit(int r);
      return retired[r] - claim_commit[r] >= 1;
    endfunction

    function int pick_share(int slice);
      int start = below(REGS_PER_SLICE * SLICES);
      for (int tries = 0; tries < 12; tries++) begin
        int r = preg_id(slice < 0 ? below(SLICES) : slice, below(REGS_PER_SLICE));
        if (can_share(r))
          return r;
      end
      for (int i = 0; i < REGS_PER_SLICE * SLICES; i++) begin
        int r = preg_id(slice < 0 ? (start + i) % SLICES : slice, ((start + i) / SLICES) % REGS_PER_SLICE);
        if (can_share(r))
          return r;
      end
      return -1;
    endfunction

    function int pick_hot_share();
      int start;
      if (hot_list.size() == 0)
        return -1;
      for (int tries = 0; tries < 16; tries++) begin
        int r = hot_list[below(hot_list.size())];
        if (can_share(r))
          return r;
      end
      start = below(hot_list.size());
      for (int i = 0; i < hot_list.size(); i++) begin
        int r = hot_list[(start + i) % hot_list.size()];
        if (can_share(r))
          return r;
      end
      return -1;
    endfunction

    // Kind 0 takes any retired mapping, 1 a single cold mapping and 2 a hot
    // register holding two or more.
    function int pick_commit(int slice, int kind);
      int start = below(REGS_PER_SLICE * SLICES);
      for (int i = 0; i < REGS_PER_SLICE * SLICES; i++) begin
        int r;
        if (slice < 0)
          r = preg_id((start + i) % SLICES, ((start + i) / SLICES) % REGS_PER_SLICE);
        else
          r = preg_id(slice, (start + i) % REGS_PER_SLICE);
        if (slice >= 0 && i >= REGS_PER_SLICE)
          break;
        if (!can_commit(r))
          continue;
        if (kind == 1 && (hot[r] || conf[r] - claim_commit[r] != 1))
          continue;
        if (kind == 2 && (!hot[r] || conf[r] - claim_commit[r] < 2))
          continue;
        return r;
      end
      return -1;
    endfunction

    function int pick_free_register();
      for (int tries = 0; tries < 64; tries++) begin
        int r = preg_id(below(SLICES), below(REGS_PER_SLICE));
        if (conf[r] == 0 && pend_share[r] == 0 && claim_share[r] == 0 && claim_commit[r] == 0)
          return r;
      end
      return -1;
    endfunction

    function int invalid_id();
      if (REGS_PER_SLICE >= 128)
        return -1;
      return preg_id(below(SLICES), REGS_PER_SLICE + below(128 - REGS_PER_SLICE));
    endfunction

    function int total_conf();
      int sum = 0;
      for (int r = 0; r < IDS; r++)
        sum += conf[r];
      return sum;
    endfunction

    function int mapped_registers();
      int mapped = 0;
      for (int r = 0; r < IDS; r++)
        mapped += int'(conf[r] != 0);
      return mapped;
    endfunction

    function int total_retired();
      int sum = 0;
      for (int r = 0; r < IDS; r++)
        sum += retired[r];
      return sum;
    endfunction

    // A commit of a free register is only dropped for certain when no
    // allocation can still land on it and no walk is restoring counts.
    function bit bad_commit_safe();
      int slot = edge_count & 3;
      bit previous_alloc = hist_edge[slot] == edge_count && hist_in[slot].rn_alloc_valid != 0;
      return !previous_alloc && drive.rn_alloc_valid == 0 && walk_end < edge_count - 1 && !ref_model.walk_busy();
    endfunction

    // Register port agent
    rp_command_t rp_queue[$];
    bit rp_busy = 0;
    int rp_edge_count = 0;
    int rp_reset_count = 0;
    int rp_release_edge = -1;
    int rp_accesses = 0;
    int rp_checked = 0;
    logic [31:0] rp_last_data = '0;
    bit rp_last_done = 0;
    realtime rp_last_ack_time = 0;
    realtime core_reset_fall_time = 0;
    realtime rp_request_time = 0;
    bit rp_monitor_on = 0;
    bit rp_fast = 0;
    realtime rp_drive_time = -1;
    int rp_posted = 0;
    int rp_completed = 0;

    // Read window
    // A read during traffic may sample its register at any core edge between
    // the request and the acknowledge, so it must equal the model's value at
    // one of them.
    bit window_on = 0;
    logic [15:0] window_addr = '0;
    logic [31:0] window_values[$];
    int window_reads = 0;

    function void window_add();
      logic [31:0] value = ref_model.read_reg(window_addr);
      foreach (window_values[i])
        if (window_values[i] === value)
          return;
      window_values.push_back(value);
    endfunction

    function void window_open(logic [15:0] addr);
      window_addr = addr;
      window_values.delete();
      window_add();
      window_on = 1;
    endfunction

    function void rp_post(bit write, logic [15:0] addr, logic [31:0] wdata);
      rp_command_t command;
      command.write = write;
      command.addr = addr;
      command.wdata = wdata;
      command.expect_on = 0;
      command.expect_value = '0;
      rp_queue.push_back(command);
      rp_posted++;
    endfunction

    function void rp_post_expect(logic [15:0] addr, logic [31:0] value);
      rp_command_t command;
      command.write = 0;
      command.addr = addr;
      command.wdata = '0;
      command.expect_on = 1;
      command.expect_value = value;
      rp_queue.push_back(command);
      rp_posted++;
    endfunction

    function bit count_address(logic [15:0] addr);
      return addr >= ADDR_COUNT && addr < ADDR_COUNT + 16'h1000;
    endfunction

    function void rp_check_read(rp_command_t command, logic [31:0] data);
      logic [31:0] expected = ref_model.read_reg(command.addr);
      logic [15:0] word = command.addr & 16'hFFFC;
      bit skip = (word == ADDR_ERROR && !error_known)
                 || ((word == ADDR_GROUPS || word == ADDR_FLUSHES) && !counters_known);
      rp_checked++;
      if (!skip && data !== expected)
        fail($sformatf("read %h gave %h, model %h", command.addr, data, expected));
      if (count_address(command.addr)) begin
        int id = int'((command.addr - ADDR_COUNT) >> 2);
        if (data !== 32'(conf[id]) || data !== 32'(ref_model.count(id)))
          fail($sformatf("COUNT of register %0d read %0d, bench holds %0d, model count %0d",
                         id, data, conf[id], ref_model.count(id)));
      end
      if (word == ADDR_GROUPS && counters_known && data !== 32'(groups_seen))
        fail($sformatf("GROUPS read %0d, bench counted %0d", data, groups_seen));
      if (word == ADDR_FLUSHES && counters_known && data !== 32'(flushes_seen))
        fail($sformatf("FLUSHES read %0d, bench counted %0d", data, flushes_seen));
      if (word == ADDR_STATUS && data[5:0] !== 6'(head))
        fail($sformatf("STATUS head %0d, bench head %0d", data[5:0], head));
    endfunction

    function void rp_check_window(rp_command_t command, logic [31:0] data);
      logic [15:0] word = command.addr & 16'hFFFC;
      string seen = "";
      if ((word == ADDR_ERROR && !error_known)
          || ((word == ADDR_GROUPS || word == ADDR_FLUSHES) && !counters_known))
        return;
      window_reads++;
      foreach (window_values[i])
        if (window_values[i] === data)
          return;
      foreach (window_values[i])
        if (i < 6)
          seen = {seen, $sformatf(" %0h", window_values[i])};
      fail($sformatf("read %h during traffic gave %h, model held%s", command.addr, data, seen));
    endfunction

    function void rp_apply_write(rp_command_t command, bit quiet);
      logic [15:0] word = command.addr & 16'hFFFC;
      if (!quiet) begin
        if (word == ADDR_ERROR)
          error_known = 0;
        if (word == ADDR_CONTROL)
          counters_known = 0;
        return;
      end
      ref_model.write_reg(command.addr, command.wdata);
      if (word == ADDR_CONTROL && command.wdata[0]) begin
        groups_seen = 0;
        flushes_seen = 0;
        counters_known = 1;
      end
      if (word == ADDR_ERROR && command.wdata[3:0] == 4'hF)
        error_known = 1;
    endfunction

    task rp_access(rp_command_t command);
      int waited;
      int resets_at_start;
      int quiet_mark;
      bit quiet_start;
      bit done = 0;
      logic [31:0] data = '0;
      rp_busy = 1;

      // start at once when the agent already stands at an idle drive point
      if (!rp_fast || $realtime != rp_drive_time || rp_ack !== 1'b0 || rp_rst_value !== 1'b1) begin
        do begin
          @(posedge rp_clk);
          #(RP_DRIVE);
        end while (rp_ack !== 1'b0 || rp_rst_value !== 1'b1);
      end
      resets_at_start = rp_reset_count;
      quiet_start = quiet_for(6);
      quiet_mark = quiet_since;
      rp_write_value = command.write;
      rp_addr_value = command.addr;
      rp_wdata_value = command.wdata;
      rp_req_value = 1'b1;
      rp_request_time = $realtime;
      window_open(command.addr);
      rp_accesses++;
      waited = 0;
      forever begin
        @(posedge rp_clk);
        #(RP_DRIVE);
        if (rp_reset_count != resets_at_start) begin
          window_on = 0;
          break;
        end
        if (rp_ack === 1'b1) begin
          window_on = 0;
          data = rp_rdata;
          done = 1;
          rp_last_ack_time = $realtime;
          break;
        end
        if (core_rst_n === 1'b1)
          waited++;
        if (waited > RP_TIMEOUT) begin
          fail($sformatf("access to %h not acknowledged", command.addr));
          window_on = 0;
          break;
        end
      end

      // hold the request a few cycles, as a slow master would
      if (done) begin
        int hold = rp_fast ? 0 : below(4);
        while (hold > 0 && rp_reset_count == resets_at_start) begin
          @(posedge rp_clk);
          #(RP_DRIVE);
          hold--;
        end
      end
      rp_req_value = 1'b0;
      rp_last_done = done;
      rp_last_data = data;
      if (done) begin
        bit quiet = quiet_start && quiet_since == quiet_mark && quiet_for(1);
        if (command.write)
          rp_apply_write(command, quiet);
        else if (quiet)
          rp_check_read(command, data);
        else
          rp_check_window(command, data);
        if (!command.write && command.expect_on && data !== command.expect_value)
          fail($sformatf("read %h gave %h, expected %h", command.addr, data, command.expect_value));
      end else if (command.write) begin
        rp_apply_write(command, 0);
      end
      rp_completed++;
      waited = 0;
      while (rp_ack !== 1'b0 && rp_reset_count == resets_at_start) begin
        @(posedge rp_clk);
        #(RP_DRIVE);
        rp_drive_time = $realtime;
        waited++;
        if (waited > RP_TIMEOUT) begin
          fail("rp_ack not released");
          break;
        end
      end
      rp_busy = 0;
    endtask

    // In fast mode the agent raises a request at the first drive point
    // after it is posted, and back to back once rp_ack has fallen.
    task rp_agent();
      forever begin
        @(posedge rp_clk);
        if (rp_fast && rp_queue.size() != 0) begin
          #(RP_DRIVE);
          rp_drive_time = $realtime;
        end
        while (rp_queue.size() != 0) begin
          rp_access(rp_queue.pop_front());
          if (!rp_fast)
            break;
        end
      end
    endtask

    // Release the rp reset just before the agent's drive point, so a queued
    // request rises in the first rp_clk cycle after the reset ends.
    task rp_reset_release();
      forever begin
        @(posedge rp_clk);
        rp_edge_count++;
        #(RP_DRIVE - 0.2);
        if (!rp_rst_value && rp_release_edge >= 0 && rp_edge_count >= rp_release_edge) begin
          rp_rst_value = 1'b1;
          rp_release_edge = -1;
        end
      end
    endtask

    function void rp_reset_assert(int rp_cycles);
      rp_rst_value = 1'b0;
      rp_reset_count++;
      rp_release_edge = rp_edge_count + rp_cycles;
    endfunction

    // Register port protocol monitor
    // An rp reset seen low from edge first to edge last holds the rp_clk
    // registers at their reset values from first + 2 to last + 4. Before
    // the power-up reset has taken effect, rp_ack may be unknown.
    task rp_monitor();
      logic ack_before = 1'b0;
      logic req_at_edge;
      logic rst_at_edge;
      logic req_before = 1'b0;
      logic [31:0] data_held = '0;
      logic [48:0] fields_held = '0;
      bit acked = 0;
      int rp_edge = 0;
      int reset_first = -10;
      int reset_last = -10;
      bit in_reset;
      bit near_reset;
      bit powered = 0;
      forever begin
        @(posedge rp_clk);
        rp_edge++;
        req_at_edge = rp_req;
        rst_at_edge = rp_rst_n;
        if (!rst_at_edge) begin
          if (rp_edge > reset_last + 4)
            reset_first = rp_edge;
          reset_last = rp_edge;
        end
        in_reset = rp_edge >= reset_first + 2 && rp_edge <= reset_last + 4;
        near_reset = rp_edge <= reset_last + 4;
        powered |= in_reset;
        #(RP_SAMPLE);
        if (rp_monitor_on) begin
          if (powered && ($isunknown(rp_ack) || (rp_ack === 1'b1 && $isunknown(rp_rdata))))
            fail($sformatf("rp_ack %b rp_rdata %h unknown", rp_ack, rp_rdata));
          if (in_reset && rp_ack !== 1'b0)
            fail($sformatf("rp_ack high %0d rp_clk edges after rp_rst_n was first seen low", rp_edge - reset_first));
          if (req_at_edge && !req_before)
            acked = 0;
          if (req_at_edge && req_before && {rp_write, rp_addr, rp_wdata} !== fields_held)
            fail("bench: register port fields changed during a request");
          fields_held = {rp_write, rp_addr, rp_wdata};
          // An acknowledge in flight may still rise in the two edges
          // before an rp reset takes effect, after the agent has let go.
          if (!ack_before && rp_ack === 1'b1) begin
            if (!req_at_edge && !(rp_edge >= reset_first && rp_edge <= reset_first + 1))
              fail($sformatf("rp_ack rose without rp_req, %0d rp_clk edges after an rp reset was last seen",
                             rp_edge - reset_last));
            if (acked)
              fail("second rp_ack for one request");
            if (!core_rst_n && core_reset_fall_time < rp_request_time)
              fail("rp_ack rose for a request raised during a core reset");
            acked = 1;
            data_held = rp_rdata;
          end
          if (ack_before && rp_ack === 1'b1 && rp_rdata !== data_held)
            fail("rp_rdata changed while rp_ack was high");
          if (ack_before && rp_ack === 1'b0 && req_at_edge && !near_reset && rp_rst_n)
            fail("rp_ack fell while rp_req was high");
        end
        ack_before = rp_ack;
        req_before = req_at_edge;
      end
    endtask

    task rp_wait();
      int waited = 0;
      while (rp_queue.size() != 0 || rp_busy) begin
        next_cycle();
        waited++;
        if (waited > 20000)
          finish_fail("register port agent stuck");
      end
    endtask

    task rp_read(logic [15:0] addr);
      rp_post(0, addr, '0);
      rp_wait();
    endtask

    task rp_write_reg(logic [15:0] addr, logic [31:0] data);
      rp_post(1, addr, data);
      rp_wait();
    endtask

    task rp_expect(logic [15:0] addr, logic [31:0] value);
      rp_post_expect(addr, value);
      rp_wait();
    endtask

    // Settling and full-state checks
    task settle();
      int waited = 0;
      while (!quiet_for(6)) begin
        next_cycle();
        waited++;
        if (waited > SETTLE_LIMIT) begin
          fail("unit did not settle");
          return;
        end
      end
    endtask

    function void compare_counts();
      for (int r = 0; r < IDS; r++) begin
        logic [2:0] modelled = ref_model.count(r);
        if (modelled !== 3'(conf[r]) || conf[r] > 7 || pend_share[r] != 0)
          fail($sformatf("register %0d: model count %0d, bench holds %0d", r, modelled, conf[r]));
      end
      if (ref_model.head() !== 6'(head))
        fail($sformatf("model head %0d, bench head %0d", ref_model.head(), head));
    endfunction

    function int random_count_id();
      for (int tries = 0; tries < 32; tries++) begin
        int r = preg_id(below(SLICES), below(REGS_PER_SLICE));
        if (conf[r] != 0)
          return r;
      end
      return below(IDS);
    endfunction

    task settle_and_check(int count_reads);
      settle();
      compare_counts();
      rp_post(0, ADDR_STATUS, '0);
      rp_post(0, ADDR_ERROR, '0);
      rp_post(0, ADDR_GROUPS, '0);
      rp_post(0, ADDR_FLUSHES, '0);
      for (int i = 0; i < count_reads; i++)
        rp_post(0, ADDR_COUNT + 16'(random_count_id() << 2), '0);
      rp_wait();
      if (!error_known || !counters_known)
        resync_registers();
    endtask

    task resync_registers();
      settle();
      rp_write_reg(ADDR_ERROR, 32'hF);
      rp_write_reg(ADDR_CONTROL, 32'h1);
      rp_read(ADDR_ERROR);
      rp_read(ADDR_GROUPS);
    endtask

    // Reset tasks
    task core_reset(int cycles);
      core_rst_value = 1'b0;
      idle_cycles(cycles);
      core_rst_value = 1'b1;
    endtask

    task start_resets();
      rp_reset_count++;
      repeat (2) @(cycle_done);
      compare_on = 1;
      rp_monitor_on = 1;
      rp_release_edge = rp_edge_count + 2;
      idle_cycles(6);
      core_rst_value = 1'b1;
      idle_cycles(6);
    endtask

    // Groups of commonly used traffic
    task build_map(int cycles);
      for (int c = 0; c < cycles; c++) begin
        alloc_all();
        next_cycle();
      end
      idle_cycles(2);
      retire_groups(0);
    endtask

    task release_all();
      retire_groups(0);
      while (total_retired() != 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int r = pick_commit(-1, 0);
          if (r >= 0)
            commit(lane, r);
        end
        next_cycle();
      end
    endtask

    function int share_lanes(int count, int slice);
      int placed = 0;
      for (int i = 0; i < count; i++) begin
        int lane = free_lane_share();
        int r = pick_share(slice);
        if (lane < 0 || r < 0)
          break;
        share(lane, r);
        placed++;
      end
      return placed;
    endfunction

    function void commit_lanes(int count, int slice);
      for (int i = 0; i < count; i++) begin
        int lane = free_lane_commit();
        int r = pick_commit(slice, 0);
        if (lane < 0 || r < 0)
          return;
        commit(lane, r);
      end
    endfunction

    // Random traffic
    int profile_share = 50;
    int profile_alloc = 40;
    int profile_commit = 50;
    int profile_flush = 3;
    int profile_error = 2;
    int profile_keep = 24;
    int profile_walk_flush = 30;

    function int pick_flush_target();
      int live = live_groups();
      if (live == 0)
        return head;
      return (oldest_live + below(live + 1)) & (TAGS - 1);
    endfunction

    function void random_cycle();
      retire_groups(profile_keep);
      for (int lane = 0; lane < LANES; lane++) begin
        if (chance(profile_commit)) begin
          int r = pick_commit(-1, 0);
          if (r >= 0)
            commit(lane, r);
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (chance(profile_share)) begin
          int r;
          if (chance(profile_error))
            r = chance(50) ? invalid_id() : pick_free_register();
          else if (chance(20) && lane > 0 && drive.rn_share_valid[lane-1]
                   && can_share(int'(drive.rn_share_preg[(lane-1)*10 +: 10])))
            r = int'(drive.rn_share_preg[(lane-1)*10 +: 10]);
          else
            r = pick_share(-1);
          if (r >= 0)
            share(lane, r);
        end
        if (chance(profile_alloc))
          alloc(lane);
      end
      if (chance(profile_error)) begin
        int lane = free_lane_commit();
        if (lane >= 0) begin
          if (chance(50)) begin
            if (invalid_id() >= 0)
              commit(lane, invalid_id());
          end else if (bad_commit_safe()) begin
            int r = pick_free_register();
            if (r >= 0)
              commit(lane, r);
          end
        end
      end
      // Also aim flushes into the range that an ended walk left undone.
      if ((walk_end >= edge_count + 4 && chance(profile_walk_flush))
          || (undo_top != head && walk_end < edge_count && chance(profile_walk_flush / 4))) begin
        case (below(4))
          0: flush(head);
          1: flush(undo_top);
          2: flush((head + 1 + below(tag_distance(head, undo_top))) & (TAGS - 1));
          default: flush(pick_flush_target());
        endcase
      end else if (chance(profile_flush)) begin
        flush(pick_flush_target());
      end
    endfunction

    // Background register port reads during traffic
    bit background_reads = 0;

    function void background_read();
      logic [15:0] addr;
      if (!background_reads || rp_queue.size() != 0 || rp_busy)
        return;
      case (below(6))
        0: addr = ADDR_STATUS;
        1: addr = ADDR_ERROR;
        2: addr = ADDR_GROUPS;
        3: addr = ADDR_FLUSHES;
        default: addr = ADDR_COUNT + 16'(random_count_id() << 2);
      endcase
      rp_post(0, addr, '0);
    endfunction

    // Workload
    task test_workload();
      int window_start_edge;
      real updates_per_cycle;
      int bench_updates;
      int shortfall = 0;
      note("building the initial map");
      mark_hot = 1;
      hot_per_slice = REGS_PER_SLICE * 7 / 12;
      build_map(REGS_PER_SLICE * 3 / 4);
      mark_hot = 0;
      settle();
      compare_counts();
      note($sformatf("%0d registers mapped, %0d hot", total_conf(), hot_list.size()));

      // check the preload: the lowest three quarters of each slice at count 1
      for (int r = 0; r < IDS; r++)
        if (conf[r] != int'((r >> 3) < REGS_PER_SLICE * 3 / 4))
          fail($sformatf("register %0d holds %0d mappings in the preload", r, conf[r]));
      if (total_conf() != VALID_IDS * 3 / 4)
        fail($sformatf("bench: %0d registers mapped in the preload, expected %0d", total_conf(), VALID_IDS * 3 / 4));

      // The window opens with the first cycle of traffic after the preload.
      note($sformatf("full traffic, measured over %0d cycles", window_cycles));
      window_first = edge_count + 1;
      window_last = window_first + window_cycles - 1;
      for (int c = 0; c < window_cycles + 4; c++) begin
        int lanes_set = 0;
        retire_groups(6);
        for (int lane = 0; lane < LANES; lane++) begin
          int r = pick_commit(lane, 1);
          if (r < 0)
            r = pick_commit(lane, 2);
          if (r < 0)
            r = pick_commit(-1, 1);
          if (r < 0)
            r = pick_commit(-1, 0);
          if (r >= 0) begin
            commit(lane, r);
            lanes_set++;
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          int r = -1;
          if (lane > 0 && chance(10) && can_share(int'(drive.rn_share_preg[(lane-1)*10 +: 10])))
            r = int'(drive.rn_share_preg[(lane-1)*10 +: 10]);
          if (r < 0)
            r = pick_hot_share();
          if (r >= 0) begin
            share(lane, r);
            lanes_set++;
          end
        end
        alloc_all();
        if (lanes_set != 16 && c < window_cycles)
          shortfall++;
        if (c % 64 == 0)
          background_read_now();
        next_cycle();
      end
      idle_cycles(4);
      bench_updates = window_updates;
      note($sformatf("window: model %0d updates, bench %0d, %0d cycles short of lanes",
                     model_updates_end - model_updates_start, bench_updates, shortfall));
      if (model_updates_end - model_updates_start != bench_updates)
        fail($sformatf("model applied %0d updates in the window, bench counted %0d",
                       model_updates_end - model_updates_start, bench_updates));
      if (shortfall != 0)
        fail($sformatf("bench: %0d cycles of the window not at full rate", shortfall));
      updates_per_cycle = real'(model_updates_end - model_updates_start) / real'(window_cycles);

      note("draining");
      settle_and_check(8);
      release_all();
      settle_and_check(16);
      if (total_conf() != 0)
        fail($sformatf("%0d mappings left after the drain", total_conf()));
      rp_expect(ADDR_ERROR, 32'h0);

      $display("FIGURE updates_per_cycle %0.2f", updates_per_cycle);
      $display("FIGURE window_start_ns %0.1f", (real'(window_first) - 0.5) * core_period);
      $display("FIGURE window_end_ns %0.1f", (real'(window_last) + 1.5) * core_period);
    endtask

    function void background_read_now();
      rp_post(0, ADDR_COUNT + 16'(random_count_id() << 2), '0);
    endfunction

    // Review findings
    task review_single_slice_groups();
      note("groups whose lanes each hit one slice, then a flush");
      for (int round = 0; round < 3; round++) begin
        int start_head;
        settle();
        retire_groups(0);
        start_head = head;
        for (int g = 0; g < 24; g++) begin
          int slice = (g * 3 + round) % SLICES;
          int placed;
          case (g % 4)
            0: placed = share_lanes(1, slice);
            1: placed = share_lanes(8, slice);
            2: begin
              placed = share_lanes(2 + below(5), slice);
              commit_lanes(1 + below(3), slice);
            end
            default: placed = 0;
          endcase
          if (placed == 0)
            alloc(below(LANES));
          next_cycle();
        end
        idle_cycles(2);
        flush((start_head + 4 + round * 6) & (TAGS - 1));
        next_cycle();
        settle_and_check(6);
      end
    endtask

    function void expect_group(string when);
      if (gr_hold !== 1'b0)
        fail($sformatf("request of %s held, though a freed register was offered", when));
    endfunction

    task review_commit_then_share();
      note("commit of a last mapping, then a share of it, under full allocation pressure");
      while (total_conf() < REGS_PER_SLICE * SLICES - 16) begin
        alloc_all();
        next_cycle();
      end
      idle_cycles(2);
      retire_groups(0);
      for (int trial = 0; trial < 16; trial++) begin
        int variant = trial % 4;
        int r = -1;
        for (int index = REGS_PER_SLICE - 1; index >= 0 && r < 0; index--) begin
          int candidate = preg_id(trial % SLICES, index);
          if (conf[candidate] == 1 && retired[candidate] == 1)
            r = candidate;
        end
        if (r < 0) begin
          fail("bench: no single mapping to commit");
          return;
        end

        // Free one register of another slice in each of three cycles. With
        // every register mapped an allocation request is held, so each
        // feeder gives one of the three share cycles a valid offer.
        for (int f = 0; f < 3; f++) begin
          int feeder = pick_commit((slice_of(r) + 1 + f) % SLICES, 1);
          if (feeder < 0) begin
            fail("bench: no single mapping to free for an offer");
            return;
          end
          commit(1, feeder);
          alloc_all();
          next_cycle();
        end
        commit(0, r);
        alloc_all();
        if (variant == 2)
          share(0, r);
        next_cycle();
        alloc_all();
        if (variant == 0 || variant == 3)
          share(0, r);
        next_cycle();
        expect_group("the cycle of the last commit");
        alloc_all();
        if (variant == 1 || variant == 3)
          share(1, r);
        next_cycle();
        expect_group("one cycle after the last commit");
        alloc_all();
        next_cycle();
        expect_group("two cycles after the last commit");
        for (int c = 0; c < 4; c++) begin
          alloc_all();
          next_cycle();
        end
        idle_cycles(2);
        retire_groups(0);
      end
      settle_and_check(4);
      rp_write_reg(ADDR_ERROR, 32'hF);
      release_all();
      settle_and_check(4);
    endtask

    task review_flush_with_rename();
      note("flush and rename in the same cycle");
      for (int trial = 0; trial < 6; trial++) begin
        int target;
        retire_groups(0);
        for (int g = 0; g < 6 + trial; g++) begin
          void'(share_lanes(1 + below(4), -1));
          alloc(below(LANES));
          next_cycle();
        end
        if (trial % 3 == 2) begin
          idle_cycles(2);
          target = head;
        end else begin
          target = (head - 2 - trial) & (TAGS - 1);
        end
        void'(share_lanes(4, -1));
        alloc(0);
        alloc(5);
        flush(target);
        next_cycle();
        for (int c = 0; c < 12; c++) begin
          void'(share_lanes(2, -1));
          alloc(c % LANES);
          next_cycle();
        end
        settle_and_check(2);
      end
    endtask

    task review_flush_at_head();
      note("flush with fl_group equal to the head, alone and during a walk");
      settle();
      flush(head);
      next_cycle();
      void'(share_lanes(2, -1));
      alloc(1);
      next_cycle();
      idle_cycles(2);
      void'(share_lanes(2, -1));
      alloc(3);
      flush(head);
      next_cycle();
      void'(share_lanes(2, -1));
      alloc(4);
      next_cycle();
      idle_cycles(2);
      settle_and_check(2);
      for (int offset = 0; offset < 10; offset++) begin
        int walk_from;
        int target;
        retire_groups(0);
        for (int g = 0; g < 8; g++) begin
          void'(share_lanes(2, -1));
          alloc(g % LANES);
          next_cycle();
        end
        idle_cycles(2);
        walk_from = head;
        target = (head - 8) & (TAGS - 1);
        flush(target);
        next_cycle();
        for (int c = 0; c < 14; c++) begin
          if (c == offset)
            flush(offset % 2 == 0 || offset > 6 ? target : walk_from);
          void'(share_lanes(1, -1));
          next_cycle();
        end
        settle_and_check(1);
      end
    endtask

    // E is the first edge with core_rst_n high. Commits and flushes are
    // taken from E + 4 and renames accepted from E + 5. Either free
    // registers are committed from E to E + 3 and a flush sampled at E + 4,
    // or a free register is committed at E + 4 and flushes sampled at E + 2
    // and E + 3, so ERROR and FLUSHES show which were taken. A flush holds
    // its own rename, so the reset alone holds the others.
    task rename_after_reset(int length);
      int release_edge;
      bit late_commit = length % 2 == 1;
      core_rst_value = 1'b0;
      idle_cycles(length);
      core_rst_value = 1'b1;
      release_edge = edge_count + 1;
      rp_post(0, ADDR_STATUS, '0);
      for (int c = 0; c < 11; c++) begin
        if (c < 10)
          alloc_all();
        if (c < 5)
          share(0, preg_id(c, 0));
        else if (c < 10)
          void'(share_lanes(2, -1));
        if (late_commit ? c == 4 : c < 4)
          commit(1, preg_id(c, REGS_PER_SLICE - 8));
        if (late_commit ? c == 2 || c == 3 : c == 4)
          flush(head);
        next_cycle();
        if (c > 0)
          check_hold(release_edge, release_edge + 4);
      end
      idle_cycles(2);
      settle_and_check(2);
      rp_expect(ADDR_FLUSHES, late_commit ? 32'h0 : 32'h1);
      rp_expect(ADDR_ERROR, late_commit ? 32'(ERR_COMMIT_FREE) : 32'h0);
      rp_write_reg(ADDR_ERROR, 32'hF);
    endtask

    task review_rename_after_reset();
      note("rename in the first cycle after a core reset ends");
      for (int length = 1; length <= 3; length++)
        rename_after_reset(length);
    endtask

    task test_review();
      build_map(12);
      review_single_slice_groups();
      review_commit_then_share();
      build_map(12);
      review_flush_with_rename();
      review_flush_at_head();
      review_rename_after_reset();
      settle_and_check(8);
    endtask

    // Resets
    // GROUPS takes its reset value at the second core edge after core_rst_n
    // falls, so an acknowledge seen before that edge carries the old count.
    task core_reset_during_read(int offset, int length);
      int groups_before;
      realtime cleared_time;
      for (int g = 0; g < 3; g++) begin
        alloc(g);
        next_cycle();
      end
      settle();
      groups_before = groups_seen;
      rp_post(0, ADDR_GROUPS, '0);
      while (!rp_req_value)
        next_cycle();
      idle_cycles(offset);
      core_reset(length);
      cleared_time = core_reset_fall_time + 2.5 * core_period;
      rp_wait();
      if (!rp_last_done)
        fail("read not completed across a core reset");
      else if (rp_last_data !== 32'(groups_before) && rp_last_data !== 32'h0)
        fail($sformatf("read across a core reset gave %0d, expected %0d or 0", rp_last_data, groups_before));
      else if (rp_last_ack_time < cleared_time && rp_last_data !== 32'(groups_before))
        fail($sformatf("read acknowledged %0.2f ns before the core reset took effect gave %0d, expected %0d",
                       cleared_time - rp_last_ack_time, rp_last_data, groups_before));
    endtask

    // Requests sampled at the first edge A after core_rst_n falls are
    // answered normally, and those sampled at A + 1 get the reset values.
    task reset_answers(int length);
      int first;
      int second;
      int tag;
      int reset_edge;
      bit [SLICES-1:0] slices_seen = '0;
      build_map(4);
      settle();
      first = single_mapping();
      second = single_mapping();
      for (int tries = 0; tries < 8 && second == first; tries++)
        second = single_mapping();
      if (first < 0 || second < 0 || first == second) begin
        fail("bench: no single mappings for the reset answer case");
        return;
      end
      tag = head;
      core_rst_value = 1'b0;
      share(0, first);
      share(3, second);
      alloc_all();
      next_cycle();
      reset_edge = edge_count;
      share(0, first);
      share(3, second);
      alloc_all();
      core_rst_value = length < 2;
      next_cycle();
      if (gr_hold !== 1'b0 || gr_valid !== 8'b0000_1001 || gr_ok !== 8'b0000_1001 || gr_group !== 6'(tag)
          || al_valid !== 8'hFF)
        fail($sformatf("answer to the request sampled as the core reset fell: hold %b valid %b ok %b group %0d al_valid %b, expected 0 00001001 00001001 %0d 11111111",
                       gr_hold, gr_valid, gr_ok, gr_group, al_valid, tag));
      for (int lane = 0; lane < LANES; lane++)
        slices_seen[al_preg[lane*10 +: 3]] = 1'b1;
      if (al_valid === 8'hFF && slices_seen !== '1)
        fail($sformatf("eight allocations of one request from slices %b, expected one from each", slices_seen));
      core_rst_value = length < 3;
      next_cycle();
      if (gr_hold !== 1'b1 || gr_valid !== 8'h00 || gr_ok !== 8'h00 || al_valid !== 8'h00 || al_preg !== '0)
        fail($sformatf("answer one edge after the core reset fell: hold %b valid %b ok %b al_valid %b, expected reset values",
                       gr_hold, gr_valid, gr_ok, al_valid));
      while (edge_count < reset_edge + length - 1)
        next_cycle();
      core_rst_value = 1'b1;
      settle_and_check(2);
    endtask

    task rp_reset_during_access(int offset, bit traffic, bit write);
      int start_edge;
      if (!traffic)
        settle();
      if (write)
        rp_post(1, ADDR_ERROR, 32'hF);
      else
        rp_post(0, ADDR_GROUPS, '0);
      while (!rp_req_value) begin
        if (traffic)
          random_cycle();
        next_cycle();
      end
      start_edge = rp_edge_count;
      while (rp_edge_count < start_edge + offset) begin
        if (traffic)
          random_cycle();
        next_cycle();
      end
      rp_reset_assert(1 + offset % 3);
      rp_post(0, ADDR_FLUSHES, '0);
      while (rp_busy || rp_queue.size() != 0) begin
        if (traffic)
          random_cycle();
        next_cycle();
      end
      if (!rp_last_done)
        fail("access after an rp reset not completed");
      settle_and_check(1);
    endtask

    task core_reset_in_traffic(int situation, int length);
      int target;
      for (int c = 0; c < 40; c++) begin
        random_cycle();
        next_cycle();
      end
      case (situation)
        0: begin
          random_cycle();
        end
        1: begin
          idle_cycles(2);
          target = (head - 12) & (TAGS - 1);
          if (live_groups() < 12)
            target = oldest_live;
          flush(target);
          next_cycle();
          idle_cycles(3);
          random_cycle();
        end
        2: begin
          random_cycle();
          flush(pick_flush_target());
        end
        default: begin
          rp_post(0, ADDR_COUNT + 16'(random_count_id() << 2), '0);
          random_cycle();
        end
      endcase
      core_rst_value = 1'b0;
      for (int c = 0; c < length; c++) begin
        random_cycle();
        next_cycle();
      end
      core_rst_value = 1'b1;
      rp_post(0, ADDR_ERROR, '0);
      for (int c = 0; c < 30; c++) begin
        random_cycle();
        next_cycle();
      end
      settle_and_check(4);
    endtask

    task test_resets();
      build_map(16);
      note("core reset alone in traffic");
      for (int trial = 0; trial < 12; trial++)
        core_reset_in_traffic(trial % 4, 1 + trial % 5);
      note("answers to the requests sampled as a core reset falls");
      for (int length = 1; length <= 4; length++)
        reset_answers(length);
      note("core reset during a register read, at every cycle of the read");
      for (int offset = 0; offset < 52; offset++)
        core_reset_during_read(offset, 1 + offset % 4);
      note("rp reset during an access");
      build_map(8);
      for (int offset = 0; offset < 14; offset++)
        rp_reset_during_access(offset, 0, 0);
      for (int offset = 0; offset < 14; offset += 2)
        rp_reset_during_access(offset, 0, 1);
      for (int offset = 0; offset < 14; offset += 3)
        rp_reset_during_access(offset, 1, 0);
      note("long core reset with a request raised during it");
      settle();
      core_rst_value = 1'b0;
      idle_cycles(4);
      rp_post_expect(ADDR_GROUPS, 32'h0);
      idle_cycles(40);
      core_rst_value = 1'b1;
      rp_wait();
      rename_after_reset(2);
      settle_and_check(8);
    endtask

    // Limits and errors
    function int single_mapping();
      for (int tries = 0; tries < 200; tries++) begin
        int r = preg_id(below(SLICES), below(REGS_PER_SLICE));
        if (conf[r] == 1 && retired[r] == 1 && pend_share[r] == 0)
          return r;
      end
      return -1;
    endfunction

    task expect_grants(logic [7:0] expected);
      next_cycle();
      if (gr_ok !== expected)
        fail($sformatf("gr_ok %b, expected %b", gr_ok, expected));
    endtask

    task saturation_cases();
      int r;
      int other;
      note("saturation and the three-changes limit");
      r = single_mapping();
      if (r < 0) begin
        fail("bench: no single mapping for the saturation cases");
        return;
      end
      for (int lane = 0; lane < LANES; lane++)
        share(lane, r);
      next_cycle();
      for (int lane = 0; lane < LANES; lane++)
        share(lane, r);
      expect_grants(8'b0000_0111);
      for (int lane = 0; lane < LANES; lane++)
        share(lane, r);
      expect_grants(8'b0000_0111);
      idle_cycles(1);
      if (gr_ok !== 8'b0000_0000)
        fail($sformatf("shares of a full register granted: %b", gr_ok));
      idle_cycles(2);
      retire_groups(0);
      if (conf[r] != 7)
        fail($sformatf("register %0d holds %0d mappings, expected 7", r, conf[r]));
      commit(0, r);
      commit(1, r);
      next_cycle();
      idle_cycles(2);
      for (int lane = 0; lane < LANES; lane++)
        share(lane, r);
      idle_cycles(1);
      expect_grants(8'b0000_0011);
      idle_cycles(3);
      retire_groups(0);

      // same-cycle and previous-cycle commits against saturation
      commit(0, r);
      next_cycle();
      idle_cycles(3);
      commit(0, r);
      share(0, r);
      share(1, r);
      next_cycle();
      commit(0, r);
      next_cycle();
      share(0, r);
      share(1, r);
      idle_cycles(4);
      retire_groups(0);

      // interleaved registers in one group
      other = single_mapping();
      if (other >= 0 && other != r) begin
        for (int lane = 0; lane < LANES; lane++)
          share(lane, lane % 2 == 0 ? other : r);
        idle_cycles(4);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int candidate = single_mapping();
        if (candidate >= 0)
          share(lane, candidate);
      end
      idle_cycles(4);
      settle_and_check(6);
      retire_groups(0);
    endtask

    task error_cases();
      int r;
      logic [3:0] expected = '0;
      note("error events and ERROR write-1-to-clear");
      settle();
      rp_write_reg(ADDR_ERROR, 32'hF);
      rp_expect(ADDR_ERROR, 32'h0);

      // invalid IDs exist only below 128 registers a slice
      if (REGS_PER_SLICE < 128) begin
        for (int slice = 0; slice < SLICES; slice++)
          share(slice, preg_id(slice, REGS_PER_SLICE + (slice * 5) % (128 - REGS_PER_SLICE)));
        idle_cycles(4);
        settle();
        expected |= ERR_SHARE_INVALID;
        rp_expect(ADDR_ERROR, 32'(expected));
      end

      r = pick_free_register();
      share(3, r);
      idle_cycles(4);
      settle();
      expected |= ERR_SHARE_FREE;
      rp_expect(ADDR_ERROR, 32'(expected));
      rp_write_reg(ADDR_ERROR, 32'(ERR_SHARE_INVALID));
      expected &= ~ERR_SHARE_INVALID;
      rp_expect(ADDR_ERROR, 32'(expected));

      if (REGS_PER_SLICE < 128) begin
        for (int lane = 0; lane < LANES; lane++)
          commit(lane, preg_id(lane, 127 - lane % (128 - REGS_PER_SLICE)));
        idle_cycles(4);
        settle();
        expected |= ERR_COMMIT_INVALID;
        rp_expect(ADDR_ERROR, 32'(expected));
      end

      r = pick_free_register();
      commit(6, r);
      idle_cycles(4);
      settle();
      expected |= ERR_COMMIT_FREE;
      rp_expect(ADDR_ERROR, 32'(expected));
      rp_write_reg(ADDR_ERROR, 32'h0);
      rp_expect(ADDR_ERROR, 32'(expected));
      rp_write_reg(ADDR_ERROR, 32'hFFFF_FFFF);
      rp_expect(ADDR_ERROR, 32'h0);

      // commits beyond the count
      r = single_mapping();
      share(0, r);
      idle_cycles(4);
      retire_groups(0);
      for (int lane = 0; lane < 4; lane++)
        commit(lane, r);
      idle_cycles(4);
      settle();
      rp_expect(ADDR_ERROR, 32'(ERR_COMMIT_FREE));
      rp_expect(ADDR_COUNT + 16'(r << 2), 32'h0);
      rp_write_reg(ADDR_ERROR, 32'(ERR_COMMIT_FREE));

      // share and commit of one free register in one cycle
      r = pick_free_register();
      share(2, r);
      commit(2, r);
      idle_cycles(4);
      settle();
      rp_expect(ADDR_ERROR, 32'(ERR_SHARE_FREE | ERR_COMMIT_FREE));
      rp_write_reg(ADDR_ERROR, 32'hF);
      settle_and_check(2);
    endtask

    task register_map_cases();
      int ids[$];
      note("register map and the COUNT window");
      settle();
      rp_read(ADDR_STATUS);
      rp_read(ADDR_GROUPS);
      rp_read(ADDR_FLUSHES);
      rp_expect(ADDR_CONTROL, 32'h0);
      rp_read(16'h000B);
      rp_read(16'h0006);
      rp_read(16'h0001);
      for (int i = 0; i < 8; i++) begin
        logic [15:0] addr;
        case (i)
          0: addr = 16'h0014;
          1: addr = 16'h0020;
          2: addr = 16'h0100;
          3: addr = 16'h0800;
          4: addr = 16'h0FFC;
          5: addr = 16'h2000;
          6: addr = 16'h8000;
          default: addr = 16'hFFFC;
        endcase
        rp_write_reg(addr, 32'hFFFF_FFFF);
        rp_expect(addr, 32'h0);
      end
      rp_write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
      rp_write_reg(ADDR_GROUPS, 32'h0);
      rp_write_reg(ADDR_FLUSHES, 32'h0);
      rp_write_reg(ADDR_COUNT + 16'(random_count_id() << 2), 32'h7);
      rp_write_reg(ADDR_CONTROL, 32'h2);
      rp_read(ADDR_STATUS);
      rp_read(ADDR_GROUPS);
      rp_read(ADDR_FLUSHES);

      // counts across every slice and the edges of the index range
      for (int slice = 0; slice < SLICES; slice++) begin
        ids.push_back(preg_id(slice, 0));
        ids.push_back(preg_id(slice, REGS_PER_SLICE - 1));
        if (REGS_PER_SLICE < 128) begin
          ids.push_back(preg_id(slice, REGS_PER_SLICE));
          ids.push_back(preg_id(slice, 127));
        end
        ids.push_back(random_count_id());
      end
      foreach (ids[i])
        rp_post(0, ADDR_COUNT + 16'(ids[i] << 2), '0);
      rp_post(0, ADDR_COUNT + 16'(random_count_id() << 2) + 16'h2, '0);
      rp_wait();

      // counters
      rp_write_reg(ADDR_CONTROL, 32'h1);
      rp_expect(ADDR_GROUPS, 32'h0);
      rp_expect(ADDR_FLUSHES, 32'h0);
      void'(share_lanes(2, -1));
      next_cycle();
      idle_cycles(2);
      flush(head);
      next_cycle();
      alloc(0);
      next_cycle();
      idle_cycles(3);
      settle();
      rp_expect(ADDR_GROUPS, 32'h2);
      rp_expect(ADDR_FLUSHES, 32'h1);
      rp_expect(ADDR_STATUS, 32'(head));
    endtask

    // Each register alone takes a share and a commit while free, between a
    // clear and a read of ERROR, so that one register's lost event can't hide
    // behind another's. The pair is sampled once the clear is acknowledged,
    // and the read is posted once both events have reached ERROR.
    task error_every_register();
      int windows = 0;
      release_all();
      settle();
      retire_groups(0);
      if (total_conf() != 0) begin
        fail($sformatf("bench: %0d mappings left before the error windows", total_conf()));
        return;
      end
      rp_fast = 1;
      for (int r = 0; r < IDS; r++) begin
        int lane = (r >> 3) % LANES;
        int clear;
        if (!valid_id(r))
          continue;
        rp_post(1, ADDR_ERROR, 32'hF);
        clear = rp_posted;
        while (rp_completed < clear)
          next_cycle();
        share(lane, r);
        commit(lane, r);
        next_cycle();
        idle_cycles(4);
        rp_post_expect(ADDR_ERROR, 32'(ERR_SHARE_FREE | ERR_COMMIT_FREE));
        windows++;
      end
      rp_wait();
      rp_fast = 0;
      note($sformatf("%0d registers each committed while free in a window of its own", windows));
      rp_write_reg(ADDR_ERROR, 32'hF);
    endtask

    task test_limits();
      build_map(16);
      saturation_cases();
      error_cases();
      register_map_cases();
      note("register reads during traffic");
      background_reads = 1;
      for (int c = 0; c < 600; c++) begin
        random_cycle();
        background_read();
        next_cycle();
      end
      background_reads = 0;
      settle_and_check(8);
      note("error events of every register, one at a time");
      error_every_register();
      settle_and_check(8);
    endtask

    // Every lane sets the same ERROR bit for a share of a free register, so
    // each pair of lane and register gets a window of its own, from the
    // clear of the pair before to its own read.
    task test_share_errors();
      int pairs = 0;
      settle();
      rp_write_reg(ADDR_ERROR, 32'hF);
      rp_expect(ADDR_ERROR, 32'h0);
      rp_fast = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int r = 0; r < IDS; r++) begin
          int read;
          int clear;
          if (!valid_id(r))
            continue;

          // share the free register on this lane alone
          share(lane, r);
          next_cycle();

          // read ERROR once the event has reached it, then clear it, back to back
          idle_cycles(3);
          rp_post(0, ADDR_ERROR, '0);
          read = rp_posted;
          rp_post(1, ADDR_ERROR, 32'(ERR_SHARE_FREE));
          clear = rp_posted;
          while (rp_completed < read)
            next_cycle();
          if (rp_last_data !== 32'(ERR_SHARE_FREE))
            fail($sformatf("ERROR %h after a share of free register %0d on lane %0d alone, expected %h",
                           rp_last_data, r, lane, ERR_SHARE_FREE));

          // wait for the clear before the next share
          while (rp_completed < clear)
            next_cycle();
          pairs++;
        end
        note($sformatf("lane %0d: each of %0d free registers set ERROR[0] alone", lane, VALID_IDS));
      end
      rp_fast = 0;
      rp_expect(ADDR_ERROR, 32'h0);
      note($sformatf("%0d pairs of lane and register, each in a window of its own", pairs));
      settle_and_check(8);
    endtask

    // Flush and walk
    task make_groups(int count);
      for (int g = 0; g < count; g++) begin
        int placed = 0;
        if (g % 3 != 1)
          placed = share_lanes(1 + below(3), -1);
        if (g % 3 != 0 || placed == 0)
          alloc(below(LANES));
        if (chance(10))
          commit_lanes(1, -1);
        next_cycle();
      end
      idle_cycles(2);
    endtask

    // Requests sampled from first_held to last_held must be answered as held.
    function void check_hold(int first_held, int last_held);
      int sample = edge_count - 1;
      check_hold_as(sample >= first_held && sample <= last_held, sample - first_held);
    endfunction

    // Check the answer to the rename sampled one edge ago, if there was one.
    function void check_hold_as(bit expected, int after);
      int sample = edge_count - 1;
      int slot = sample & 3;
      if (hist_edge[slot] != sample || !hist_live[slot])
        return;
      if (hist_in[slot].rn_share_valid == 0 && hist_in[slot].rn_alloc_valid == 0)
        return;
      if (gr_hold !== expected)
        fail($sformatf("gr_hold %b for the request sampled %0d edges after the hold began, expected %b",
                       gr_hold, after, expected));
    endfunction

    // The flush is sampled with the first rename.
    task renames_through_walk(int flush_edge, int groups, int cycles);
      for (int c = 0; c <= cycles; c++) begin
        if (c < cycles) begin
          void'(share_lanes(1, -1));
          alloc(c % LANES);
        end
        next_cycle();
        check_hold(flush_edge, groups == 0 ? flush_edge : flush_edge + groups + 2);
      end
    endtask

    task flush_during_walk(int groups, int offset, int kind);
      int walk_from;
      int target;
      int second;
      retire_groups(0);
      make_groups(groups + 6);
      walk_from = head;
      target = (head - groups) & (TAGS - 1);
      case (kind)
        0: second = (target - 3) & (TAGS - 1);
        1: second = (target + 1 + below(groups - 1)) & (TAGS - 1);
        2: second = walk_from;
        default: second = target;
      endcase
      flush(target);
      next_cycle();
      for (int c = 0; c < groups + 8; c++) begin
        if (c == offset)
          flush(second);
        void'(share_lanes(1, -1));
        alloc(c % LANES);
        next_cycle();
      end
      settle();
      compare_counts();
    endtask

    // Registers logged by the groups from first up to before last
    function void logged_registers(int first, int last, ref int found[$]);
      for (int tag = first; tag != last; tag = (tag + 1) & (TAGS - 1))
        for (int i = 0; i < group_map[tag].size(); i++)
          found.push_back(group_map[tag][i]);
    endfunction

    // Read the counts of up to two of the registers that are still mapped.
    task read_logged_counts(int found[$]);
      int reads = 0;
      foreach (found[i]) begin
        if (reads < 2 && conf[found[i]] > 0) begin
          rp_expect(ADDR_COUNT + 16'(found[i] << 2), 32'(conf[found[i]]));
          reads++;
        end
      end
    endtask

    // Renames follow the second flush for a few cycles. Only the request
    // sampled with it is held, unless the first walk still runs.
    task renames_after_drop(int drop_edge, int hold_until, int cycles);
      for (int c = 0; c <= cycles; c++) begin
        if (c < cycles) begin
          void'(share_lanes(1, -1));
          alloc(c % LANES);
        end
        next_cycle();
        check_hold_as(edge_count - 1 <= hold_until || edge_count - 1 == drop_edge, edge_count - 1 - drop_edge);
      end
    endtask

    // Flush A undoes some groups, and no group follows until flush B to the
    // tag after A's target, offset edges after A. B's target lies in the
    // range that A undid, so B is dropped whether or not A's walk still runs.
    // Once new groups hold those tags again, a flush to the same tag undoes
    // them.
    task flush_after_walk(int groups, int offset);
      int walk_from;
      int target;
      int second;
      int flush_edge;
      int drop_edge;
      int undo;
      int found[$];
      settle();
      retire_groups(0);
      make_groups(groups + 2);
      if (live_groups() < groups) begin
        fail($sformatf("bench: %0d live groups for a flush of %0d", live_groups(), groups));
        return;
      end
      walk_from = head;
      target = (head - groups) & (TAGS - 1);
      second = (target + 1) & (TAGS - 1);
      logged_registers(groups < TAGS - 2 ? (target - 2) & (TAGS - 1) : target, walk_from, found);

      // A flush goes on the lanes first, because a rename sampled with it
      // takes no tag and must not retire the group that it targets.
      flush(target);
      void'(share_lanes(1, -1));
      alloc(0);
      next_cycle();
      flush_edge = edge_count;
      idle_cycles(offset - 1);
      flush(second);
      void'(share_lanes(1, -1));
      alloc(1);
      next_cycle();
      drop_edge = edge_count;
      renames_after_drop(drop_edge, flush_edge + groups + 2, 3);
      settle();
      compare_counts();
      rp_read(ADDR_STATUS);
      read_logged_counts(found);

      // allocate while the range may still be open
      for (int c = 0; c < 4; c++) begin
        alloc_all();
        next_cycle();
      end
      settle();

      // new groups take the undone tags again
      make_groups(tag_distance(head, undo_top));
      if (head != undo_top || tag_distance(second, head) == 0 || tag_distance(second, head) > live_groups()) begin
        fail($sformatf("bench: head %0d, undone up to %0d, %0d live groups, flush target %0d",
                       head, undo_top, live_groups(), second));
        return;
      end
      undo = tag_distance(second, head);
      flush(second);
      void'(share_lanes(1, -1));
      alloc(2);
      renames_through_walk(edge_count + 1, undo, undo + 6);
      settle();
      compare_counts();
      rp_read(ADDR_STATUS);
    endtask

    // After A's walk one new group takes A's target again. Flush C to the
    // group before A's target undoes both and leaves walk_from where A left
    // it, so flush D to a tag up to walk_from is dropped.
    task flush_into_grown_range(int offset);
      int walk_from;
      int target;
      int second_edge;
      int drop_edge;
      settle();
      retire_groups(0);
      make_groups(4);
      walk_from = head;
      target = (head - 2) & (TAGS - 1);
      flush(target);
      next_cycle();
      idle_cycles(6);
      void'(share_lanes(1, -1));
      alloc(0);
      next_cycle();
      idle_cycles(2);
      flush((target - 1) & (TAGS - 1));
      next_cycle();
      second_edge = edge_count;
      idle_cycles(offset - 1);
      flush(offset % 2 == 0 ? walk_from : (target + 1) & (TAGS - 1));
      void'(share_lanes(1, -1));
      alloc(1);
      next_cycle();
      drop_edge = edge_count;
      renames_after_drop(drop_edge, second_edge + 4, 3);
      settle();
      compare_counts();
      rp_read(ADDR_STATUS);
    endtask

    // Commit indices first to last of every slice, eight registers a cycle
    task commit_indices(int first, int last);
      int lane = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = first; index <= last; index++) begin
          if (lane == LANES) begin
            next_cycle();
            lane = 0;
          end
          commit(lane, preg_id(slice, index));
          lane++;
        end
      end
      next_cycle();
    endtask

    // For one log macro of every slice at a time, the registers are released
    // and allocated again in groups that a flush then undoes, so each log word
    // holds a take. A take left out of its word keeps the count at 1 after the
    // walk. The macro is then allocated once more, because a register is
    // offered only at a count of 0 and the offers show every count. A COUNT
    // read takes about 30 cycles, so only one a slice is read.
    task undo_every_take();
      int words = REGS_PER_SLICE / LOG_MACROS;
      allocate_every_register();
      for (int macro = 0; macro < LOG_MACROS; macro++) begin
        int first = macro * words;
        int start_head;
        commit_indices(first, first + words - 1);
        idle_cycles(4);

        // take the macro's registers and undo the groups
        start_head = head;
        allocate_until_full();
        note($sformatf("log macro %0d: %0d groups of takes undone", macro, tag_distance(start_head, head)));
        flush(start_head);
        next_cycle();
        settle();
        compare_counts();

        // read one count of the macro in each slice
        rp_fast = 1;
        for (int slice = 0; slice < SLICES; slice++)
          rp_post(0, ADDR_COUNT + 16'(preg_id(slice, first + (9 * slice + 5 * macro) % words) << 2), '0);
        rp_wait();
        rp_fast = 0;

        // allocate the macro again, which the model offers in the same order
        allocate_until_full();
        retire_groups(0);
      end

      // release every register
      commit_indices(0, REGS_PER_SLICE - 1);
      settle();
      compare_counts();
    endtask

    task test_walks();
      note("every log word takes an allocation that a walk undoes");
      undo_every_take();
      build_map(8);
      note("flush and walk for every n from 1 to 63");
      for (int n = 1; n < TAGS; n++) begin
        if (total_conf() < 48)
          build_map(4);
        retire_groups(0);
        make_groups(n);
        flush((head - n) & (TAGS - 1));
        renames_through_walk(edge_count + 1, n, n + 6);
        settle();
        compare_counts();
        if (n % 16 == 0)
          settle_and_check(4);
      end
      note("flush to a tag that an ended walk has undone");
      for (int offset = 3; offset <= 10; offset++) begin
        flush_after_walk(2, offset);
        flush_after_walk(1, offset);
        flush_after_walk(63, offset);
      end
      for (int offset = 66; offset <= 71; offset++)
        flush_after_walk(63, offset);
      for (int offset = 3; offset <= 8; offset++)
        flush_into_grown_range(offset);
      note("flush during a walk, older and younger targets");
      for (int kind = 0; kind < 4; kind++) begin
        for (int offset = 0; offset < 12; offset++)
          flush_during_walk(6, offset, kind);
        for (int offset = 0; offset < 24; offset += 3)
          flush_during_walk(18, offset, kind == 1 || kind == 2 ? kind : 0);
      end
      settle_and_check(8);
    endtask

    // Every register, lane and probe
    function int sweep_count(int r);
      return 1 + ((r >> 3) + 2 * (r & 7)) % 4;
    endfunction

    function int free_in_slice(int slice);
      int free = 0;
      for (int index = 0; index < REGS_PER_SLICE; index++)
        if (conf[preg_id(slice, index)] == 0)
          free++;
      return free;
    endfunction

    task allocate_every_register();
      allocate_until_full();
      retire_groups(0);
    endtask

    // Allocate in every lane until the bench holds every register
    task allocate_until_full();
      int cycles = 0;
      while (mapped_registers() < VALID_IDS) begin
        alloc_all();
        next_cycle();
        cycles++;
        if (cycles > REGS_PER_SLICE + 8) begin
          fail($sformatf("only %0d registers allocated after %0d cycles, register %0d is still free",
                         mapped_registers(), cycles, free_register(-1)));
          break;
        end
      end
      idle_cycles(2);
    endtask

    // Two registers of one slice, half the slice apart, take ranks 0 to 2
    // together in two groups back to back, from 1 to 7, and a share of each in
    // the next two groups must be refused. Commits alone bring the counts
    // down, because a flush undoes only what was counted and would hide a lost
    // increment.
    function logic [7:0] rotate_lanes(logic [7:0] lanes, int shift);
      return 8'(({lanes, lanes} << shift) >> 8);
    endfunction

    // The lanes turn by one each group, so that rank 2 meets every lane from
    // 2 to 7 at each index in some slice. A rank-2 increment that one lane
    // loses from the count then shows as a share granted at a count of 7.
    task saturate_every_register();
      int half = REGS_PER_SLICE * SLICES / 2;
      int last = 2 * half + 1;
      logic [7:0] expected_valid[2];
      logic [7:0] expected_ok[2];
      int lane = 0;
      for (int c = 0; c <= last + 1; c++) begin
        int pair = c / 2;
        int refused = pair - 1;
        int shift = c % LANES;

        // share a pair three times, and once the pair before it
        expected_valid[c & 1] = '0;
        expected_ok[c & 1] = '0;
        if (pair < half) begin
          for (int rank = 0; rank < 3; rank++) begin
            share((rank + shift) % LANES, pair);
            share((rank + 3 + shift) % LANES, pair + half);
          end
          expected_valid[c & 1] = rotate_lanes(8'b0011_1111, shift);
          expected_ok[c & 1] = rotate_lanes(8'b0011_1111, shift);
        end
        if (refused >= 0 && c <= last) begin
          share((6 + shift) % LANES, refused);
          share((7 + shift) % LANES, refused + half);
          expected_valid[c & 1] |= rotate_lanes(8'b1100_0000, shift);
        end
        next_cycle();

        // check the answer to the previous cycle
        if (c > 0 && (gr_hold !== 1'b0 || gr_valid !== expected_valid[(c - 1) & 1]
                      || gr_ok !== expected_ok[(c - 1) & 1]))
          fail($sformatf("ranks 0 to 2 of %0d and %0d, rank 0 of %0d and %0d: hold %b valid %b ok %b, expected 0 %b %b",
                         (c - 1) / 2, (c - 1) / 2 + half, (c - 1) / 2 - 1, (c - 1) / 2 - 1 + half,
                         gr_hold, gr_valid, gr_ok, expected_valid[(c - 1) & 1], expected_ok[(c - 1) & 1]));
      end
      idle_cycles(2);
      retire_groups(0);

      // release down to the sweep counts
      for (int r = 0; r < IDS; r++) begin
        if (!valid_id(r))
          continue;
        if (conf[r] != 7) begin
          fail($sformatf("bench: register %0d holds %0d mappings, expected 7", r, conf[r]));
          return;
        end
        while (conf[r] - claim_commit[r] > sweep_count(r)) begin
          if (lane == LANES) begin
            next_cycle();
            lane = 0;
          end
          commit(lane, r);
          lane++;
        end
      end
      next_cycle();
      settle();
      compare_counts();
      rp_expect(ADDR_ERROR, 32'h0);
    endtask

    // Each group shares two registers three times, so every register logs
    // an increment of 3 once, and a flush of up to 56 groups undoes them.
    // While the walk runs, the same shares are sent again and must be held
    // without an increment, so a held rank-2 share that reaches a count shows
    // in the count reads that follow.
    task walk_every_register();
      int walks = 0;
      for (int first = 0; first < VALID_IDS; first += 112) begin
        int start_head;
        settle();
        start_head = head;
        for (int pair = first; pair < first + 112 && pair < VALID_IDS; pair += 2) begin
          for (int lane = 0; lane < 3; lane++) begin
            share(lane, pair);
            if (pair + 1 < VALID_IDS)
              share(lane + 3, pair + 1);
          end
          next_cycle();
        end
        idle_cycles(2);
        flush(start_head);
        next_cycle();
        walks++;

        // repeat the shares while the walk holds them
        for (int pair = first; pair < first + 112 && pair < VALID_IDS; pair += 2) begin
          for (int lane = 0; lane < 3; lane++) begin
            share(lane, pair);
            if (pair + 1 < VALID_IDS)
              share(lane + 3, pair + 1);
          end
          next_cycle();
        end
      end
      settle();
      compare_counts();
      note($sformatf("%0d walks", walks));
    endtask

    // Pass p pairs lane l with slice (l + p) mod 8, so every lane shares and
    // commits every register once. The share and the commit meet in one
    // cycle, which leaves each count unchanged.
    task share_commit_every_lane();
      for (int pass = 0; pass < LANES; pass++) begin
        for (int index = 0; index < REGS_PER_SLICE; index++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int r = preg_id((lane + pass) % SLICES, index);
            if (!can_share(r) || !can_commit(r)) begin
              fail($sformatf("bench: register %0d can't take a share and a commit", r));
              return;
            end
            share(lane, r);
            commit(lane, r);
          end
          next_cycle();
        end
      end
      idle_cycles(3);
      retire_groups(0);
    endtask

    // While a count is read, three other registers of its slice take two
    // shares and up to two commits in every cycle, so the probe meets
    // pending increments that are not its own. The register read and the
    // next one each take a share and a commit in every cycle, which holds
    // the count steady with an increment of 1 pending at the probe. The next
    // register starts early because a share can be committed only once its
    // group has retired, three cycles later.
    task read_every_count();
      rp_fast = 1;
      for (int r = 0; r < IDS; r++) begin
        int waited = 0;
        rp_post(0, ADDR_COUNT + 16'(r << 2), '0);
        while (rp_queue.size() != 0 || rp_busy) begin
          retire_groups(2);
          for (int k = 0; k < 2 && r + k < VALID_IDS; k++) begin
            int steady = r + k;
            int commits = 0;
            share(6 + k, steady);
            while (commits < 1 + (conf[steady] - claim_commit[steady] > 3 ? 1 : 0) && can_commit(steady)) begin
              commit(free_lane_commit(), steady);
              commits++;
            end
          end
          for (int k = 1; k <= 3; k++) begin
            int hot_register = preg_id(slice_of(r), ((r >> 3) + 32 * k) % REGS_PER_SLICE);
            int commits = 0;
            share(2 * k - 2, hot_register);
            share(2 * k - 1, hot_register);
            while (commits < 2 && can_commit(hot_register) && free_lane_commit() >= 0) begin
              commit(free_lane_commit(), hot_register);
              commits++;
            end
          end
          next_cycle();
          waited++;
          if (waited > 400) begin
            fail($sformatf("bench: read of count %0d not finished", r));
            return;
          end
        end
      end
      rp_fast = 0;
      settle();
      retire_groups(0);
    endtask

    // Bring every count to 2, then release both mappings of a register in
    // one cycle, so that commits equal to the count raise no error.
    task commit_whole_counts();
      int lane = 0;

      // share the registers held once
      for (int r = 0; r < IDS; r++) begin
        if (conf[r] == 1) begin
          if (lane == LANES) begin
            next_cycle();
            lane = 0;
          end
          share(lane, r);
          lane++;
        end
      end
      next_cycle();

      // commit the counts above 2
      lane = 0;
      for (int r = 0; r < IDS; r++) begin
        while (conf[r] - claim_commit[r] > 2) begin
          if (lane == LANES) begin
            next_cycle();
            lane = 0;
          end
          commit(lane, r);
          lane++;
        end
      end
      next_cycle();
      idle_cycles(3);
      retire_groups(0);

      // release both mappings in one cycle
      lane = 0;
      for (int r = 0; r < VALID_IDS; r++) begin
        if (conf[r] != 2) begin
          fail($sformatf("bench: register %0d holds %0d mappings, expected 2", r, conf[r]));
          return;
        end
        if (lane == LANES) begin
          next_cycle();
          lane = 0;
        end
        commit(lane, r);
        commit(lane + 1, r);
        lane += 2;
      end
      next_cycle();
      settle();
      if (total_conf() != 0)
        fail($sformatf("%0d mappings left after the release", total_conf()));
      rp_expect(ADDR_ERROR, 32'h0);
    endtask

    // Commit every register once more while it is free. Every commit is
    // dropped, and a count that wrapped instead would keep the register from
    // being offered when all are allocated again.
    task overdraw_every_register();
      for (int r = 0; r < VALID_IDS; r++) begin
        commit(r % LANES, r);
        if (r % LANES == LANES - 1)
          next_cycle();
      end
      settle();
      rp_expect(ADDR_ERROR, 32'(ERR_COMMIT_FREE));
      rp_write_reg(ADDR_ERROR, 32'hF);
    endtask

    function void expect_held(int tag, logic [7:0] share_lanes);
      if (gr_hold !== 1'b1 || gr_valid !== share_lanes || gr_ok !== 8'h00 || gr_group !== 6'(tag)
          || al_valid !== 8'h00 || al_preg !== '0)
        fail($sformatf("with no register free: hold %b valid %b ok %b group %0d al_valid %b, expected 1 %b 00000000 %0d 00000000",
                       gr_hold, gr_valid, gr_ok, gr_group, al_valid, share_lanes, tag));
    endfunction

    // With every register mapped no slice has an offer, so a request with
    // allocation lanes is held and takes no tag. The last commit of one
    // register then makes it the only offer, three edges later.
    task allocation_retries();
      int freed;
      int others[2];
      int tag;
      settle();
      retire_groups(0);
      if (total_conf() != VALID_IDS) begin
        fail($sformatf("bench: %0d registers mapped before the allocation retries", total_conf()));
        return;
      end
      rp_write_reg(ADDR_ERROR, 32'hF);
      rp_write_reg(ADDR_CONTROL, 32'h1);
      tag = head;
      for (int c = 0; c <= 100; c++) begin
        if (c < 100)
          alloc_lanes(1 + below(LANES));
        next_cycle();
        if (c > 0)
          expect_held(tag, 8'h00);
      end
      settle();
      rp_expect(ADDR_GROUPS, 32'h0);
      rp_read(ADDR_STATUS);

      // share and allocation lanes while nothing is free
      freed = pick_commit(below(SLICES), 1);
      others[0] = pick_share((slice_of(freed) + 1) % SLICES);
      others[1] = pick_share((slice_of(freed) + 2) % SLICES);
      if (freed < 0 || others[0] < 0 || others[1] < 0) begin
        fail("bench: no registers for the allocation retries");
        return;
      end
      commit(0, freed);
      next_cycle();
      for (int c = 0; c < 3; c++) begin
        alloc_all();
        if (c < 2) begin
          share(0, freed);
          share(1, others[0]);
          share(2, others[1]);
        end
        next_cycle();
        if (c > 0)
          expect_held(tag, 8'b0000_0111);
      end
      next_cycle();
      if (gr_hold !== 1'b0 || gr_group !== 6'(tag) || al_valid !== 8'b0000_0001 || int'(al_preg[9:0]) != freed)
        fail($sformatf("allocation three edges after the last commit of %0d: hold %b group %0d al_valid %b lane 0 %0d, expected 0 %0d 00000001 %0d",
                       freed, gr_hold, gr_group, al_valid, al_preg[9:0], tag, freed));
      settle();
      rp_expect(ADDR_ERROR, 32'h0);
      rp_expect(ADDR_GROUPS, 32'h1);
    endtask

    function void alloc_lanes(int count);
      for (int lane = 0; lane < LANES; lane++)
        if (below(LANES - lane) < count) begin
          alloc(lane);
          count--;
        end
    endfunction

    // With every other register mapped, freeing one register in each slice
    // of a set in one cycle makes their offers valid together. The set is
    // chosen so that every ordered pair of slices ends the slice order from
    // the start slice, and enough lanes take every offer.
    task allocate_offer_pairs();
      bit covered[SLICES][SLICES];
      int left = SLICES * (SLICES - 1);
      int trials = 0;
      for (int a = 0; a < SLICES; a++)
        for (int b = 0; b < SLICES; b++)
          covered[a][b] = 0;
      while (left > 0 && trials < 4 * SLICES * SLICES) begin
        int start = int'(ref_model.start_slice);
        int first = -1;
        int last = -1;
        int members = 0;
        int offset = below(SLICES * SLICES);
        for (int i = 0; i < SLICES * SLICES && first < 0; i++) begin
          int a = ((offset + i) / SLICES) % SLICES;
          int b = (offset + i) % SLICES;
          if (((a - start) & 7) < ((b - start) & 7) && !covered[a][b]) begin
            first = a;
            last = b;
          end
        end
        if (first < 0) begin
          first = start;
          last = (start + 1 + below(SLICES - 1)) & 7;
        end
        // free one register in each member slice
        retire_groups(0);
        for (int s = 0; s < SLICES; s++) begin
          bit member = s == first || s == last || (((s - start) & 7) < ((first - start) & 7) && chance(50));
          if (member) begin
            int r = pick_commit(s, 1);
            if (r < 0) begin
              fail($sformatf("bench: slice %0d has no single mapping to release", s));
              return;
            end
            commit(s, r);
            members++;
          end
        end
        next_cycle();

        // request at least as many lanes as there are offers
        for (int c = 0; c < 6; c++) begin
          alloc_lanes(members + below(LANES + 1 - members));
          next_cycle();
        end
        idle_cycles(2);
        if (int'(ref_model.start_slice) == ((last + 1) & 7) && !covered[first][last]) begin
          covered[first][last] = 1;
          left--;
        end
        trials++;
      end
      note($sformatf("%0d trials, %0d ordered slice pairs left uncovered", trials, left));
      if (left != 0)
        fail("bench: some slice pairs never ended an allocation");
    endtask

    // Keep zero to two free registers in each slice, so that the offers
    // valid in a cycle form a changing, sparse set.
    task allocate_from_scarce_offers(int cycles);
      int target[SLICES];
      for (int c = 0; c < cycles; c++) begin
        if (c % 4 == 0)
          for (int s = 0; s < SLICES; s++)
            target[s] = below(3);
        retire_groups(4);
        for (int s = 0; s < SLICES; s++) begin
          if (free_in_slice(s) < target[s]) begin
            int r = pick_commit(s, 1);
            int lane = free_lane_commit();
            if (r >= 0 && lane >= 0)
              commit(lane, r);
          end
        end
        alloc_lanes(below(LANES + 1));
        next_cycle();
      end
      idle_cycles(3);
    endtask

    function int free_register(int after);
      for (int i = 1; i <= VALID_IDS; i++) begin
        int r = (after + i) % VALID_IDS;
        if (conf[r] == 0 && pend_share[r] == 0 && claim_share[r] == 0 && claim_commit[r] == 0)
          return r;
      end
      return -1;
    endfunction

    // A commit of a free register sampled one edge before a share of a free
    // register sets ERROR[2] at the same edge as ERROR[0], so no read may see
    // one bit without the other. Each trial moves the pair one edge later
    // against the read.
    task error_timing(int trials);
      int both = 0;
      int neither = 0;
      for (int trial = 0; trial < trials; trial++) begin
        int committed = free_register(trial * 37);
        int shared = free_register(committed);
        settle();
        rp_write_reg(ADDR_ERROR, 32'hF);
        if (committed < 0 || shared < 0 || committed == shared) begin
          fail("bench: no free registers for the error timing case");
          return;
        end
        // start the read, then place the pair
        rp_post(0, ADDR_ERROR, '0);
        while (!rp_req_value)
          next_cycle();
        idle_cycles(trial);
        commit(0, committed);
        next_cycle();
        share(0, shared);
        next_cycle();
        rp_wait();
        if (rp_last_data[0] !== rp_last_data[2])
          fail($sformatf("ERROR read %b between a share error and a commit error that land together",
                         rp_last_data[3:0]));
        if (rp_last_data[2])
          both++;
        else
          neither++;
      end
      note($sformatf("error timing: %0d reads before the pair, %0d after", neither, both));
      if (both == 0 || neither == 0)
        fail("bench: the error pair never straddled a read");
      settle();
      rp_write_reg(ADDR_ERROR, 32'hF);
    endtask

    task test_sweep();
      note("allocating every register");
      allocate_every_register();
      note("saturating every register, then counts from 1 to 4 by commits");
      saturate_every_register();
      note("share and commit of every register in every lane");
      share_commit_every_lane();
      settle_and_check(0);
      note("flush of every register's increments");
      walk_every_register();
      note("reading every count");
      read_every_count();
      note($sformatf("%0d counts read, releasing every register two commits at a time", IDS));
      commit_whole_counts();
      overdraw_every_register();
      note("allocation order from sparse offers");
      allocate_every_register();
      note("allocation retries with every register mapped");
      allocation_retries();
      allocate_offer_pairs();
      allocate_from_scarce_offers(600);
      settle_and_check(8);
      release_all();
      note("error events against a read");
      error_timing(16);
      settle_and_check(8);
    endtask

    // Invalid IDs
    // The steps use indices 95, 96 and 127. With 128 registers a slice all
    // three are valid, so every expected answer and ERROR value is worked out
    // from valid_id() and the bench's account rather than typed in.
    int invalid_slices[$];
    int invalid_steps = 0;
    int invalid_events = 0;
    int walk_probes = 0;

    function int step_lane(int position, int turn);
      return (position + turn) % LANES;
    endfunction

    // One cycle of share and commit lanes on a settled unit, between a clear
    // and a read of ERROR. An entry of -1 leaves the lane idle. A register
    // that is shared and committed in one cycle must not take more commits
    // than its count, which the bench's account can't follow.
    task lanes_step(string what, int share_ids[LANES], int commit_ids[LANES]);
      logic [7:0] expected_valid = '0;
      logic [7:0] expected_ok = '0;
      logic [3:0] expected_error = '0;
      int granted[int];
      int committed[int];
      settle();
      retire_groups(0);
      rp_write_reg(ADDR_ERROR, 32'hF);

      // work out the answer and the error events
      for (int lane = 0; lane < LANES; lane++) begin
        int r = share_ids[lane];
        int rank = 0;
        if (r < 0)
          continue;
        for (int earlier = 0; earlier < lane; earlier++)
          if (share_ids[earlier] == r)
            rank++;
        expected_valid[lane] = 1'b1;
        if (!valid_id(r)) begin
          expected_error |= ERR_SHARE_INVALID;
        end else if (conf[r] == 0) begin
          expected_error |= ERR_SHARE_FREE;
        end else if (rank < 3 && conf[r] + rank <= 6) begin
          expected_ok[lane] = 1'b1;
          granted[r] = granted.exists(r) ? granted[r] + 1 : 1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        int r = commit_ids[lane];
        if (r < 0)
          continue;
        if (!valid_id(r))
          expected_error |= ERR_COMMIT_INVALID;
        else
          committed[r] = committed.exists(r) ? committed[r] + 1 : 1;
      end
      foreach (committed[r]) begin
        int applied = conf[r] + (granted.exists(r) ? granted[r] : 0);
        if (committed[r] > applied)
          expected_error |= ERR_COMMIT_FREE;
        if (granted.exists(r) && committed[r] > conf[r])
          fail($sformatf("bench: step '%s' commits register %0d past its count", what, r));
      end

      // drive the lanes and check the answer
      for (int lane = 0; lane < LANES; lane++) begin
        if (share_ids[lane] >= 0)
          share(lane, share_ids[lane]);
        if (commit_ids[lane] >= 0)
          commit(lane, commit_ids[lane]);
      end
      next_cycle();
      next_cycle();
      if (expected_valid != 0 && (gr_hold !== 1'b0 || gr_valid !== expected_valid || gr_ok !== expected_ok))
        fail($sformatf("%s: hold %b valid %b ok %b, expected 0 %b %b",
                       what, gr_hold, gr_valid, gr_ok, expected_valid, expected_ok));
      idle_cycles(4);
      settle();
      rp_expect(ADDR_ERROR, 32'(expected_error));
      invalid_steps++;
      if (expected_error & (ERR_SHARE_INVALID | ERR_COMMIT_INVALID))
        invalid_events++;
    endtask

    // Shares and commits of indices 95, 96 and 127 in one slice, alone and
    // beside valid registers of the same slice
    task invalid_lanes(int slice);
      int low = preg_id(slice, 95);
      int first = preg_id(slice, 96);
      int last = preg_id(slice, 127);
      int other = preg_id(slice, 40 + slice);
      int none[LANES] = '{default: -1};
      int shares[LANES];
      int commits[LANES];
      int turn = slice;

      // each ID alone on a share lane and on a commit lane
      shares = none;
      shares[step_lane(0, turn)] = first;
      lanes_step($sformatf("share of %0d alone", first), shares, none);
      shares[step_lane(0, turn)] = last;
      lanes_step($sformatf("share of %0d alone", last), shares, none);
      shares[step_lane(0, turn)] = low;
      lanes_step($sformatf("share of %0d alone", low), shares, none);
      commits = none;
      commits[step_lane(3, turn)] = first;
      lanes_step($sformatf("commit of %0d alone", first), none, commits);
      commits[step_lane(3, turn)] = last;
      lanes_step($sformatf("commit of %0d alone", last), none, commits);

      // beside shares of valid registers of the slice, with repeated IDs
      shares = none;
      shares[step_lane(0, turn)] = first;
      shares[step_lane(1, turn)] = low;
      shares[step_lane(2, turn)] = last;
      shares[step_lane(3, turn)] = first;
      shares[step_lane(4, turn)] = other;
      shares[step_lane(5, turn)] = first;
      shares[step_lane(6, turn)] = first;
      shares[step_lane(7, turn)] = low;
      lanes_step($sformatf("shares of %0d and %0d beside %0d and %0d", first, last, low, other), shares, none);

      // beside commits of valid registers of the slice
      commits = none;
      commits[step_lane(0, turn)] = last;
      commits[step_lane(1, turn)] = low;
      commits[step_lane(2, turn)] = first;
      commits[step_lane(5, turn)] = other;
      lanes_step($sformatf("commits of %0d and %0d beside %0d and %0d", last, first, low, other), none, commits);

      // an invalid share with a valid commit, and the reverse
      shares = none;
      commits = none;
      shares[step_lane(2, turn)] = first;
      commits[step_lane(6, turn)] = low;
      lanes_step($sformatf("share of %0d and commit of %0d", first, low), shares, commits);
      shares = none;
      commits = none;
      shares[step_lane(4, turn)] = other;
      commits[step_lane(1, turn)] = last;
      lanes_step($sformatf("commit of %0d and share of %0d", last, other), shares, commits);

      // release every mapping of index 95 beside invalid commits
      commits = none;
      commits[step_lane(0, turn)] = first;
      for (int i = 0; i < conf[low] && i < 4; i++)
        commits[step_lane(2 + i, turn)] = low;
      commits[step_lane(7, turn)] = last;
      lanes_step($sformatf("commits of %0d and %0d beside every mapping of %0d", first, last, low), none, commits);

      // beside a share and a commit of a free register, so every event fires
      shares = none;
      commits = none;
      shares[step_lane(0, turn)] = last;
      shares[step_lane(7, turn)] = low;
      commits[step_lane(0, turn)] = first;
      commits[step_lane(7, turn)] = low;
      if (conf[low] == 0)
        lanes_step($sformatf("share of %0d and commit of %0d beside %0d while free", last, first, low), shares, commits);
      else
        fail($sformatf("bench: register %0d is still mapped", low));
    endtask

    // Read the counts of the invalid indices and of the valid indices that
    // an index bit dropped from 96 or 127 would reach
    task read_alias_counts(int slice);
      int indices[10] = '{0, 31, 32, 63, 64, 95, 96, 100, 127, REGS_PER_SLICE - 1};
      rp_fast = 1;
      foreach (indices[i])
        rp_post(0, ADDR_COUNT + 16'(preg_id(slice, indices[i]) << 2), '0);
      rp_wait();
      rp_fast = 0;
    endtask

    // With one slice full and the other slices free, allocations come only
    // from the other slices. Once they are full too, allocation lanes are
    // held.
    task fill_one_slice(int full_slice);
      int lane = 0;
      int allocated_before;
      int tag;
      settle();
      allocate_every_register();

      // release every register of the other slices
      for (int r = 0; r < VALID_IDS; r++) begin
        if (slice_of(r) == full_slice)
          continue;
        while (conf[r] - claim_commit[r] > 0 && can_commit(r)) begin
          if (lane == LANES) begin
            next_cycle();
            lane = 0;
          end
          commit(lane, r);
          lane++;
        end
      end
      next_cycle();
      idle_cycles(4);
      settle();
      for (int index = 0; index < REGS_PER_SLICE; index++)
        if (conf[preg_id(full_slice, index)] == 0)
          fail($sformatf("bench: register %0d of the full slice is free", preg_id(full_slice, index)));

      // allocate the other slices again
      allocated_before = slice_allocs[full_slice];
      allocate_until_full();
      retire_groups(0);
      if (slice_allocs[full_slice] != allocated_before)
        fail($sformatf("slice %0d allocated %0d registers while every valid one was mapped",
                       full_slice, slice_allocs[full_slice] - allocated_before));

      // retry with every register mapped, beside shares that the offer hold refuses
      settle();
      rp_write_reg(ADDR_ERROR, 32'hF);
      tag = head;
      for (int c = 0; c <= 6; c++) begin
        if (c < 6) begin
          alloc_all();
          share(0, preg_id(full_slice, 127));
          share(1, preg_id(full_slice, 96));
        end
        next_cycle();
        if (c > 0)
          expect_held(tag, 8'h03);
      end
      settle();
      rp_expect(ADDR_ERROR, 32'h0);
    endtask

    // Groups of valid shares, some beside invalid ones, are undone by a walk.
    // While the walk holds renames, each cycle carries shares of invalid IDs
    // beside valid ones, which must raise no event. With commits on, each
    // cycle of the walk also commits an invalid ID beside a valid register of
    // its slice, which is applied while the invalid one is dropped.
    task invalid_during_walk(int groups, bit mixed, bit commits, bit probes);
      int target;
      int flush_edge;
      int hold_last;
      logic [3:0] expected = '0;
      settle();
      retire_groups(0);
      rp_write_reg(ADDR_ERROR, 32'hF);

      // groups that the walk undoes
      // With 128 registers a slice the shares of indices 96 to 127 are left
      // out of the groups and the commits, where they would change counts.
      for (int g = 0; g < groups; g++) begin
        void'(share_lanes(3, -1));
        if (mixed && g % 2 == 0 && REGS_PER_SLICE < 128) begin
          int slice = below(SLICES);
          share(4, preg_id(slice, REGS_PER_SLICE + below(128 - REGS_PER_SLICE)));
          void'(share_lanes(1, slice));
          expected |= ERR_SHARE_INVALID;
        end
        next_cycle();
      end
      idle_cycles(4);

      // flush, with held shares of invalid IDs from its own cycle on
      target = (head - groups) & (TAGS - 1);
      flush(target);
      flush_edge = edge_count + 1;
      hold_last = flush_edge + groups + (ref_model.revision == PRS_ECO ? 3 : 2);
      while (edge_count + 1 <= hold_last) begin
        int slice = below(SLICES);
        share(0, preg_id(slice, 96));
        share(1, preg_id(slice, 95));
        share(2, preg_id(slice, 127));
        share(3, preg_id((slice + 1) % SLICES, 96 + below(32)));
        if (commits) begin
          int r = pick_commit(slice, 1);
          if (REGS_PER_SLICE < 128) begin
            commit(0, preg_id(slice, REGS_PER_SLICE + below(128 - REGS_PER_SLICE)));
            expected |= ERR_COMMIT_INVALID;
          end
          if (r >= 0)
            commit(1, r);
        end

        // probe an ID of index 127 while the walk runs
        if (probes && rp_queue.size() == 0 && !rp_busy) begin
          logic [15:0] address = ADDR_COUNT + 16'(preg_id(slice, 127) << 2);
          if (valid_id(preg_id(slice, 127)))
            rp_post(0, address, '0);
          else
            rp_post_expect(address, 32'h0);
          walk_probes++;
        end
        next_cycle();
        check_hold(flush_edge, hold_last);
      end
      next_cycle();
      check_hold(flush_edge, hold_last);
      rp_wait();
      settle();
      compare_counts();
      rp_expect(ADDR_ERROR, 32'(expected));
      rp_write_reg(ADDR_ERROR, 32'hF);
    endtask

    // A flush to the head holds its own renames and undoes nothing
    task invalid_with_flush_at_head();
      settle();
      rp_write_reg(ADDR_ERROR, 32'hF);
      flush(head);
      share(0, preg_id(0, 96));
      share(1, preg_id(7, 127));
      share(2, preg_id(7, 95));
      next_cycle();
      idle_cycles(4);
      settle();
      compare_counts();
      rp_expect(ADDR_ERROR, 32'h0);
    endtask

    // A core reset clears ERROR and the events still in flight. The shares
    // and commits are sampled from four edges before the first edge that
    // sees the reset up to that edge.
    task invalid_across_reset();
      for (int offset = 0; offset < 5; offset++) begin
        settle();
        for (int c = offset; c >= 0; c--) begin
          share(0, preg_id(2, 127));
          commit(1, preg_id(5, 96));
          commit(2, preg_id(6, 95));
          if (c == 0)
            core_rst_value = 1'b0;
          next_cycle();
        end
        idle_cycles(2);
        core_rst_value = 1'b1;
        settle();
        rp_expect(ADDR_ERROR, 32'h0);
      end
    endtask

    // ERROR keeps the invalid-ID bits until a write of 1 clears them, and a
    // new event sets a bit again after its clear.
    task invalid_error_rules();
      logic [3:0] both = ERR_SHARE_INVALID | ERR_COMMIT_INVALID;
      if (REGS_PER_SLICE >= 128)
        return;
      settle();
      rp_write_reg(ADDR_ERROR, 32'hF);
      share(5, preg_id(3, 100));
      commit(2, preg_id(4, 127));
      next_cycle();
      idle_cycles(4);
      settle();
      rp_expect(ADDR_ERROR, 32'(both));

      // sticky through traffic without events
      for (int c = 0; c < 20; c++) begin
        void'(share_lanes(4, -1));
        next_cycle();
      end
      idle_cycles(4);
      settle();
      rp_expect(ADDR_ERROR, 32'(both));

      // clear one bit, then write zero
      rp_write_reg(ADDR_ERROR, 32'(ERR_SHARE_INVALID));
      rp_expect(ADDR_ERROR, 32'(ERR_COMMIT_INVALID));
      rp_write_reg(ADDR_ERROR, 32'h0);
      rp_expect(ADDR_ERROR, 32'(ERR_COMMIT_INVALID));
      rp_write_reg(ADDR_ERROR, 32'(ERR_SHARE_FREE | ERR_COMMIT_FREE));
      rp_expect(ADDR_ERROR, 32'(ERR_COMMIT_INVALID));

      // set the cleared bit again
      share(0, preg_id(6, 96));
      next_cycle();
      idle_cycles(4);
      settle();
      rp_expect(ADDR_ERROR, 32'(both));
      rp_write_reg(ADDR_ERROR, 32'(both));
      rp_expect(ADDR_ERROR, 32'h0);
    endtask

    task test_invalid();
      int full_slices[$];
      if (REGS_PER_SLICE < 128) begin
        note($sformatf("%0d registers a slice: indices %0d to 127 (IDs %0d to 1023) are invalid",
                       REGS_PER_SLICE, REGS_PER_SLICE, VALID_IDS));
        for (int slice = 0; slice < SLICES; slice++) begin
          invalid_slices.push_back(slice);
          full_slices.push_back(slice);
        end
      end else begin
        note("128 registers a slice: every index is valid, so no invalid ID is driven");
        note("skipped: invalid shares and commits, error bits 1 and 3, ERROR rules for them, probes of invalid IDs");
        note("indices 95, 96 and 127 of slices 0 and 7 (IDs 767, 768 and 1023 among them) take the same steps as valid registers");
        invalid_slices = '{0, 7};
        full_slices = '{0, 7};
      end

      note("every valid register allocated, then allocation retries");
      allocate_every_register();
      fill_one_slice(full_slices[0]);

      note("indices 95, 96 and 127 alone and beside other registers of their slice");
      foreach (invalid_slices[i]) begin
        invalid_lanes(invalid_slices[i]);
        read_alias_counts(invalid_slices[i]);
      end
      invalid_error_rules();

      note("shares of indices 96 and 127 held by a flush and its walk");
      invalid_with_flush_at_head();
      invalid_during_walk(6, 0, 0, 0);
      invalid_during_walk(12, 1, 1, 0);
      invalid_during_walk(48, 1, 1, 1);

      note("each slice full while the others allocate");
      foreach (full_slices[i])
        fill_one_slice(full_slices[i]);

      // release and allocate everything again, in the model's order
      note("releasing every register and allocating again");
      release_all();
      settle();
      allocate_every_register();
      foreach (invalid_slices[i])
        read_alias_counts(invalid_slices[i]);
      settle_and_check(8);

      note("core resets with error events in flight");
      invalid_across_reset();
      settle_and_check(8);
      note($sformatf("%0d lane steps, %0d of them with invalid IDs, %0d probes during walks",
                     invalid_steps, invalid_events, walk_probes));
      if (REGS_PER_SLICE < 128 && invalid_events == 0)
        fail("bench: no step drove an invalid ID");
    endtask

    // Random mixes
    task test_random();
      int checks = 0;
      case (seed % 4)
        0: begin
          profile_share = 70;
          profile_alloc = 60;
          profile_commit = 70;
          profile_flush = 2;
        end
        1: begin
          profile_share = 30;
          profile_alloc = 25;
          profile_commit = 40;
          profile_flush = 8;
          profile_keep = 40;
        end
        2: begin
          profile_error = 8;
          profile_flush = 4;
        end
        default: begin
          profile_keep = 10;
          profile_flush = 5;
        end
      endcase
      build_map(8 + below(24));
      background_reads = 1;
      for (int c = 0; c < random_cycles; c++) begin
        random_cycle();
        background_read();
        next_cycle();
        if (c % 500 == 499) begin
          background_reads = 0;
          settle_and_check(4);
          checks++;
          if (seed % 4 == 3 && checks % 2 == 0) begin
            core_rst_value = 1'b0;
            idle_cycles(1 + below(4));
            core_rst_value = 1'b1;
            build_map(4 + below(16));
          end
          background_reads = 1;
        end
      end
      background_reads = 0;
      settle_and_check(8);
    endtask

    // Run control
    function new();
      string plus;
      if ($value$plusargs("test=%s", plus))
        test_name = plus;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period));
      void'($value$plusargs("max_errors=%d", max_errors));
      void'($value$plusargs("window=%d", window_cycles));
      void'($value$plusargs("cycles=%d", random_cycles));
      void'($value$plusargs("watchdog_us=%f", watchdog_us));
      // Allow the share error windows 0.1 us a pair, about 1.4 times what they take
      if (test_name == "share_errors" && !$test$plusargs("watchdog_us"))
        watchdog_us = 0.1 * LANES * VALID_IDS;
      verbose = $test$plusargs("verbose");
      rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      for (int i = 0; i < test_name.len(); i++)
        rng_state = (rng_state ^ 64'(test_name.getc(i))) * 64'h0000_0100_0000_01B3;
      if (rng_state == 0)
        rng_state = 1;
      rp_phase = 0.4 + real'(below(4200)) / 1000.0;
    endfunction

    task run();
      $display("[0] %s: seed %0d, core_clk %0.3f ns, rp_clk %0.1f ns from %0.3f ns",
               test_name, seed, core_period, rp_period, rp_phase);
      fork
        begin
          #(watchdog_us * 1000.0);
          finish_fail($sformatf("watchdog after %0.1f us", watchdog_us));
        end
        core_domain();
        rp_agent();
        rp_reset_release();
        rp_monitor();
      join_none

      start_resets();
      case (test_name)
        "workload": test_workload();
        "review": test_review();
        "resets": test_resets();
        "limits": test_limits();
        "walks": test_walks();
        "sweep": test_sweep();
        "random": test_random();
        "invalid": test_invalid();
        "share_errors": test_share_errors();
        default: finish_fail($sformatf("unknown test %s", test_name));
      endcase
      rp_wait();
      $display("FIGURE cycles %0d", edge_count);
      note($sformatf("%0d cycles compared, %0d register accesses, %0d reads checked, %0d in traffic, %0d grants, %0d allocations, %0d commits",
                     compared_cycles, rp_accesses, rp_checked, window_reads, share_grants, allocations, commits_applied));
      note($sformatf("%0d flushes dropped in the range of an ended walk, %0d walks started below such a range",
                     dropped_after_walk, started_in_open_range));
      if (errors != 0)
        finish_fail($sformatf("%0d errors, first: %s", errors, first_error));
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  prs_bench bench = new();

  initial
    bench.run();

  // Clocks
  initial
    forever #(core_period / 2.0) core_clk = ~core_clk;

  initial begin
    #(rp_phase);
    forever #(rp_period / 2.0) rp_clk = ~rp_clk;
  end

  // Port drivers
  // Module processes copy the bench's values to the ports, because Verilator
  // does not wake the design's combinational logic for a variable written
  // from class code. Core inputs change half a period after the edge and
  // rp inputs 1.2 ns after theirs. An rp reset asserts on the core side.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    rp_rst_n = 1'b0;
  end

  always @(posedge core_clk) begin
    #(core_period * 0.5);
    port_in = bench.drive;
    if (core_rst_n && !bench.core_rst_value)
      bench.core_reset_fall_time = $realtime;
    core_rst_n = bench.core_rst_value;
    if (!bench.rp_rst_value)
      rp_rst_n = 1'b0;
  end

  always @(posedge rp_clk) begin
    #(RP_DRIVE + 0.2);
    rp_rst_n = bench.rp_rst_value;
    rp_req = bench.rp_req_value;
    rp_write = bench.rp_write_value;
    rp_addr = bench.rp_addr_value;
    rp_wdata = bench.rp_wdata_value;
  end

endmodule
