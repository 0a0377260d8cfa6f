deliberate test bug: the flag is read in bit 5
--- a/rtl/pimc_cfg_cdc.sv
+++ b/rtl/pimc_cfg_cdc.sv
@@ -145,7 +145,7 @@
       INDEX_TIMEOUT:       read_word = {8'd0, timeout};
       INDEX_DELAY:         read_word = {18'd0, delay1, 2'd0, delay0};
       INDEX_RUN:           read_word = {31'd0, run_state};
-      INDEX_STATUS:        read_word = status | {27'd0, clip_flag, 4'd0};
+      INDEX_STATUS:        read_word = status | {26'd0, clip_flag, 5'd0};
       INDEX_WIN_COUNT:     read_word = win_count;
       INDEX_RET_COUNT:     read_word = ret_count;
       INDEX_DISCARD_COUNT: read_word = discard_count;
