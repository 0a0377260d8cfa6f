deliberate test bug: the flag is set by a beat that is not valid
--- a/rtl/pimc_rx.sv
+++ b/rtl/pimc_rx.sv
@@ -55,7 +55,7 @@
   end
 
   // Flag a valid beat that clipped on any lane
-  assign clipped = received_valid && (|lane_clipped);
+  assign clipped = |lane_clipped;
 
   // Load the output and the window copies together
   always_ff @(posedge clk_quarter) begin
