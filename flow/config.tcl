# Curlew-PIMC flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# The first flavour gives the flops and the clock buffers.
set vt_flavors {L R SL}
set base_vt L
set cell_suffix _ASAP7_75t_$base_vt

set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set corners {SS FF}
set slow_corner SS
set fast_corner FF

# Build
set flow_dir build/flow
set report_dir build/flow/reports
set thread_count 8

# Grade
# The layout is closed at the fast grade (clk_core 813.8 ps) and signed off in both. GRADE=standard in the
# environment gives a session the standard grade's clocks (constraints/curlew_pimc_grade_*.sdc).
set default_grade fast

# Cell flavour budgets, checked at every stage
# Release 1.3 leaked 2.0 mW at SS by report_power, and SLVT may add 3.0 mW to it.
set slvt_cap_pct 35
set leakage_budget_mw 5.0

# Flavour swap of the last setup misses on the final layout
set vt_swap_rounds 5
set vt_setup_margin_ps 15.0
set vt_hold_guard_ps 20.0

# Synthesis
set design_top curlew_pimc
set synth_corner SS
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_period_ps 814
set abc_driver BUFx2$cell_suffix
set abc_load_ff 3.898
set tie_high [list TIEHIx1$cell_suffix H]
set tie_low [list TIELOx1$cell_suffix L]
set pass_buffer [list BUFx2$cell_suffix A Y]

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Floorplan
set site asap7sc7p5t
# The released core (3:2 die of 227.772 x 151.740 um with the margin), which release 1.0 sized at 52 % starting
# utilization from its netlist; every later release keeps it.
set core_size {223.452 147.420}
# Floorplan targets that scripts/check_targets.tcl holds the layout to: starting utilization 52 +- 2 %, 3:2 die
# within the area bound, the SRAM field east of the core's centre (an empty field span)
set target_utilization 0.52
set aspect_ratio 1.5
set die_area_max_um2 34563
set field_span_um {}
# The basis windows form a row and the output windows a row north of it; the Rx pins divide 5 um east of the
# field's west edge
set field_rows 2
set rx_split field
set core_margin 2.16
set sram_channel 14.0
set east_strip 14.0
set macro_row_gap 4.32
set macro_halo 2.0
set rf_gap 4.32
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach_um 30
set pin_layer_horizontal M4
set pin_layer_vertical M5
set divider_gates {u_clkgen.u_half_gate.u_cell u_clkgen.u_quarter_gate.u_cell}
set thru_stages {u_thru.stage1 u_thru.stage2}

# Scan twins, for sizing and for the swap
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.224
set m7_pitch 10.8
set m7_offset 2.0
set m6_m7_cut_pitch {0.34 0.08}

# Scan
set scan_chain_count 16
set scan_domains {clk_core clk_half clk_quarter hclk}
set scan_gate AND2x2$cell_suffix
set sync_first_stage {*.stage_reg}

# Placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# Clock tree
# Domains whose far leaves, over 80 um from their parent buffer, get a branch of their own from the tree root
set far_leaf_clocks {clk_core}
# Sink groups that get a tree of their own, as clock and side of the SRAM field (none: one tree a domain)
set clock_splits {}
# A domain's mean arrival is balanced to within this below the latest domain's mean of the first round
# A target taken again every round moved with each 23 ps root stage, so the domains passed one another for eight
# rounds (run H1's first tree).
set balance_tolerance_ps 10.0
set balance_fixed_target 1

# Hold repair cells
# The HB delay cells, which the synthesis list bars with every *xp* cell, cut the tree-stage hold repair of run
# S9 from 2,866 BUFx2 to 1,282 cells at a 10 ps margin.
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Spare cells
# Each cluster holds this mix, with its inputs on TIELO cells of the RVT flavour, which the flow's tie repair
# (LVT) never splits. The grid follows the logic, and any logic cell farther than the placement reach from a
# cluster gets a cluster of its own, which leaves room below the 25 um design target for later cells.
set spare_mix {
    inv2 INVx2 2
    inv4 INVx4 1
    buf2 BUFx2 1
    buf4 BUFx4f 1
    delay HB1xp67 1
    nand NAND2x1 2
    nor NOR2x1 2
    aoi21 AOI21x1 1
    oai21 OAI21x1 1
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    flop SDFHx1 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pins_per_tie 8
set spare_grid {9 6}
set spare_grid_min_cells 40
set spare_place_reach_um 20.0
# Clusters are placed ahead of repair_design, whose buffers then stand where the logic already is
set spares_after_repair 0
set spare_reach_um 25.0

# Layout
# LAYOUT=slim in the environment lays the same netlist out in the slim derivative's 2:1 outline, whose settings
# replace some of the above.
set layout [expr {[info exists ::env(LAYOUT)] && $::env(LAYOUT) ne "" ? $::env(LAYOUT) : "product"}]
if {$layout eq "slim"} {
    source flow/layout_slim.tcl
} elseif {$layout ne "product"} {
    error "LAYOUT is '$layout': product or slim"
}
