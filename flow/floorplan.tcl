# Curlew-PIMC floorplan
source flow/common.tcl

# Read the netlist
read_kit_lefs
read_verilog $flow_dir/synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, with each flop grown to its scan twin
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set twins [dict create {*}$scan_twin]
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    set base [string map [list $cell_suffix ""] $name]
    if {[dict exists $twins $base]} {
        set twin [$db findMaster [dict get $twins $base]$cell_suffix]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# The core is the released one (the fast grade is a drop-in with the same outline and pins), so it is taken as
# given rather than sized from the netlist's area; the floorplan targets hold the starting utilization to their
# range. The die is the core and its margin.
lassign $core_size core_width core_height
set row_height 0.27
set site_width 0.054
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: starting utilization %.2f %% of the given core, taps left out" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set basis_macros [instances_of fakeram_256x128]
set output_macros [instances_of fakeram_256x64]
set delay_macros [instances_of fakeregfile_64x64]
if {[llength $basis_macros] != 4 || [llength $output_macros] != 4 || [llength $delay_macros] != 2} {
    error "floorplan: expected 4 basis, 4 output and 2 register-file macros"
}

# Place the SRAM field against the east strip
# Kit SRAM pins sit on the west edge, so the west macro of each pair is mirrored (MY) to face the channel.
# With two rows (product) the output windows form a row of two pairs north of the basis pairs. With one row (slim)
# the output windows stand two high as a third pair east of the basis pairs, O0 over O1 west of the channel and O2
# over O3 east of it, so that the row is about as high as a basis window.
set sram_width 16.72
set basis_height 84.0
set output_height 42.0
set pair_width [expr {2 * $sram_width + $sram_channel}]
set field_width [expr {($field_rows == 2 ? 2 : 3) * $pair_width}]
set field_x1 [expr {$core_x1 - $east_strip}]
set field_x0 [expr {$field_x1 - $field_width}]
set field_height [expr {$field_rows == 2 ? $basis_height + $output_height + $macro_row_gap : $basis_height}]
set spare_height [expr {$core_height - $field_height}]
if {$spare_height < 4 * $macro_halo} {
    error "floorplan: core height $core_height um leaves no room around the SRAM rows"
}
set basis_y [expr {$core_y0 + floor($spare_height / 2 / $row_height) * $row_height}]
set output_y [expr {$basis_y + $basis_height + $macro_row_gap}]

proc place_pair_row {names y x0} {
    global sram_width sram_channel
    set x $x0
    foreach {west east} $names {
        place_macro -macro_name $west -location [list $x $y] -orientation MY
        set x [expr {$x + $sram_width + $sram_channel}]
        place_macro -macro_name $east -location [list $x $y] -orientation R0
        set x [expr {$x + $sram_width}]
    }
}
place_pair_row $basis_macros $basis_y $field_x0
if {$field_rows == 2} {
    place_pair_row $output_macros $output_y $field_x0
} else {
    lassign $output_macros o0 o1 o2 o3
    set stack_x [expr {$field_x0 + 2 * $pair_width}]
    place_pair_row [list $o1 $o3] $basis_y $stack_x
    place_pair_row [list $o0 $o2] [expr {$basis_y + $output_height + $output_stack_gap}] $stack_x
}

# Stack the register files west of the field, pins east towards the FIR
set rf_width 8.36
set rf_height 28.0
set fir_width [expr {0.12 * $core_width}]
set rf_x [expr {$field_x0 - $fir_width - $rf_width}]
set rf_y [expr {$core_y1 - 2 * $rf_height - $rf_gap - 4 * $macro_halo}]
foreach name $delay_macros {
    place_macro -macro_name $name -location [list $rf_x $rf_y] -orientation MY
    set rf_y [expr {$rf_y + $rf_height + $rf_gap}]
}

# Fix the macros
foreach inst [block_instances] {
    $inst setPlacementStatus FIRM
}
check_macros

# Place the pins
source flow/pin_order.tcl

# Insert taps and end caps, and cut the rows around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Map the sites that taps and end caps already hold
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_dbu [expr {round($site_width * $dbu)}]

# Fix a cell on the nearest free sites of the row at y, searching from x in steps of one site
proc fix_near {name x y direction width} {
    global occupied site_dbu core_y0 row_height dbu
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no instance $name"
    }
    set row_y [expr {round(($core_y0 + round(($y - $core_y0) / $row_height) * $row_height) * $dbu)}]
    set row ""
    set start [expr {round($x * $dbu / $site_dbu) * $site_dbu}]
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] == $row_y && [$box xMin] <= $start && $start + $width <= [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq ""} {
        error "floorplan: no row for $name at [format %.3f $x] [format %.3f $y] um"
    }
    set row_box [$row getBBox]
    set taken [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    for {set left $start} {$left >= [$row_box xMin] && $left + $width <= [$row_box xMax]} {incr left [expr {$direction * $site_dbu}]} {
        set free 1
        foreach span $taken {
            if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient [$row getOrient]
            $inst setLocation $left $row_y
            $inst setPlacementStatus FIRM
            dict lappend occupied $row_y [list $left [expr {$left + $width}]]
            return
        }
    }
    error "floorplan: no free site for $name in the row at [format %.3f $y] um"
}

# Fix the divider gates at the clock entry, south and just west of the field
set gate_x [expr {$field_x0 - 8.0}]
foreach name $divider_gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: no divider gate $name"
    }
    fix_near $name $gate_x [expr {$core_y0 + 2 * $row_height}] 1 [[$inst getMaster] getWidth]
    set gate_x [expr {$gate_x + 2.0}]
}

# Fix the through-bus stages in the west and east strips, each bit level with its pin
# Each flop keeps room for its scan twin, which the scan step puts in the same place.
proc pin_y {name} {
    global dbu
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set stage_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*)\\\[(\d+)\\\]_reg$} $name -> register bit]} continue
    set base [string map [list $cell_suffix ""] [[$inst getMaster] getName]]
    set width [[$db findMaster [dict get $twins $base]$cell_suffix] getWidth]
    if {$register eq [lindex $thru_stages 0]} {
        fix_near $name [expr {$core_x0 + 0.5}] [pin_y "dl_in\[$bit\]"] 1 $width
        incr stage_count
    } elseif {$register eq [lindex $thru_stages 1]} {
        fix_near $name [expr {$core_x1 - 0.5 - double($width) / $dbu}] [pin_y "dl_out\[$bit\]"] -1 $width
        incr stage_count
    }
}
puts "floorplan: fixed $stage_count through-bus flops in the strips"

# Report utilization as sign-off counts it, with the scan growth to come
set used [expr {$cell_area + $macro_area + $scan_growth}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "scan_growth_um2 %.1f" $scan_growth]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "utilization_pct %.2f" $utilization]
close $handle
puts [format "floorplan: utilization %.2f %% with scan flops and taps" $utilization]

finish_stage floorplan
