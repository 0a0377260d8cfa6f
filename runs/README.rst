Runs
====

Each row is one run of the flow on the full-size design, in the order
they were made. Setup figures are at the SS corner and hold at the FF
corner, with the functional constraints. Up to P8 they rest on ideal
clocks and placement parasitics, from P9 onwards on the built tree, and from
P10 onwards on extracted parasitics after detailed routing. A record of each
run that decided something is beside this file. The figures of each
full sign-off run are in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Cell area (um2)
     - Setup WNS per clock (ps): core, half, quarter, hclk
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - P1
     - (uncommitted RTL)
     - placement
     - 88,175
     -
     - -531, -856, +202, -108
     - -161,575 (core and half)
     - -13.0
     - not routed
     - not routed
     - ``p1-flat-synthesis.rst``
   * - P2
     - (uncommitted RTL)
     - placement
     - not kept
     -
     - -453, +4.6, +121, +1,338
     - -47,299 (core)
     - -10.8
     - not routed
     - not routed
     - ``p1-flat-synthesis.rst``
   * - P3
     - (uncommitted RTL)
     - placement
     - not kept
     -
     - -502, -823, -198, +1,295
     - -142,831
     - -16.7
     - not routed
     - not routed
     - ``p3-buffer-removal.rst``
   * - P4
     - cfa4533
     - placement
     - 76,468
     - 10,176
     - -538, -643, -174, +1,266
     - -65,476
     - -16.5
     - not routed
     - not routed
     - ``p3-buffer-removal.rst``
   * - P5
     - 843d470
     - placement
     - 78,384
     - 10,400
     - +27.5, -673, -228, +1,369
     - -29,579
     - -16.2
     - not routed
     - not routed
     - ``p5-hierarchical-mapping.rst``
   * - P6
     - f012284
     - placement
     - 80,465
     - 10,716
     - +46.0, -85.3, +624, +1,375
     - -198
     - -16.4
     - not routed
     - not routed
     - ``p6-fir-operands.rst``
   * - P7
     - see P8, without the placement's setup repair
     - placement
     - 62,052
     - 8,406
     - -109.8, -97.8, +649, +1,286
     - -875
     - -16.3
     - not routed
     - not routed
     - ``p7-memory-taps.rst``
   * - P8
     - d5a4b01
     - placement
     - 62,147
     - 8,411
     - +15.4, -1.8, +625, +1,270
     - -1.8
     - -16.5
     - not routed
     - not routed
     - ``p7-memory-taps.rst``
   * - P9
     - 646eab0
     - detailed route
     - 67,686
     -
     - +2.8, -16.6, +487, +1,236 (global route)
     - -39.4
     - +8.0
     - 0
     - 0 (router)
     - ``p9-clock-tree-and-route.rst``
   * - P10, S1
     - 1028c18
     - GDS, sign-off run S1
     - 67,694
     - 8,917
     - +5.0, +11.9, +513.3, +1,243.4 (extracted)
     - 0
     - +3.0
     - 0
     - 0 (router, sign-off drc)
     - ``p10-eco-and-signoff.rst``
   * - P10, S2
     - 18a886f
     - GDS, sign-off run S2
     - 68,424
     - 9,003
     - +6.0, +6.1, +516.1, +1,246.7 (extracted); sign-off +6.0 at SS
     - 0
     - +3.8 (flow), +5.1 (sign-off)
     - 0
     - 0 (router, sign-off drc)
     - ``p10-eco-and-signoff.rst``
   * - P10, S3 and S4
     - dc432ce
     - GDS, sign-off runs S3 and S4 (SIGNOFF PASS)
     - 68,599
     - 9,010
     - +6.0, +6.1, +516.1, +1,246.7 (extracted); sign-off +6.0 at SS
     - 0
     - +3.8 (flow), +3.9 (sign-off, shift)
     - 0
     - 0 (router, sign-off drc)
     - ``p10-eco-and-signoff.rst``
   * - P11, S5
     - 1b66e12
     - GDS, sign-off run S5 (SIGNOFF PASS)
     - 68,723
     - 9,021
     - +10.0, +2.2, +515.0, +1,241.6 (extracted); sign-off +2.2 at SS
     - 0
     - +2.6 (flow), +8.0 (sign-off, both modes)
     - 0
     - 0 (router, sign-off drc)
     - ``p11-shift-repair-in-stages.rst``
   * - P11, S6
     - 1b66e12
     - clean clone, ``make signoff`` from RTL to sign-off run S6 (SIGNOFF PASS, record check passed)
     - 68,723
     - 9,021
     - equal to S5
     - 0
     - equal to S5
     - 0
     - 0 (router, sign-off drc)
     - ``p11-shift-repair-in-stages.rst``
   * - P12, S8
     - 4324024
     - GDS, hand-off set, sign-off run S8 (SIGNOFF PASS)
     - 68,594
     - 9,013
     - +8.6, +8.5, +524.3, +1,247.3 (extracted); sign-off +8.5 at SS
     - 0
     - -20.1 (flow, two corners; see record), +4.9 (sign-off, shift)
     - 0
     - 0 (router, sign-off drc)
     - ``p12-far-leaves-and-handoff.rst``
   * - Release 1.0, R1
     - 4324024
     - clean clone, ``make release``: RTL to ``signoff run --release`` (SIGNOFF PASS, nothing open)
     - 68,594
     - 9,013
     - equal to S8
     - 0
     - equal to S8
     - 0
     - 0 (router, sign-off drc)
     - ``release-1.0.rst``
   * - P13, S9
     - 5d89e2f (flow of f922dae)
     - GDS, hand-off set, sign-off run S9 (SIGNOFF PASS, goals met, record renewed)
     - 64,709
     - 8,775
     - +16.1, +9.3, +593.6, +1,241.9 (extracted); sign-off +9.3 at SS
     - 0
     - +6.9 (FF alone, flow and sign-off)
     - 0
     - 0 (router, sign-off drc)
     - ``p13-hold-by-corner-and-divided-roots.rst``
   * - P13, S10
     - cc58d00
     - routed functional ECO, stopped in the routed hold ECO
     - 62,815 after the tree
     -
     - +14.5, -70.6, +591.4, +1,242.3 (extracted, after the ECO)
     - -279.6 (clk_half)
     - -5.0 (FF alone, before the routed hold ECO)
     - 0
     - 0 (router)
     - ``p13-hold-by-corner-and-divided-roots.rst``
   * - Release 1.1, R2
     - 5d89e2f
     - clean clone, ``make release``: RTL to ``signoff run --release`` (SIGNOFF PASS, nothing open, goals met)
     - 64,709
     - 8,775
     - equal to S9
     - 0
     - equal to S9
     - 0
     - 0 (router, sign-off drc)
     - ``release-1.1.rst``
   * - P13, S11
     - 5d89e2f flow with the through-bus repeaters of cc58d00 (scratch build)
     - GDS and views, partial sign-off (electrical failed: one pin at 329.1 ps slew)
     - 64,339
     - 8,751
     - +18.9, +6.8, +596.7, +1,238.8 (extracted); sign-off +6.8 at SS
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (router)
     - ``p13-hold-by-corner-and-divided-roots.rst``
   * - P14, S12
     - e209617 (working build)
     - final, views; sign-off stopped before mutants (every check run passed but rebuilt, the hand-off set not renewed); spare reach failed, 31.8 um
     - 65,547
     - -
     - +5.4, +8.5, +590.9, +1,240.6 (extracted, final stage)
     - 0
     - met (sign-off slack check)
     - 0
     - 0 (router, sign-off drc)
     - ``release-1.2.rst``

   * - P14, S13
     - 72ae340 (working build)
     - GDS, views, ``make signoff RECORD=1``: SIGNOFF PASS (30 passed), ECO trial SIGNOFF PASS (29), every own script passed
     - 65,562
     - 8,858
     - +11.1, +4.5, +592.9, +1,232.4 (extracted); sign-off +4.5 at SS
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0 (router, sign-off drc)
     - ``release-1.2.rst``

   * - E0
     - 72ae340 script on S12's route database (scratch)
     - ECO trial routed, 6 nets, 0 router violations
     - as the base
     - -
     - unchanged
     - 0
     - -
     - -
     - 0 (router)
     - ``eco-spare-trial.rst``

   * - E1
     - S12 final database
     - ECO trial and its sign-off: 28 passed, record had no row yet
     - as S12
     - -
     - unchanged from S12
     - 0
     - unchanged
     - -
     - 0 (router, sign-off drc)
     - ``eco-spare-trial.rst``

   * - E2
     - S13 final database, in run S13
     - ECO trial and its sign-off with ``[frozen]``: SIGNOFF PASS, 0 cells changed, 6 nets rerouted
     - 65,562
     - 8,858
     - equal to S13
     - 0
     - +8.0 (sign-off, FF)
     - -
     - 0 (router, sign-off drc)
     - ``eco-spare-trial.rst``

   * - I1
     - 5d89e2f layout of S9 (scratch configuration)
     - sign-off power and ir with the macros at Liberty power alone: 36.74 mW, 0.91 %
     - 64,709
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.2.rst``

   * - Release 1.2, R3 (first)
     - 40d302f
     - stopped at the tree stage: the new fault's build was found broken
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.2.rst``
   * - I2
     - 72ae340 flow, S13 layout, ``make ir_liberty``
     - sign-off power and ir with the macros at Liberty power alone: 36.75 mW, 0.91 % (5.7 mV)
     - 65,562
     - 8,858
     - -
     - -
     - -
     - -
     - -
     - ``release-1.2.rst``
   * - Release 1.2, R3
     - 2e8baa5
     - clean clone, ``make release``: RTL to ``signoff run --release`` (SIGNOFF PASS, nothing open, goals met) and the ECO trial's sign-off (SIGNOFF PASS)
     - 65,562
     - 8,858
     - equal to S13
     - 0
     - equal to S13
     - 0
     - 0 (router, sign-off drc)
     - ``release-1.2.rst``
   * - C0
     - (uncommitted ``eco/clip.tcl``), S13 final database
     - clip flag spares connected without routing; ``signoff run --only equiv`` against the patched netlist: PASS 6 of 6 (the 1.2 layout fails on ``response[4]``)
     - 65,562
     - 8,858
     - -
     - -
     - -
     - -
     - -
     - ``eco-clip.rst``
   * - C1
     - (uncommitted ``eco/clip.tcl``), S13 final database
     - clip flag ECO routed, sign-off without the function group: 22 passed, frozen 0 changes
     - 65,562
     - 8,858
     - equal to S13; new paths +2,886.7 or more
     - 0
     - +8.0 (sign-off, FF)
     - -
     - 0 (router, sign-off drc)
     - ``eco-clip.rst``
   * - C2
     - (uncommitted, the make targets of 1.3), S13 final database
     - ``make clip``, ``make clip_checks``, ``make clip_signoff RECORD=1``: SIGNOFF PASS (30 passed, faults 5 of 5, frozen 0 changes), own scripts all passed
     - 65,562
     - 8,858
     - equal to S13; new paths +2,886.7 or more
     - 0
     - +8.0 (sign-off, FF)
     - -
     - 0 (router, sign-off drc)
     - ``eco-clip.rst``
   * - Release 1.3, R4
     - 284997c
     - clean clone, ``make release``: base ``signoff run --release`` SIGNOFF PASS (31 passed, nothing open) and the clip configuration's SIGNOFF PASS (31 passed, nothing open, faults 5 of 5), own scripts on both layouts passed
     - 65,562
     - 8,858
     - equal to S13 and C2
     - 0
     - equal to S13
     - 0
     - 0 (router, sign-off drc)
     - ``release-1.3.rst``
   * - C3, E3
     - the commit after e826cf5, S13 final database
     - ``make clip`` and ``make eco_trial`` after the ECO scripts share ``eco/common.tcl``: DEFs byte-equal to C2 and E2
     - 65,562
     - 8,858
     - equal to C2 and E2
     - 0
     - equal to C2 and E2
     - -
     - 0 (router)
     - ``release-1.3.rst``

