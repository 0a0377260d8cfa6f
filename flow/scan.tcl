# Curlew-PIMC scan insertion
source flow/common.tcl

read_db $flow_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Swap every flop for its scan twin
# odb swaps only masters with the same pins, so each flop is rebuilt under its own name.
# SDFHx* has QN only, like the DFFHQN it replaces, so the functional pins keep their nets.
proc rebuild {inst master} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    if {$placed} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    return $twin
}

set twins [dict create {*}$scan_twin]
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set base [string map [list $cell_suffix ""] $master]
    if {[string match DFFLQN* $base]} {
        error "scan: [$inst getName] is a falling-edge flop, which the chain order does not handle"
    }
    if {![dict exists $twins $base]} continue
    lappend scan_flops [rebuild $inst [$db findMaster [dict get $twins $base]$cell_suffix]]
}
puts "scan: swapped [llength $scan_flops] flops"

# Drive every shift enable from scan_en
set enable_net [net_of_port scan_en]
foreach inst $scan_flops {
    attach $inst SE $enable_net
}

# Spread the cells to learn the flop positions
global_placement -density $place_density -overflow 0.3

read_kit_libs
read_mode_constraints func

# Sort the flops into their clock domains
# all_registers also lists the divided trees under clk_core, their master, so a generated clock wins.
set domain_of [dict create]
foreach clock $scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne "clk_core"} {
            error "scan: $name is clocked by [dict get $domain_of $name] and $clock"
        }
        dict set domain_of $name $clock
    }
}

# Keep each synchronizer's first stage just ahead of its second, so no chain ends on a first stage
proc next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return NULL
        }
        set load [lindex $loads 0]
        set cell [$load getInst]
        if {[[$cell getMaster] getName] eq [[$inst getMaster] getName] || [string match SDF* [[$cell getMaster] getName]]} {
            return [expr {[[$load getMTerm] getName] eq "D" ? $cell : "NULL"}]
        }
        set outputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        set net [expr {[llength $outputs] == 1 ? [[lindex $outputs 0] getNet] : "NULL"}]
    }
    return NULL
}

set units [dict create]
set paired [dict create]
foreach inst $scan_flops {
    set name [$inst getName]
    if {![string match $sync_first_stage $name]} continue
    set second [next_flop $inst]
    if {$second eq "NULL"} {
        error "scan: synchronizer stage $name does not feed one flop"
    }
    dict set paired [$second getName] 1
    dict lappend units [dict get $domain_of $name] [list $inst $second]
}
set unclocked 0
foreach inst $scan_flops {
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
        puts "scan: $name has no functional clock"
        incr unclocked
        continue
    }
    if {[string match $sync_first_stage $name] || [dict exists $paired $name]} continue
    dict lappend units [dict get $domain_of $name] [list $inst]
}
if {$unclocked} {
    error "scan: $unclocked flops have no functional clock"
}

# Share the chains among the domains by flop count, at least one each
set counts [dict create]
set total 0
foreach clock $scan_domains {
    set count 0
    foreach unit [dict get $units $clock] {
        incr count [llength $unit]
    }
    dict set counts $clock $count
    incr total $count
}
set chains_of [dict create]
set given 0
foreach clock $scan_domains {
    set share [expr {max(1, int(floor(double($scan_chain_count) * [dict get $counts $clock] / $total)))}]
    dict set chains_of $clock $share
    incr given $share
}
while {$given < $scan_chain_count} {
    set best ""
    set best_load 0.0
    foreach clock $scan_domains {
        set load [expr {double([dict get $counts $clock]) / [dict get $chains_of $clock]}]
        if {$load > $best_load} {
            set best $clock
            set best_load $load
        }
    }
    dict incr chains_of $best
    incr given
}
while {$given > $scan_chain_count} {
    set best ""
    set best_load 1e12
    foreach clock $scan_domains {
        if {[dict get $chains_of $clock] < 2} continue
        set load [expr {double([dict get $counts $clock]) / ([dict get $chains_of $clock] - 1)}]
        if {$load < $best_load} {
            set best $clock
            set best_load $load
        }
    }
    dict incr chains_of $best -1
    incr given -1
}

# Order each domain's units along a serpentine of horizontal bands, then cut it into chains
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]
proc unit_key {unit band} {
    set box [[lindex $unit 0] getBBox]
    set row [expr {[$box yMin] / $band}]
    set x [$box xMin]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

set chains {}
foreach clock $scan_domains {
    set keyed {}
    foreach unit [dict get $units $clock] {
        lappend keyed [list {*}[unit_key $unit $band] $unit]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set count [dict get $chains_of $clock]
    set flops [dict get $counts $clock]
    set chain {}
    set length 0
    set made 0
    foreach unit $ordered {
        lappend chain {*}$unit
        incr length [llength $unit]
        if {$made < $count - 1 && $length >= ($made + 1) * double($flops) / $count} {
            lappend chains [list $clock $chain]
            set chain {}
            incr made
        }
    }
    lappend chains [list $clock $chain]
}

# Stitch the chains, each scan_out gated by test_mode
set test_net [net_of_port test_mode]
set gate_master [$db findMaster $scan_gate]
set handle [open $report_dir/scan_chains.txt w]
puts $handle "# chain domain length first last"
set index 0
foreach item $chains {
    lassign $item clock chain
    set previous [net_of_port "scan_in\[$index\]"]
    foreach inst $chain {
        attach $inst SI $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_net [net_of_port "scan_out\[$index\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $driver
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    attach $gate A $previous
    attach $gate B $test_net
    attach $gate Y $out_net
    set box [[lindex $chain end] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED

    puts $handle "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts [format "scan: chain %2d %-12s %5d flops" $index $clock [llength $chain]]
    incr index
}
close $handle

# Remove tie cells that the old scan_out drivers leave idle
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
    }
    if {!$loads} {
        odb::dbInst_destroy $inst
    }
}

global_connect
check_supplies
finish_stage scan
