// Bagpipe-PRS reference model

package prs_model_pkg;

  `include "prs_config.vh"

  typedef struct packed {
    logic        core_rst_n;
    logic [7:0]  rn_share_valid;
    logic [79:0] rn_share_preg;
    logic [7:0]  rn_alloc_valid;
    logic [7:0]  cm_valid;
    logic [79:0] cm_preg;
    logic        fl_valid;
    logic [5:0]  fl_group;
  } prs_core_in_t;

  typedef struct packed {
    logic [7:0]  gr_valid;
    logic [7:0]  gr_ok;
    logic [5:0]  gr_group;
    logic        gr_hold;
    logic [7:0]  al_valid;
    logic [79:0] al_preg;
  } prs_core_out_t;

  typedef enum bit {
    PRS_BASE = 1'b0,
    PRS_ECO  = 1'b1
  } prs_revision_e;

  // Requests from the top registers to one slice
  typedef struct packed {
    logic [7:0]  share_valid;
    logic [55:0] share_index;
    logic [15:0] share_rank;
    logic        group_valid;
    logic        offer_taken;
    logic [7:0]  commit_valid;
    logic [55:0] commit_index;
    logic        flush_valid;
    logic [5:0]  flush_group;
  } prs_slice_req_t;

  class prs_slice_model;
    // registered reset
    bit in_reset;

    // counts and pending updates
    logic [2:0] count [REGS_PER_SLICE];
    logic [1:0] inc [REGS_PER_SLICE];
    logic [7:0] commit_valid;
    logic [55:0] commit_index;

    // picker
    logic       offer_valid;
    logic [6:0] offer_index;
    logic       previous_valid;
    logic [6:0] previous_index;

    // log
    logic [LOG_WIDTH-1:0] log_ram [64];
    logic       write_valid;
    logic [5:0] write_tag;

    // walk
    logic       busy;
    logic [5:0] head;
    logic [5:0] walk_from;
    logic       read_active;
    logic [5:0] read_address;
    logic [5:0] read_target;
    logic       ram_valid;
    logic [LOG_WIDTH-1:0] ram_word;
    logic       data_valid;
    logic [LOG_WIDTH-1:0] data_word;
    logic       held_valid;
    logic [5:0] held_group;

    // error events, one cycle wide
    logic [3:0] error;

    // grant check of the current cycle
    logic [7:0] grant_ok;
    logic [1:0] inc_next [REGS_PER_SLICE];
    logic [1:0] share_error;

    int unsigned updates;

    // Fill the log with zeros at power-up. The macro has no reset, and no legal flush reads a
    // word that no group has written.
    function new();
      in_reset = 1'b1;
      updates = 0;
      for (int g = 0; g < 64; g++)
        log_ram[g] = '0;
      clear();
    endfunction

    // Leave the log RAM alone, because the macro has no reset.
    function void clear();
      for (int r = 0; r < REGS_PER_SLICE; r++) begin
        count[r] = 3'd0;
        inc[r] = 2'd0;
        inc_next[r] = 2'd0;
      end
      commit_valid = '0;
      commit_index = '0;
      offer_valid = 1'b0;
      offer_index = '0;
      previous_valid = 1'b0;
      previous_index = '0;
      write_valid = 1'b0;
      write_tag = '0;
      busy = 1'b1;
      head = '0;
      walk_from = '0;
      read_active = 1'b0;
      read_address = '0;
      read_target = '0;
      ram_valid = 1'b0;
      ram_word = '0;
      data_valid = 1'b0;
      data_word = '0;
      held_valid = 1'b0;
      held_group = '0;
      error = '0;
      grant_ok = '0;
      share_error = '0;
    endfunction

    function int commits_pending(int index);
      int pending = 0;
      for (int lane = 0; lane < 8; lane++)
        if (commit_valid[lane] && int'(commit_index[7*lane +: 7]) == index)
          pending++;
      return pending;
    endfunction

    function bit walking();
      return read_active || ram_valid || data_valid;
    endfunction

    // Check the share lanes of the cycle ahead of the next edge
    function void check(prs_slice_req_t req);
      bit group;
      int index;
      int rank;
      int headroom;

      // A held cycle checks nothing, so its shares raise no error event either.
      group = req.group_valid && !req.flush_valid && !busy && !in_reset;
      grant_ok = '0;
      share_error = '0;
      for (int r = 0; r < REGS_PER_SLICE; r++)
        inc_next[r] = 2'd0;
      if (!group)
        return;

      for (int lane = 0; lane < 8; lane++) begin
        if (!req.share_valid[lane])
          continue;
        index = int'(req.share_index[7*lane +: 7]);
        rank = int'(req.share_rank[2*lane +: 2]);
        // An invalid ID raises only its own error, not the free-register one.
        if (index >= REGS_PER_SLICE) begin
          share_error[1] = 1'b1;
          continue;
        end

        // free test sees commits pending, saturation test does not
        headroom = int'(count[index]) + int'(inc[index]);
        if (headroom - commits_pending(index) < 1) begin
          share_error[0] = 1'b1;
          continue;
        end
        if (rank < 3 && headroom + rank <= 6) begin
          grant_ok[lane] = 1'b1;
          inc_next[index] = inc_next[index] + 2'd1;
        end
      end
    endfunction

    // Advance the slice by one core_clk edge
    // A register at level 0 whose previous offer is not being taken now
    function bit still_free(prs_slice_req_t req, int r);
      if (count[r] != 0 || inc[r] != 0)
        return 1'b0;
      return !(req.offer_taken && previous_valid && int'(previous_index) == r);
    endfunction

    function void clock(prs_slice_req_t req, bit top_reset, prs_revision_e revision);
      bit group;
      bit take;
      bit last_decrement;
      bit walk_running;
      bit next_offer_valid;
      logic [6:0] next_offer_index;
      logic [LOG_WIDTH-1:0] word;
      int up;
      int walk;
      int after_walk;
      int commits;
      int applied;
      int distance;
      int undone;
      bit flush_valid;
      logic [5:0] flush_group;
      logic [3:0] next_error;
      logic [2:0] next_count [REGS_PER_SLICE];
      int         commit_count [REGS_PER_SLICE];
      logic       next_read_active;
      logic [5:0] next_read_address;
      logic [5:0] next_read_target;
      logic [5:0] next_head;
      logic [5:0] next_walk_from;
      logic       next_held_valid;
      logic [5:0] next_held_group;

      if (in_reset) begin
        clear();
        in_reset = top_reset;
        return;
      end
      in_reset = top_reset;

      // pick the lowest eligible register
      // The current offer stays when nothing else is eligible and req_group_valid was low, since
      // it can only have been taken in a group.
      next_offer_valid = 1'b0;
      next_offer_index = '0;
      for (int r = 0; r < REGS_PER_SLICE; r++) begin
        if (count[r] != 0 || inc[r] != 0)
          continue;
        if (offer_valid && int'(offer_index) == r)
          continue;
        if (previous_valid && int'(previous_index) == r)
          continue;
        next_offer_valid = 1'b1;
        next_offer_index = 7'(r);
        break;
      end
      if (!next_offer_valid && offer_valid) begin
        next_offer_valid = !req.group_valid && still_free(req, int'(offer_index));
        next_offer_index = offer_index;
      end

      // count commits per register
      // Register share events one edge after the check and commit events at the edge that
      // applies them, and the top registers the merged events once more, so ERROR
      // sets three and four edges after sampling respectively.
      next_error = {2'b00, share_error};
      for (int r = 0; r < REGS_PER_SLICE; r++)
        commit_count[r] = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (!commit_valid[lane])
          continue;
        if (int'(commit_index[7*lane +: 7]) >= REGS_PER_SLICE)
          next_error[3] = 1'b1;
        else
          commit_count[commit_index[7*lane +: 7]]++;
      end

      // fold updates into the counts
      for (int r = 0; r < REGS_PER_SLICE; r++) begin
        take = req.offer_taken && previous_valid && int'(previous_index) == r;
        up = int'(count[r]) + int'(inc[r]) + int'(take);
        // Clamp at 7 although the grant rules never reach past it.
        if (up > 7)
          up = 7;
        walk = data_valid ? int'(data_word[2*r +: 2]) : 0;
        after_walk = up - ((walk < up) ? walk : up);
        commits = commit_count[r];
        applied = (commits < after_walk) ? commits : after_walk;
        if (commits > after_walk)
          next_error[2] = 1'b1;
        next_count[r] = 3'(after_walk - applied);
        updates += int'(inc[r]) + int'(take) + applied;
      end

      // read the log before this edge's write
      last_decrement = data_valid && !ram_valid && !read_active;
      walk_running = walking();
      next_head = head;
      next_walk_from = walk_from;
      next_held_valid = held_valid;
      next_held_group = held_group;
      next_read_target = read_target;
      next_read_active = read_active && read_address != read_target;
      next_read_address = read_active ? read_address - 6'd1 : read_address;
      data_valid = ram_valid;
      data_word = ram_word;
      ram_valid = read_active;
      if (read_active)
        ram_word = log_ram[read_address];

      // write the log word of the group two edges back
      if (write_valid) begin
        word = '0;
        for (int r = 0; r < REGS_PER_SLICE; r++) begin
          take = req.offer_taken && previous_valid && int'(previous_index) == r;
          word[2*r +: 2] = take ? 2'd1 : inc[r];
        end
        log_ram[write_tag] = word;
      end

      // take a flush
      // Drop a flush whose target lies from the head up to walk_from, during a walk or after
      // it, because that tag names a squashed group or none. Treat a flush that finds busy
      // high only from reset as arriving outside a walk, so no held entry can be left behind
      // with no walk to start it.
      // The ECO revision registers the flush first (held_valid, held_group) and takes it one
      // edge later, so the entry of the base revision is not used there.
      if (revision == PRS_ECO) begin
        flush_valid = held_valid;
        flush_group = held_group;
      end else begin
        flush_valid = req.flush_valid;
        flush_group = req.flush_group;
      end
      distance = int'(6'(walk_from - flush_group));
      undone = int'(6'(walk_from - head));
      if (flush_valid && distance > undone) begin
        if (!walk_running) begin
          next_head = flush_group;
          next_read_active = 1'b1;
          next_read_address = head - 6'd1;
          next_read_target = flush_group;
        end else if (revision == PRS_ECO) begin
          next_head = flush_group;
          next_read_target = flush_group;
          // With the reads already done, read on from the old target at the next edge.
          if (!next_read_active) begin
            next_read_active = 1'b1;
            next_read_address = head - 6'd1;
          end
        end else if (!held_valid || distance > int'(6'(walk_from - held_group))) begin
          next_held_valid = 1'b1;
          next_held_group = req.flush_group;
        end
      end

      // register the flush
      if (revision == PRS_ECO) begin
        next_held_valid = req.flush_valid;
        if (req.flush_valid)
          next_held_group = req.flush_group;
      end

      // start the held flush at the last decrement
      if (revision == PRS_BASE && last_decrement && next_held_valid) begin
        next_head = next_held_group;
        next_read_active = 1'b1;
        next_read_address = head - 6'd1;
        next_read_target = next_held_group;
        next_held_valid = 1'b0;
      end

      // advance the head for a group
      // walk_from moves with the head only once new groups have closed the undone range.
      group = req.group_valid && !req.flush_valid && !busy;
      write_valid = group;
      write_tag = head;
      if (group) begin
        next_head = head + 6'd1;
        if (walk_from == head)
          next_walk_from = head + 6'd1;
      end

      // load the registers
      for (int r = 0; r < REGS_PER_SLICE; r++) begin
        count[r] = next_count[r];
        inc[r] = inc_next[r];
      end
      commit_valid = req.commit_valid;
      commit_index = req.commit_index;
      previous_valid = offer_valid;
      previous_index = offer_index;
      offer_valid = next_offer_valid;
      offer_index = next_offer_index;
      head = next_head;
      walk_from = next_walk_from;
      held_valid = next_held_valid;
      held_group = next_held_group;
      read_active = next_read_active;
      read_address = next_read_address;
      read_target = next_read_target;
      // In the ECO revision every flush raises busy for the edge its compare takes.
      busy = read_active || ram_valid || data_valid || (revision == PRS_ECO && req.flush_valid);
      error = next_error;
    endfunction
  endclass

  class prs_model;
    prs_revision_e revision;

    // reset synchronizer and its output stages
    bit sync_first;
    bit sync_second;
    bit stage_first;
    bit stage_second;

    // input registers
    logic [7:0]  share_valid;
    logic [79:0] share_preg;
    logic [15:0] share_rank;
    logic [7:0]  alloc_valid;
    logic [7:0]  commit_valid;
    logic [79:0] commit_preg;
    logic        flush_valid;
    logic [5:0]  flush_group;

    // answer registers
    prs_core_out_t answer;
    logic [7:0]  taken;
    logic [2:0]  start_slice;

    // register-port state
    logic [3:0]  error;
    logic [3:0]  error_events;
    logic [31:0] groups;
    logic [31:0] flushes;

    prs_slice_model slices [8];

    function new();
      revision = PRS_BASE;
      sync_first = 1'b0;
      sync_second = 1'b0;
      stage_first = 1'b0;
      stage_second = 1'b0;
      for (int s = 0; s < 8; s++)
        slices[s] = new();
      clear();
    endfunction

    function void clear();
      share_valid = '0;
      share_preg = '0;
      share_rank = '0;
      alloc_valid = '0;
      commit_valid = '0;
      commit_preg = '0;
      flush_valid = 1'b0;
      flush_group = '0;
      answer = '0;
      answer.gr_hold = 1'b1;
      taken = '0;
      start_slice = '0;
      error = '0;
      error_events = '0;
      groups = '0;
      flushes = '0;
    endfunction

    function prs_slice_req_t slice_request(int unsigned s);
      prs_slice_req_t req;
      logic [9:0] preg;

      req = '0;
      for (int lane = 0; lane < 8; lane++) begin
        preg = share_preg[10*lane +: 10];
        req.share_valid[lane] = share_valid[lane] && preg[2:0] == 3'(s);
        req.share_index[7*lane +: 7] = preg[9:3];
        req.share_rank[2*lane +: 2] = share_rank[2*lane +: 2];
        preg = commit_preg[10*lane +: 10];
        req.commit_valid[lane] = commit_valid[lane] && preg[2:0] == 3'(s);
        req.commit_index[7*lane +: 7] = preg[9:3];
      end
      req.group_valid = ((share_valid != 0) || (alloc_valid != 0)) && !offer_hold();
      req.offer_taken = taken[s];
      req.flush_valid = flush_valid;
      req.flush_group = flush_group;
      return req;
    endfunction

    // Rank each share lane by earlier valid lanes of the same ID, saturated at 3
    function logic [15:0] ranks(logic [7:0] valid, logic [79:0] preg);
      logic [15:0] rank;
      int same;

      rank = '0;
      for (int lane = 0; lane < 8; lane++) begin
        same = 0;
        for (int earlier = 0; earlier < lane; earlier++)
          if (valid[earlier] && preg[10*earlier +: 10] == preg[10*lane +: 10])
            same++;
        rank[2*lane +: 2] = 2'((same > 3) ? 3 : same);
      end
      return rank;
    endfunction

    // Hold allocation lanes that no slice could serve
    function bit offer_hold();
      bit offered = 1'b0;

      for (int s = 0; s < 8; s++)
        offered |= slices[s].offer_valid;
      return alloc_valid != 0 && !offered;
    endfunction

    // Hold as the top would apply it to a group checked now, also read as STATUS[9]
    function bit held();
      return flush_valid || slices[0].busy || !stage_second || offer_hold();
    endfunction

    function void step(prs_core_in_t in);
      bit top_reset;
      bit hold;
      bit group;
      int position;
      int unsigned s;
      prs_slice_req_t req [8];
      prs_core_out_t next_answer;
      logic [7:0] next_taken;
      logic [2:0] next_start;
      logic [7:0] granted;
      logic [3:0] events;

      top_reset = !stage_second;

      // check the group in every slice
      for (int i = 0; i < 8; i++) begin
        req[i] = slice_request(i);
        slices[i].check(req[i]);
      end

      // collect grants and hold
      hold = held();
      group = ((share_valid != 0) || (alloc_valid != 0)) && !hold;
      granted = '0;
      events = '0;
      for (int i = 0; i < 8; i++) begin
        granted |= slices[i].grant_ok;
        events |= slices[i].error;
      end

      // Drive gr_group and gr_hold in every cycle, with or without valid lanes.
      next_answer = '0;
      next_answer.gr_valid = share_valid;
      next_answer.gr_ok = hold ? 8'd0 : (granted & share_valid);
      next_answer.gr_group = slices[0].head;
      next_answer.gr_hold = hold;

      // hand offers to allocation lanes from the start slice on
      next_taken = '0;
      next_start = start_slice;
      if (group) begin
        position = 0;
        for (int lane = 0; lane < 8; lane++) begin
          if (!alloc_valid[lane])
            continue;
          while (position < 8 && !slices[(int'(start_slice) + position) % 8].offer_valid)
            position++;
          if (position == 8)
            break;
          s = (int'(start_slice) + position) % 8;
          next_answer.al_valid[lane] = 1'b1;
          next_answer.al_preg[10*lane +: 10] = {slices[s].offer_index, 3'(s)};
          next_taken[s] = 1'b1;
          next_start = 3'(s + 1);
          position++;
        end
      end

      // clock the slices
      for (int i = 0; i < 8; i++)
        slices[i].clock(req[i], top_reset, revision);

      // clock the top
      // Count a flush when the top registers it, whether or not it undoes anything.
      if (top_reset) begin
        clear();
      end else begin
        // The merged events are registered once more beside the register map.
        error |= error_events;
        error_events = events;
        groups += 32'(group);
        flushes += 32'(flush_valid);
        answer = next_answer;
        taken = next_taken;
        start_slice = next_start;
        share_valid = in.rn_share_valid;
        share_preg = in.rn_share_preg;
        share_rank = ranks(in.rn_share_valid, in.rn_share_preg);
        alloc_valid = in.rn_alloc_valid;
        commit_valid = in.cm_valid;
        commit_preg = in.cm_preg;
        flush_valid = in.fl_valid;
        flush_group = in.fl_group;
      end

      // clock the reset synchronizer and its output stages
      // The synchronizer clears at once when core_rst_n falls, so the first stage already
      // takes the low level at the first edge that sees it.
      stage_second = stage_first;
      stage_first = sync_second && in.core_rst_n;
      if (!in.core_rst_n) begin
        sync_first = 1'b0;
        sync_second = 1'b0;
      end else begin
        sync_second = sync_first;
        sync_first = 1'b1;
      end

      // cross-check the slices
      for (int i = 1; i < 8; i++)
        if (slices[i].head != slices[0].head || slices[i].busy != slices[0].busy
            || slices[i].walk_from != slices[0].walk_from || slices[i].held_valid != slices[0].held_valid)
          $error("prs_model: slice %0d walk state differs from slice 0", i);
    endfunction

    function prs_core_out_t outputs();
      return answer;
    endfunction

    function logic [31:0] read_reg(logic [15:0] addr);
      logic [9:0] preg;

      if (addr[15:12] == 4'h1) begin
        preg = addr[11:2];
        if (slices[preg[2:0]].in_reset)
          return 32'd0;
        return {29'd0, count(int'(preg))};
      end
      case ({addr[15:2], 2'b00})
        16'h0000: return {22'd0, held(), slices[0].busy, 2'b00, slices[0].head};
        16'h0004: return {28'd0, error};
        16'h0008: return groups;
        16'h000C: return flushes;
        default:  return 32'd0;
      endcase
    endfunction

    // Clear at once. An event still in the pipeline sets its bit at a later edge, so it wins.
    function void write_reg(logic [15:0] addr, logic [31:0] data);
      case ({addr[15:2], 2'b00})
        16'h0004: error &= ~data[3:0];
        16'h0010:
          if (data[0]) begin
            groups = '0;
            flushes = '0;
          end
        default: ;
      endcase
    endfunction

    function logic [2:0] count(int unsigned preg);
      int unsigned index = (preg >> 3) & 127;

      if (index >= REGS_PER_SLICE)
        return 3'd0;
      return slices[preg & 7].count[index];
    endfunction

    function logic [5:0] head();
      return slices[0].head;
    endfunction

    function bit walk_busy();
      return slices[0].busy;
    endfunction

    // Keep the total across core resets, since it only measures throughput.
    function int unsigned updates_applied();
      int unsigned total = 0;

      for (int i = 0; i < 8; i++)
        total += slices[i].updates;
      return total;
    endfunction

    function bit is_mapped(int unsigned preg);
      int unsigned index = (preg >> 3) & 127;
      int unsigned s = preg & 7;

      if (index >= REGS_PER_SLICE)
        return 1'b0;
      if (slices[s].count[index] != 0 || slices[s].inc[index] != 0)
        return 1'b1;
      return taken[s] && slices[s].previous_valid && int'(slices[s].previous_index) == index;
    endfunction
  endclass

endpackage