Release 2.0 runs
----------------

From release 2.0 the layout is closed at the fast grade and signed off
in both. Setup is at SS in the fast grade unless named, hold at FF, and
leakage and power at SS from the sign-off's power check (workload
power per grade: standard / fast).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Placed cells
     - SLVT cells (share)
     - Leakage (mW)
     - Power (mW), standard / fast
     - Setup WNS (ps): core, half, quarter, hclk
     - Setup WNS, standard grade (ps)
     - Hold WNS (ps)
     - Record
   * - F0
     - 284997c, C2 layout
     - timed at the fast grade, ``scripts/path_classes.tcl``
     - 65,562
     - 16 (0.02 %)
     - 2.07
     - 47.55 / -
     - -112.3, -242.3, +288.6, +462.2
     - +4.5
     - +8.0
     - ``f0-fast-grade-on-1.3.rst``
   * - F1, first final stage
     - (uncommitted, e724d4a without the capacitance margin)
     - final and flavour swap; both sign-offs FAIL on one pin at 23.06 fF against 23.04 fF at FF
     - 66,152
     - 578 (0.88 %)
     - 2.12
     - 47.69 / 54.86
     - +20.6, +15.7, +238.4, +1,262.2 (flow); +15.7 (sign-off)
     - +144.0
     - +8.0
     - ``f1-fast-grade-closure.rst``
   * - F1
     - e724d4a
     - final stage run again, flavour swap; SIGNOFF PASS in both grades, spare trial and own scripts passed
     - 66,154
     - 578 (0.88 %)
     - 2.12
     - 47.69 / 54.86
     - +20.6, +15.7, +238.1, +1,262.2 (flow); +15.7 (sign-off)
     - +144.0
     - +8.0
     - ``f1-fast-grade-closure.rst``
   * - Release 2.0, R5
     - ec91eed
     - clean clone, ``make release``: SIGNOFF PASS with ``--release`` in both grades (31 passed each, nothing open), the spare trial's SIGNOFF PASS (30), own scripts passed, 8,800 s; final DEF byte-equal to F1's
     - 66,154
     - 578 (0.88 %)
     - 2.12
     - 47.69 / 54.86
     - equal to F1
     - +144.0
     - +8.0
     - ``release-2.0.rst``

