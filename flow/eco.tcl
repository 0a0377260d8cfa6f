# Curlew-PIMC procedures of the routing and ECO stages

# Extract the routed wires, write them as SPEF and annotate every corner from that file
# Timing straight after extract_parasitics read 130 ps better than through the SPEF, so the annotation does not
# reach every scene. Write the database and its DEF first: extraction drops the router's patches.
proc extract_to_spef {spef} {
    global platform_dir
    progress "extraction"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    annotate_spef $spef
}

# List the functional clocks whose setup at the slow corner is below zero
# Hold is judged in sessions that load the fast corner alone (func_hold.tcl): with both corners loaded, the fast
# corner takes the slow corner's delay from the clk_core port to a divider gate for the capturing clock.
proc functional_setup_misses {} {
    global scan_domains slow_corner
    set misses {}
    foreach clock $scan_domains {
        set worst [lindex [clock_slack $clock $slow_corner max] 0]
        if {$worst < 0.0} {
            lappend misses "$clock max [format %.1f $worst]"
        }
    }
    return $misses
}

# Record each instance's master and place
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Reroute every net on a new, resized or moved instance
# Call after 'global_route -start_incremental', the edits and detailed_placement. Returns the count of changed instances.
proc reroute_changed {before label} {
    set block [ord::get_db_block]
    set after [instance_states]
    set touched_nets {}
    set changed 0
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        incr changed
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched_nets [$net getName] $net
        }
    }
    puts "$label: $changed instances new, resized or moved; [dict size $touched_nets] nets to reroute"
    reroute_nets $touched_nets $label
    return $changed
}

# Route the given nets again, a dict of name and net
# Call after 'global_route -start_incremental' and the edits.
proc reroute_nets {touched_nets label} {
    global report_dir flow_dir
    set block [ord::get_db_block]
    if {![dict size $touched_nets]} {
        global_route -end_incremental
        puts "$label: nothing to reroute"
        return
    }
    dict for {name net} $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/${label}_congestion.rpt

    # A pin can lose its access points to a new neighbour, which stops the router with DRT-1231 (run P12:
    # u_rx.win_basis[101]_reg/SE beside new hold buffers). The wires of every net on that instance and on its
    # neighbours go too, and the router runs again, at most twice more.
    for {set attempt 1} {1} {incr attempt} {
        progress "detailed_route of [dict size $touched_nets] nets, attempt $attempt"
        set command [list detailed_route -output_drc $report_dir/${label}_drc.rpt -verbose 1]
        if {![catch {tee -variable route_log $command} message]} {
            break
        }
        set blocked [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$message"]
        if {$attempt >= 3 || ![llength $blocked]} {
            error $message
        }
        foreach {- pin_name} $blocked {
            # The router prints the database's name, brackets escaped
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "$label: no instance for $pin_name"
            }
            # Every signal net of the instance and of the instances within 1 um of it is routed again
            set box [$inst getBBox]
            set reach [expr {[$block getDbUnitsPerMicron]}]
            set near {}
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach &&
                    [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach} {
                    lappend near $other
                }
            }
            set nets {}
            set own_net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            foreach neighbour $near {
                foreach iterm [$neighbour getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    # Clock nets keep their wires, unless the blocked pin is on one
                    if {[$net getSigType] eq "CLOCK" && $net ne $own_net} continue
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                    dict set touched_nets [$net getName] $net
                    lappend nets [$net getName]
                }
            }
            puts "$label: $pin_name has no access point, so [llength [lsort -unique $nets]] nets on it and its neighbours are routed again"
        }
    }
    set violations [detailed_route_num_drvs]
    puts "$label: $violations DRC violations after detailed route"

    # Keep the failing database, so that the wires and shapes at each marker can be read
    if {$violations > 0} {
        write_db $flow_dir/${label}_failed.odb
        error "the $label route left $violations DRC violations, database in $flow_dir/${label}_failed.odb"
    }
}

# Repair functional setup where a clock misses, and split shared tie cells
# Setup may use SLVT, as at the earlier stages. Returns the count of changed instances.
proc repair_functional {label} {
    global tie_low tie_high synth_dont_use
    set block [ord::get_db_block]
    set misses [functional_setup_misses]
    puts "$label: [llength $misses] clocks below zero setup slack: $misses"

    # Find tie cells that drive more than one pin, apart from the spares' ties
    foreach inst [$block getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 2} {
                lappend misses "shared tie cell [$inst getName]"
            }
        }
    }
    if {![llength $misses]} {
        return 0
    }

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
            puts "$label: removing empty net [$net getName]"
            odb::dbNet_destroy $net
        }
    }
    set_dont_use [get_lib_cells $synth_dont_use]
    repair_timing -setup -verbose
    detailed_placement
    check_placement -verbose
    return [reroute_changed $before $label]
}
