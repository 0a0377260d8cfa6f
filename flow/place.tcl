# Curlew-PIMC placement
source flow/common.tcl

read_db $flow_dir/scan.odb
read_kit_libs
read_mode_constraints func
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

# Keep repair on the base flavour, since SLVT belongs to setup repair and RVT to hold and power recovery
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells $synth_dont_use]

# Leave buffering to the placer, and give every port its own buffer
progress "port buffers"
remove_buffers
buffer_ports
foreach port {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {[llength [$net getITerms]] > 1} {
        insert_buffer -net [$net getName] -buffer_cell BUFx4$cell_suffix -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# Global placement
# Resizing inside the timing-driven passes stays virtual, because kept changes rebuffered every net twice and took 18 minutes.
progress "global placement"
global_placement -timing_driven -skip_initial_place -density $place_density -keep_resize_below_overflow 0

# Give every tied pin its own tie cell
# One tie cell on 15 pins broke the fast corner's slew limit at sign-off.
progress "tie cells"
foreach {cell port} [concat $tie_low $tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# Insert the spare cell clusters where the logic has settled
if {!$spares_after_repair} {
    progress "spare cells"
    source flow/spares.tcl
}

estimate_parasitics -placement

# Repair slew, capacitance and fanout
progress "repair_design"
repair_design

# Insert the spare cell clusters with the repair buffers in place
if {$spares_after_repair} {
    progress "spare cells"
    source flow/spares.tcl
    estimate_parasitics -placement
}

# Repair setup on the base flavour by sizing and buffering
# Placement alone left the rotator's flops at x1 drive with 195 ps of slew into their adders.
progress "repair_timing"
repair_timing -setup -verbose

legalize_stage
check_grid

# Hold the spares where legalization put them, so that no later stage moves them
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Report timing per clock, setup at the slow corner and hold at the fast one
progress "timing reports"
estimate_parasitics -placement
report_stage_timing place

# Count cells and the SLVT share
report_stage_cells place

finish_stage place
