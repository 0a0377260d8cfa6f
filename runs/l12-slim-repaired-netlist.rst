L12: the slim derivative from the repaired netlist
==================================================

Run L12 lays the netlist of the reset-pair repair (18b1f43, the same
synthesized netlist as run H1 and release run R6) out in the slim
derivative's outline: ``make LAYOUT=slim final``, then ``make
LAYOUT=slim views`` and ``handoff``, ``signoff run
signoff/curlew_pimc_slim.toml`` and ``make LAYOUT=slim eco_trial``, on
a working build with the flow of b8ca27f (the flow scripts are those of
e866af2). Every stage ran from the floorplan on at eight threads, at
the lowest scheduling priority beside release run R6, so its times are
longer than the flow's alone.

It ends with no closing layout: the sign-off fails on clk_core's skew
at the through-bus ports. ``handoff_slim/`` stays run L9's.

Stages
------

Setup WNS at SS in the standard grade, the flow's own stage reports
(clk_core, clk_half), in ps: placement +27.0, -15.4; tree +10.7, +2.4;
global route +1.9, -8.1; route +12.1, -54.1; functional ECO +12.1,
-17.3; final +10.5, -15.5; after the flavour swap (117 cells to SLVT)
+16.2, +19.7. Global route had no overflow, and every routed stage
ended with 0 router violations; the shift-mode ECO, where runs L10 and
L11 stopped on one M2 spacing violation, routed clean on this layout.

Stage runtimes (s): floorplan 8, power grid 48, scan 116, placement
386, shift placement 69, tree 256, tree hold 49, tree shift 75, global
route 206, route 2,013, functional ECO 769, functional hold 710, shift
ECO 542, final 2,730 (with a slew repair and its reroute).

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - SS (ps)
     - Tree database, placement estimates (``make LAYOUT=slim clock_report_cts``): min / max, skew
     - Final database, extracted (``make LAYOUT=slim clock_report``): min / max, skew
   * - clk_core
     - 262.6 / 280.3, 17.7
     - 233.4 / 314.3, 80.9 (limit 80, design target 60)
   * - clk_half
     - 268.2 / 311.1, 42.8
     - 257.7 / 287.0, 29.3
   * - clk_quarter
     - 282.8 / 343.8, 61.0 (design target 60)
     - 279.0 / 339.5, 60.5 (design target 60)
   * - hclk
     - 116.7 / 122.4, 5.7
     - 113.8 / 120.1, 6.3

Crossing pairs at SS on the final database lie within -55.1 and +56.5
ps (core to quarter and quarter to core). The latest clk_core sinks are
the through-bus stage 2 registers east of the SRAM row, which the
tree's own branch (``clk_core_east``, 264 sinks) drives: at 314.3 ps
against a mean of 250.9 ps on the extracted wires, while the tree stage
estimated every clk_core sink within 280.3 ps. The branch hangs on
clk_core's port net through a chain of one stage: the tree stage's
chain sizing stopped at one stage, with the 264 registers estimated at
279.1 ps against 273.1 ps for the rest. That one BUFx12
(``clk_core_east_chain_0``, at x = 95.4, y = 3.5 um beside the root)
drives the whole link to the branch's driver at x = 254.9, y = 66.2 um,
about 223 um. Read with ``report_checks -format
full_clock_expanded`` to ``u_thru.stage2[148]_reg`` at SS, the stage
into the branch's driver takes 111.5 ps on the tree database's estimate
(link wire 38.0 fF) and 149.0 ps on the extracted final database (link
net 42.5 fF, 4.2 kohm), so this one wire holds the 37.5 ps by which the
branch moved, while the main tree came about 20 ps earlier. A chain
that spreads its stages by distance, so that no stage drives the whole
link, is the change that this points to; it was not made or run. Run
L9, on release 2.0's netlist, met every clock design target on the same
tree settings.

Sign-off and own scripts
------------------------

``signoff run signoff/curlew_pimc_slim.toml`` (without ``--record``):
SIGNOFF FAIL, 29 passed, two failed.

- clocks, 16 of 19: the port register skew of clk_core is 63.4 ps at
  SS (at most 47.05), 64.1 ps at TT and 63.3 ps at FF, at
  ``u_thru.stage2[148]_reg``; 264 of 531 port registers are over.
- record, 19 of 20: 712 excepted endpoints against 710 recorded for
  run L9, on release 2.0's netlist.
- Passed: setup +16.2 / +218.4 / +279.4 ps (SS / TT / FF), hold +25.5
  / +12.9 / +7.3 ps, shift hold the same, 47.98 mW (goal 50.6),
  leakage 2.10 mW, IR drop 1.06 % (6.67 mV), 66,013 placed cells,
  wire 413,738 um, DRC 0 beyond the stock markers, LVS, rebuilt 9 of 9
  against the views just copied into ``handoff_slim/`` (taken back
  afterwards), faults 6 of 6.

The spare check (``make LAYOUT=slim eco_trial``, on the trial's
database): 705 spare cells in 47 clusters, 1.06 %, farthest logic cell
19.6 um from a cluster (target 25 um). The trial's clock report then
failed on the same clk_core skew (80.9 ps) and clk_quarter skew (60.5
ps), so its sign-off and the derivative's own scripts were not run.