Release 2.1 runs
----------------

From release 2.1 the slim derivative lays the same netlist out in a 2:1
outline, closed and signed off in the standard grade (Curlew-PIMC
specification, Slim derivative). Setup is at SS in the standard grade,
hold at FF, insertion and skew at SS on the run's database (placement
estimates before routing, extracted wires after), and leakage and power
at SS from the sign-off's power check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Placed cells
     - SLVT cells (share)
     - Setup WNS, core and half (ps)
     - Insertion, SS (ps): core, half, quarter
     - Worst in-domain skew, crossing (ps)
     - Record
   * - L1
     - c82b2ba, dd8a4fb
     - first placement: west region 46.2 %, 0 overflow, busiest tile 50.2 %, 3,429 repair buffers
     - 63,020
     - 0
     - +0.3, -21.4
     - -
     - -
     - ``l1-l7-slim-placement-and-tree.rst``
   * - L2, L3
     - (uncommitted)
     - tree: domain balance did not settle (L2); east chain on the root 44 ps late (L3); both stopped
     - -
     - -
     - -
     - 293 to 368, 239 to 268, 287 to 335 (L2)
     - -
     - ``l1-l7-slim-placement-and-tree.rst``
   * - L4 to L6
     - (uncommitted)
     - tree: clk_core over 320 ps (L4), clk_quarter skew 76.4 ps (L5), targets met (L6)
     - -
     - 12
     - +12.3, +6.0 (L6)
     - 252 to 285, 273 to 310, 275 to 321 (L6)
     - 46.2, -57.7 (L6)
     - ``l1-l7-slim-placement-and-tree.rst``
   * - L7
     - d750740
     - tree: every design target met at SS and FF
     - -
     - 12
     - +12.3, +6.2
     - 274 to 307, 273 to 310, 275 to 321
     - 46.2, -38.0
     - ``l1-l7-slim-placement-and-tree.rst``
   * - L8
     - d750740
     - detailed route left 2 M4 spacing violations between the abutted output windows; stopped
     - 65,525 (global route)
     - 116
     - -19.7 (route, half)
     - -
     - -
     - ``l8-l10-slim-closure.rst``
   * - L9
     - b203dc7
     - final: SIGNOFF PASS (30 passed); spare reach 28.4 um against 25 um
     - 65,707
     - 140 (0.21 %)
     - +33.0, +18.6
     - 268.5 to 300.7, 268.8 to 316.9, 272.4 to 323.0 (tree)
     - 50.6, -39.6 (tree)
     - ``l8-l10-slim-closure.rst``
   * - L10
     - 5ba6b30 to 0641838
     - spares after the slew repair (48 clusters, farthest cell 19.4 um at placement); the shift ECO stops on one M2 spacing violation that three rerouting attempts leave; no final layout
       (L11, 6bbec87: the same from the shift ECO on, whose last attempt also resized ``_068601_`` to AO221x2; the marker stayed at the same place)
     - -
     - -
     - +15.9, -1.6 (route); +15.9, +2.2 (functional ECO)
     - 268.5 to 300.7, 268.8 to 316.9, 272.5 to 323.5 (tree)
     - 51.0, -39.6 (tree)
     - ``l8-l10-slim-closure.rst``
   * - L12
     - b8ca27f
     - the repaired netlist (18b1f43): final layout routed clean, the shift ECO too; sign-off SIGNOFF FAIL (29 passed): clk_core port register skew 63.4 ps at SS against 47.05 ps, at the through-bus stage 2 registers east of the SRAM row (314.3 ps against a mean of 250.9 ps); no closing layout
     - 66,013
     - 273 (0.42 %, flow)
     - +16.2, +19.7 (final, after the swap)
     - 233.4 to 314.3, 257.7 to 287.0, 279.0 to 339.5 (final)
     - 80.9, +56.5 and -55.1 (final)
     - ``l12-slim-repaired-netlist.rst``
   * - L13
     - 29fb2f6
     - the repaired netlist with chains of one stage per 80 um and the final stage's branch trim (``clk_core_east_chain_0`` to SLVT): final layout routed clean; sign-off SIGNOFF PASS (30 passed), clk_core port register skew 36.8 ps at SS
     - 65,882
     - 248 (0.38 %)
     - +17.8, +15.7 (final, after the swap)
     - 232.2 to 283.5, 256.1 to 286.1, 278.9 to 327.9 (final)
     - 51.2, +55.0 and -55.8 (final)
     - ``l13-slim-spread-chains.rst``
   * - L14
     - ce24145
     - L13's layout rebuilt on an empty build (9 of 9 hand-off files byte-equal); fast-grade figure -231.1 ps (clk_half), -105.6 ps (clk_core) at SS; spare trial (cluster 11, 6 nets, 0 cells changed) SIGNOFF PASS in ``curlew_pimc_slim_eco`` (29), its record rows written; then ``make signoff`` on 324059b: exit 0, five configurations SIGNOFF PASS, record 20 of 20 each
     - 65,882
     - 248 (0.38 %)
     - as L13
     - as L13
     - as L13
     - ``l14-slim-spare-trial.rst``
   * - V1
     - d750740
     - the product's flow and views: final DEF byte-equal to R5's, 12 of 12 hand-off files byte-equal
     - 66,154
     - 578 (0.88 %)
     - as F1
     - as F1
     - as F1
     - ``l8-l10-slim-closure.rst``
   * - CI
     - b203dc7, dbc8a03
     - fresh clone, empty HOME: 9 passed, 1,045 s (with the derivative's flow beside it on the machine) and 1,088 s; the derivative's steps 725 and 755 s in the background
     - -
     - -
     - -
     - -
     - -
     - ``l8-l10-slim-closure.rst``

Reset-pair repair runs
----------------------

The RTL repair of the AHB image's reset rule (Curlew-PIMC
specification, Resets) changes the netlist, so the product is laid out
again with its own flow in release 2.0's outline and pins. Setup is at
SS in the fast grade's clocks, in which the flow runs, hold at FF, and
the sign-off figures in both grades.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Placed cells
     - SLVT cells (share)
     - Setup WNS, core and half (ps)
     - Hold WNS, FF (ps)
     - Overflow, DRC
     - Record
   * - H1, first tree
     - 18b1f43
     - tree: domain balance passed one 23 ps stage between domains for eight rounds and stopped
     - -
     - -
     - -1.2, -28.1 (place)
     - -
     - not routed
     - ``h1-reset-pair-repair.rst``
   * - H1, first final layout
     - 9bb8fdc
     - final; standard grade SIGNOFF PASS (30), but clk_quarter to clk_half crossings 60.7 ps at SS over the 60 ps design target; fast grade sign-off stopped
     - 66,199
     - 836 (1.27 %)
     - +15.0, +16.7 (flow)
     - +7.3
     - 0, 0
     - ``h1-reset-pair-repair.rst``
   * - H1
     - 32ecdce, e866af2
     - crossing skew trimmed by six SLVT leaf buffers; SIGNOFF PASS in both grades (30 each), spare trial SIGNOFF PASS (29, frozen 0 changes), own scripts passed
     - 66,199
     - 842 (1.28 %)
     - +129.2 standard, +5.8 fast (sign-off)
     - +7.3
     - 0, 0
     - ``h1-reset-pair-repair.rst``
   * - R6
     - dc39d32
     - clean clone, ``make release LAYOUTS=product``: SIGNOFF PASS with ``--release`` in both grades (30 passed each, nothing open), the spare trial's SIGNOFF PASS (29), own scripts passed, 10,647 s; final DEF byte-equal to H1's
     - 66,199
     - 842 (1.28 %)
     - equal to H1
     - +7.3
     - 0, 0
     - ``r6-h1-release-run.rst``
