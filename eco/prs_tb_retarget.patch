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
@@ -374,8 +372,9 @@
       end
     endfunction
 
-    // A flush is registered by the slices one edge after sampling, and it
-    // joins a walk only if that walk is still applying decrements then.
+    // A flush is registered by the slices one edge after sampling. An older
+    // flush that finds the walk still applying decrements retargets it, and
+    // the reads go on without a gap unless the last one has been issued.
     // undo_top stays above the head after a walk until new groups reach it,
     // and a flush to a tag from the head up to undo_top is dropped.
     function void apply_flush(int target, int k);
@@ -396,14 +395,10 @@
       groups = tag_distance(target, head);
       for (int tag = target; tag != head; tag = (tag + 1) & (TAGS - 1))
         undo_group(tag);
-      if (walk_end < k + 1) begin
+      if (walk_end < k + 1)
         walk_end = k + groups + 3;
-      end else if (held_start >= k + 1) begin
-        walk_end = walk_end + groups;
-      end else begin
-        held_start = walk_end;
-        walk_end = walk_end + groups + 2;
-      end
+      else
+        walk_end = (walk_end > k + 3 ? walk_end : k + 3) + groups;
       head = target;
     endfunction
 
@@ -2090,10 +2085,28 @@
       end
     endtask
 
+    // The second flush reaches the slices at edge second_edge + 1. While the
+    // first walk still runs (up to edge flush_edge + groups + 3), an older
+    // target retargets it and a younger one is dropped, so only the flush
+    // cycle itself is held.
+    function void check_retarget_hold(int flush_edge, int groups, int second_edge, int extra);
+      int sample = edge_count - 1;
+      int first_end = flush_edge + groups + 3;
+      int last_held;
+      if (extra > 0)
+        last_held = (first_end > second_edge + 3 ? first_end : second_edge + 3) + extra - 1;
+      else
+        last_held = first_end - 1;
+      check_hold_as((sample >= flush_edge && sample <= last_held) || sample == second_edge, sample - flush_edge);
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
@@ -2104,17 +2117,90 @@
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
+        if (second_edge + 1 <= flush_edge + groups + 3)
+          check_retarget_hold(flush_edge, groups, second_edge, extra);
+      end
+      settle();
+      compare_counts();
+    endtask
+
+    // Each later flush retargets the walk one group older, gap edges after the
+    // flush before it, which must be less than 4 to meet the walk. A flush
+    // sampled at s before the last decrement R that adds k groups moves R to
+    // max(R, s + 3) + k, and the renames sampled up to R - 1 are held. A gap of
+    // 3 after a walk of one group registers every retarget at the edge of the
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
+      restore = flush_edge + groups + 3;
+      next_cycle();
+      for (int c = 1; c <= groups + count * (gap + 1) + 6; c++) begin
+        sample = flush_edge + c;
+        if (c % gap == 0 && c / gap <= count) begin
+          if (sample >= restore)
+            fail($sformatf("bench: retarget %0d sampled at R", c / gap));
+          target = (target - 1) & (TAGS - 1);
+          flush(target);
+          restore = (restore > sample + 3 ? restore : sample + 3) + 1;
+        end
+        void'(share_lanes(1, -1));
+        alloc(c % LANES);
+        next_cycle();
+        check_hold_as(edge_count - 1 >= flush_edge && edge_count - 1 < restore, edge_count - 1 - flush_edge);
+      end
+      settle();
+      compare_counts();
+    endtask
+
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
         void'(share_lanes(1, -1));
         alloc(c % LANES);
         next_cycle();
+        check_hold(flush_edge, flush_edge + 9 + 2);
       end
       settle();
       compare_counts();
+      rp_read(ADDR_STATUS);
     endtask
 
     // Registers logged by the groups from first up to before last
@@ -2283,6 +2369,13 @@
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
 
@@ -2867,6 +2960,7 @@
       if (rng_state == 0)
         rng_state = 1;
       rp_phase = 0.4 + real'(below(4200)) / 1000.0;
+      ref_model.revision = PRS_ECO;
     endfunction
 
     task run();
