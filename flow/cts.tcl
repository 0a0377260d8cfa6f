# Curlew-PIMC clock tree
source flow/common.tcl

read_db $flow_dir/place_shift.odb
read_kit_libs
read_mode_constraints func
set_flow_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells $synth_dont_use]

set block [ord::get_db_block]
set clock_buffers [list BUFx12$cell_suffix BUFx8$cell_suffix]

# Detach the macro clock pins
# The tree builder would put the SRAMs and register files on a macro tree of their own, far ahead of their registers.
progress "detach macro clock pins"
set macro_clock_pins {}
foreach inst [block_instances] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set iterm [sta::sta_to_db_pin $pin]
        lappend macro_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "detached [expr {[llength $macro_clock_pins] / 2}] macro clock pins"

# Record each domain's registers
set domain_sinks {}
foreach {iterm net_name} $macro_clock_pins {
    if {[dict exists $domain_sinks $net_name]} continue
    set sinks {}
    foreach sink [[$block findNet $net_name] getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend sinks $sink
        }
    }
    dict set domain_sinks $net_name $sinks
}

# Split clk_core below the port
# The divider gates and the hclk mux stay on the port net, so the divided trees start one gate delay after clk_core.
# The core registers move behind a pair of inverters that stands in for that gate delay. A buffer there would make
# the tree builder skip the net as already buffered.
progress "clk_core root inverters"
set root_pins [lmap name $divider_gates {string cat $name/CLK}]
lappend root_pins u_clkgen.u_hclk_mux.u_cell/A1
set core_loads {}
foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] {
    if {[get_full_name $pin] ni $root_pins} {
        lappend core_loads [sta::sta_to_db_pin $pin]
    }
}
set gate_box [[$block findInst [lindex $divider_gates 0]] getBBox]
set root_x [$gate_box xMin]
set root_y [$gate_box yMax]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet clk_core]
set middle_net [odb::dbNet_create $block clk_core_root_n]
set core_net [odb::dbNet_create $block clk_core_tree]
$middle_net setSigType CLOCK
$core_net setSigType CLOCK
foreach iterm $core_loads {
    $iterm disconnect
    $iterm connect $core_net
}
set step 0
foreach {name master input output} [list clk_core_root_a INVx4$cell_suffix $port_net $middle_net clk_core_root_b INVx8$cell_suffix $middle_net $core_net] {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$root_x - 1080 - 540 * $step}] $root_y
    $inst setPlacementStatus PLACED
    incr step
}
puts "clk_core_tree drives [llength $core_loads] sinks"
detailed_placement

# Split sink groups off before the trees are built
# In the slim derivative the through-bus stage 2 registers at the east edge stretch clk_core's sink box over the die's
# whole width, and the tree builder put its root in an SRAM channel 40 um east of the logic it feeds (run L2: 293 to
# 321 ps in the west, 349 to 368 ps at the east edge). clk_quarter's sinks lie in both strips, north and south of the
# SRAM row. Each group in clock_splits gets a tree of its own, hung on the port net until the trees exist and then on
# a chain from its domain's root. The product keeps one tree a domain (no splits).
set split_nets {}
set splits {}
if {[llength $clock_splits]} {
    set field_x1 0
    set field_y1 0
    foreach inst [block_instances] {
        if {[string match fakeram_* [[$inst getMaster] getName]]} {
            set field_x1 [expr {max($field_x1, [[$inst getBBox] xMax])}]
            set field_y1 [expr {max($field_y1, [[$inst getBBox] yMax])}]
        }
    }
}
foreach {clock side} $clock_splits {
    progress "$side sinks of $clock"
    set tree_net [$block findNet [expr {$clock eq "clk_core" ? "clk_core_tree" : $clock}]]
    set group_net [odb::dbNet_create $block ${clock}_$side]
    $group_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$tree_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {($side eq "east" && $x <= $field_x1) || ($side eq "north" && $y <= $field_y1)} continue
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        error "clock split: no $clock sink $side of the SRAM field"
    }
    set drive [odb::dbInst_create $block [$db findMaster BUFx12$cell_suffix] ${clock}_${side}_drive]
    [$drive findITerm A] connect $port_net
    [$drive findITerm Y] connect $group_net
    $drive setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $drive setPlacementStatus PLACED
    lappend split_nets ${clock}_$side
    lappend splits $clock $side $drive $group_net
    puts "${clock}_$side drives $count sinks $side of the SRAM field"
}
if {[llength $splits]} {
    detailed_placement
}

