A read of COUNTER_CLEAR returns the mask of the last clear instead of 0.

--- a/rtl/ipp_axi_slave.sv
+++ b/rtl/ipp_axi_slave.sv
@@ -308,7 +308,7 @@
       KEY_HI: read_value = key_high;
       RESULT: read_value = result;
       COMMAND: read_value = '0;
-      COUNTER_CLEAR: read_value = '0;
+      COUNTER_CLEAR: read_value = {28'd0, clear_bits};
       STATUS: read_value = {7'd0, endpoints, 13'd0, updated, refused, busy};
       CAPACITY_REG: read_value = {12'd0, 4'(KEYS), 16'(CAPACITY)};
       default: begin
