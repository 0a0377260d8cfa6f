# Curlew-PIMC hand-off view check
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/common.tcl
source scripts/checks.tcl

# Limit the threads
# flow/common.tcl sets the flow's own count, which is more than this check may take.
set check_threads [setting VIEWS_CHECK_THREADS 2]
set_thread_count $check_threads

set views_dir [setting VIEWS_DIR $flow_dir/views]
set block_lef [setting BLOCK_LEF $views_dir/[view_prefix].lef]
set netlist [setting NETLIST $views_dir/[view_prefix].v]
set pin_order [setting PIN_ORDER $views_dir/[view_prefix]_pins.csv]
set work_dir [setting VIEWS_CHECK_DIR build/views_check]
set wrapper $work_dir/curlew_pimc_wrapper.v
set view_names [expr {$layout eq "product" ? {standard_func_SS standard_func_FF fast_func_SS fast_func_FF shift_SS shift_FF}
                      : {standard_func_SS standard_func_FF shift_SS shift_FF}}]
set clock_ports {clk_core hclk}

# Clock pins of each mode's views
# hclk is blocked at the hclk mux in shift mode, so only clk_core is a clock there.
set mode_clocks {func {clk_core hclk} shift clk_core}

# Ports that may have no arc to a clock pin, by mode
set arc_exceptions {
    func  test_mode  "held at 0 by case analysis"
    func  scan_en    "held at 0 by case analysis"
    func  scan_out   "held low while test_mode is low"
    shift test_mode  "held at 1 by case analysis"
    *     hburst     "ignored by the AHB-Lite slave, so it has no load"
    *     hprot      "ignored by the AHB-Lite slave, so it has no load"
    *     htrans[0]  "unused because the slave decodes a transfer from htrans[1] alone"
}


proc finish {label} {
    global passed failed
    set verdict [expr {$failed ? "FAIL" : "PASS"}]
    puts "$verdict $label: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

proc split_bit {name} {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name ""]
}

# Add one port bit to a table of base name, direction and bit indices
proc add_bit {table_name name direction} {
    upvar $table_name table
    lassign [split_bit $name] base index
    set indices {}
    if {[dict exists $table $base]} {
        lassign [dict get $table $base] known indices
        if {$known ne $direction} {
            set direction mixed
        }
    }
    if {$index ne ""} {
        lappend indices $index
    }
    dict set table $base [list $direction $indices]
}

# Write bit indices as runs, such as 15,12:10
proc index_runs {indices} {
    set sorted [lsort -integer -decreasing -unique $indices]
    set runs {}
    set high [lindex $sorted 0]
    set low $high
    foreach index [concat [lrange $sorted 1 end] none] {
        if {$index ne "none" && $index == $low - 1} {
            set low $index
            continue
        }
        lappend runs [expr {$high == $low ? $high : "$high:$low"}]
        set high $index
        set low $index
    }
    return [join $runs ,]
}

proc width_text {indices} {
    if {![llength $indices]} {
        return scalar
    }
    return "\[[index_runs $indices]\] ([llength $indices] bits)"
}

# Compare a table with the LEF table and return the differences
proc compare_pins {label reference other check_direction} {
    set differences {}
    foreach base [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $other]]]] {
        if {![dict exists $other $base]} {
            lappend differences "$base is in the LEF but not in $label"
            continue
        }
        if {![dict exists $reference $base]} {
            lappend differences "$base is in $label but not in the LEF"
            continue
        }
        lassign [dict get $reference $base] lef_direction lef_indices
        lassign [dict get $other $base] direction indices
        if {$check_direction && $direction ne $lef_direction} {
            lappend differences "$base is $lef_direction in the LEF, $direction in $label"
        }
        if {[lsort -integer $indices] ne [lsort -integer $lef_indices]} {
            lappend differences "$base is [width_text $lef_indices] in the LEF, [width_text $indices] in $label"
        }
    }
    return $differences
}

proc report_differences {label differences} {
    foreach line [lrange $differences 0 19] {
        puts "  $line"
    }
    if {[llength $differences] > 20} {
        puts "  and [expr {[llength $differences] - 20}] more"
    }
    judge [expr {![llength $differences]}] $label "[llength $differences] differences"
}

# Name the bits of a list by bus, whole buses as a range
proc bus_summary {names} {
    set groups {}
    foreach name $names {
        lassign [split_bit $name] base index
        dict lappend groups $base $index
    }
    set parts {}
    foreach base [lsort -dictionary [dict keys $groups]] {
        set indices [dict get $groups $base]
        if {$indices eq "{}"} {
            lappend parts $base
        } else {
            lappend parts "$base\[[index_runs $indices]\]"
        }
    }
    return [join $parts ", "]
}

set view [setting VIEWS_CHECK_VIEW ""]
set label [expr {$view eq "" ? "views_check" : "view $view"}]

