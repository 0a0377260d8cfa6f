# Curlew-PIMC crossing skew trim
source flow/common.tcl
source flow/eco.tcl

# Trim settings
# A pair is trimmed 3 ps inside the 60 ps design target, which covers the spare trial's reroute and sign-off's
# extraction.
set trim_limit_ps 57.0
set trim_rounds 3
set crossing_target_ps 60.0

# Time the final layout on its own extraction at SS alone
# With both corners loaded, a divided clock's arrival mixes them, as in the clock report. A flavour swap keeps each
# cell's footprint and pins, so the wires and their extraction stay valid and nothing is routed again.
set corners [list $slow_corner]
open_session $flow_dir/final.odb func $flow_dir/final.spef
set block [ord::get_db_block]
suppress_message STA 1010

proc sink_arrival {pin clock} {
    global slow_corner
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $slow_corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock $slow_corner]]
}

# List the crossing register pairs of one class with their skew, launch minus capture
proc crossing_pairs {launch capture} {
    set pairs {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
        set data_pin [get_property $path endpoint]
        set capture_pin [get_property $path endpoint_clock_pin]
        set capture_time [sink_arrival $capture_pin $capture]
        if {$capture_time eq ""} continue
        foreach start [get_pins -quiet [get_fanin -to $data_pin -startpoints_only -flat]] {
            set launch_time [sink_arrival $start $launch]
            if {$launch_time eq ""} continue
            lappend pairs [list [expr {$launch_time - $capture_time}] $start $capture_pin]
        }
    }
    return $pairs
}

proc leaf_driver {clock_pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    set net [[$inst findITerm [get_property $clock_pin lib_pin_name]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Speed up the later leaf of each pair over the limit
# The leaf buffer of the later register takes its SLVT twin, which brings that leaf's registers a few ps earlier.
set classes {clk_core clk_half clk_half clk_quarter clk_core clk_quarter clk_half clk_core clk_quarter clk_half clk_quarter clk_core}
set swapped {}
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set count 0
    set over 0
    foreach {launch capture} $classes {
        foreach pair [crossing_pairs $launch $capture] {
            lassign $pair skew launch_pin capture_pin
            if {abs($skew) <= $trim_limit_ps} continue
            incr over
            set later [expr {$skew > 0 ? $launch_pin : $capture_pin}]
            set driver [leaf_driver $later]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            set name [$driver getName]
            if {$name in $swapped} continue
            if {![regexp {^(.+)_ASAP7_75t_[LR]$} [[$driver getMaster] getName] -> base]} continue
            replace_cell $name ${base}_ASAP7_75t_SL
            lappend swapped $name
            incr count
            puts [format "final_skew: %s->%s %.1f ps from %s to %s, %s to SLVT" $launch $capture $skew \
                      [get_full_name $launch_pin] [get_full_name $capture_pin] $name]
        }
    }
    progress "round $round: $over pairs over $trim_limit_ps ps, $count leaf buffers swapped"
    if {!$count} break
}

# Report every class after the trim
set worst 0.0
foreach {launch capture} $classes {
    set skews [lmap pair [crossing_pairs $launch $capture] {lindex $pair 0}]
    if {![llength $skews]} continue
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    set worst [expr {max($worst, abs($low), abs($high))}]
    puts [format "final_skew: %-26s %6d pairs, %6.1f to %6.1f ps at SS" $launch->$capture [llength $skews] $low $high]
}
set handle [open $report_dir/final_skew_swapped.txt w]
puts $handle [join $swapped \n]
close $handle
puts "final_skew: [llength $swapped] leaf buffers swapped to SLVT, worst crossing pair [format %.1f $worst] ps"
foreach clock $scan_domains {
    puts [format "final_skew: %-12s setup %8.1f ps at SS" $clock [lindex [clock_slack $clock $slow_corner max] 0]]
}
if {$worst > $crossing_target_ps} {
    error "final_skew: a crossing pair is [format %.1f $worst] ps apart, over the $crossing_target_ps ps design target"
}

# Write the final database and views again
if {[llength $swapped]} {
    write_db $flow_dir/final.odb
    write_def $flow_dir/final.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v
    puts "final_skew: wrote $flow_dir/final.odb, final.def and final.v"
}
