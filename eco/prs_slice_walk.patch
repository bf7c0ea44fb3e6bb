--- a/rtl/prs_slice_walk.v
+++ b/rtl/prs_slice_walk.v
@@ -30,20 +30,11 @@
 reg        held_valid;
 reg  [5:0] held_group;
 wire       walking;
-wire       walk_end;
 wire       read_last;
-wire       flush_kept;
 wire       flush_older;
-wire       entry_valid;
-wire [5:0] entry_group;
-wire       start_new;
-wire       start_held;
-wire       start;
-wire [5:0] target;
 
 // Track the read pipeline
 assign walking = read_enable | read_valid | decrement_valid;
-assign walk_end = decrement_valid & ~read_valid & ~read_enable;
 assign read_last = read_enable & (read_address == head);
 
 // Test a tag against a range of tags that may wrap
@@ -59,36 +50,32 @@
     end
 endfunction
 
-// Hold a flush whose target is not yet undone, keeping the older target
-assign flush_kept = flush_valid & walking & ~in_range(flush_group, head, walk_from);
-assign flush_older = ~held_valid | ~in_range(flush_group, held_group, walk_from);
-assign entry_valid = held_valid | flush_kept;
-assign entry_group = (flush_kept & flush_older) ? flush_group : held_group;
-
-// Start a new flush at once and a held one when the walk applies its last decrement
-// The undone range stays open after a walk until new groups bring the head back to
-// walk_from, so a late flush into it is dropped instead of taken as 63 groups.
-assign start_new = flush_valid & ~walking & ~in_range(flush_group, head, walk_from);
-assign start_held = walk_end & entry_valid;
-assign start = start_new | start_held;
-assign target = start_new ? flush_group : entry_group;
-
+// Register every flush before its compare
+// The compare reads these registers, not the flush ports, to keep it and the head, read
+// and busy logic behind it off the slice's input paths. The walk starts one edge later.
 always @(posedge core_clk) begin
     if (rst_q) begin
         held_valid <= 1'b0;
         held_group <= 6'd0;
     end else begin
-        held_valid <= entry_valid & ~start_held;
-        held_group <= entry_group;
+        held_valid <= flush_valid;
+        if (flush_valid)
+            held_group <= flush_group;
     end
 end
 
+// Take a registered flush whose target is not yet undone
+// The undone range stays open after a walk until new groups bring the head back to
+// walk_from, so a late flush into it is dropped instead of taken as 63 groups. During
+// a walk the same test drops a younger flush and lets an older one retarget the walk.
+assign flush_older = held_valid & ~in_range(held_group, head, walk_from);
+
 // Move the head
 always @(posedge core_clk) begin
     if (rst_q)
         head <= 6'd0;
-    else if (start)
-        head <= target;
+    else if (flush_older)
+        head <= held_group;
     else if (group)
         head <= head + 6'd1;
 end
@@ -101,14 +88,16 @@
         walk_from <= head + 6'd1;
 end
 
-// Read from head - 1 down to the target
+// Read from head - 1 down to the target, reading on past a retarget
+// Outside a walk the address follows head - 1, so a walk needs no load of it and the
+// address logic does not wait for the flush compare.
 always @(posedge core_clk) begin
     if (rst_q)
         read_address <= 6'd0;
-    else if (start)
-        read_address <= head - 6'd1;
     else if (read_enable)
         read_address <= read_address - 6'd1;
+    else if (~walking)
+        read_address <= head - 6'd1;
 end
 
 always @(posedge core_clk) begin
@@ -117,18 +106,20 @@
         read_valid <= 1'b0;
         decrement_valid <= 1'b0;
     end else begin
-        read_enable <= start | (read_enable & ~read_last);
+        read_enable <= flush_older | (read_enable & ~read_last);
         read_valid <= read_enable;
         decrement_valid <= read_valid;
     end
 end
 
 // Stay busy from reset and through every walk
+// A flush raises busy straight from its port, so renames stay held in the cycle that
+// its compare takes. A flush that is then dropped holds them for that cycle too.
 always @(posedge core_clk) begin
     if (rst_q)
         busy <= 1'b1;
     else
-        busy <= start | read_enable | read_valid;
+        busy <= flush_valid | flush_older | read_enable | read_valid;
 end
 
 endmodule
