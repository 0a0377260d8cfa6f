# Curlew-PIMC timing of one stage in one mode
source flow/common.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
read_db $flow_dir/$stage.odb
read_kit_libs
set ::clock_tree_built [expr {$stage ni {place place_shift}}]
if {$mode eq "func"} {
    read_constraints constraints/curlew_pimc_func.sdc
} elseif {$mode eq "shift"} {
    read_shift_constraints
} else {
    error "unknown mode $mode"
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_flow_rc

# Annotate the extracted wires where the stage has them, else estimate them from placement
if {[file exists $flow_dir/$stage.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $flow_dir/$stage.spef
    }
} else {
    estimate_parasitics -placement
}

if {$mode eq "func"} {
    report_stage_timing ${stage}_func
} else {
    report_shift_timing ${stage}_shift
}
