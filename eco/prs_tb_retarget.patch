--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -195,7 +195,6 @@
     int undo_top = 0;
     int oldest_live = 0;
     int walk_end = -1;
-    int held_start = -1;
     int groups_seen = 0;
     int flushes_seen = 0;
     int dropped_after_walk = 0;
@@ -242,7 +241,6 @@
       undo_top = 0;
       oldest_live = 0;
       walk_end = -1;
-      held_start = -1;
       groups_seen = 0;
       flushes_seen = 0;
       counters_known = 1;
@@ -374,8 +372,10 @@
       end
     endfunction
 
-    // A flush is registered by the slices one edge after sampling, and it
-    // joins a walk only if that walk is still applying decrements then.
+    // A flush is registered by the slices one edge after sampling and taken
+    // one edge later. An older flush that finds the walk still applying
+    // decrements then retargets it, and the reads go on without a gap unless
+    // the last one has been issued.
     // undo_top stays above the head after a walk until new groups reach it,
     // and a flush to a tag from the head up to undo_top is dropped.
     function void apply_flush(int target, int k);
@@ -387,23 +387,19 @@
       if (verbose)
         note($sformatf("flush to %0d, head %0d, undone up to %0d, walk ends %0d", target, head, undo_top, walk_end));
       if (distance == 0 || distance <= undoing) begin
-        if (undoing > 0 && walk_end < k + 1)
+        if (undoing > 0 && walk_end < k + 2)
           dropped_after_walk++;
         return;
       end
-      if (undoing > 0 && walk_end < k + 1)
+      if (undoing > 0 && walk_end < k + 2)
         started_in_open_range++;
       groups = tag_distance(target, head);
       for (int tag = target; tag != head; tag = (tag + 1) & (TAGS - 1))
         undo_group(tag);
-      if (walk_end < k + 1) begin
-        walk_end = k + groups + 3;
-      end else if (held_start >= k + 1) begin
-        walk_end = walk_end + groups;
-      end else begin
-        held_start = walk_end;
-        walk_end = walk_end + groups + 2;
-      end
+      if (walk_end < k + 2)
+        walk_end = k + groups + 4;
+      else
+        walk_end = (walk_end > k + 4 ? walk_end : k + 4) + groups;
       head = target;
     endfunction
 
@@ -1543,8 +1539,9 @@
     // taken from E + 4 and renames accepted from E + 5. Either free
     // registers are committed from E to E + 3 and a flush sampled at E + 4,
     // or a free register is committed at E + 4 and flushes sampled at E + 2
-    // and E + 3, so ERROR and FLUSHES show which were taken. A flush holds
-    // its own rename, so the reset alone holds the others.
+    // and E + 3, so ERROR and FLUSHES show which were taken. The flush at
+    // E + 4 holds its own rename and the next one, and the reset alone holds
+    // the others.
     task rename_after_reset(int length);
       int release_edge;
       bit late_commit = length % 2 == 1;
@@ -1566,7 +1563,7 @@
           flush(head);
         next_cycle();
         if (c > 0)
-          check_hold(release_edge, release_edge + 4);
+          check_hold(release_edge, release_edge + (late_commit ? 4 : 5));
       end
       idle_cycles(2);
       settle_and_check(2);
@@ -1987,8 +1984,10 @@
       void'(share_lanes(2, -1));
       next_cycle();
       idle_cycles(2);
+      // A flush at the head holds the rename one edge after it too.
       flush(head);
       next_cycle();
+      next_cycle();
       alloc(0);
       next_cycle();
       idle_cycles(3);
@@ -2095,14 +2094,34 @@
           alloc(c % LANES);
         end
         next_cycle();
-        check_hold(flush_edge, groups == 0 ? flush_edge : flush_edge + groups + 2);
+        check_hold(flush_edge, groups == 0 ? flush_edge + 1 : flush_edge + groups + 3);
       end
     endtask
 
+    // The second flush is registered by the slices at edge second_edge + 1 and
+    // taken at second_edge + 2. While the first walk still runs then (up to
+    // edge flush_edge + groups + 4), an older target retargets it and a
+    // younger one is dropped, so only the flush cycle and the edge after it
+    // are held.
+    function void check_retarget_hold(int flush_edge, int groups, int second_edge, int extra);
+      int sample = edge_count - 1;
+      int first_end = flush_edge + groups + 4;
+      int last_held;
+      if (extra > 0)
+        last_held = (first_end > second_edge + 4 ? first_end : second_edge + 4) + extra - 1;
+      else
+        last_held = first_end - 1;
+      check_hold_as((sample >= flush_edge && sample <= last_held) || sample == second_edge
+                    || sample == second_edge + 1, sample - flush_edge);
+    endfunction
+
     task flush_during_walk(int groups, int offset, int kind);
       int walk_from;
       int target;
       int second;
+      int flush_edge;
+      int second_edge;
+      int extra;
       retire_groups(0);
       make_groups(groups + 6);
       walk_from = head;
@@ -2113,19 +2132,92 @@
         2: second = walk_from;
         default: second = target;
       endcase
+      extra = kind == 0 ? 3 : 0;
       flush(target);
+      flush_edge = edge_count + 1;
+      second_edge = flush_edge + 1 + offset;
       next_cycle();
-      for (int c = 0; c < groups + 8; c++) begin
+      for (int c = 0; c <= groups + 8; c++) begin
         if (c == offset)
           flush(second);
