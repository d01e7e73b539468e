The chain driver puts only the lowest set bit of the mask into the clear message, so a clear of several ports clears only the lowest of them.

--- a/rtl/ipp_chain_driver.sv
+++ b/rtl/ipp_chain_driver.sv
@@ -93,7 +93,7 @@
       upd_addr <= '0;
     end else if (send_read) begin
       upd_op <= OP_READ;
-      upd_addr <= (read_mask != 4'd0) ? {read_mask, 2'd3, 3'd0} : {4'd0, ~read_port, read_counter};
+      upd_addr <= (read_mask != 4'd0) ? {read_mask & (~read_mask + 4'd1), 2'd3, 3'd0} : {4'd0, ~read_port, read_counter};
     end else begin
       upd_op <= message_op;
       upd_addr <= message_addr;
