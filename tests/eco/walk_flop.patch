--- a/rtl/prs_slice_walk.v
+++ b/rtl/prs_slice_walk.v
@@ -27,6 +27,7 @@
 output reg        decrement_valid;
 
 reg  [5:0] walk_from;
+reg        decrement_q;
 reg        held_valid;
 reg  [5:0] held_group;
 wire       walking;
@@ -123,12 +124,19 @@
     end
 end
 
-// Stay busy from reset and through every walk
+// Stay busy from reset and through every walk, and one cycle after its last decrement
+always @(posedge core_clk) begin
+    if (rst_q)
+        decrement_q <= 1'b0;
+    else
+        decrement_q <= decrement_valid;
+end
+
 always @(posedge core_clk) begin
     if (rst_q)
         busy <= 1'b1;
     else
-        busy <= start | read_enable | read_valid;
+        busy <= start | read_enable | read_valid | decrement_q;
 end
 
 endmodule
