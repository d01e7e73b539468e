The chain driver takes an engine message that is ready in the cycle in which a clear is sent as if it had been sent, so the message is lost.

--- a/rtl/ipp_chain_driver.sv
+++ b/rtl/ipp_chain_driver.sv
@@ -51,7 +51,7 @@
   // one message every four cycles; a counter read goes ahead of the engine
   assign pace_free = (pace == 2'd0);
   assign send_read = (read_state == READ_SEND) && read_request && pace_free;
-  assign message_accept = message_valid && pace_free && !send_read;
+  assign message_accept = message_valid && pace_free && !(send_read && read_mask == 4'd0);
   assign send = send_read || message_accept;
 
   always_ff @(posedge core_clk) begin