# Build the trees
# Listing the nets keeps the port net free of buffers, and leaves each gated tree to be balanced by its root.
progress "clock_tree_synthesis"
clock_tree_synthesis -clk_nets [concat [list clk_core_tree clk_half clk_quarter hclk_tree] $split_nets] \
    -buf_list $clock_buffers -root_buf BUFx12$cell_suffix -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Move registers off branch nets onto the nearest leaf below
# The tree builder left one clk_half register on a branch buffer, 26 ps ahead of every other register of its clock.
progress "registers on branch nets"
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} continue
        set below [leaf_buffers [[$inst findITerm Y] getNet]]
        if {[llength $below]} {
            lappend leaves {*}$below
        } else {
            lappend leaves $inst
        }
    }
    return $leaves
}
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaves [leaf_buffers $net]
    if {![llength $leaves]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [string match clkbuf_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        if {![string match *_reg [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 1e12
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts "[$inst getName] moved from [$net getName] to [[[$best findITerm Y] getNet] getName]"
        incr moved
    }
}
puts "$moved registers moved off branch nets"

# Hang each split tree on its domain's start
# A split tree hangs on the port net (clk_core) or on its divider gate's output, beside the main tree's own start,
# through one stage there. Hung on the main tree's root buffer instead, the east registers of clk_core came 44 ps
# after the rest (run L3). The chain is sized once the domains are balanced.
set split_chains {}
foreach {clock side drive group_net} $splits {
    if {$clock eq "clk_core"} {
        set source_net $port_net
        set source [$block findInst clk_core_root_a]
    } else {
        set source [$block findInst [lindex $divider_gates [lsearch {clk_half clk_quarter} $clock]]]
        set source_net [[$source findITerm GCLK] getNet]
    }
    set stage [odb::dbInst_create $block [$db findMaster BUFx12$cell_suffix] ${clock}_${side}_chain_0]
    set stage_net [odb::dbNet_create $block ${clock}_${side}_link_0]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $source_net
    [$stage findITerm Y] connect $stage_net
    [$drive findITerm A] disconnect
    [$drive findITerm A] connect $stage_net
    lassign [$source getLocation] source_x source_y
    $stage setLocation [expr {$source_x + 540}] [expr {$source_y + 540}]
    $stage setPlacementStatus PLACED
    lappend split_chains $clock $side $drive $group_net [list $stage] $source_x $source_y
}
if {[llength $split_chains]} {
    detailed_placement
}

# Give the far leaves of a domain a branch of their own
# The tree builder hung the leaf buffers of the through-bus stage 2 registers at the east edge on level-5 buffers
# 108 to 131 um away across the SRAM field, so they came 30 to 44 ps after the domain mean (run S5: 301 to 314 ps at
# SS against a mean of 270, skew 61.7 ps). They move to one buffer at their centroid, fed from the tree root by a
# chain whose length is chosen by the timed arrivals: a stage is added while the far registers are early. The
# domains in far_leaf_clocks get this step (clk_core in the product; every divided clock too in the slim derivative,
# whose SRAM row splits clk_half and clk_quarter).
set far_leaf_um 80
set far_stage_limit 4
foreach clock $far_leaf_clocks {
    progress "far leaves of $clock"
    set tree_name [expr {$clock eq "clk_core" ? "clk_core_tree" : $clock}]
    set tree_net [$block findNet $tree_name]
    set root_buffer [$block findInst clkbuf_0_$tree_name]
    if {$tree_net eq "NULL" || $root_buffer eq "NULL"} {
        error "far leaves: no tree net or root buffer for $clock"
    }
    set root_out [[$root_buffer findITerm Y] getNet]
    set far_leaves {}
    set old_parents {}
    foreach leaf [leaf_buffers $tree_net] {
        set parent [[[$leaf findITerm A] getNet] getFirstOutput]
        lassign [$leaf getLocation] x y
        lassign [[$parent getInst] getLocation] parent_x parent_y
        set distance [expr {double(abs($x - $parent_x) + abs($y - $parent_y)) / $dbu}]
        if {$distance > $far_leaf_um} {
            lappend far_leaves $leaf
            if {[$parent getInst] ni $old_parents} {
                lappend old_parents [$parent getInst]
            }
            puts [format "%s %.1f um from %s" [$leaf getName] $distance [[$parent getInst] getName]]
        }
    }
    if {![llength $far_leaves]} continue
    set sum_x 0
    set sum_y 0
    foreach leaf $far_leaves {
        lassign [$leaf getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $far_leaves]}]
    set centre_y [expr {$sum_y / [llength $far_leaves]}]
    lassign [$root_buffer getLocation] root_buffer_x root_buffer_y
    set far_net [odb::dbNet_create $block ${clock}_far]
    $far_net setSigType CLOCK
    set far_driver [odb::dbInst_create $block [$db findMaster BUFx12$cell_suffix] ${clock}_far_drive]
    [$far_driver findITerm Y] connect $far_net
    $far_driver setLocation $centre_x $centre_y
    $far_driver setPlacementStatus PLACED
    foreach leaf $far_leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $far_net
    }
    # Remove the buffers left without a load
    foreach parent $old_parents {
        set parent_net [[$parent findITerm Y] getNet]
        if {[llength [$parent_net getITerms]] == 1} {
            puts "removed [$parent getName], which drove only far leaves"
            odb::dbInst_destroy $parent
            odb::dbNet_destroy $parent_net
        }
    }
    # Chain from the root buffer: stage 0 beside it, each added stage beside the one before
    set chain_in $root_out
    set stages 0
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    while 1 {
        set stage [odb::dbInst_create $block [$db findMaster BUFx12$cell_suffix] ${clock}_far_chain_$stages]
        set stage_net [odb::dbNet_create $block ${clock}_far_link_$stages]
        $stage_net setSigType CLOCK
        [$stage findITerm A] connect $chain_in
        [$stage findITerm Y] connect $stage_net
        $stage setLocation [expr {$root_buffer_x + 1080 * ($stages + 1)}] $root_buffer_y
        $stage setPlacementStatus PLACED
        [$far_driver findITerm A] disconnect
        [$far_driver findITerm A] connect $stage_net
        set chain_in $stage_net
        incr stages
        detailed_placement
        estimate_parasitics -placement
        # Mean arrival at the slow corner of the far registers and of the rest of the domain
        set far_nets [lmap leaf $far_leaves {[[$leaf findITerm Y] getNet] getName}]
        set far_times {}
        set other_times {}
        dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
            set time [sta::time_sta_ui [dict get $by_corner $slow_corner]]
            if {[[[sta::sta_to_db_pin $pin] getNet] getName] in $far_nets} {
                lappend far_times $time
            } else {
                lappend other_times $time
            }
        }
        set far_mean [expr {[tcl::mathop::+ {*}$far_times] / [llength $far_times]}]
        set other_mean [expr {[tcl::mathop::+ {*}$other_times] / [llength $other_times]}]
        puts [format "%s far chain of %d: %d far registers %.1f ps, %d others %.1f ps (%.1f to %.1f)" $clock $stages \
                  [llength $far_times] $far_mean [llength $other_times] $other_mean \
                  [tcl::mathfunc::min {*}$other_times] [tcl::mathfunc::max {*}$other_times]]
        if {$far_mean > $other_mean - 10.0 || $stages >= $far_stage_limit} break
    }
}

