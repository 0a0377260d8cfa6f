# Curlew-PIMC shift-mode hold repair after the tree
source flow/common.tcl

read_db $flow_dir/cts.odb
read_kit_libs
set ::clock_tree_built 1
read_shift_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_shift_timing cts_shift_start

# Repair hold in shift mode on LVT and RVT
# Crossing pairs and the hclk registers are timed on clk_core in this mode, where the hclk tree is 150 ps shorter.
progress "repair_timing hold in shift mode"
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]
repair_timing -hold -hold_margin 10 -verbose

# Legalize
progress "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# Report shift timing
progress "timing reports"
estimate_parasitics -placement
report_shift_timing cts_shift
report_stage_cells cts_shift

finish_stage cts_shift
