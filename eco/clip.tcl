# Curlew-PIMC clip flag on spare cells
# Runs in the patched copy of the project, whose build/base holds the release 1.2 layout and whose build/flow
# receives the changed one.
source flow/common.tcl
source flow/eco.tcl
source eco/common.tcl

# Run on six threads, since make signoff runs the base sign-off on eight beside this stage
set_thread_count 6

set base_dir build/base
file mkdir $report_dir
set logic_only [expr {[info exists ::env(CLIP_LOGIC_ONLY)] && $::env(CLIP_LOGIC_ONLY)}]

open_session $base_dir/final.odb func $base_dir/final.spef
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
report_stage_timing clip_start

# Instance names keep the escaped brackets of the netlist
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "clip: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "clip: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Centre of a net's pins
proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc mean_point {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Follow a net back through buffers and inverters to the register or gate that makes it
# Returns the instance and the count of inversions on the way, the register's QN included, so a true register
# output has an even count.
proc trace_root {net} {
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list NULL $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^INV} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
                incr inversions
            }
            return [list $inst $inversions]
        }
        set net [pin_net $inst A]
    }
}

# Registers in the combinational fan-in of a net
proc fanin_registers {net {depth 12}} {
    set found {}
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || $depth == 0} {
        return [list [string map {\\ ""} [$inst getName]]]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lappend found {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
    }
    return [lsort -unique $found]
}

# Find the nets that the change joins
progress "query"

# Each lane's clip decisions drive the output multiplexers of its fifteen low bits: the net that forces a one
# (positive overflow) and the net whose low level forces a zero (negative overflow, inverted). Both feed at least
# ten of the fifteen multiplexers, which no other net does.
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
    set uses [dict create]
    for {set bit 0} {$bit < 15} {incr bit} {
        set register [find_inst "u_rx.rx_out_data\[[expr {16 * $lane + $bit}]\]_reg"]
        set mux [[driver_of [pin_net $register D]] getInst]
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict incr uses [[$iterm getNet] getName]
            }
        }
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $uses]
    lassign $ranked first first_count second second_count - third_count
    if {$first_count < 10 || $second_count < 10 || ($third_count ne "" && $third_count >= 10)} {
        error "clip: lane $lane has no pair of decision nets ($ranked)"
    }
    # Tell them apart at bit 0: in AO21 pin B forces a one, in OA21 pin B forces a zero
    set mux [[driver_of [pin_net [find_inst "u_rx.rx_out_data\[[expr {16 * $lane}]\]_reg"] D]] getInst]
    set mux_master [[$mux getMaster] getName]
    set on_b [[pin_net $mux B] getName]
    if {$on_b ni [list $first $second]} {
        error "clip: lane $lane bit 0 multiplexer $mux_master has neither decision on B"
    }
    set other [expr {$on_b eq $first ? $second : $first}]
    if {[regexp {^AO21x} $mux_master]} {
        set positive $on_b
        set negative_low $other
    } elseif {[regexp {^OA21x} $mux_master]} {
        set positive $other
        set negative_low $on_b
    } else {
        error "clip: lane $lane bit 0 multiplexer is $mux_master"
    }
    foreach name [list $positive $negative_low] {
        set registers [fanin_registers [$block findNet $name]]
        if {[llength [lsearch -all -inline -not -regexp $registers {^u_rx\.(received|estimate_held)\[}]]} {
            error "clip: lane $lane decision $name reaches $registers"
        }
    }
    puts "clip: lane $lane positive overflow $positive, negative overflow (low) $negative_low"
    lappend lanes [list [$block findNet $positive] [$block findNet $negative_low]]
}

# The beat being registered at the subtractor is valid: received_valid, taken inverted from its QN
set valid_register [find_inst u_rx.received_valid_reg]
set not_valid [pin_net $valid_register QN]
puts "clip: received_valid inverted on [$not_valid getName]"

# The response register of bit 4 and its data input
set response [find_inst "u_cfg_cdc.response\[4\]_reg"]
set response_data [pin_net $response D]
puts "clip: response bit 4 data on [$response_data getName]"

