A partition applies a clear 24 cycles after the message arrives instead of in the next cycle, so a read sent after the write response can reach it first.

--- a/rtl/ipp_update_port.sv
+++ b/rtl/ipp_update_port.sv
@@ -53,11 +53,15 @@
   // clears its counters in the cycle after the message arrives
   assign clear_request = read_request && upd_in_addr[5 + distance];
 
+  logic [23:0] clear_delay;
+
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       counter_clear <= 1'b0;
+      clear_delay <= '0;
     end else begin
-      counter_clear <= clear_request;
+      clear_delay <= {clear_delay[22:0], clear_request};
+      counter_clear <= clear_delay[23];
     end
   end
 
