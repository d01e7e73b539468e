The cfg reset leaves clear_active as it was, so a clear cut after it started turns the next counter read into a clear that is never answered.

--- a/rtl/ipp_axi_slave.sv
+++ b/rtl/ipp_axi_slave.sv
@@ -326,7 +326,6 @@
     if (!rst_n) begin
       ar_full <= 1'b0;
       read_request <= 1'b0;
-      clear_active <= 1'b0;
       axi_rvalid <= 1'b0;
       r_error <= 1'b0;
     end else begin
