# Curlew-PIMC slack by path class
source flow/common.tcl
set_thread_count 4

# Read the inputs
proc required {name {choices {}}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    set value $::env($name)
    if {[llength $choices] && $value ni $choices} {
        error "$name is '$value': one of [join $choices {, }]"
    }
    return $value
}
set database [required CHECK_DB]
set spef [required CHECK_SPEF]
set corner [required CORNER {SS FF}]
set mode [required MODE {func shift}]
set grade [required GRADE {fast standard}]
set output [required REPORT]
set whatif [expr {[info exists ::env(WHATIF)] && $::env(WHATIF) ne "" ? $::env(WHATIF) : 0}]
foreach file [list $database $spef] {
    if {![file isfile $file] || ![file readable $file]} {
        error "cannot read $file"
    }
}
set output_handle [open $output w]

# The corner list must be set before the libraries are read
set corners [list $corner]
progress "session on $database, $mode mode, $grade grade, $corner"
open_session $database $mode $spef
suppress_message STA 1010

# Check the annotation
# The spare cells' outputs and the AHB inputs that the slave ignores drive no wire, so they are unannotated.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation summary"
}
set stray {}
foreach line [split $annotation \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin] || [string match spare_* $pin]} continue
    if {[string first / $pin] < 0 && [llength [get_ports -quiet $pin]]} continue
    lappend stray $pin
}
if {[llength $stray] > 10} {
    error "[llength $stray] drivers outside the spares have no extracted wire: [lrange $stray 0 9]"
}
puts "annotated $spef: $unannotated drivers unannotated, [llength $stray] of them outside spares and ports"

if {![llength [all_clocks]]} {
    error "no clock defined in $mode mode"
}

# Names of path ends
# The database escapes brackets in instance names and the timer does not, so masters are looked up by the
# timer's names.
set masters [dict create]
set macro_cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict set masters [get_full_name $cell] $master
    if {$master in $macro_masters} {
        lappend macro_cells $cell
    }
}

proc pin_instance {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        return ""
    }
    return [string range $pin 0 [expr {$slash - 1}]]
}

proc master_of {instance} {
    global masters
    if {![dict exists $masters $instance]} {
        return ""
    }
    return [dict get $masters $instance]
}

proc unit_of {pin} {
    set instance [pin_instance $pin]
    if {$instance eq ""} {
        return ports
    }
    set dot [string first . $instance]
    if {$dot < 0} {
        return top
    }
    return [string range $instance 0 [expr {$dot - 1}]]
}

proc flavour_of {master} {
    foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
        if {[string match *$suffix $master]} {
            return $flavour
        }
    }
    return other
}

proc is_macro_pin {pin} {
    global macro_masters
    return [expr {[master_of [pin_instance $pin]] in $macro_masters}]
}

proc is_gate_enable {pin} {
    global divider_gates
    set instance [pin_instance $pin]
    if {$instance eq ""} {
        return 0
    }
    return [expr {$instance in $divider_gates || [string match ICG* [master_of $instance]]}]
}

proc clock_name {clock} {
    return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
}

# Classes, in the order that decides the class of a path belonging to several
set classes {gate_enable port macro crossing reg2reg}
array set class_title {
    gate_enable "clock-gate enable"
    port "port"
    macro "macro"
    crossing "crossing"
    reg2reg "register to register"
}

proc path_record {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    return [dict create start $start end $end launch $launch capture $capture slack [get_property $path slack]]
}

proc path_classes {record} {
    set start [dict get $record start]
    set end [dict get $record end]
    set member {}
    if {[is_gate_enable $end]} {
        lappend member gate_enable
    }
    if {[pin_instance $start] eq "" || [pin_instance $end] eq ""} {
        lappend member port
    }
    if {[is_macro_pin $start] || [is_macro_pin $end]} {
        lappend member macro
    }
    if {[dict get $record launch] ne [dict get $record capture]} {
        lappend member crossing
    }
    if {![llength $member]} {
        lappend member reg2reg
    }
    return $member
}

# Collect the worst path of every endpoint
# Every path group counts (the clocks and the max-delay exceptions), so an endpoint keeps its worst path of all.
# The timer frees its paths at the next query, so a violating path is walked at once.
proc endpoint_paths {path_delay} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max 1e9] {
        set record [path_record $path]
        set end [dict get $record end]
        if {[dict exists $worst $end] && [dict get $worst $end slack] <= [dict get $record slack]} continue
        dict set record classes [path_classes $record]
        if {[dict get $record slack] < 0} {
            dict set record shape [path_shape $path]
        }
        dict set worst $end $record
    }
    if {![dict size $worst]} {
        error "no timed endpoint for $path_delay paths"
    }
    return $worst
}

