# Curlew-PIMC functional hold repair after the tree
source flow/common.tcl

# Load the fast corner alone
# With both corners in one session, a divided clock takes the slow corner's delay from the clk_core port to its gate
# at the fast corner too, which made 1,942 false hold misses in release 1.0. Sign-off times one corner a session.
set corners [list $fast_corner]
open_session $flow_dir/cts.odb func
estimate_parasitics -placement
report_hold_timing cts_hold_start

# Repair hold on LVT and RVT
# The margin covers the change in hold slack from placement estimates to extracted wires.
progress "repair_timing hold"
set hold_margin_ps 10
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]
unset_dont_use [get_lib_cells $hold_cells]
set before [llength [get_cells hold*]]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
puts "cts_hold: [expr {[llength [get_cells hold*]] - $before}] hold buffers added"

legalize_stage

# Report hold at the fast corner
progress "timing reports"
estimate_parasitics -placement
report_hold_timing cts_hold
report_stage_cells cts_hold

finish_stage cts_hold
