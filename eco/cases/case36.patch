A clear that a core reset meets before its response is answered OKAY instead of SLVERR.

--- a/rtl/ipp_axi_slave.sv
+++ b/rtl/ipp_axi_slave.sv
@@ -216,7 +216,7 @@
       if (clear_active && read_request && (counter_ready || !core_alive)) begin
         clear_wait <= 1'b0;
         axi_bvalid <= 1'b1;
-        b_error <= !counter_ready;
+        b_error <= 1'b0;
       end
       if (axi_bvalid && axi_bready) begin
         axi_bvalid <= 1'b0;