# Check the inputs exist
set inputs [list $block_lef]
if {$view eq ""} {
    lappend inputs $netlist $pin_order
} else {
    set liberty $views_dir/[view_prefix]_$view.lib
    lappend inputs $liberty $wrapper
}
foreach path $inputs {
    if {![file readable $path]} {
        judge 0 $label "cannot read $path"
        finish $label
    }
}

# Read the kit and the abstract
read_kit_lefs
read_lef $block_lef
set master [[ord::get_db] findMaster curlew_pimc]
if {$master eq "NULL"} {
    judge 0 $label "$block_lef has no macro curlew_pimc"
    finish $label
}

# Collect the LEF macro pins, supplies apart
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    add_bit lef_pins $name [string tolower [$mterm getIoType]]
}
progress "$label: LEF macro curlew_pimc has [llength [$master getMTerms]] pins, supplies [join $supplies { }]"

if {$view eq ""} {
    # Collect the netlist's top module ports
    set handle [open $netlist]
    set netlist_pins {}
    set port_declarations {}
    set in_module 0
    while {[gets $handle line] >= 0} {
        if {!$in_module} {
            set in_module [regexp {^\s*module\s+curlew_pimc\M} $line]
            continue
        }
        if {[regexp {^\s*endmodule\M} $line]} {
            break
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} {
            continue
        }
        foreach name [split [string map {" " ""} $names] ,] {
            lappend port_declarations $direction $msb $lsb $name
            if {$msb eq ""} {
                add_bit netlist_pins $name $direction
                continue
            }
            set step [expr {$msb >= $lsb ? -1 : 1}]
            for {set index $msb} {$index != $lsb + $step} {incr index $step} {
                add_bit netlist_pins "$name\[$index\]" $direction
            }
        }
    }
    close $handle
    if {!$in_module} {
        judge 0 "netlist ports" "$netlist has no module curlew_pimc"
        finish $label
    }
    foreach name $supplies {
        dict unset netlist_pins $name
    }
    progress "$label: netlist module curlew_pimc has [dict size $netlist_pins] ports"
    report_differences "netlist ports" [compare_pins "the netlist" $lef_pins $netlist_pins 1]

    # Collect the pin table, each port once, and check each pin's edge, layer and place against the LEF
    set handle [open $pin_order]
    set ordered {}
    set places {}
    set placed_pins {}
    set header ""
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {$header eq ""} {
            set header $line
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            lappend places "unread line: $line"
            continue
        }
        lassign $fields name direction edge layer x y clock
        lappend ordered $name
        dict set placed_pins $name [list $direction $edge $layer $x $y $clock]
    }
    close $handle
    if {$header ne "pin,direction,edge,layer,x_um,y_um,clock"} {
        judge 0 "pin table" "header '$header' is not pin,direction,edge,layer,x_um,y_um,clock"
    }
    set order_pins {}
    foreach name $ordered {
        if {$name ni $supplies} {
            add_bit order_pins $name [lindex [dict get $placed_pins $name] 0]
        }
    }
    set repeated [expr {[llength $ordered] - [llength [lsort -unique $ordered]]}]
    progress "$label: pin table has [llength $ordered] ports"
    set differences [compare_pins "the pin table" $lef_pins $order_pins 1]
    if {$repeated} {
        lappend differences "$repeated ports are given more than once"
    }
    report_differences "pin table" $differences

    # Each pin's centre lies in its LEF shape on the given layer, and that shape touches the given edge
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set clockless {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {$name in $supplies || ![dict exists $placed_pins $name]} continue
        lassign [dict get $placed_pins $name] direction edge layer x y clock
        if {$clock eq ""} {
            lappend clockless $name
        }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set found 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set box_layer [$box getTechLayer]
                if {$box_layer eq "NULL" || [$box_layer getName] ne $layer} continue
                if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
                set touches [dict create left [expr {[$box xMin] == 0}] right [expr {[$box xMax] == $width}] \
                                 bottom [expr {[$box yMin] == 0}] top [expr {[$box yMax] == $height}]]
                if {[dict exists $touches $edge] && [dict get $touches $edge]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            lappend places "$name: no $layer shape at $x, $y on the $edge edge"
        }
    }
    report_differences "pin places" $places
    judge [expr {![llength $clockless]}] "pin clocks" "[llength $clockless] pins without a clock entry"

    # Write the wrapper, one instance with every port brought out
    file mkdir $work_dir
    set handle [open $wrapper w]
    puts $handle "// Generated by scripts/views_check.tcl from $netlist"
    set names [lmap {direction msb lsb name} $port_declarations {set name}]
    puts $handle "module curlew_pimc_wrapper ([join $names {, }]);"
    foreach {direction msb lsb name} $port_declarations {
        set range [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]
        puts $handle "  $direction $range$name;"
    }
    set connections [lmap name $names {string cat "." $name "(" $name ")"}]
    puts $handle "  curlew_pimc u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    progress "$label: wrote $wrapper"

    # Check each Liberty view in its own session
    # A second Liberty with the same cell would link behind the first, so each view gets a clean link.
    foreach name $view_names {
        set ::env(VIEWS_CHECK_VIEW) $name
        set session [open |[list openroad -exit -no_init -no_splash -threads $check_threads [info script] 2>@1] r]
        set counted 0
        while {[gets $session line] >= 0} {
            puts $line
            flush stdout
            if {[regexp "^(?:PASS|FAIL) view $name: (\\d+) passed, (\\d+) failed$" $line -> good bad]} {
                incr passed $good
                incr failed $bad
                set counted 1
            }
        }
        if {[catch {close $session}] && !$counted} {
            judge 0 "view $name" "the session ended without a result"
        } elseif {!$counted} {
            judge 0 "view $name" "the session gave no result"
        }
    }
    unset ::env(VIEWS_CHECK_VIEW)
    finish $label
}

