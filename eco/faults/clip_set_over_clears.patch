deliberate test bug: a clip wins over the reset and the RUN = 0 clear
--- a/rtl/pimc_cfg_cdc.sv
+++ b/rtl/pimc_cfg_cdc.sv
@@ -117,10 +117,10 @@
   assign status_read = serve && !held_write && held_index == INDEX_STATUS;
 
   always_ff @(posedge clk_quarter) begin
-    if (rst_quarter || (run_we && !run_wdata))
-      clip_flag <= 1'b0;
-    else if (clipped)
+    if (clipped)
       clip_flag <= 1'b1;
+    else if (rst_quarter || (run_we && !run_wdata))
+      clip_flag <= 1'b0;
     else if (status_read)
       clip_flag <= 1'b0;
   end
