--- a/rtl/prs_slice_walk.v
+++ b/rtl/prs_slice_walk.v
@@ -27,6 +27,7 @@
 output reg        decrement_valid;
 
 reg  [5:0] walk_from;
+reg        decrement_q;
 reg        held_valid;
 reg  [5:0] held_group;
 wire       walking;
@@ -116,10 +117,12 @@
         read_enable <= 1'b0;
         read_valid <= 1'b0;
         decrement_valid <= 1'b0;
+        decrement_q <= 1'b0;
     end else begin
         read_enable <= start | (read_enable & ~read_last);
         read_valid <= read_enable;
-        decrement_valid <= read_valid;
+        decrement_valid <= read_valid & ~decrement_q;
+        decrement_q <= decrement_valid;
     end
 end
 
