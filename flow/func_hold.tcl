# Curlew-PIMC functional hold ECO at the fast corner
source flow/common.tcl
source flow/eco.tcl

# Load the fast corner alone, as sign-off times hold
set corners [list $fast_corner]
open_session $flow_dir/func_eco.odb func $flow_dir/func_eco.spef
report_hold_timing func_hold_start

# Repair hold where the extracted routes miss it
set misses {}
foreach clock $scan_domains {
    set worst [lindex [clock_slack $clock $fast_corner min] 0]
    if {$worst < 0.0} {
        lappend misses "$clock [format %.1f $worst]"
    }
}
puts "func_hold: [llength $misses] clocks below zero hold slack: $misses"
set changed 0
if {[llength $misses]} {
    progress "repair_timing hold on extracted parasitics"
    set before [instance_states]
    global_route -start_incremental
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [get_lib_cells $synth_dont_use]
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin 3 -verbose
    detailed_placement
    check_placement -verbose
    set changed [reroute_changed $before func_hold]
}
report_stage_cells func_hold
finish_stage func_hold

# Extract for the shift ECO and report hold on it
extract_to_spef $flow_dir/func_hold.spef
report_hold_timing func_hold
