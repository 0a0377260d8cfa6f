# Curlew-PIMC functional ECO
source flow/common.tcl
source flow/eco.tcl

read_db $flow_dir/route.odb
read_kit_libs
set ::clock_tree_built 1
read_constraints constraints/curlew_pimc_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $corners {
    read_spef -corner $corner $flow_dir/route.spef
}
report_stage_timing func_eco_start

# Repair the routed database where a clock misses its margin
# The hold margin covers the few picoseconds by which sign-off's own extraction may differ.
set changed [repair_functional func_eco 3]
report_stage_cells func_eco
finish_stage func_eco

# Extract for the shift ECO and report functional timing on it
progress "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/func_eco.spef
foreach corner $corners {
    read_spef -corner $corner $flow_dir/func_eco.spef
}
report_stage_timing func_eco "changed_instances $changed"
