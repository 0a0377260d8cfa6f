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
    global report_dir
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

    # Route the nets around each violation again, at most twice
    # The slim derivative's shift ECO left one M2 spacing violation between a hold buffer's net and its
    # neighbour (run L10), and routing those two nets again gave the same wires, so every signal net on a cell
    # within 2 um of a violation is routed again with them.
    for {set attempt 1} {$violations > 0 && $attempt <= 2} {incr attempt} {
        set handle [open $report_dir/${label}_drc.rpt]
        set report [read $handle]
        close $handle
        set dbu [$block getDbUnitsPerMicron]
        set margin [expr {2 * $dbu}]
        set boxes {}
        foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $report] {
            lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
                               [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
        }
        set nets {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            set near 0
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set near 1
                    break
                }
            }
            if {!$near} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                dict set touched_nets [$net getName] $net
                lappend nets [$net getName]
            }
        }
        # In the second round, move the driver of each net of this change that a violation names by two sites, and
        # resize the cell under each marker, since in run L10 the same wires came back beside a hold buffer's net
        # however many nets were routed again, and moving the drivers left the marker inside their common load
        set moved_before [instance_states]
        foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {$attempt == 2 && [dict exists $touched_nets [$net getName]] && [$net getFirstOutput] ne "NULL"} {
                set driver [[$net getFirstOutput] getInst]
                if {[$driver getPlacementStatus] eq "PLACED" && ![[$driver getMaster] isBlock]} {
                    lassign [$driver getLocation] x y
                    $driver setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
                    puts "$label: moved [$driver getName] by two sites"
                }
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            dict set touched_nets [$net getName] $net
            lappend nets [$net getName]
        }
        if {$attempt == 2} {
            # Resize the cell under each marker to its next drive, whose pins lie elsewhere
            foreach area $boxes {
                lassign $area x0 y0 x1 y1
                set mx [expr {($x0 + $x1) / 2}]
                set my [expr {($y0 + $y1) / 2}]
                foreach inst [$block getInsts] {
                    set box [$inst getBBox]
                    if {[$box xMin] > $mx || [$box xMax] < $mx || [$box yMin] > $my || [$box yMax] < $my} continue
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} continue
                    if {![regexp {^(.*x)(\d+)(_ASAP7_.*)$} [$master getName] -> stem drive tail]} continue
                    set bigger [[ord::get_db] findMaster $stem[expr {$drive + 1}]$tail]
                    if {$bigger eq "NULL"} continue
                    $inst swapMaster $bigger
                    puts "$label: resized [$inst getName] to [$bigger getName]"
                }
            }
            detailed_placement
            dict for {name state} [instance_states] {
                if {[dict exists $moved_before $name] && [dict get $moved_before $name] eq $state} continue
                foreach iterm [[$block findInst $name] getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    set wire [$net getWire]
                    if {$wire ne "NULL"} {
                        odb::dbWire_destroy $wire
                    }
                    dict set touched_nets [$net getName] $net
                    lappend nets [$net getName]
                }
            }
        }
        if {![llength $nets]} break
        progress "detailed_route again for [llength [lsort -unique $nets]] nets around $violations violations, round $attempt"
        detailed_route -output_drc $report_dir/${label}_drc.rpt -verbose 1
        set violations [detailed_route_num_drvs]
        puts "$label: $violations DRC violations after routing their nets again"
    }
    if {$violations > 0} {
        error "the $label route left $violations DRC violations"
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
