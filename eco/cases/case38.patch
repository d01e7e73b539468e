The clear takes bits 3 to 0 whatever the strobes, so a write without byte 0 in its strobes clears ports.

--- a/rtl/ipp_axi_slave.sv
+++ b/rtl/ipp_axi_slave.sv
@@ -155,7 +155,7 @@
   // Counter clears (release 1.2). A write to COUNTER_CLEAR waits in clear_wait, holding the write channel, and
   // takes the counter-read request path once it is free; counter reads not yet started wait for it. Its mask
   // stays in w_data, which no write can reload until the response.
-  assign clear_bits = w_strb[0] ? w_data[3:0] : 4'd0;
+  assign clear_bits = w_data[3:0];
   assign clear_start = clear_wait && !clear_active && !read_request && !read_ack && !counter_ready;
   assign read_mask = clear_active ? clear_bits : 4'd0;
 
