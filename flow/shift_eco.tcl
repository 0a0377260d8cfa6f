# Curlew-PIMC shift-mode ECO
source flow/common.tcl
source flow/eco.tcl

# Each round reads the stage before it, so a second round repairs what the first round's extraction shows
set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)
read_db $flow_dir/$from_stage.odb
read_kit_libs
set ::clock_tree_built 1
read_constraints constraints/curlew_pimc_shift.sdc
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave the
# clk_half and clk_quarter registers untimed here. Sign-off times them, so the case on test_mode is lifted.
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
    read_spef -corner $corner $flow_dir/$from_stage.spef
}

# Report shift timing, setup at the slow corner and hold at every corner
proc report_shift_timing {label} {
    global report_dir corners slow_corner
    set handle [open $report_dir/${label}_timing.txt w]
    puts $handle [format "%-8s %-6s %10s %12s" corner check wns_ps tns_ps]
    foreach {scene path_delay check} [list $slow_corner max setup {*}[concat {*}[lmap corner $corners {list $corner min hold}]]] {
        lassign [clock_slack clk_core $scene $path_delay] worst total
        set line [format "%-8s %-6s %10.1f %12.1f" $scene $check $worst $total]
        puts $handle $line
        puts "$label: $line"
    }
    close $handle
}
report_shift_timing ${to_stage}_start

# The placement stages see scan_en only as a constant of the functional mode, so its net and the scan outputs are
# repaired here, in shift mode, on the routed database.
set before [instance_states]
global_route -start_incremental
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
set_dont_use [get_lib_cells $synth_dont_use]

# Buffer each scan output at its port
progress "scan output buffers"
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port_driver [[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
    if {[string match BUF* [[[$port_driver getInst] getMaster] getName]]} continue
    set gate [$block findInst scan_out_gate_$index]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx4$cell_suffix -net "scan_out\[$index\]" -buffer_name scan_out_buffer_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Build the scan enable tree and repair slew and capacitance
progress "repair_design in shift mode"
repair_design -verbose

# Repair hold in shift mode
# Crossing pairs and the hclk outputs are timed on clk_core in this mode, where the hclk tree is 150 ps shorter.
progress "repair_timing hold in shift mode"
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

reroute_changed $before $to_stage
report_stage_cells $to_stage
finish_stage $to_stage

# Extract for the final stage and report shift timing on it
progress "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$to_stage.spef
foreach corner $corners {
    read_spef -corner $corner $flow_dir/$to_stage.spef
}
report_shift_timing $to_stage