# The STATUS select: the terms that gate status bit 0 (ALIGNED) into the response of bit 0
# Walk back from that register to the pin where aligned_quarter enters, then forward again and collect the other
# inputs of each product term on the way, up to the first OR.
set product_terms {
    {^AO21x} {{A1 A2} {B}}
    {^AO32x} {{A1 A2 A3} {B1 B2}}
    {^AO22x} {{A1 A2} {B1 B2}}
    {^AO221x} {{A1 A2} {B1 B2} {C}}
    {^AO222x} {{A1 A2} {B1 B2} {C1 C2}}
    {^AND[2-5]x} {{A B C D E}}
}
proc path_to {net target depth} {
    if {[$net getName] eq $target} {
        return [list {}]
    }
    if {$depth == 0} {
        return {}
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        return {}
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set found [path_to [$iterm getNet] $target [expr {$depth - 1}]]
        if {[llength $found]} {
            return [list [concat [lindex $found 0] [list [list $inst [[$iterm getMTerm] getName]]]]]
        }
    }
    return {}
}
set path [lindex [path_to [pin_net [find_inst "u_cfg_cdc.response\[0\]_reg"] D] aligned_quarter 6] 0]
if {![llength $path]} {
    error "clip: aligned_quarter does not reach the response of bit 0"
}
set select_nets {}
foreach step $path {
    lassign $step inst pin
    set master [[$inst getMaster] getName]
    set term {}
    dict for {pattern terms} $product_terms {
        if {[regexp $pattern $master]} {
            foreach candidate $terms {
                if {$pin in $candidate} {
                    set term $candidate
                }
            }
        }
    }
    if {[llength $term] < 2} break
    foreach other $term {
        if {$other eq $pin || [$inst findITerm $other] eq "NULL"} continue
        lappend select_nets [pin_net $inst $other]
    }
}
foreach net $select_nets {
    set registers [fanin_registers $net]
    if {![llength $registers] || [llength [lsearch -all -inline -not -glob $registers {u_cfg_cdc.held_index\[*\]_reg}]]} {
        error "clip: select term [$net getName] reaches $registers"
    }
}
if {[llength $select_nets] != 3} {
    error "clip: the STATUS select has [llength $select_nets] terms ([lmap net $select_nets {$net getName}]), three expected"
}
puts "clip: STATUS select terms [lmap net $select_nets {$net getName}]"

# The load enable of the response register: request seen, not acknowledged, not a write
set load_enable ""
set write_root [find_inst u_cfg_cdc.held_write_reg]
foreach inst [$block getInsts] {
    if {![regexp {^AND3x} [[$inst getMaster] getName]]} continue
    set kinds {}
    foreach pin {A B C} {
        set root [lindex [trace_root [pin_net $inst $pin]] 0]
        lappend kinds [expr {$root eq "NULL" ? "" : [regsub {^u_cfg_cdc\.} [$root getName] ""]}]
    }
    if {[lsort $kinds] eq [lsort {held_write_reg acknowledge_reg u_request_sync.q_reg}]} {
        set load_enable [pin_net $inst Y]
    }
}
if {$load_enable eq ""} {
    error "clip: no load enable of the response register"
}
puts "clip: response load enable [$load_enable getName]"

# Pick the net of a tree from one register nearest a point, with the given parity of inversions
proc nearest_tree_net {root_name parity point} {
    set best ""
    set best_distance 1e18
    set root [find_inst $root_name]
    set queue [list [pin_net $root QN]]
    set seen [dict create]
    set level [dict create [[lindex $queue 0] getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set inversions [dict get $level [$net getName]]
        if {$inversions % 2 == $parity} {
            lassign [net_centre $net] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(INV|BUF|HB)} $master]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            dict set level [$out getName] [expr {$inversions + [regexp {^INV} $master]}]
            lappend queue $out
        }
    }
    return $best
}

# The clear: rst_quarter or the RUN = 0 write, as the OR of rst_quarter and the net flush
proc clear_nets {} {
    set found {}
    set flush [[ord::get_db_block] findNet flush]
    if {$flush eq "NULL"} {
        error "clip: no net flush"
    }
    foreach iterm [$flush getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^OR2x} [[$inst getMaster] getName]]} continue
        foreach pin {A B} {
            lassign [trace_root [pin_net $inst $pin]] root inversions
            if {$root ne "NULL" && [$root getName] eq "u_rstgen.rst_quarter_reg" && $inversions % 2 == 0} {
                lappend found [pin_net $inst Y]
            }
        }
    }
    return $found
}

# Find the nearest cluster whose given spares are free
set taken [dict create]
proc nearest_cluster {point roles} {
    global taken
    set best ""
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_tie_1$} [$inst getName] -> tag]} continue
        set free 1
        foreach role $roles {
            set cell [[ord::get_db_block] findInst spare_${tag}_$role]
            if {$cell eq "NULL" || ![spare_free $cell] || [dict exists $taken spare_${tag}_$role]} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $tag
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clip: no cluster with $roles free"
    }
    foreach role $roles {
        dict set taken spare_${best}_$role 1
    }
    puts [format "clip: cluster %s for %s, %.1f um from (%.1f, %.1f)" $best [join $roles ,] $best_distance {*}$point]
    return $best
}

