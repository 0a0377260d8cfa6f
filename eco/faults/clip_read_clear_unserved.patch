deliberate test bug: the flag is cleared while a STATUS request is seen, not only at the edge that serves it
--- a/rtl/pimc_cfg_cdc.sv
+++ b/rtl/pimc_cfg_cdc.sv
@@ -114,7 +114,7 @@
   logic clip_flag;
   logic status_read;
 
-  assign status_read = serve && !held_write && held_index == INDEX_STATUS;
+  assign status_read = request_seen && held_index == INDEX_STATUS;
 
   always_ff @(posedge clk_quarter) begin
     if (rst_quarter || (run_we && !run_wdata))
