A counter read taken in the same cycle as a clear waits for the clear, so the clear goes first.

--- a/rtl/ipp_axi_slave.sv
+++ b/rtl/ipp_axi_slave.sv
@@ -335,7 +335,7 @@
       end
       if (read_now) begin
         if (read_counter_page && core_alive) begin
-          if (!read_ack && !counter_ready && !clear_wait) begin
+          if (!read_ack && !counter_ready && !clear_wait && !(write_now && aw_word == COUNTER_CLEAR)) begin
             read_request <= 1'b1;
           end
         end else begin