# Read one Liberty view
read_liberty $liberty
set cell [sta::find_liberty_cell curlew_pimc]
if {$cell eq "NULL"} {
    judge 0 $label "$liberty has no cell curlew_pimc"
    finish $label
}
set library [get_name [$cell liberty_library]]
set mode [lindex [split $view _] end-1]

# Collect the cell's pins and buses
set liberty_pins {}
set clocks {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    if {$name in $supplies || [$port is_pwr_gnd]} continue
    if {[get_property $port is_register_clock]} {
        lappend clocks $name
    }
    if {![$port is_bus]} {
        add_bit liberty_pins $name [sta::liberty_port_direction $port]
        continue
    }
    set members [$port member_iterator]
    while {[$members has_next]} {
        set member [$members next]
        add_bit liberty_pins [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
}
$iterator finish
progress "$label: library $library, cell curlew_pimc has [dict size $liberty_pins] signal pins and buses"
report_differences "$view pins" [compare_pins "the $view Liberty" $lef_pins $liberty_pins 1]
set expected_clocks [dict get $mode_clocks $mode]
judge [expr {[lsort $clocks] eq [lsort $expected_clocks]}] "$view clock pins" "[join $clocks { }], expected [join $expected_clocks { }]"

# Find the clock arcs of each port
set input_roles {setup hold recovery removal}
set output_roles {{Reg Clk to Q} {Latch En to Q}}
set timed {}
foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL" || [get_name $from] ni $clocks} continue
    set role [$arc_set role]
    if {$role in $input_roles || $role in $output_roles} {
        dict set timed [get_name [$arc_set to]] $role 1
    }
}

# List the signal ports without one, apart from the exceptions
set missing {}
set excused {}
set excused_by {}
set checked 0
dict for {base entry} $liberty_pins {
    lassign $entry direction indices
    if {$base in $clock_ports} continue
    set bits [expr {[llength $indices] ? [lmap index $indices {string cat $base "\[$index\]"}] : [list $base]}]
    foreach bit $bits {
        incr checked
        set roles [expr {[dict exists $timed $bit] ? [dict keys [dict get $timed $bit]] : {}}]
        set wanted [expr {$direction eq "output" ? $output_roles : $input_roles}]
        if {$direction eq "inout"} {
            set wanted [concat $input_roles $output_roles]
        }
        set found 0
        foreach role $roles {
            if {$role in $wanted} {
                set found 1
            }
        }
        if {$found} continue
        set reason ""
        foreach {exception_mode port text} $arc_exceptions {
            if {$exception_mode in [list $mode *] && ($bit eq $port || $base eq $port)} {
                set reason $text
                break
            }
        }
        if {$reason eq ""} {
            lappend missing $bit
        } else {
            lappend excused $bit
            dict lappend excused_by $reason $bit
        }
    }
}
dict for {reason bits} $excused_by {
    puts "  excepted [bus_summary $bits]: $reason"
}
if {[llength $missing]} {
    puts "  without an arc: [bus_summary $missing]"
}
judge [expr {![llength $missing]}] "$view clock arcs" \
    "[expr {$checked - [llength $missing] - [llength $excused]}] of $checked signal ports timed, [llength $excused] excepted, [llength $missing] without an arc"

# Link the wrapper and check the instance takes this view's cell
read_verilog $wrapper
if {[catch {link_design curlew_pimc_wrapper} message]} {
    judge 0 "$view link" $message
    finish $label
}
set linked [get_lib_cells -quiet -of_objects [get_cells u_block]]
set linked_name [expr {[llength $linked] ? [get_full_name $linked] : "nothing"}]
set open_pins 0
set pin_count 0
foreach pin [get_pins u_block/*] {
    if {[get_name $pin] in $supplies} continue
    incr pin_count
    if {[$pin liberty_port] eq "NULL" || [$pin net] eq "NULL"} {
        incr open_pins
    }
}
judge [expr {$linked_name eq "$library/curlew_pimc" && $open_pins == 0}] "$view link" \
    "u_block is $linked_name, $pin_count signal pins, $open_pins without a Liberty port or a net"
finish $label
