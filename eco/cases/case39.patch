A clear waits for the engine to be idle before it takes the request path, so during an insert its response comes late.

--- a/rtl/ipp_axi_slave.sv
+++ b/rtl/ipp_axi_slave.sv
@@ -156,7 +156,7 @@
   // takes the counter-read request path once it is free; counter reads not yet started wait for it. Its mask
   // stays in w_data, which no write can reload until the response.
   assign clear_bits = w_strb[0] ? w_data[3:0] : 4'd0;
-  assign clear_start = clear_wait && !clear_active && !read_request && !read_ack && !counter_ready;
+  assign clear_start = clear_wait && !clear_active && !read_request && !read_ack && !counter_ready && !busy;
   assign read_mask = clear_active ? clear_bits : 4'd0;
 
   always_ff @(posedge cfg_clk) begin
