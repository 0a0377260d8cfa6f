# Curlew-PIMC ECO and final stage
source flow/common.tcl
source flow/eco.tcl

read_db $flow_dir/shift_eco.odb
read_kit_libs
set ::clock_tree_built 1
read_constraints constraints/curlew_pimc_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Annotate the shift ECO stage's extraction
# Extraction in this session would drop the router's patches from the database that is written below.
foreach corner $corners {
    read_spef -corner $corner $flow_dir/shift_eco.spef
}
report_stage_timing eco_start

# Repair the functional mode only where the shift ECO left a miss
# A clock within the functional ECO's 3 ps margin but above zero is left as it is, so the shift repair stays intact.
set misses {}
foreach clock $scan_domains {
    foreach {scene path_delay} [list $slow_corner max $fast_corner min] {
        set worst [lindex [clock_slack $clock $scene $path_delay] 0]
        if {$worst < 0.0} {
            lappend misses "$clock $path_delay [format %.1f $worst]"
        }
    }
}
puts "eco: [llength $misses] functional misses: $misses"
set changed 0
if {[llength $misses]} {
    set changed [repair_functional eco 3]
}

# Fill every row
# Each flavour's implant needs its own fillers.
progress "filler cells"
set fillers {}
foreach vt $vt_flavors {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${master}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
report_stage_cells final

# Write the final database and views before extraction, which drops the router's patches
progress "final views"
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v
write_sdc -no_timestamp $flow_dir/final.sdc
finish_stage final

# Report timing on the final wires
progress "extraction of the final database"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner $corners {
    read_spef -corner $corner $flow_dir/final.spef
}
report_stage_timing final "changed_instances $changed"
