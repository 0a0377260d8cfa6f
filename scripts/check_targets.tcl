# Curlew-PIMC floorplan and scan targets
source flow/config.tcl
source scripts/checks.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
    puts "FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set db [ord::get_db]
set scan_inserted 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set scan_inserted 1
        break
    }
}
puts "check_targets: $database, [expr {$scan_inserted ? "with" : "before"}] scan"

# Check the outline
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$die_width / $die_height}]
judge [expr {abs($ratio - $aspect_ratio) < 0.01}] outline [format "die %.3f x %.3f um, ratio %.3f, west to east long" $die_width $die_height $ratio]
set die_area [expr {$die_width * $die_height}]
judge [expr {$die_area <= $die_area_max_um2}] "die area" [format "%.1f um2 (at most %.0f)" $die_area $die_area_max_um2]

# Check utilization at the floorplan, with each flop grown to its scan twin
if {!$scan_inserted} {
    set twins [dict create {*}$scan_twin]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [area_of $master]}]
        set base [string map [list $cell_suffix ""] [$master getName]]
        if {[dict exists $twins $base]} {
            set twin [$db findMaster [dict get $twins $base]$cell_suffix]
            set used [expr {$used + [area_of $twin] - [area_of $master]}]
        }
    }
    set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
    judge [expr {abs($utilization - 100.0 * $target_utilization) <= 2.0}] utilization [format "%.2f %% of the core" $utilization]
}

# Check macro rows, orientations and channels
set sram_pins_west {R0 MX}
proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc by_master {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            lappend found $inst
        }
    }
    return [lsort -real -index 1 [lmap inst $found {list $inst [lindex [macro_box $inst] 0]}]]
}

