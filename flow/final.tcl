# Curlew-PIMC ECO and final stage
source flow/common.tcl
source flow/eco.tcl

# Annotate the shift ECO stage's extraction
# Extraction in this session would drop the router's patches from the database that is written below.
open_session $flow_dir/shift_eco.odb func $flow_dir/shift_eco.spef
report_stage_timing eco_start

# Check that no net has an instance's name
# A SPEF node is written as net:index, which a reader takes for an instance's pin where an instance has that name,
# and drops (STA-1652).
set block [ord::get_db_block]
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "final: [llength $clashes] nets have an instance's name: [lrange $clashes 0 9]"
}

# Repair functional setup only where the shift ECO left a miss
set misses [functional_setup_misses]
puts "eco: [llength $misses] functional setup misses: $misses"
set changed 0
if {[llength $misses]} {
    set changed [repair_functional eco]
}

# Repair slew and capacitance with a margin on the extracted wires
# In run S7 sign-off's extraction read 321.5 ps at SS, against the 320 ps limit, on the 18 far pins of net _000027_,
# which a scan flop at x1 drive spreads over 27 x 17 um; the flow's repair had seen it under the limit. In run F1 an
# AOI21x1 drove 23.06 fF at FF against its 23.04 fF limit. Both are repaired here 5 % inside the limit, without
# SLVT, and any changed cell is routed again.
progress "repair_design with slew and capacitance margins"
set before [instance_states]
global_route -start_incremental
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]
repair_design -slew_margin 5 -cap_margin 5 -verbose
detailed_placement
check_placement -verbose
incr changed [reroute_changed $before final_slew]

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
extract_to_spef $flow_dir/final.spef
report_stage_timing final "changed_instances $changed"
