# Curlew-PIMC flow procedures
source flow/config.tcl
set_thread_count $thread_count
file mkdir $report_dir
set stage_start [clock seconds]

proc progress {message} {
    global stage_start
    puts [format "\[%4d s\] %s" [expr {[clock seconds] - $stage_start}] $message]
}

proc cell_libs {corner vt} {
    global lib_dir
    set libs {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    return $libs
}

proc read_kit_lefs {} {
    global tech_lef lef_dir vt_flavors macro_masters
    read_lef $tech_lef
    foreach vt $vt_flavors {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
}

# Standard cells go first, because the first library read sets the units (ps, fF).
# The macros have a typical view only, which serves every corner.
proc read_kit_libs {} {
    global corners vt_flavors macro_masters lib_dir platform_dir
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    set macro_libs [lmap macro $macro_masters {string cat $lib_dir/$macro.lib}]
    foreach corner $corners {
        set libs($corner) {}
        foreach vt $vt_flavors {
            lappend libs($corner) {*}[cell_libs $corner $vt]
        }
        foreach lib $libs($corner) {
            read_liberty $lib
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
    foreach corner $corners {
        define_scene $corner -liberty [concat $libs($corner) $macro_libs]
    }
}

# A constraint that matches nothing only warns in OpenSTA, so any warning is taken as an error here.
proc read_constraints {sdc} {
    tee -quiet -variable sdc_log [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [^\]]*\].*$} $sdc_log]
    foreach line $problems {
        puts $line
    }
    if {[llength $problems]} {
        error "$sdc: [llength $problems] warnings"
    }
    puts "read $sdc"
}

# The grade whose clocks a functional session reads: GRADE in the environment, else the flow's own
proc flow_grade {} {
    global default_grade
    set grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : $default_grade}]
    if {$grade ni {standard fast}} {
        error "GRADE is '$grade': standard or fast"
    }
    return $grade
}

# The SDC files of a mode: the functional mode reads its grade's clocks first
proc mode_sdc_files {mode} {
    if {$mode eq "func"} {
        return [list constraints/curlew_pimc_grade_[flow_grade].sdc constraints/curlew_pimc_func.sdc]
    }
    return [list constraints/curlew_pimc_$mode.sdc]
}

# The first part of every view's name: the slim derivative's views are kept apart from the product's, since both
# describe a cell curlew_pimc
proc view_prefix {} {
    global layout
    return [expr {$layout eq "product" ? "curlew_pimc" : "curlew_pimc_$layout"}]
}

# Words that name the slim derivative in a generated file's header
proc layout_words {} {
    global layout
    return [expr {$layout eq "product" ? "" : ", $layout derivative"}]
}

# The name of a mode's views: the functional ones carry their grade
proc view_name {mode} {
    return [expr {$mode eq "func" ? "[view_prefix]_[flow_grade]_func" : "[view_prefix]_$mode"}]
}

proc read_mode_constraints {mode} {
    foreach sdc [mode_sdc_files $mode] {
        read_constraints $sdc
    }
}

# Read the shift-mode constraints for repair
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave the
# clk_half and clk_quarter registers untimed. Sign-off times them, so the case on test_mode is lifted.
proc read_shift_constraints {} {
    read_constraints constraints/curlew_pimc_shift.sdc
    unset_case_analysis [get_ports test_mode]
}