# Walk one data path
# Two points on the same instance make a cell arc, any other pair a wire. The path starts at the launching
# register's output, so that register counts neither in the depth nor in the flavour mix.
proc path_shape {path} {
    set points [get_property $path points]
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set cells {}
    set previous_instance ""
    set previous_arrival ""
    set first_arrival ""
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set instance [pin_instance $pin]
        if {$first_arrival eq ""} {
            set first_arrival $arrival
        } else {
            set step [expr {$arrival - $previous_arrival}]
            if {$instance ne "" && $instance eq $previous_instance} {
                set cell_delay [expr {$cell_delay + $step}]
                incr depth
                if {$instance ni $cells} {
                    lappend cells $instance
                }
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous_instance $instance
        set previous_arrival $arrival
    }
    set mix [dict create LVT 0 RVT 0 SLVT 0 other 0]
    set standard {}
    foreach instance $cells {
        set master [master_of $instance]
        set flavour [flavour_of $master]
        dict incr mix $flavour
        if {$flavour ne "other"} {
            lappend standard $instance
        }
    }
    return [dict create delay [expr {$previous_arrival - $first_arrival}] cell $cell_delay wire $wire_delay \
                depth $depth mix $mix cells $standard]
}

proc record_shape {record path_delay} {
    if {[dict exists $record shape]} {
        return [dict get $record shape]
    }
    set path [lindex [find_timing_paths -from [pin_object [dict get $record start]] \
                          -to [pin_object [dict get $record end]] -path_delay $path_delay] 0]
    if {$path eq ""} {
        error "no path from [dict get $record start] to [dict get $record end]"
    }
    return [path_shape $path]
}

proc pin_object {pin} {
    if {[pin_instance $pin] eq ""} {
        return [get_ports $pin]
    }
    return [get_pins $pin]
}

# Report helpers
proc emit {text} {
    global output_handle
    puts $output_handle $text
    flush $output_handle
}

proc slack_totals {records} {
    set count 0
    set worst ""
    set total 0.0
    foreach record $records {
        set slack [dict get $record slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr count
            set total [expr {$total + $slack}]
        }
    }
    return [list [llength $records] $count $worst $total]
}

proc emit_table {title key_label groups} {
    emit ""
    emit "$title"
    emit [format "%-22s %9s %9s %10s %12s" $key_label endpoints violating wns_ps tns_ps]
    foreach key [lsort [dict keys $groups]] {
        lassign [slack_totals [dict get $groups $key]] endpoints count worst total
        emit [format "%-22s %9d %9d %10.1f %12.1f" $key $endpoints $count $worst $total]
    }
}

# Write the tables by clock, unit and class
proc emit_tables {label worst} {
    global classes class_title
    set by_clock [dict create]
    set by_unit [dict create]
    set by_class [dict create]
    set all {}
    dict for {end record} $worst {
        dict lappend by_clock [dict get $record capture] $record
        dict lappend by_unit [unit_of $end] $record
        dict lappend by_class [lindex [dict get $record classes] 0] $record
        lappend all $record
    }
    lassign [slack_totals $all] endpoints count worst_slack total
    emit ""
    emit [format "%s: %d endpoints, %d violating, WNS %.1f ps, TNS %.1f ps" $label $endpoints $count $worst_slack $total]
    emit_table "$label by capture clock" clock $by_clock
    emit_table "$label by unit (endpoint)" unit $by_unit
    emit_table "$label by class (first of: [join [lmap class $classes {set class_title($class)}] {, }])" class $by_class
    return [list $count $worst_slack $total]
}

# Find the worst paths of each class
# A class can hide behind a worse path to the same endpoint, so macro launches, input ports and every clock
# pair are also asked for on their own. Here a path counts in every class it belongs to.
proc class_candidates {path_delay worst} {
    global macro_cells
    set candidates [dict values $worst]
    set queries {}
    if {[llength $macro_cells]} {
        lappend queries [list -from $macro_cells]
    }
    set inputs [all_inputs -no_clocks]
    if {[llength $inputs]} {
        lappend queries [list -from $inputs]
    }
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {[get_name $launch] ne [get_name $capture]} {
                lappend queries [list -from $launch -to $capture]
            }
        }
    }
    foreach query $queries {
        foreach path [find_timing_paths {*}$query -path_delay $path_delay -group_path_count 20 \
                          -endpoint_path_count 1 -slack_max 1e9] {
            set record [path_record $path]
            dict set record classes [path_classes $record]
            lappend candidates $record
        }
    }
    return $candidates
}