set field_x0 1e9
set field_x1 -1e9
proc judge_pair {west east} {
    global sram_channel field_x0 field_x1
    set west_box [macro_box $west]
    set east_box [macro_box $east]
    set channel [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
    set orientations "[$west getOrient] [$east getOrient]"
    judge [expr {$orientations eq "MY R0"}] "[$west getName] pair orientation" $orientations
    judge [expr {$channel >= $sram_channel - 0.5 && $channel <= $sram_channel + 2.0}] "[$west getName] pair channel" [format "%.2f um" $channel]
    set field_x0 [expr {min($field_x0, [lindex $west_box 0])}]
    set field_x1 [expr {max($field_x1, [lindex $east_box 2])}]
}
if {$field_rows == 2} {
    # Product: basis windows in one row of two pairs, output windows in a row north of it
    foreach {master row} {fakeram_256x128 south fakeram_256x64 north} {
        set macros [lmap item [by_master $master] {lindex $item 0}]
        judge [expr {[llength $macros] == 4}] "$master count" "[llength $macros] placed"
        if {[llength $macros] != 4} continue
        set bottoms [lsort -unique [lmap inst $macros {lindex [macro_box $inst] 1}]]
        judge [expr {[llength $bottoms] == 1}] "$master row" "one row at y [join $bottoms { }] um"
        foreach {west east} $macros {
            judge_pair $west $east
        }
    }
    set basis_top [lindex [macro_box [lindex [by_master fakeram_256x128] 0 0]] 3]
    set output_bottom [lindex [macro_box [lindex [by_master fakeram_256x64] 0 0]] 1]
    judge [expr {$output_bottom > $basis_top}] "window rows" "output windows north of basis windows"
} else {
    # Slim derivative: one row, the basis windows as two pairs and the output windows stacked two high as a third
    # pair east of them, within the row's height
    set basis [lmap item [by_master fakeram_256x128] {lindex $item 0}]
    set outputs [lmap item [by_master fakeram_256x64] {lindex $item 0}]
    judge [expr {[llength $basis] == 4 && [llength $outputs] == 4}] "SRAM count" "[llength $basis] basis and [llength $outputs] output windows placed"
    if {[llength $basis] == 4 && [llength $outputs] == 4} {
        set bottoms [lsort -unique [lmap inst $basis {lindex [macro_box $inst] 1}]]
        judge [expr {[llength $bottoms] == 1}] "fakeram_256x128 row" "one row at y [join $bottoms { }] um"
        foreach {west east} $basis {
            judge_pair $west $east
        }
        set row_y0 [lindex [macro_box [lindex $basis 0]] 1]
        set row_y1 [lindex [macro_box [lindex $basis 0]] 3]
        set basis_x1 $field_x1
        # Output windows: two columns of two, each column's macros over each other inside the row's height
        set columns [lsort -real -unique [lmap inst $outputs {lindex [macro_box $inst] 0}]]
        set stacked [expr {[llength $columns] == 2}]
        set column_macros {}
        foreach x $columns {
            set column [lsort -real -index 1 [lmap inst $outputs {
                if {[lindex [macro_box $inst] 0] != $x} continue
                list $inst [lindex [macro_box $inst] 1]
            }]]
            set column [lmap item $column {lindex $item 0}]
            lappend column_macros $column
            if {[llength $column] != 2} {
                set stacked 0
                continue
            }
            lassign [macro_box [lindex $column 0]] - low_y0 - low_y1
            lassign [macro_box [lindex $column 1]] - high_y0 - high_y1
            if {abs($low_y0 - $row_y0) > 0.01 || $high_y0 < $low_y1 - 0.01 || $high_y1 > $row_y1 + $output_stack_gap + 0.01} {
                set stacked 0
            }
        }
        judge $stacked "output windows stacked" "[llength $columns] columns, each two high within the row at y [format %.2f $row_y0] to [format %.2f [expr {$row_y1 + $output_stack_gap}]] um"
        if {$stacked} {
            foreach west [lindex $column_macros 0] east [lindex $column_macros 1] {
                judge_pair $west $east
            }
            set output_x0 [lindex [macro_box [lindex $column_macros 0 0]] 0]
            judge [expr {$output_x0 >= $basis_x1 - 0.01}] "output windows east of basis windows" \
                [format "output pair from %.2f um, basis pairs end at %.2f um" $output_x0 $basis_x1]
        }
    }
}
set strip [expr {$core_x1 - $field_x1}]
judge [expr {$strip >= $east_strip - 0.01}] "east strip" [format "%.2f um beside the SRAM field" $strip]
if {[llength $field_span_um]} {
    lassign $field_span_um span_x0 span_x1
    judge [expr {abs($field_x0 - $span_x0) <= 0.5 && abs($field_x1 - $span_x1) <= 0.5}] "SRAM field" \
        [format "x = %.2f to %.2f um, target %.0f to %.0f um" $field_x0 $field_x1 $span_x0 $span_x1]
} else {
    set centre [expr {($core_x0 + $core_x1) / 2}]
    judge [expr {$field_x0 >= $centre - 0.05 * $core_width}] "SRAM field" [format "west edge %.2f um, core centre %.2f um" $field_x0 $centre]
}

foreach item [by_master fakeregfile_64x64] {
    set inst [lindex $item 0]
    set box [macro_box $inst]
    judge [expr {[$inst getOrient] eq "MY" && [lindex $box 2] < $field_x0}] "[$inst getName] placement" \
        "[$inst getOrient], pins east, east edge at [format %.2f [lindex $box 2]] um"
}

# Check the through-bus strips
set west_count 0
set east_count 0
set strays {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\\\[\d+\\\]_reg$} [$inst getName] -> register]} continue
    set box [macro_box $inst]
    if {$register eq [lindex $thru_stages 0]} {
        incr west_count
        if {[lindex $box 2] > $core_x0 + $east_strip} {
            lappend strays [$inst getName]
        }
    } elseif {$register eq [lindex $thru_stages 1]} {
        incr east_count
        if {[lindex $box 0] < $field_x1} {
            lappend strays [$inst getName]
        }
    }
}
judge [expr {$west_count && $east_count && ![llength $strays]}] "through-bus strips" \
    "$west_count stage 1 flops in the west strip, $east_count stage 2 flops east of the field [lrange $strays 0 3]"