proc set_flow_rc {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

proc check_constrained {} {
    global report_dir
    tee -quiet -variable setup_log { check_setup -verbose }
    set handle [open $report_dir/check_setup.txt w]
    puts $handle $setup_log
    close $handle

    # Pass over the spare flops, whose clock pins are tied low until an ECO takes them into use
    set spares 0
    set remaining {}
    foreach line [split [string trim $setup_log] \n] {
        if {[regexp {^\s+spare_\d+_flop_\d+/CLK$} $line]} {
            incr spares
        } else {
            lappend remaining $line
        }
    }
    set remaining [lsearch -all -inline -not -exact $remaining "Warning: There are $spares unclocked register/latch pins."]
    if {[llength $remaining]} {
        puts [string range $setup_log 0 2000]
        error "check_setup is not clean, see $report_dir/check_setup.txt"
    }
    puts "check_setup clean apart from $spares spare flops"
}

proc block_instances {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults 0
    foreach inst [block_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$inst isFixed]} {
            puts "macro $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "macro $name lies outside the die"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr faults
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[lindex $corners 0] < $x1 && $x0 < [lindex $corners 2] && [lindex $corners 1] < $y1 && $y0 < [lindex $corners 3]} {
                puts "macro $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $corners
    }
    if {$faults} {
        error "$faults macro placement faults"
    }
    puts "[expr {[llength $boxes] / 2}] macros placed legally"
}

# global_connect warns once for every dont_touch spare and tie (ODB-0383); their supplies are connected when they
# are inserted, and check_supplies below counts every open supply pin.
suppress_message ODB 383

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    puts "every supply pin is connected"
}

# Legalize the placement and check rows, macros and supply pins
proc legalize_stage {} {
    progress "detailed placement"
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
    check_macros
    check_supplies
}

proc check_grid {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "power grid VDD and VSS connected"
}

proc finish_stage {stage} {
    global flow_dir stage_start
    set database $flow_dir/$stage.odb
    write_db $database
    set seconds [expr {[clock seconds] - $stage_start}]
    set handle [open $flow_dir/$stage.runtime w]
    puts $handle $seconds
    close $handle
    puts "$stage: wrote $database after $seconds s"
}

# Find the worst and total negative slack of one clock at one corner
proc clock_slack {clock scene path_delay} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -scenes $scene -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

# Write one stage's slack per clock, setup at the slow corner and hold at the fast one
proc report_stage_timing {stage {header ""}} {
    global report_dir scan_domains slow_corner fast_corner
    set handle [open $report_dir/${stage}_timing.txt w]
    if {$header ne ""} {
        puts $handle $header
    }
    puts $handle [format "%-12s %-6s %10s %12s" clock check wns_ps tns_ps]
    foreach clock $scan_domains {
        foreach {scene path_delay label} [list $slow_corner max setup $fast_corner min hold] {
            lassign [clock_slack $clock $scene $path_delay] worst total
            set line [format "%-12s %-6s %10.1f %12.1f" $clock $label $worst $total]
            puts $handle $line
            puts "$stage: $line"
        }
    }
    close $handle
    report_checks -scenes $slow_corner -path_delay max -group_path_count 1 -fields {slew capacitance fanout} > $report_dir/${stage}_setup.txt
    report_checks -scenes $fast_corner -path_delay min -group_path_count 1 > $report_dir/${stage}_hold.txt
}

# Count one stage's cells, their area and the SLVT share
proc report_stage_cells {stage} {
    global report_dir slow_corner corners
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set rvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        } elseif {[string match *_R [$master getName]]} {
            incr rvt
        }
    }
    set share [expr {100.0 * $slvt / $cells}]

    # Read the leakage at the slow corner, where the power goals are set
    # Leakage does not depend on activity, so the default activity of an unannotated session serves.
    set leakage_text "leakage not read (slow corner not loaded)"
    set leakage_mw ""
    if {$slow_corner in $corners} {
        tee -quiet -variable power_log [list report_power -scene $slow_corner -digits 6]
        if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_log -> - - leakage -]} {
            error "report_stage_cells: no total in report_power"
        }
        set leakage_mw [format %.3f [expr {$leakage * 1e3}]]
        set leakage_text "leakage $leakage_mw mW at $slow_corner"
    }
    set handle [open $report_dir/${stage}_cells.txt w]
    puts $handle "cells $cells"
    puts $handle [format "cell_area_um2 %.1f" $area]
    puts $handle "slvt_cells $slvt"
    puts $handle "rvt_cells $rvt"
    puts $handle [format "slvt_pct %.2f" $share]
    if {$leakage_mw ne ""} {
        puts $handle "leakage_mw_$slow_corner $leakage_mw"
    }
    close $handle
    puts [format "%s: %d cells, %.0f um2, SLVT %d (%.2f %%), RVT %d, %s" $stage $cells $area $slvt $share $rvt $leakage_text]

    # Stop a stage that spends more than the SLVT cap or the leakage budget
    global slvt_cap_pct leakage_budget_mw
    if {$share > $slvt_cap_pct} {
        error [format "%s: SLVT share %.2f %% is over the cap of %s %%" $stage $share $slvt_cap_pct]
    }
    if {$leakage_mw ne "" && $leakage_mw > $leakage_budget_mw} {
        error [format "%s: leakage %.3f mW at %s is over the budget of %s mW" $stage $leakage_mw $slow_corner $leakage_budget_mw]
    }
}

