# Curlew-PIMC ECO and final stage
source flow/common.tcl
source flow/eco.tcl

read_db $flow_dir/shift_eco3.odb
read_kit_libs
set ::clock_tree_built 1
read_constraints constraints/curlew_pimc_func.sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Annotate the shift ECO stage's extraction
# Extraction in this session would drop the router's patches from the database that is written below.
foreach corner $corners {
    read_spef -corner $corner $flow_dir/shift_eco3.spef
}
report_stage_timing eco_start

# Decide whether the routed database needs repair
# The hold margin covers the few picoseconds by which sign-off's own extraction may differ.
set eco_hold_margin 3
set misses {}
foreach clock $scan_domains {
    foreach {scene path_delay margin} [list $slow_corner max 0.0 $fast_corner min $eco_hold_margin] {
        set worst [lindex [clock_slack $clock $scene $path_delay] 0]
        if {$worst < $margin} {
            lappend misses "$clock $path_delay [format %.1f $worst]"
        }
    }
}
puts "eco: [llength $misses] clock and check pairs below their margin: $misses"

# Find tie cells that drive more than one pin
# The placement stages never split tie nets, and one tie cell on 48 pins broke the fast corner's slew limit by 3 ps.
set shared_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 2} {
            incr shared_ties
        }
    }
}
if {$shared_ties} {
    lappend misses "$shared_ties shared tie cells"
}

# Repair setup and hold, then route only the nets that changed
# Setup may use SLVT, hold uses LVT and RVT, as at the earlier stages.
set changed 0
if {[llength $misses]} {
    progress "repair_timing on extracted parasitics"
    set before [instance_states]
    global_route -start_incremental
    foreach {cell port} [concat $tie_low $tie_high] {
        set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
        repair_tie_fanout -separation 1.0 $library/$cell/$port
    }

    # Remove nets that the tie repair left without pins, with their wires
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
            puts "eco: removing empty net [$net getName]"
            odb::dbNet_destroy $net
        }
    }
    set_dont_use [get_lib_cells $synth_dont_use]
    repair_timing -setup -verbose
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    unset_dont_use [get_lib_cells *_ASAP7_75t_R]
    set_dont_use [get_lib_cells $synth_dont_use]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    detailed_placement
    check_placement -verbose

    set changed [reroute_changed $before eco]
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
