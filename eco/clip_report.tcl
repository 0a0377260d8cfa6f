# Curlew-PIMC clip flag timing report
# One mode and one corner a session, as sign-off times them, on the changed layout of the patched copy.
source flow/common.tcl

set mode $::env(CLIP_MODE)
set corner $::env(CLIP_CORNER)
set corners [list $corner]
file mkdir $report_dir

# The shift session lifts the case on test_mode, as the flow's shift stages do (open_session)
open_session $flow_dir/final.odb $mode $flow_dir/final.spef

# Find the flag register and the registers that it talks to
set flag_pin [get_pins -of_objects [get_nets clip_flag_next] -filter "direction == input"]
set flag [get_cells -of_objects $flag_pin]
set flag_name [get_full_name $flag]
set scan_next [get_cells -of_objects [get_pins -of_objects [get_nets clip_flag_low] -filter "lib_pin_name == SI"]]
set response [get_cells -of_objects [get_pins -of_objects [get_nets clip_response_next] -filter "direction == input"]]
set report $report_dir/clip_${mode}_$corner.txt
set handle [open $report w]
puts $handle "# clip flag paths, mode $mode, corner $corner"
puts $handle [format "%-58s %10s %10s" endpoint setup_ps hold_ps]

# Slack at each new endpoint, and from the flag to each of its loads
proc slack_of {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
set endpoints [list "$flag_name/D" "$flag_name/SI" "[get_full_name $response]/D" "[get_full_name $scan_next]/SI"]
foreach endpoint $endpoints {
    set setup [slack_of -to [get_pins $endpoint] -path_delay max]
    set hold [slack_of -to [get_pins $endpoint] -path_delay min]
    puts $handle [format "%-58s %10s %10s" $endpoint $setup $hold]
}
puts $handle [format "%-58s %10s %10s" "from $flag_name" [slack_of -from $flag -path_delay max] [slack_of -from $flag -path_delay min]]

# Clock arrival at the flag against the other clk_quarter registers
set arrival [get_property [get_pins $flag_name/CLK] arrival_max_rise]
puts $handle [format "flag clock arrival %.1f ps at %s" $arrival $flag_name/CLK]

# Far-end slew of every new net, and of the nets that gained a load
puts $handle [format "%-32s %10s %10s" net slew_ps load]
foreach net [lsort [lmap net_object [get_nets clip_*] {get_full_name $net_object}]] {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $handle [format "%-32s %10.1f %s" $net $worst $worst_pin]
}

close $handle
foreach endpoint $endpoints {
    report_checks -to [get_pins $endpoint] -path_delay min_max -fields {slew capacitance} -digits 1 >> $report
}
report_checks -from $flag -path_delay min_max -fields {slew capacitance} -digits 1 >> $report
puts "clip_report: wrote $report"
