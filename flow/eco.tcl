# Curlew-PIMC ECO procedures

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
    global report_dir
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
    dict for {name net} $touched_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $report_dir/${label}_congestion.rpt

    progress "detailed_route of [dict size $touched_nets] nets"
    detailed_route -output_drc $report_dir/${label}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "$label: $violations DRC violations after detailed route"
    if {$violations > 0} {
        error "the $label route left $violations DRC violations"
    }
    return $changed
}