# Choose the clusters
# Lanes 0 and 1 with the valid beat take one cluster and lanes 2 and 3 another, each beside its decisions. The
# read side, the flag and the join take the cluster nearest the response register and the select; the long
# join to it gets an inverter at its start and a buffer half way.
set north_roles {nor_1 nand_1 inv2_1 nor_2}
set lanes_low [nearest_cluster [mean_point [lmap net [concat {*}[lrange $lanes 0 1]] {net_centre $net}]] [concat $north_roles aoi21_1 inv4_1]]
set lanes_high [nearest_cluster [mean_point [lmap net [concat {*}[lrange $lanes 2 3]] {net_centre $net}]] $north_roles]
set read_point [mean_point [concat [list [centre $response]] [lmap net [concat $select_nets [list $load_enable]] {net_centre $net}]]]
set south [nearest_cluster $read_point {nand_1 nand_2 nor_1 nor_2 inv2_1 inv2_2 inv4_1 oai21_1 aoi21_1 aoi22_1 flop_1}]
set north_point [centre [find_inst spare_${lanes_low}_inv4_1]]
set south_point [centre [find_inst spare_${south}_oai21_1]]
set middle [nearest_cluster [mean_point [list $north_point $south_point]] buf4_1]

set clear_candidates [clear_nets]
if {![llength $clear_candidates]} {
    error "clip: no OR of rst_quarter and flush"
}
set clear ""
set clear_distance 1e18
foreach net $clear_candidates {
    lassign [net_centre $net] x y
    set distance [expr {abs($x - [lindex $south_point 0]) + abs($y - [lindex $south_point 1])}]
    if {$distance < $clear_distance} {
        set clear $net
        set clear_distance $distance
    }
}
set not_reset [nearest_tree_net u_rstgen.rst_quarter_reg 1 $south_point]
puts "clip: clear on [$clear getName], not rst_quarter on [$not_reset getName]"

# Put the flop into a clk_quarter scan chain between two neighbouring chain flops
# The pair is a direct hop (QN to SI on one net) of two clk_quarter flops, nearest the spare flop.
set flop [find_inst spare_${south}_flop_1]
set flop_point [centre $flop]
set best ""
set best_distance 1e18
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [[$flop getMaster] getName] || [string match spare_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || ![string match *_clk_quarter [$clock_net getName]]} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $flop_point 0]) + abs($y - [lindex $flop_point 1])}]
    if {$distance > 30.0} continue
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} continue
    foreach iterm [$out getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        set next [$iterm getInst]
        set next_clock [[$next findITerm CLK] getNet]
        if {$next_clock eq "NULL" || ![string match *_clk_quarter [$next_clock getName]]} continue
        lassign [centre $next] nx ny
        set total [expr {$distance + abs($nx - [lindex $flop_point 0]) + abs($ny - [lindex $flop_point 1])}]
        if {$total < $best_distance} {
            set best [list $inst $next]
            set best_distance $total
        }
    }
}
if {$best eq ""} {
    error "clip: no clk_quarter chain hop within 30 um of [$flop getName]"
}
lassign $best chain_before chain_after
puts [format "clip: scan chain hop %s -> %s, %.1f um round the flop" [$chain_before getName] [$chain_after getName] $best_distance]

# Clock the flop from the nearest clk_quarter leaf and take the scan enable of the next chain flop
set leaf ""
set leaf_distance 1e18
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_quarter [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - [lindex $flop_point 0]) + abs($y - [lindex $flop_point 1])}]
        if {$distance < $leaf_distance} {
            set leaf $net
            set leaf_distance $distance
        }
    }
}
set scan_enable [pin_net $chain_after SE]
puts [format "clip: clock leaf %s (sink %.1f um away), scan enable %s" [$leaf getName] $leaf_distance [$scan_enable getName]]

# Connect the spares
progress "connect"
if {!$logic_only} {
    global_route -start_incremental
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "clip: net $name exists"
    }
    return $net
}
proc spare {tag role} {
    return [find_inst spare_${tag}_$role]
}

