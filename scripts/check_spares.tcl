# Curlew-PIMC spare cells
source flow/config.tcl
source scripts/checks.tcl

set database [setting CHECK_DB build/flow/final.odb]
set inventory [setting SPARE_INVENTORY ""]
if {![file exists $database]} {
    puts "FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_spares: $database"

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Sort the cells into spares, their ties and the logic
set spares [dict create]
set ties [dict create]
set logic {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr placed
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(\w+)_(\d+)$} $name -> cluster role]} {
        if {$role eq "tie"} {
            dict lappend ties $cluster $inst
        } else {
            dict lappend spares $cluster $inst
        }
        continue
    }
    lappend logic [centre $inst]
}
set spare_total [tcl::mathop::+ 0 {*}[lmap {cluster insts} $spares {llength $insts}]]

# Check each cluster's mix
set expected [dict create]
foreach {role cell count} $spare_mix {
    dict incr expected $cell$cell_suffix $count
}
set wrong {}
dict for {cluster insts} $spares {
    set found [dict create]
    foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
        lappend wrong $cluster
    }
}
judge [expr {[dict size $spares] > 0 && ![llength $wrong]}] "spare mix" \
    "[expr {[dict size $spares] - [llength $wrong]}] of [dict size $spares] clusters hold [join [lmap {role cell count} $spare_mix {string cat $count " " $cell}] {, }] [lrange $wrong 0 5]"

# Check that no spare input is open, and count the spares taken into use
# A spare is in use once its output drives a net or an input leaves the spare ties (a flop given a clock).
set in_use 0
set unused [dict create]
set open_inputs {}
set rows {}
dict for {cluster insts} $spares {
    foreach inst $insts {
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL"} {
                    set used 1
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend open_inputs "[$inst getName]/[$mterm getName]"
                set net_name open
            } else {
                set net_name [$net getName]
                if {![regexp {^spare_\d+_low_\d+$} $net_name]} {
                    set used 1
                }
            }
            lappend inputs "[$mterm getName]=$net_name"
        }
        incr in_use $used
        if {!$used} {
            dict lappend unused $cluster $inst
        }
        lassign [centre $inst] x y
        lappend rows [list [$inst getName] [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] \
                          [expr {$used ? "in use" : "spare"}] [join $inputs " "]]
    }
}
judge [expr {![llength $open_inputs]}] "spare inputs" \
    "[expr {$spare_total - $in_use}] spares unused and $in_use in use, [llength $open_inputs] open inputs [lrange $open_inputs 0 3]"

# Count the spares left for later changes against the placed cells
set free_total [expr {$spare_total - $in_use}]
set share [expr {100.0 * $free_total / max($placed, 1)}]
judge [expr {$share >= 0.75 && $share <= 1.5}] "spare count" \
    [format "%d spare cells in %d clusters, %d in use, %d free, %.2f %% of %d placed cells, with %d tie cells" \
        $spare_total [dict size $spares] $in_use $free_total $share $placed [tcl::mathop::+ 0 {*}[lmap {cluster insts} $ties {llength $insts}]]]

# Measure the largest distance from a logic cell to the nearest cluster with free spares
set centres {}
dict for {cluster insts} $unused {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $cluster]
}
set worst 0.0
set worst_at ""
foreach cell $logic {
    lassign $cell x y
    set nearest 1e18
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_at [format "(%.1f, %.1f)" [um $x] [um $y]]
    }
}
if {[llength $centres]} {
    judge [expr {[um $worst] <= $spare_reach_um}] "spare reach" \
        [format "%d logic cells, farthest %.1f um from a cluster at %s (limit %.0f um)" [llength $logic] [um $worst] $worst_at $spare_reach_um]
} else {
    judge 0 "spare reach" "no cluster"
}

# Write the inventory
if {$inventory ne ""} {
    file mkdir [file dirname $inventory]
    set handle [open $inventory w]
    puts $handle "# Spare cells of curlew_pimc, generated by scripts/check_spares.tcl from the final database"
    puts $handle "name,cell,x_um,y_um,state,inputs"
    foreach row [lsort -index 0 $rows] {
        puts $handle [join $row ,]
    }
    dict for {cluster insts} $ties {
        foreach inst $insts {
            lassign [centre $inst] x y
            set net [[$inst findITerm L] getNet]
            puts $handle [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] tie "L=[$net getName]"] ,]
        }
    }
    close $handle
    puts "check_spares: wrote $inventory"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
