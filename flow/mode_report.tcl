# Curlew-PIMC timing of one stage in one mode
source flow/common.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
if {$mode ni {func shift}} {
    error "unknown mode $mode"
}

# Annotate the extracted wires where the stage has them, else estimate them from placement
if {[file exists $flow_dir/$stage.spef]} {
    open_session $flow_dir/$stage.odb $mode $flow_dir/$stage.spef
} else {
    open_session $flow_dir/$stage.odb $mode
    estimate_parasitics -placement
}

if {$mode eq "func"} {
    report_stage_timing ${stage}_func
} else {
    report_shift_timing ${stage}_shift
}
