A counter event in the cycle of a clear is counted: the counter restarts at 1 instead of 0.

--- a/rtl/ipp_counters.sv
+++ b/rtl/ipp_counters.sv
@@ -27,8 +27,10 @@
 
     always_ff @(posedge counter_clk) begin
       // a clear wins over an event in the same cycle (release 1.2)
-      if (!rst_n || clear) begin
+      if (!rst_n) begin
         value <= '0;
+      end else if (clear) begin
+        value <= RESULT_BITS'(increment[counter]);
       end else begin
         value <= value + 1'b1;
       end