# Check that no row enters a macro halo
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst [macro_box $inst]
    }
}
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach {inst halo_box} $macros {
        lassign $halo_box x0 y0 x1 y1
        if {[lindex $row_box 0] < $x1 + $macro_halo - 0.001 && $x0 - $macro_halo + 0.001 < [lindex $row_box 2] &&
            [lindex $row_box 1] < $y1 + $macro_halo - 0.001 && $y0 - $macro_halo + 0.001 < [lindex $row_box 3]} {
            incr intruders
        }
    }
}
judge [expr {$intruders == 0}] "macro keep-outs" "$intruders rows within $macro_halo um of a macro"

# Check the edge of each port
proc expected_edge {name x} {
    global die_mid_x
    switch -glob -- $name {
        tx_t* - dl_in* { return west }
        dl_out* { return east }
        rx_in_* { return [expr {$x < $die_mid_x ? "north" : "north, east half"}] }
        rx_out_* { return [expr {$x >= $die_mid_x ? "north" : "north, west half"}] }
        default { return south }
    }
}
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_mid_x [expr {([$die xMin] + $die_x1) / 2}]
set misplaced {}
set wrong_layer {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set edge none
    set x 0
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} { set edge west }
            if {[$box xMax] >= $die_x1} { set edge east }
            if {[$box yMin] <= [$die yMin]} { set edge south }
            if {[$box yMax] >= $die_y1} { set edge north }
        }
    }
    if {$edge ne [expected_edge $name $x]} {
        lappend misplaced "$name ($edge)"
    }
    set layers [lsort -unique $layers]
    if {$layers ne [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]} {
        lappend wrong_layer "$name ($layers)"
    }
}
judge [expr {![llength $wrong_layer]}] "pin layers" "[expr {$ports - [llength $wrong_layer]}] of $ports ports on $pin_layer_horizontal (west, east) or $pin_layer_vertical (north, south) [lrange $wrong_layer 0 9]"
judge [expr {![llength $misplaced]}] "pin edges" "[expr {$ports - [llength $misplaced]}] of $ports ports on their edge [lrange $misplaced 0 9]"

# Check tap reach along both wells of every cell
set reach [expr {$tap_reach_um * $dbu}]
set row_pitch [expr {round(0.27 * $dbu)}]
set taps_by_row [dict create]
set cells {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_pitch}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend taps_by_row $row $centre
    } else {
        lappend cells [list $row $centre]
    }
}
dict for {row xs} $taps_by_row {
    dict set taps_by_row $row [lsort -integer $xs]
}
proc nearest_tap {row x} {
    global taps_by_row
    if {![dict exists $taps_by_row $row]} {
        return 1e12
    }
    set xs [dict get $taps_by_row $row]
    set at [lsearch -sorted -integer -bisect $xs $x]
    set best 1e12
    foreach i [list $at [expr {$at + 1}]] {
        if {$i >= 0 && $i < [llength $xs]} {
            set best [expr {min($best, abs([lindex $xs $i] - $x))}]
        }
    }
    return $best
}
set far 0
foreach cell $cells {
    lassign $cell row x
    foreach side {-1 1} {
        if {min([nearest_tap $row $x], [nearest_tap [expr {$row + $side}] $x]) > $reach} {
            incr far
            break
        }
    }
}
judge [expr {$far == 0}] "tap distance" "$far of [llength $cells] cells beyond $tap_reach_um um of a tap on a well"

# Check pin, strap and signal layers against M1 to M7
set top_allowed 7
set highest 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING"} {
                set highest [expr {max($highest, [$layer getRoutingLevel])}]
            }
        }
    }
}
judge [expr {$highest <= $top_allowed}] "pin and supply layers" "highest M$highest"
if {$scan_inserted} {
    set low [$block getMinRoutingLayer]
    set high [$block getMaxRoutingLayer]
    judge [expr {$low >= 1 && $high >= $low && $high <= $top_allowed}] "signal routing layers" "M$low to M$high"
}

