# Curlew-PIMC metal-only ECO on spare cells
source flow/common.tcl
source flow/eco.tcl
source eco/common.tcl

# Run on six threads, since make signoff runs the sign-off command on eight beside this stage
set_thread_count 6

set base_dir $flow_dir
set flow_dir [file dirname $base_dir]/eco
set report_dir $flow_dir/reports
file mkdir $report_dir

open_session $base_dir/final.odb func $base_dir/final.spef
set block [ord::get_db_block]
report_stage_timing eco_start

# Find the clusters with both inverters and the flop still spare
set clusters {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_(\d+)_inv2_1$} [$inst getName] -> tag]} continue
    set pair [list $inst [$block findInst spare_${tag}_inv2_2] [$block findInst spare_${tag}_flop_1]]
    if {"NULL" in $pair || ![spare_free [lindex $pair 0]] || ![spare_free [lindex $pair 1]] || ![spare_free [lindex $pair 2]]} continue
    lassign [[lindex $pair 0] getLocation] x y
    lappend clusters [list $tag $x $y {*}$pair]
}
puts "eco: [llength $clusters] clusters with two inverters and the flop spare"

proc fed_by_flop {net} {
    for {set hop 0} {$hop < 8} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            return 1
        }
        if {![regexp {^(INV|BUF)} [$master getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Pick the hclk register nearest such a cluster whose data net has one load and 1 ns of setup slack
# Two inverters add about 20 ps to a 4 ns path, and the flop shares that register's clock leaf.
set best ""
set best_distance 1e18
foreach cell [all_registers -clock [get_clocks hclk] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set net [$data getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    # A register fed by a flop through buffers or inverters alone may be a synchronizer stage, which keeps its hop
    if {[fed_by_flop $net]} continue
    lassign [$inst getLocation] x y
    foreach cluster $clusters {
        lassign $cluster tag cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set path [find_timing_paths -to [get_pins [$inst getName]/D] -scenes $slow_corner -path_delay max]
            if {![llength $path] || [get_property [lindex $path 0] slack] < 1000.0} continue
            set best [list $inst $cluster]
            set best_distance $distance
        }
    }
}
if {$best eq ""} {
    error "eco: no hclk register with a one-load data net and 1 ns of setup slack"
}
lassign $best target cluster
lassign $cluster tag - - first second flop
set data_pin [$target findITerm D]
set data_net [$data_pin getNet]
set leaf_net [[$target findITerm CLK] getNet]
puts [format "eco: %s/D on net %s, cluster %s at %.1f um, clock leaf %s" [$target getName] [$data_net getName] $tag \
          [expr {$best_distance / [$block getDbUnitsPerMicron]}] [$leaf_net getName]]
report_checks -to [get_pins [$target getName]/D] -scenes $slow_corner -path_delay max > $report_dir/eco_target_before.txt

# Connect the spares by metal alone
# Every net that gains or loses a pin is routed again, the ties that the spares leave included.
global_route -start_incremental

# Put the inverter pair into the data net
set middle [odb::dbNet_create $block eco_spare_pair_middle]
set buffered [odb::dbNet_create $block eco_spare_pair_out]
move_pin $first A $data_net
move_pin $first Y $middle
move_pin $second A $middle
move_pin $second Y $buffered
move_pin $target D $buffered

# Clock the spare flop from the target's leaf, with its data, scan data and scan enable left tied low
move_pin $flop CLK $leaf_net

reroute_nets $touched eco
global_connect
check_placement -verbose
check_supplies

# Write the changed database and its views
progress "views"
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v
write_sdc -no_timestamp $flow_dir/final.sdc
set handle [open $report_dir/eco_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
report_stage_cells eco
finish_stage final

# Report timing on the changed wires
extract_to_spef $flow_dir/final.spef
report_stage_timing eco "nets_routed_again [dict size $touched]"
report_checks -to [get_pins [$target getName]/D] -scenes $slow_corner -path_delay max > $report_dir/eco_target_after.txt
