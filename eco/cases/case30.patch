Each partition takes its clear bit from the mirrored place of the mask, bit 8 - d instead of bit 5 + d, so a clear of port p clears port 3 - p.

--- a/rtl/ipp_update_port.sv
+++ b/rtl/ipp_update_port.sv
@@ -51,7 +51,7 @@
   // counter clears (release 1.2): a counter-read message carries a mask of ports in address bits 8 to 5,
   // bit 5 + d for the port that sees distance d, so a clear sent at distance 3 passes every port; the port
   // clears its counters in the cycle after the message arrives
-  assign clear_request = read_request && upd_in_addr[5 + distance];
+  assign clear_request = read_request && upd_in_addr[8 - distance];
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