# Give each macro its own leaf buffer
# A macro clock pin loads 25 fF, so it gets a buffer beside the macro, fed from the net above the nearest register leaf.
progress "attach macro clock pins"
set macro_pins {}
foreach {iterm net_name} $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm $net_name
}
dict for {macro_name pins} $macro_pins {
    lassign $pins first_pin net_name
    set pin_box [$first_pin getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set best ""
    set best_distance 1e12
    foreach sink [dict get $domain_sinks $net_name] {
        set driver [[$sink getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12$cell_suffix] ${macro_name}_clock_buffer]
    set leaf [odb::dbNet_create $block ${macro_name}_clock]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {$pin_x - 3 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    foreach {iterm net_name} $pins {
        $iterm connect $leaf
    }
    puts "$macro_name on [$parent getName], beside [$best getName]"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Drive the divided roots
# Each divider gate (ICGx2) drove 100 to 130 um of wire to its root buffer at 100 to 150 ps of slew, and that net's
# routed delay differed from the placement estimate by up to 38 ps (clk_half, release 1.0), so domains balanced on
# estimates came 43 ps apart after routing. A BUFx12 beside each gate now drives the wire.
progress "divided root drivers"
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc insert_root_stage {input_net load_iterm master name x y} {
    global block db
    set stage [odb::dbInst_create $block [$db findMaster $master] $name]
    set stage_net [odb::dbNet_create $block ${name}_out]
    $stage_net setSigType CLOCK
    $load_iterm disconnect
    [$stage findITerm A] connect $input_net
    [$stage findITerm Y] connect $stage_net
    $load_iterm connect $stage_net
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    return $stage
}
set root_stages [dict create]
foreach gate_name $divider_gates clock {clk_half clk_quarter} {
    set gate [$block findInst $gate_name]
    set root_load [[$block findInst clkbuf_0_$clock] findITerm A]
    lassign [$gate getLocation] gate_x gate_y
    set drive [insert_root_stage [[$gate findITerm GCLK] getNet] $root_load BUFx12$cell_suffix ${clock}_drive \
                   [expr {$gate_x + 540}] [expr {$gate_y + 270 * 4}]]
    dict set root_stages $clock [list [[$drive findITerm A] getNet] [$drive findITerm A] $gate_x [expr {$gate_y + 270 * 8}]]
}
dict set root_stages clk_core [list [[[$block findInst clk_core_root_b] findITerm Y] getNet] \
    [[$block findInst clkbuf_0_clk_core_tree] findITerm A] {*}[[$block findInst clkbuf_0_clk_core_tree] getLocation]]
detailed_placement
estimate_parasitics -placement

# Balance the domain means
# The crossing pairs between clk_core, clk_half and clk_quarter want equal mean arrivals. Each early domain gets a
# buffer ahead of its root at a time, beside the gate or the clk_core root, until it is within half a stage of the
# latest one.
progress "domain balance"
set balance_limit 8
for {set round 0} {$round < $balance_limit} {incr round} {
    set means [dict create]
    foreach clock {clk_core clk_half clk_quarter} {
        dict set means $clock [mean_clock_arrival $clock $slow_corner]
    }
    if {!$balance_fixed_target || $round == 0} {
        set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts [format "balance round %d: clk_core %.1f, clk_half %.1f, clk_quarter %.1f ps" $round \
              [dict get $means clk_core] [dict get $means clk_half] [dict get $means clk_quarter]]
    set added 0
    dict for {clock mean} $means {
        if {$mean > $latest - $balance_tolerance_ps} continue
        lassign [dict get $root_stages $clock] input_net load_iterm x y
        set stage [insert_root_stage $input_net $load_iterm BUFx8$cell_suffix ${clock}_balance_$round $x $y]
        dict set root_stages $clock [list [[$stage findITerm Y] getNet] $load_iterm $x [expr {$y + 270 * 2}]]
        incr added
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
if {$round == $balance_limit} {
    error "domain balance: not within half a stage after $balance_limit rounds"
}

# Size the chains of the split trees
# A chain has at least one stage per split_link_um of the Manhattan distance from its start to the group's driver, and
# stages are added while its group comes more than 10 ps before the rest of its domain. The stages are spread evenly
# from the start towards the driver, so that no stage drives more than its share of the distance. A link's own wire
# delay grows with the square of its length, and on a long link the placement estimate falls well short of the
# extracted delay; on links of at most 80 um it stays near 10 ps and the estimate holds.
set split_link_um 80.0
proc add_chain_stage {clock side drive stages} {
    global block db cell_suffix
    set last [lindex $stages end]
    set stage [odb::dbInst_create $block [$db findMaster BUFx12$cell_suffix] ${clock}_${side}_chain_[llength $stages]]
    set stage_net [odb::dbNet_create $block ${clock}_${side}_link_[llength $stages]]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect [[$last findITerm Y] getNet]
    [$stage findITerm Y] connect $stage_net
    [$drive findITerm A] disconnect
    [$drive findITerm A] connect $stage_net
    return [concat $stages [list $stage]]
}
proc spread_chain {stages source_x source_y group_x group_y} {
    set count [llength $stages]
    set step 0
    foreach link $stages {
        $link setPlacementStatus PLACED
        $link setLocation [expr {$source_x + 540 + ($group_x - $source_x) * $step / $count}] \
            [expr {$source_y + 540 + ($group_y - $source_y) * $step / $count}]
        incr step
    }
    detailed_placement
}
foreach {clock side drive group_net stages source_x source_y} $split_chains {
    progress "$side branch of $clock"
    lassign [$drive getLocation] group_x group_y
    set group_nets [concat [list ${clock}_$side] [lmap leaf [leaf_buffers $group_net] {[[$leaf findITerm Y] getNet] getName}]]
    set link_um [expr {double(abs($group_x - $source_x) + abs($group_y - $source_y)) / $dbu}]
    set least [expr {max(1, int(ceil($link_um / $split_link_um)))}]
    if {$least > 8} {
        error "$side branch of $clock: [format %.1f $link_um] um from its start needs $least stages, more than 8"
    }
    while {[llength $stages] < $least} {
        set stages [add_chain_stage $clock $side $drive $stages]
    }
    spread_chain $stages $source_x $source_y $group_x $group_y
    puts [format "%s %s chain: %.1f um from the start to the branch's driver, at least %d stages" $clock $side \
              $link_um $least]
    while 1 {
        estimate_parasitics -placement
        set group_times {}
        set other_times {}
        dict for {pin by_corner} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
            set time [sta::time_sta_ui [dict get $by_corner $slow_corner]]
            if {[[[sta::sta_to_db_pin $pin] getNet] getName] in $group_nets} {
                lappend group_times $time
            } else {
                lappend other_times $time
            }
        }
        set group_mean [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}]
        set other_mean [expr {[tcl::mathop::+ {*}$other_times] / [llength $other_times]}]
        puts [format "%s %s chain of %d: %d registers %.1f ps, %d others %.1f ps (%.1f to %.1f)" $clock $side \
                  [llength $stages] [llength $group_times] $group_mean [llength $other_times] $other_mean \
                  [tcl::mathfunc::min {*}$other_times] [tcl::mathfunc::max {*}$other_times]]
        if {$group_mean > $other_mean - 10.0} break
        if {[llength $stages] >= 8} {
            error "$side branch of $clock: still [format %.1f [expr {$other_mean - $group_mean}]] ps early after 8 stages"
        }
        set stages [add_chain_stage $clock $side $drive $stages]
        spread_chain $stages $source_x $source_y $group_x $group_y
    }
}

# Legalize the tree
progress "detailed placement after the tree"
detailed_placement
estimate_parasitics -placement
report_clock_skew -scenes $slow_corner

# Read the constraints again
# The port budgets count from the mean register arrival, which exists only once the tree is built.
progress "constraints with the built tree"
read_mode_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, with SLVT allowed
progress "repair_timing setup"
repair_design
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $synth_dont_use]
repair_timing -setup -verbose

legalize_stage

# Report timing per clock, setup at the slow corner and hold at the fast one
progress "timing reports"
estimate_parasitics -placement
report_stage_timing cts
report_clock_skew -scenes $slow_corner > $report_dir/cts_skew.txt

# Count cells and the SLVT share
report_stage_cells cts

finish_stage cts
