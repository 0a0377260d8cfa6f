# Curlew-PIMC clock skew trim: split branches, domain skew and crossing pairs
source flow/common.tcl
source flow/eco.tcl

# Trim settings
# A domain's skew and a crossing pair are trimmed 3 ps inside the 60 ps design target, which covers the spare trial's
# reroute and sign-off's extraction. A split branch's latest register is brought within 4 % of its clock's period of
# the domain's mean register arrival, 1 % inside sign-off's bound on the registers at ports, which also covers the
# typical and fast corners.
set trim_limit_ps 57.0
set trim_rounds 3
set crossing_target_ps 60.0
set branch_trim_fraction 0.04
set branch_trim_rounds 8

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

proc is_slvt {inst} {
    return [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}

proc to_slvt {inst} {
    if {![regexp {^(.+)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
        return 0
    }
    replace_cell [$inst getName] ${base}_ASAP7_75t_SL
    return 1
}

# Clock arrival at SS of each sink of a clock, by instance name: {name {arrival iterm}}
# Registers always; with macros, the macros' clock pins too, as in the clock report.
proc sink_arrivals {clock with_macros} {
    set found {}
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {[dict exists $all $clock]} {
        dict for {pin by_corner} [dict get $all $clock] {
            set iterm [sta::sta_to_db_pin $pin]
            dict set found [[$iterm getInst] getName] [list [sink_arrival $pin $clock] $iterm]
        }
    }
    if {$with_macros} {
        foreach inst [block_instances] {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
                if {![get_property $pin is_clock]} continue
                set time [sink_arrival $pin $clock]
                if {$time ne ""} {
                    dict set found [$inst getName] [list $time [sta::sta_to_db_pin $pin]]
                }
            }
        }
    }
    return $found
}

proc mean_of {arrivals} {
    set sum 0.0
    dict for {name entry} $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}

# The instances that a clock buffer drives through other buffers
proc clock_subtree_sinks {buffer} {
    set sinks {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_subtree_sinks $inst]
        } else {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}

# The buffers on a sink's clock path, from the tree's start down to the sink's leaf
proc clock_path_buffers {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set path [linsert $path 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
    return $path
}

set swapped {}

# Bring each split branch towards its domain's mean on the extracted wires
# The tree stage sizes a branch's chain on placement estimates, which put a main tree's registers later than its
# extracted wires do, by about 25 ps for clk_core in the slim derivative, while a chain of short links comes out about
# as estimated. While the branch's latest register is
# later than the trim bound from the domain's mean register arrival, the highest buffer on its clock path that feeds
# only registers later than the mean takes its SLVT twin, so that no register of the domain moves away from the mean.
foreach {clock side} $clock_splits {
    set drive [$block findInst ${clock}_${side}_drive]
    if {$drive eq "NULL"} {
        error "final_skew: no driver of the $side branch of $clock"
    }
    set bound [expr {$branch_trim_fraction * [get_property [get_clocks $clock] period]}]
    set branch [clock_subtree_sinks $drive]
    for {set round 1} {$round <= $branch_trim_rounds} {incr round} {
        set arrivals [sink_arrivals $clock 0]
        set mean [mean_of $arrivals]
        set latest ""
        set latest_time -1e9
        foreach name $branch {
            if {![dict exists $arrivals $name]} continue
            set time [lindex [dict get $arrivals $name] 0]
            if {$time > $latest_time} {
                set latest $name
                set latest_time $time
            }
        }
        if {$latest eq ""} {
            error "final_skew: the $side branch of $clock reaches no register of $clock"
        }
        puts [format "final_skew: %s %s branch, latest %s at %.1f ps, %.1f ps from the mean of %.1f ps (bound %.1f)" \
                  $clock $side $latest $latest_time [expr {$latest_time - $mean}] $mean $bound]
        if {$latest_time - $mean <= $bound} break
        set chosen ""
        foreach buffer [clock_path_buffers [lindex [dict get $arrivals $latest] 1]] {
            if {[is_slvt $buffer]} continue
            set all_late 1
            foreach name [clock_subtree_sinks $buffer] {
                if {[dict exists $arrivals $name] && [lindex [dict get $arrivals $name] 0] <= $mean} {
                    set all_late 0
                    break
                }
            }
            if {$all_late} {
                set chosen $buffer
                break
            }
        }
        if {$chosen eq "" || ![to_slvt $chosen]} {
            puts "final_skew: no buffer left to speed up on the clock path of $latest"
            break
        }
        lappend swapped [$chosen getName]
        puts "final_skew: $clock $side branch, [$chosen getName] to SLVT"
    }
}

# Speed up the latest sink of each domain whose skew is over the limit
# The latest sink's leaf buffer takes its SLVT twin, as for the crossing pairs below.
foreach clock {clk_core clk_half clk_quarter} {
    for {set round 1} {$round <= $trim_rounds} {incr round} {
        set arrivals [sink_arrivals $clock 1]
        set times [lmap {name entry} $arrivals {lindex $entry 0}]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest_time [tcl::mathfunc::max {*}$times]
        if {$latest_time - $earliest <= $trim_limit_ps} break
        dict for {name entry} $arrivals {
            if {[lindex $entry 0] == $latest_time} {
                set latest $name
                set latest_iterm [lindex $entry 1]
            }
        }
        set leaf [lindex [clock_path_buffers $latest_iterm] end]
        if {$leaf eq "" || [is_slvt $leaf] || ![to_slvt $leaf]} {
            puts [format "final_skew: %s skew %.1f ps, no leaf buffer left to speed up at %s" $clock \
                      [expr {$latest_time - $earliest}] $latest]
            break
        }
        lappend swapped [$leaf getName]
        puts [format "final_skew: %s skew %.1f ps, %s (leaf of %s) to SLVT" $clock [expr {$latest_time - $earliest}] \
                  [$leaf getName] $latest]
    }
}

# Speed up the later leaf of each pair over the limit
# The leaf buffer of the later register takes its SLVT twin, which brings that leaf's registers a few ps earlier.
set classes {clk_core clk_half clk_half clk_quarter clk_core clk_quarter clk_half clk_core clk_quarter clk_half clk_quarter clk_core}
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
            if {![to_slvt $driver]} continue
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
puts "final_skew: [llength $swapped] clock buffers swapped to SLVT, worst crossing pair [format %.1f $worst] ps"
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
