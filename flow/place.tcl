# Curlew-PIMC placement
source flow/common.tcl

read_db $flow_dir/scan.odb
read_kit_libs
read_constraints constraints/curlew_pimc_func.sdc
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

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drive each through-bus net with one repeater beside its source
# Each stage 1 output runs about 220 um east. Left to repair_design, its slew repair put two to four repeaters on
# every net (release 1.0: 791 cells, 1.88 mW), where one BUFx12f beside the source meets the slew limit on about
# half of them and repair_design adds one more on the rest. Where an inverter beside the flop drives the long wire,
# the repeater goes after the inverter.
progress "through-bus repeaters"
proc far_loads {net source_x} {
    global dbu
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $source_x) > 50 * $dbu} {
            lappend far $iterm
        }
    }
    return $far
}
proc sta_pin {iterm} {
    return [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
set repeaters 0
foreach inst [$block getInsts] {
    if {![string match {u_thru.stage1*_reg} [$inst getName]]} continue
    set net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] source_x source_y
    set far [far_loads $net $source_x]
    if {![llength $far]} {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match INV* [[$load getMaster] getName]]} continue
            lassign [$load getLocation] x y
            set far [far_loads [[$load findITerm Y] getNet] $x]
            if {[llength $far]} {
                set net [[$load findITerm Y] getNet]
                set source_x $x
                set source_y $y
                break
            }
        }
    }
    if {![llength $far]} continue
    insert_buffer -buffer_cell BUFx12f$cell_suffix -net [$net getName] -load_pins [lmap iterm $far {sta_pin $iterm}] \
        -buffer_name thru_repeater_$repeaters -net_name thru_repeater_net_$repeaters \
        -location [list [expr {double($source_x) / $dbu + 2}] [expr {double($source_y) / $dbu}]]
    incr repeaters
}
puts "through-bus repeaters on $repeaters nets"

# Give each high-fanout signal net one root buffer beside its driver
# repair_design built the loads of a weak driver into a chain of BUFx6f, ten loads each and up to 17 deep (release
# 1.0: 1,945 cells on 358 nets). A BUFx8 at the root first leaves it a third of those. Nets driven by a buffer
# already, such as the scan enable tree, and clock and tie nets are left alone.
progress "fanout roots"
set roots 0
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] <= 33} continue
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
            set clocked 1
        }
    }
    if {$driver eq "" || $clocked || [string match {TIE*} [[[$driver getInst] getMaster] getName]] ||
        [string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
    lappend candidates $net $driver
}
foreach {net driver} $candidates {
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx8$cell_suffix -net [$net getName] -buffer_name fanout_root_$roots \
        -net_name fanout_root_net_$roots -location [list [expr {double($x) / $dbu + 2}] [expr {double($y) / $dbu}]]
    incr roots
}
puts "root buffers on $roots nets"
estimate_parasitics -placement

# Repair slew, capacitance and fanout
progress "repair_design"
repair_design

# Repair setup on the base flavour by sizing and buffering
# Placement alone left the rotator's flops at x1 drive with 195 ps of slew into their adders.
progress "repair_timing"
repair_timing -setup -verbose

# Legalize
progress "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_macros
check_supplies
check_grid

# Report timing per clock, setup at the slow corner and hold at the fast one
progress "timing reports"
estimate_parasitics -placement
report_stage_timing place

# Count cells and the SLVT share
report_stage_cells place

finish_stage place
