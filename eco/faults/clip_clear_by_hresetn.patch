deliberate test bug: hresetn clears the flag
--- a/rtl/pimc_cfg_cdc.sv
+++ b/rtl/pimc_cfg_cdc.sv
@@ -117,7 +117,7 @@
   assign status_read = serve && !held_write && held_index == INDEX_STATUS;
 
   always_ff @(posedge clk_quarter) begin
-    if (rst_quarter || (run_we && !run_wdata))
+    if (rst_quarter || rst_hclk || (run_we && !run_wdata))
       clip_flag <= 1'b0;
     else if (clipped)
       clip_flag <= 1'b1;
