# Curlew-PIMC port timing, shared by the hand-off constraints and their check

# Each port's clock and its worst setup and hold slack, in ps
# The clock is the one that the port's worst path starts from (inputs) or ends at (outputs). A port on no timed
# path, such as one under case analysis or without a load, gets "-" for each, as do the ports named in static.
# Clock and supply ports are left out.
proc port_timing {{static {}}} {
    set table {}
    set clock_ports [lmap clock [all_clocks] {
        set sources [get_property $clock sources]
        expr {[llength $sources] ? [get_full_name [lindex $sources 0]] : ""}
    }]
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
        if {$port in $clock_ports} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$direction ni {input output}} continue
        if {$port in $static} {
            dict set table $port [list $direction - - -]
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set row [list $direction]
        set clock -
        foreach delay {max min} {
            set paths [find_timing_paths $side $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                lappend row -
                continue
            }
            set path [lindex $paths 0]
            set ends [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
            set path_clock [get_property $path $ends]
            if {$path_clock ne "" && $path_clock ne "NULL" && $clock eq "-"} {
                set clock [get_name $path_clock]
            }
            lappend row [format %.2f [get_property $path slack]]
        }
        dict set table $port [linsert $row 1 $clock]
    }
    return $table
}

# Write the table: port, direction, clock, setup slack, hold slack
proc write_port_timing {table path header} {
    set handle [open $path w]
    puts $handle "# $header"
    puts $handle "# port direction clock setup_ps hold_ps"
    dict for {port row} $table {
        puts $handle [join [concat [list $port] $row] " "]
    }
    close $handle
}

proc read_port_timing {path} {
    set table {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        dict set table [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    return $table
}