proc emit_worst_paths {label path_delay worst} {
    global classes class_title
    set candidates [class_candidates $path_delay $worst]
    set full_reports {}
    emit ""
    emit "$label: five worst paths of each class (a path counts in every class it belongs to)"
    foreach class $classes {
        set members [lsort -real -index 1 [lmap record $candidates {
            if {$class ni [dict get $record classes]} continue
            list $record [dict get $record slack]
        }]]
        set seen {}
        set chosen {}
        foreach pair $members {
            set record [lindex $pair 0]
            set key "[dict get $record start] [dict get $record end]"
            if {$key in $seen} continue
            lappend seen $key
            lappend chosen $record
            if {[llength $chosen] == 5} break
        }
        emit ""
        emit "class $class_title($class)"
        if {![llength $chosen]} {
            emit "  no path"
            continue
        }
        emit [format "  %9s %5s %8s %6s %6s  %-14s %-9s %s" slack_ps depth data_ps cell% wire% "LVT/RVT/SLVT" clocks "startpoint -> endpoint"]
        foreach record $chosen {
            set shape [record_shape $record $path_delay]
            set delay [dict get $shape delay]
            set cell_share [expr {$delay > 0 ? 100.0 * [dict get $shape cell] / $delay : 0.0}]
            set wire_share [expr {$delay > 0 ? 100.0 * [dict get $shape wire] / $delay : 0.0}]
            set mix [dict get $shape mix]
            emit [format "  %9.1f %5d %8.1f %6.1f %6.1f  %-14s %-9s %s -> %s" [dict get $record slack] \
                      [dict get $shape depth] $delay $cell_share $wire_share \
                      "[dict get $mix LVT]/[dict get $mix RVT]/[dict get $mix SLVT]" \
                      "[dict get $record launch]>[dict get $record capture]" \
                      [dict get $record start] [dict get $record end]]
        }
        set record [lindex $chosen 0]
        set command [list report_checks -from [pin_object [dict get $record start]] \
                         -to [pin_object [dict get $record end]] -path_delay $path_delay \
                         -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1]
        tee -quiet -variable text $command
        lappend full_reports "$label, worst $class_title($class) path" $text
    }
    return $full_reports
}

# Read each standard cell's leakage from the kit Liberty of the session corner
# The kit gives state-dependent leakage_power groups and one without a condition, which is their mean; the
# mean of the VDD groups stands in where that one is missing. Values in pW.
proc liberty_leakage {corner} {
    global vt_flavors
    set leakage [dict create]
    foreach vt $vt_flavors {
        foreach lib [cell_libs $corner $vt] {
            set handle [open $lib r]
            if {[string match *.gz $lib]} {
                zlib push gunzip $handle
            }
            set text [read $handle]
            close $handle
            foreach chunk [lrange [split [string map [list "\n  cell (" \x01] $text] \x01] 1 end] {
                if {![regexp {^([^)]+)\)} $chunk -> cell]} continue
                if {[regexp {leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;\s*\}} $chunk -> value]} {
                    dict set leakage $cell $value
                    continue
                }
                set values [regexp -all -inline {value : ([-0-9.eE+]+);\s*when : "[^"]*";\s*related_pg_pin : VDD;} $chunk]
                set states [lmap {match value} $values {set value}]
                if {[llength $states]} {
                    dict set leakage $cell [expr {[tcl::mathop::+ {*}$states] / double([llength $states])}]
                }
            }
        }
    }
    if {![dict size $leakage]} {
        error "no leakage read from the $corner libraries"
    }
    return $leakage
}

proc slvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
        return ""
    }
    return ${stem}SL
}

# Gather the cells on the worst path of every violating setup endpoint
proc violating_cells {worst} {
    set cells [dict create]
    dict for {end record} $worst {
        if {[dict get $record slack] >= 0} continue
        foreach instance [dict get $record shape cells] {
            dict set cells $instance [master_of $instance]
        }
    }
    return $cells
}

proc emit_slvt_estimate {label cells leakage} {
    set by_master [dict create]
    set swappable 0
    set increase 0.0
    set missing {}
    dict for {instance master} $cells {
        dict incr by_master $master
        set twin [slvt_twin $master]
        if {$twin eq "" || $twin eq $master} continue
        if {![dict exists $leakage $master] || ![dict exists $leakage $twin]} {
            lappend missing $master
            continue
        }
        incr swappable
        set increase [expr {$increase + [dict get $leakage $twin] - [dict get $leakage $master]}]
    }
    emit ""
    emit "$label: SLVT estimate over the worst path of every violating setup endpoint"
    emit [format "  distinct cells %d, of them not yet SLVT %d, leakage increase %.4f mW" \
              [dict size $cells] $swappable [expr {$increase * 1e-9}]]
    if {[llength $missing]} {
        emit "  no leakage for: [lsort -unique $missing]"
    }
    set flavours [dict create]
    dict for {master count} $by_master {
        dict incr flavours [flavour_of $master] $count
    }
    emit "  by flavour: [join [lmap {flavour count} $flavours {string cat $flavour " " $count}] {, }]"
    emit [format "  %-28s %6s %12s %12s" master cells leak_pw twin_pw]
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
        set twin [slvt_twin $master]
        set own [expr {[dict exists $leakage $master] ? [format %.0f [dict get $leakage $master]] : "-"}]
        set other [expr {$twin ne "" && [dict exists $leakage $twin] ? [format %.0f [dict get $leakage $twin]] : "-"}]
        emit [format "  %-28s %6d %12s %12s" $master $count $own $other]
    }
    return [list [dict size $cells] $swappable [expr {$increase * 1e-9}]]
}