# Trace every scan chain from scan_in to scan_out
if {$scan_inserted} {
    source flow/common.tcl
    read_kit_libs
    read_mode_constraints func

    set domain_of [dict create]
    foreach clock $scan_domains {
        foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {![dict exists $domain_of $name] || [dict get $domain_of $name] eq "clk_core"} {
                dict set domain_of $name $clock
            }
        }
    }

    # Follow a chain net through buffers and inverters to the next scan data pin or to the scan_out gate
    proc next_on_chain {net} {
        set frontier [list $net]
        for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
            set next {}
            set found {}
            foreach current $frontier {
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set pin [[$iterm getMTerm] getName]
                    set master [[$inst getMaster] getName]
                    if {$pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
                        lappend found $inst
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            if {[llength $found]} {
                return $found
            }
            set frontier $next
        }
        return {}
    }

    # Find the output port that a net reaches through port buffers
    proc port_behind {net} {
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set loads [$net getITerms]
            set net NULL
            foreach iterm $loads {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        return ""
    }

    # Find the input port that drives a net through port buffers
    proc port_ahead {net} {
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                return ""
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return ""
    }

    set on_chain [dict create]
    set chains 0
    set bad_chains {}
    for {set index 0} {$index < $scan_chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set domains {}
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= 100000} {
            set next [next_on_chain $net]
            if {[llength $next] != 1} break
            set inst [lindex $next 0]
            if {[string match scan_out_gate_* [$inst getName]]} {
                set test_net [[$inst findITerm B] getNet]
                set ended [expr {[port_ahead $test_net] eq "test_mode" && [port_behind [[$inst findITerm Y] getNet]] eq "scan_out\[$index\]"}]
                break
            }
            set name [$inst getName]
            if {[dict exists $on_chain $name]} break
            dict set on_chain $name $index
            lappend domains [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "none"}]
            set last $name
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        set domains [lsort -unique $domains]
        set ok [expr {$ended && $length > 0 && [llength $domains] == 1 && $domains ne "none" && ![string match $sync_first_stage $last]}]
        if {$ok} {
            incr chains
        } else {
            lappend bad_chains "$index (length $length, domains $domains, ended $ended, last $last)"
        }
        puts [format "chain %2d %-12s %5d flops" $index [join $domains ,] $length]
    }
    judge [expr {$chains == $scan_chain_count}] "scan chains" "$chains of $scan_chain_count stitched, each within one clock domain [lrange $bad_chains 0 3]"

    # Spare flops stay out of the chains until a change takes one into use, which then joins a chain
    # A spare flop is in use once its clock leaves its tie net.
    set scan_flops 0
    set spare_flops 0
    set used_spares 0
    set missing {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set clock_net [[$inst findITerm CLK] getNet]
        if {[string match spare_* $name] && ($clock_net eq "NULL" || [regexp {^spare_\d+_low_\d+$} [$clock_net getName]])} {
            incr spare_flops
            continue
        }
        if {[string match spare_* $name]} {
            incr used_spares
        }
        incr scan_flops
        if {![dict exists $on_chain $name]} {
            lappend missing $name
        }
    }
    judge [expr {[dict size $on_chain] == $scan_flops && ![llength $missing]}] "scan coverage" \
        "[dict size $on_chain] of $scan_flops scan flops on a chain ($used_spares spare flops in use among them), $spare_flops spare flops apart [lrange $missing 0 3]"
}

# Check the SLVT share and report utilization of the database as it stands
set slvt_limit_pct 35
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
        set used [expr {$used + [area_of $master]}]
        continue
    }
    if {$type ne "CORE"} continue
    incr cells
    set used [expr {$used + [area_of $master]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
judge [expr {$cells > 0 && $slvt_share <= $slvt_limit_pct}] "SLVT share" [format "%d of %d cells, %.2f %% (limit %.0f %%)" $slvt $cells $slvt_share $slvt_limit_pct]
puts [format "utilization: %.2f %% of the core (cells, taps and macros)" [expr {100.0 * $used / ($core_width * $core_height)}]]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