+        if (c < groups + 8) begin
+          void'(share_lanes(1, -1));
+          alloc(c % LANES);
+        end
+        next_cycle();
+        if (second_edge + 2 <= flush_edge + groups + 4)
+          check_retarget_hold(flush_edge, groups, second_edge, extra);
+      end
+      settle();
+      compare_counts();
+    endtask
+
+    // Each later flush retargets the walk one group older, gap edges after the
+    // flush before it, which must be less than 4 to meet the walk. A flush
+    // sampled at s before the last decrement R that adds k groups moves R to
+    // max(R, s + 4) + k, and the renames sampled up to R - 1 are held. A gap of
+    // 3 after a walk of one group has every retarget taken at the edge of the
+    // last decrement.
+    task retarget_chain(int groups, int gap, int count);
+      int target;
+      int flush_edge;
+      int restore;
+      int sample;
+      retire_groups(0);
+      make_groups(groups + count + 4);
+      target = (head - groups) & (TAGS - 1);
+      flush(target);
+      flush_edge = edge_count + 1;
+      restore = flush_edge + groups + 4;
+      next_cycle();
+      for (int c = 1; c <= groups + count * (gap + 1) + 6; c++) begin
+        sample = flush_edge + c;
+        if (c % gap == 0 && c / gap <= count) begin
+          if (sample >= restore)
+            fail($sformatf("bench: retarget %0d sampled at R", c / gap));
+          target = (target - 1) & (TAGS - 1);
+          flush(target);
+          restore = (restore > sample + 4 ? restore : sample + 4) + 1;
+        end
         void'(share_lanes(1, -1));
         alloc(c % LANES);
         next_cycle();
+        check_hold_as(edge_count - 1 >= flush_edge && edge_count - 1 < restore, edge_count - 1 - flush_edge);
       end
       settle();
       compare_counts();
     endtask
 
+    // With walk_from 5 a flush to tag 60 undoes m = 9 groups across the wrap.
+    // Flushes to tag 3 (d = 2), to 60 (d = m) and to 5 (d = 0) during the walk
+    // are dropped, although 3 is numerically older than 60.
+    task drop_across_wrap(int offset);
+      int flush_edge;
+      retire_groups(0);
+      make_groups(tag_distance(head, 5) + (tag_distance(head, 5) < 12 ? TAGS : 0));
+      while (head != 5)
+        make_groups(1);
+      flush(60);
+      void'(share_lanes(1, -1));
+      flush_edge = edge_count + 1;
+      next_cycle();
+      for (int c = 1; c <= 14; c++) begin
+        if (c == offset)
+          flush(3);
+        else if (c == offset + 2)
+          flush(60);
+        else if (c == offset + 4)
+          flush(5);
+        void'(share_lanes(1, -1));
+        alloc(c % LANES);
+        next_cycle();
+        check_hold(flush_edge, flush_edge + 9 + 3);
+      end
+      settle();
+      compare_counts();
+      rp_read(ADDR_STATUS);
+    endtask
+
     // Registers logged by the groups from first up to before last
     function void logged_registers(int first, int last, ref int found[$]);
       for (int tag = first; tag != last; tag = (tag + 1) & (TAGS - 1))
@@ -2144,8 +2236,9 @@
       end
     endtask
 
-    // Renames follow the second flush for a few cycles. Only the request
-    // sampled with it is held, unless the first walk still runs.
+    // Renames follow the second flush for a few cycles. Only the requests
+    // sampled with it and one edge later are held, unless the first walk
+    // still runs.
     task renames_after_drop(int drop_edge, int hold_until, int cycles);
       for (int c = 0; c <= cycles; c++) begin
         if (c < cycles) begin
@@ -2153,7 +2246,8 @@
           alloc(c % LANES);
         end
         next_cycle();
-        check_hold_as(edge_count - 1 <= hold_until || edge_count - 1 == drop_edge, edge_count - 1 - drop_edge);
+        check_hold_as(edge_count - 1 <= hold_until || edge_count - 1 == drop_edge || edge_count - 1 == drop_edge + 1,
+                      edge_count - 1 - drop_edge);
       end
     endtask
 
@@ -2195,7 +2289,7 @@
       alloc(1);
       next_cycle();
       drop_edge = edge_count;
-      renames_after_drop(drop_edge, flush_edge + groups + 2, 3);
+      renames_after_drop(drop_edge, flush_edge + groups + 3, 3);
       settle();
       compare_counts();
       rp_read(ADDR_STATUS);
@@ -2254,7 +2348,7 @@
       alloc(1);
       next_cycle();
       drop_edge = edge_count;
-      renames_after_drop(drop_edge, second_edge + 4, 3);
+      renames_after_drop(drop_edge, second_edge + 5, 3);
       settle();
       compare_counts();
       rp_read(ADDR_STATUS);
@@ -2352,6 +2446,13 @@
         for (int offset = 0; offset < 24; offset += 3)
           flush_during_walk(18, offset, kind == 1 || kind == 2 ? kind : 0);
       end
+      note("chains of retargets, and flushes dropped across the tag wrap");
+      for (int gap = 1; gap <= 3; gap++) begin
+        retarget_chain(1, gap, 3);
+        retarget_chain(4, gap, 3);
+      end
+      drop_across_wrap(1);
+      drop_across_wrap(4);
       settle_and_check(8);
     endtask
 
@@ -2942,6 +3043,7 @@
       if (rng_state == 0)
         rng_state = 1;
       rp_phase = 0.4 + real'(below(4200)) / 1000.0;
+      ref_model.revision = PRS_ECO;
     endfunction
 
     task run();
