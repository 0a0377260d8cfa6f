# Curlew-PIMC shift-mode hold repair after the tree
source flow/common.tcl

open_session $flow_dir/cts_hold.odb shift
estimate_parasitics -placement
report_shift_timing cts_shift_start

# Repair hold in shift mode on LVT and RVT
# Crossing pairs and the hclk registers are timed on clk_core in this mode, where the hclk tree is 150 ps shorter.
progress "repair_timing hold in shift mode"
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -verbose

legalize_stage

end_shift_stage cts_shift
