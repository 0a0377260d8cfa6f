# Curlew-PIMC spare cell clusters
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the logic's cell centres and the macro keep-outs
set logic_x {}
set logic_y {}
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    lappend logic_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend logic_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the macros' signal pins as points to reach as well
# The tree stage puts a clock buffer beside each macro clock pin and hold repair puts buffers beside its inputs,
# and in run S12 two macro clock buffers above the output windows lay 28 and 32 um from the nearest cluster.
set reach_x $logic_x
set reach_y $logic_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend reach_x $x
            lappend reach_y $y
        }
    }
}
puts "spares: [llength $logic_x] logic cells, [expr {[llength $reach_x] - [llength $logic_x]}] macro pins, [llength $keepouts] macro keep-outs"

proc in_keepout {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Sum the logic in each box of the grid
lassign $spare_grid columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
foreach x $logic_x y $logic_y {
    set column [expr {min(int(($x - [$core xMin]) / $pitch_x), $columns - 1)}]
    set row [expr {min(int(($y - [$core yMin]) / $pitch_y), $rows - 1)}]
    set key $column,$row
    if {![info exists box_count($key)]} {
        set box_count($key) 0
        set box_x($key) 0.0
        set box_y($key) 0.0
    }
    incr box_count($key)
    set box_x($key) [expr {$box_x($key) + $x}]
    set box_y($key) [expr {$box_y($key) + $y}]
}

# Put a cluster in the middle of every box that holds logic, or at the logic's centroid where a macro covers the middle
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set key $column,$row
        if {![info exists box_count($key)] || $box_count($key) < $spare_grid_min_cells} continue
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        if {[in_keepout $x $y]} {
            set x [expr {round($box_x($key) / $box_count($key))}]
            set y [expr {round($box_y($key) / $box_count($key))}]
        }
        lappend clusters [list $x $y]
    }
}
set grid_clusters [llength $clusters]

# Add a cluster beside every group of logic still out of reach
# Each new cluster goes to the centroid of the uncovered cells within reach of the first one left.
set reach [expr {$spare_place_reach_um * $dbu}]
set distance {}
foreach x $reach_x y $reach_y {
    set nearest 1e18
    foreach cluster $clusters {
        lassign $cluster cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    lappend distance $nearest
}
while {1} {
    set first -1
    for {set index 0} {$index < [llength $distance]} {incr index} {
        if {[lindex $distance $index] > $reach} {
            set first $index
            break
        }
    }
    if {$first < 0} break
    if {[llength $clusters] >= 200} {
        error "spares: more than 200 clusters needed"
    }
    set fx [lindex $reach_x $first]
    set fy [lindex $reach_y $first]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach x $reach_x y $reach_y d $distance {
        if {$d > $reach && hypot($x - $fx, $y - $fy) <= $reach} {
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    set cx [expr {round($sum_x / $count)}]
    set cy [expr {round($sum_y / $count)}]
    if {[in_keepout $cx $cy]} {
        set cx $fx
        set cy $fy
    }
    lappend clusters [list $cx $cy]
    set distance [lmap x $reach_x y $reach_y d $distance {expr {min($d, hypot($x - $cx, $y - $cy))}}]
}
puts "spares: $grid_clusters clusters on the grid, [expr {[llength $clusters] - $grid_clusters}] more for reach"

# Create each cluster's cells in two rows about its centre, and tie their inputs low
# The gates and ties are dont_touch, so repair and removal pass them by. The flops stay free, because the tree
# builder stops on a dont_touch flop (ODB-0370); they are left off the clock nets instead.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tie_master [$db findMaster $spare_tie]
set spare_count 0
set tie_count 0
set number 0
set protected_insts {}
set protected_nets {}
foreach cluster $clusters {
    lassign $cluster cx cy
    incr number
    set tag [format %02d $number]
    set insts {}
    set pins {}
    set tie_nets {}
    foreach {role cell count} $spare_mix {
        set master [$db findMaster $cell$cell_suffix]
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block $master spare_${tag}_${role}_$n]
            lappend insts $inst
            incr spare_count
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                    lappend pins $iterm
                }
            }
        }
    }
    for {set first 0; set n 1} {$first < [llength $pins]} {incr first $spare_pins_per_tie; incr n} {
        set tie [odb::dbInst_create $block $tie_master spare_${tag}_tie_$n]
        set net [odb::dbNet_create $block spare_${tag}_low_$n]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $spare_pins_per_tie - 1}]] {
            $iterm connect $net
        }
        lappend insts $tie
        lappend tie_nets $net
        incr tie_count
    }
    foreach inst $insts {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            lappend protected_insts $inst
        }
    }
    lappend protected_nets {*}$tie_nets

    # Place half the width in the row at the centre and half in the row above; legalization follows
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set base_row [expr {max(0, min(round(double($cy - [$core yMin]) / $row_height), [$core dy] / $row_height - 2))}]
    set x0 [expr {max([$core xMin], min($cx - $width / 4, [$core xMax] - $width / 2 - 4 * $site_width))}]
    set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site_width * $site_width}]
    set x $x0
    set row $base_row
    set placed 0
    foreach inst $insts {
        if {$row == $base_row && $placed >= $width / 2} {
            set row [expr {$base_row + 1}]
            set x $x0
        }
        $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr placed [[$inst getMaster] getWidth]
    }
}

# Connect the supplies, which global_connect skips on a dont_touch cell, then protect the spares
global_connect
foreach inst $protected_insts {
    $inst setDoNotTouch 1
}
foreach net $protected_nets {
    $net setDoNotTouch 1
}
puts "spares: [llength $clusters] clusters, $spare_count spare cells, $tie_count tie cells"