# Write shift-mode slack, setup at the slow corner and hold at every corner
# Every register shifts on clk_core in this mode.
proc report_shift_timing {label} {
    global report_dir corners slow_corner
    set handle [open $report_dir/${label}_timing.txt w]
    puts $handle [format "%-8s %-6s %10s %12s" corner check wns_ps tns_ps]
    foreach {scene path_delay check} [list $slow_corner max setup {*}[concat {*}[lmap corner $corners {list $corner min hold}]]] {
        lassign [clock_slack clk_core $scene $path_delay] worst total
        set line [format "%-8s %-6s %10.1f %12.1f" $scene $check $worst $total]
        puts $handle $line
        puts "$label: $line"
    }
    close $handle
}

# Write functional hold slack per clock at the fast corner, in a session that loads that corner alone
proc report_hold_timing {stage} {
    global report_dir scan_domains fast_corner
    set handle [open $report_dir/${stage}_timing.txt w]
    puts $handle [format "%-12s %-6s %10s %12s" clock check wns_ps tns_ps]
    foreach clock $scan_domains {
        lassign [clock_slack $clock $fast_corner min] worst total
        set line [format "%-12s %-6s %10.1f %12.1f" $clock hold $worst $total]
        puts $handle $line
        puts "$stage: $line"
    }
    close $handle
    report_checks -scenes $fast_corner -path_delay min -group_path_count 1 > $report_dir/${stage}_hold.txt
}

# Open a session on a tree-built database
# It loads the kit at every corner in the list, the mode's constraints with propagated clocks, the wire RC and
# routing layers, and the extraction where one is given.
proc open_session {database mode {spef ""}} {
    global signal_layers clock_layers
    read_db $database
    read_kit_libs
    set ::clock_tree_built 1
    if {$mode eq "shift"} {
        read_shift_constraints
    } else {
        read_mode_constraints $mode
    }
    set_propagated_clock [all_clocks]
    set_flow_rc
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$spef ne ""} {
        annotate_spef $spef
    }
}

proc annotate_spef {spef} {
    global corners
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Write a shift-mode stage, time it on estimated or extracted wires, and list the corners that miss hold
# The shift ECO runs another round while that list is not empty.
proc end_shift_stage {stage {spef ""}} {
    global report_dir corners
    report_stage_cells $stage
    finish_stage $stage
    progress "timing reports"
    if {$spef eq ""} {
        estimate_parasitics -placement
    } else {
        extract_to_spef $spef
    }
    report_shift_timing $stage
    set misses {}
    foreach corner $corners {
        set worst [lindex [clock_slack clk_core $corner min] 0]
        if {$worst < 0.0} {
            lappend misses "$corner hold [format %.1f $worst]"
        }
    }
    set handle [open $report_dir/${stage}_misses.txt w]
    puts -nonewline $handle [join $misses \n]
    close $handle
    puts "$stage: [llength $misses] misses: $misses"
}