# No clip in a pair of lanes: no positive overflow and no negative overflow
# Returns the net that is high when neither lane clipped.
proc lane_pair {tag lanes suffix} {
    lassign [lindex $lanes 0] positive_a negative_low_a
    lassign [lindex $lanes 1] positive_b negative_low_b
    set positive_none [new_net clip_positive_none_$suffix]
    set negative_any [new_net clip_negative_any_$suffix]
    set positive_any [new_net clip_positive_any_$suffix]
    set none [new_net clip_none_$suffix]
    connect_pins [spare $tag nor_1] A $positive_a B $positive_b Y $positive_none
    connect_pins [spare $tag nand_1] A $negative_low_a B $negative_low_b Y $negative_any
    connect_pins [spare $tag inv2_1] A $positive_none Y $positive_any
    connect_pins [spare $tag nor_2] A $positive_any B $negative_any Y $none
    return $none
}
set none_low [lane_pair $lanes_low [lrange $lanes 0 1] 01]
set none_high [lane_pair $lanes_high [lrange $lanes 2 3] 23]

# A valid beat that clipped, inverted at the start of the long join and buffered half way
set clip_event [new_net clip_event]
set clip_event_low_north [new_net clip_event_low_north]
set clip_event_low [new_net clip_event_low]
connect_pins [spare $lanes_low aoi21_1] A1 $none_low A2 $none_high B $not_valid Y $clip_event
connect_pins [spare $lanes_low inv4_1] A $clip_event Y $clip_event_low_north
connect_pins [spare $middle buf4_1] A $clip_event_low_north Y $clip_event_low

# STATUS read taken: select and load enable
lassign $select_nets select_a select_b select_c
set select_low_ab [new_net clip_select_low_ab]
set select_low_c [new_net clip_select_low_c]
set status_read [new_net clip_status_read]
set status_read_low [new_net clip_status_read_low]
connect_pins [spare $south nand_1] A $select_a B $select_b Y $select_low_ab
connect_pins [spare $south nand_2] A $select_c B $load_enable Y $select_low_c
connect_pins [spare $south nor_1] A $select_low_ab B $select_low_c Y $status_read
connect_pins [spare $south inv2_1] A $status_read Y $status_read_low

# The flag: cleared by the clear, set by a clip, else cleared by a STATUS read that finds it set
set flag_low [new_net clip_flag_low]
set flag_read [new_net clip_flag_read]
set flag_kept [new_net clip_flag_kept]
set flag_kept_low [new_net clip_flag_kept_low]
set flag_next [new_net clip_flag_next]
connect_pins [spare $south nor_2] A $status_read_low B $flag_low Y $flag_read
connect_pins [spare $south oai21_1] A1 $flag_low A2 $flag_read B $clip_event_low Y $flag_kept
connect_pins [spare $south inv2_2] A $flag_kept Y $flag_kept_low
connect_pins [spare $south aoi22_1] A1 $flag_kept_low A2 $flag_kept_low B1 $clear B2 $clear Y $flag_next

# The register, in the chain between its neighbours
connect_pins $flop D $flag_next CLK $leaf SE $scan_enable SI [pin_net $chain_before QN] QN $flag_low
move_pin $chain_after SI $flag_low

# Join the response of bit 4: D or (flag and select and load enable and not reset)
set response_low [new_net clip_response_low]
set response_next [new_net clip_response_next]
connect_pins [spare $south aoi21_1] A1 $flag_read A2 $not_reset B $response_data Y $response_low
connect_pins [spare $south inv4_1] A $response_low Y $response_next
move_pin $response D $response_next

# Record what was used and joined
set handle [open $report_dir/clip_spares.txt w]
foreach name [lsort -unique $moved] {
    if {![string match spare_* $name]} continue
    set inst [find_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
    puts $handle [format "%-22s %-22s %7.2f %7.2f %s" $name [[$inst getMaster] getName] {*}[centre $inst] [join $pins " "]]
}
close $handle
set handle [open $report_dir/clip_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "clip: [llength [lsort -unique [lsearch -all -inline $moved spare_*]]] spare cells used, [dict size $touched] nets touched"

if {$logic_only} {
    write_db $flow_dir/logic.odb
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/logic.v
    puts "clip: wrote the connected database without routing"
    exit
}

# Route the touched nets again
reroute_nets $touched clip
global_connect
check_placement -verbose
check_supplies

# Write the changed database and its views
progress "views"
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $flow_dir/final.v
write_sdc -no_timestamp $flow_dir/final.sdc
report_stage_cells clip
finish_stage final
extract_to_spef $flow_dir/final.spef
report_stage_timing clip "nets_routed_again [dict size $touched]"