proc total_leakage {} {
    tee -quiet -variable text {report_power -digits 5}
    foreach line [split $text \n] {
        if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leak total]} {
            return [list $leak $text]
        }
    }
    error "report_power gave no total"
}

proc emit_full_reports {reports} {
    foreach {title text} $reports {
        emit ""
        emit "==== $title"
        emit $text
    }
}

# Header
emit "# generated by scripts/path_classes.tcl"
emit "database $database"
emit "parasitics $spef"
emit "corner $corner, mode $mode, grade $grade"
if {$mode eq "shift"} {
    emit "shift mode has the same clocks in both grades; the case on test_mode is lifted as in read_shift_constraints"
}
emit "clocks: [join [lmap clock [all_clocks] {format {%s %.1f ps} [get_name $clock] [get_property $clock period]}] {, }]"
emit "drivers without extracted wire: $unannotated (spares and unused ports apart: [llength $stray])"
emit "A data path runs from the launching pin (register or macro output, or input port) to the endpoint, so depth,"
emit "shares and flavours leave out the clock-to-output arc and the launching register."

# Time setup
progress "setup paths at $corner"
set setup [endpoint_paths max]
lassign [emit_tables "setup $corner" $setup] setup_count setup_wns setup_tns
progress [format "setup: %d violating, WNS %.1f ps, TNS %.1f ps" $setup_count $setup_wns $setup_tns]
set full_reports [emit_worst_paths "setup $corner" max $setup]

# Estimate the SLVT swap
progress "leakage from the $corner libraries"
set leakage [liberty_leakage $corner]
set slvt_cells [violating_cells $setup]
lassign [emit_slvt_estimate "setup $corner" $slvt_cells $leakage] cell_count swap_count increase_mw
progress [format "SLVT estimate: %d cells, %d to swap, +%.4f mW leakage" $cell_count $swap_count $increase_mw]

# Time hold at the fast corner
if {$corner eq $fast_corner} {
    progress "hold paths at $corner"
    set hold [endpoint_paths min]
    lassign [emit_tables "hold $corner" $hold] hold_count hold_wns hold_tns
    progress [format "hold: %d violating, WNS %.1f ps, TNS %.1f ps" $hold_count $hold_wns $hold_tns]
    lappend full_reports {*}[emit_worst_paths "hold $corner" min $hold]
}

# Swap the violating paths' cells to SLVT in this session only
# The database is never written, so the swap lives in memory alone.
if {$whatif} {
    lassign [total_leakage] leakage_before power_before
    set swapped 0
    dict for {instance master} $slvt_cells {
        set twin [slvt_twin $master]
        if {$twin eq "" || $twin eq $master || ![llength [get_lib_cells -quiet $twin]]} continue
        replace_cell $instance $twin
        incr swapped
    }
    progress "what-if: swapped $swapped cells to SLVT"
    lassign [total_leakage] leakage_after power_after
    emit ""
    emit "==== what-if: $swapped cells swapped to their SLVT twins (in session, database not written)"
    emit [format "report_power leakage: %.4f mW before, %.4f mW after, +%.4f mW" [expr {$leakage_before * 1e3}] \
              [expr {$leakage_after * 1e3}] [expr {($leakage_after - $leakage_before) * 1e3}]]
    set swapped_setup [endpoint_paths max]
    lassign [emit_tables "what-if setup $corner" $swapped_setup] count wns tns
    progress [format "what-if setup: %d violating, WNS %.1f ps, TNS %.1f ps" $count $wns $tns]
    lappend full_reports {*}[emit_worst_paths "what-if setup $corner" max $swapped_setup]
    emit_slvt_estimate "what-if setup $corner (cells still on violating paths)" [violating_cells $swapped_setup] $leakage
    emit ""
    emit "report_power before the swap"
    emit $power_before
    emit "report_power after the swap"
    emit $power_after
}

emit_full_reports $full_reports
close $output_handle
progress "wrote $output"
