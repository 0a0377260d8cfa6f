# Curlew-PIMC check of the hand-off constraints
# Times the final layout with the hand-off constraints of the mode in HANDOFF_MODE and fails unless every port has
# the clock and the worst setup and hold slack that the flow's own constraints gave it (flow/handoff.tcl).
source flow/common.tcl
source flow/ports.tcl
source scripts/checks.tcl

set mode [setting HANDOFF_MODE ""]
set views_dir [setting VIEWS_DIR $flow_dir/views]
set database [setting CHECK_DB $flow_dir/final.odb]
set spef [setting CHECK_SPEF $flow_dir/final.spef]
set view_name [view_name $mode]
set handoff_sdc [setting HANDOFF_SDC $views_dir/$view_name.sdc]
set expected_file $views_dir/${view_name}_ports.txt
set tolerance_ps 0.01
set label "handoff $view_name"

foreach path [list $database $spef $handoff_sdc $expected_file] {
    if {![file readable $path]} {
        judge 0 $label "cannot read $path"
        puts "FAIL $label"
        exit 1
    }
}

# The hand-off constraints may source nothing and leave no procedure of the port budgets
set handle [open $handoff_sdc]
set text [read $handle]
close $handle
set bad_lines [regexp -all -inline -line {^\s*source\M.*$|^(?!\s*#).*(?:at_mean_arrival|mean_clock_arrival|[$]).*$} $text]
judge [expr {![llength $bad_lines]}] "$label self-contained" "[llength $bad_lines] lines source a file, call a budget procedure or use a variable"
foreach line [lrange $bad_lines 0 4] {
    puts "  $line"
}

read_db $database
read_kit_libs
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1010
foreach corner $corners {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
if {[catch {read_constraints $handoff_sdc} message]} {
    judge 0 "$label read" $message
    puts "FAIL $label: $passed passed, $failed failed"
    exit 1
}
# As in flow/handoff.tcl, shift mode is timed without the case on test_mode.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]

set expected [read_port_timing $expected_file]
set found [port_timing [expr {$mode eq "shift" ? "test_mode" : ""}]]
set differences {}
foreach port [lsort -dictionary -unique [concat [dict keys $expected] [dict keys $found]]] {
    if {![dict exists $found $port]} {
        lappend differences "$port: timed under the flow's constraints only"
        continue
    }
    if {![dict exists $expected $port]} {
        lappend differences "$port: timed under the hand-off constraints only"
        continue
    }
    lassign [dict get $expected $port] direction clock setup hold
    lassign [dict get $found $port] found_direction found_clock found_setup found_hold
    if {$clock ne $found_clock} {
        lappend differences "$port: clock $found_clock, expected $clock"
    }
    foreach check {setup hold} {
        set want [set $check]
        set got [set found_$check]
        if {($want eq "-") != ($got eq "-") || ($want ne "-" && abs($want - $got) > $tolerance_ps)} {
            lappend differences "$port: $check slack $got ps, expected $want ps"
        }
    }
}
foreach line [lrange $differences 0 19] {
    puts "  $line"
}
judge [expr {![llength $differences]}] "$label port timing" \
    "[dict size $found] ports, [llength $differences] differ from the flow's constraints by more than $tolerance_ps ps or in clock"
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict $label: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
