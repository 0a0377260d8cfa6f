# Curlew-PIMC shift-mode repair at placement
source flow/common.tcl

read_db $flow_dir/place.odb
read_kit_libs
read_shift_constraints
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells $synth_dont_use]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
report_shift_timing place_shift_start

# Buffer each scan output at its port
# The functional mode holds every scan output at 0 through its test_mode gate, so only this mode sees their loads.
progress "scan output buffers"
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port_driver [[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
    if {[string match BUF* [[[$port_driver getInst] getMaster] getName]]} continue
    set gate [$block findInst scan_out_gate_$index]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx4$cell_suffix -net "scan_out\[$index\]" -buffer_name scan_out_buffer_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Build the scan enable tree
# The functional mode holds scan_en at 0, so its 5,600 loads get a tree only where scan_en is free.
progress "repair_design in shift mode"
repair_design -verbose

legalize_stage

# Report shift timing
progress "timing reports"
estimate_parasitics -placement
report_shift_timing place_shift
report_stage_cells place_shift

finish_stage place_shift
