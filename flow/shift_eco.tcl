# Curlew-PIMC shift-mode ECO
source flow/common.tcl
source flow/eco.tcl

# A round reads the database of the stage or round before it
set from_stage $::env(ECO_FROM)
open_routed_session $flow_dir/$from_stage.odb shift $flow_dir/$from_stage.spef
report_shift_timing shift_eco_start

# Repair what the extracted wires still show in shift mode
# The scan enable tree, the scan output buffers and most shift hold buffers come from the placement and tree stages.
set before [instance_states]
global_route -start_incremental
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]

progress "repair_design in shift mode"
repair_design -verbose

# The margin covers the 6.5 ps by which one scan input path read worse once its new wires were extracted.
progress "repair_timing hold in shift mode"
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose

set changed [reroute_changed $before shift_eco]
report_stage_cells shift_eco
finish_stage shift_eco

# Extract for the final stage and report shift timing on it
extract_to_spef $flow_dir/shift_eco.spef
report_shift_timing shift_eco

# Mark the misses that call for another round
set misses {}
foreach corner $corners {
    set worst [lindex [clock_slack clk_core $corner min] 0]
    if {$worst < 0.0} {
        lappend misses "$corner hold [format %.1f $worst]"
    }
}
set handle [open $report_dir/shift_eco_misses.txt w]
puts -nonewline $handle [join $misses \n]
close $handle
puts "shift_eco: [llength $misses] misses: $misses"
