P10: final stage, GDS and the first full sign-off runs
======================================================

P10 reruns ``flow/route.tcl`` on the clock-tree database of commit
f984d29, then adds the stages that end at GDS: ``flow/shift_eco.tcl``
and ``flow/final.tcl`` (ECO repairs on the routed database, fill, the
final database, DEF, netlist, SDC and SPEF), ``flow/gds.sh`` (KLayout
merge of the cell layouts) and ``flow/views.tcl`` (a Liberty view per
mode and corner, each in its own session, and the abstract). Global and
detailed routing repeated P9 to the digit: no overflow, 0 router
violations, 25 minutes for the stage on 8 threads.

Routed timing
-------------

Read back through the routing stage's SPEF in a new session, every
clock met setup at SS, and clk_quarter hold at FF was +1.3 ps, under
the ECO stage's 3 ps margin. The ECO added or resized 35 cells and
rerouted 57 nets with no router violation, in 8 minutes, most of it the
router's fixed start-up. Read in the routing session itself, the same
database gave -2.1 ps on that path, so figures are taken from SPEF read
in a fresh session only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core, half, quarter, hclk (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - global route, after repair
     - +2.8, -16.6, +486.8, +1,235.8
     - +8.0
     - 67,686
   * - detailed route, extracted
     - +5.0, +11.9, +513.3, +1,243.4
     - +1.3
     - 67,686
   * - final, extracted
     - +5.0, +11.9, +513.3, +1,243.4
     - +3.0
     - 67,694

Clock tree on the final layout
------------------------------

``scripts/clock_report.tcl`` on ``final.odb`` with ``final.spef``:

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - Sinks
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - clk_core
     - 2,886
     - 251.8 / 268.0 / 311.4
     - 59.7
   * - clk_half (macros included)
     - 969
     - 222.4 / 258.9 / 283.1
     - 60.8
   * - clk_quarter (macros included)
     - 1,510
     - 262.0 / 279.5 / 304.8
     - 42.8
   * - hclk
     - 224
     - 115.6 / 119.9 / 123.6
     - 8.0

.. list-table::
   :header-rows: 1

   * - Crossing class at SS
     - Pairs
     - Skew min / max (ps)
   * - clk_core to clk_half
     - 526
     - -28.3 / +42.8
   * - clk_half to clk_quarter
     - 192
     - -30.1 / -4.7
   * - clk_core to clk_quarter
     - 4
     - -17.4 / +0.3
   * - clk_half to clk_core
     - 64
     - +1.4 / +11.6
   * - clk_quarter to clk_half
     - 570
     - +8.8 / +63.6
   * - clk_quarter to clk_core
     - 64
     - +25.1 / +33.1

Extracted wires shorten the tree by about 17 ps against P9's placement
estimate. Every limit is met at SS and FF, and the design targets are
met except skew within clk_half (60.8 ps against 60).

First sign-off run (S1)
-----------------------

``make signoff`` on commit 1028c18 ran ``signoff run`` in 15 minutes:
25 checks passed, among them drc (0 violations beyond the stock
markers), lvs, routing, ir (1.09 % drop), power (48.1 mW), clocks,
crossings, equiv, rtl and gatesim. Three failed:

::

    FAIL  structure    fail unread_input: 8 unread inputs ... hburst[0], hburst[1], hburst[2], hprot[0], hprot[1] and 3 more
    FAIL  electrical   fail slew/func/SS: 5717 pins over; worst u_halfband.history[5][44]_reg/SE 100 ns (at most 0.32)
                       fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        fail setup/shift/SS: -36.614 ns, scan_en to u_halfband.psi0[37]_reg/SE
                       fail hold/shift/SS: -0.11274 ns, u_cfg_cdc.request_reg/QN to u_cfg_cdc.u_request_sync.stage_reg/D

The functional mode met setup (+5.0 ps at SS) and hold (+3.0 ps at FF)
at every corner. The unread AHB inputs (``hburst``, ``hprot`` and
``htrans[0]``) are unused by design and are now listed. The other
misses share one cause: the flow times the functional mode only, where
``scan_en`` is a constant, so its 5,578-pin net was never buffered, the
scan outputs kept their AND gates as drivers, and the shift-mode hold
misses between the hclk and clk_quarter trees (150 ps apart when both
carry clk_core) were never repaired. ``flow/shift_eco.tcl`` now does
these three repairs in shift mode on the routed database, ahead of the
final stage. Its first attempt found 47 hold endpoints where sign-off
found 182, because OpenSTA passes no edge through a clock gate whose
test enable is held at 1; the stage lifts the case on ``test_mode``,
and then reads -112.7 ps, as sign-off does.

Shift-mode ECO rounds
---------------------

Each round reads the previous database and its extraction, and reports
shift timing on its own extraction (clk_core at 10 ns):

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added or changed
     - Nets rerouted
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Time
   * - before
     -
     -
     - -36,602
     - -112.7 / -73.2
     -
   * - 1 (scan_en tree, 16 output buffers, 434 hold buffers)
     - 2,781
     - 4,643
     - +3,514.9
     - -26.1 / -22.5
     - 11 min
   * - 2 (177 hold buffers)
     - 514
     - 877
     - +3,511.0
     - +7.1 / -2.1
     - 8 min
   * - 3
     - 155
     - 294
     - +3,511.0
     - +7.1 / +5.0
     - 8 min

Round 1 left the scan_en pins next to the tree's root 26 ps short of
hold, since the new tree's nets had no parasitics when hold was
repaired. Every round routed with no router violation. The functional
stage then found every clock above its margin and changed nothing:
setup +6.0, +6.1, +516.1 and +1,246.7 ps at SS, hold +5.1, +6.3, +3.8
and +10.9 ps at FF (clk_core, clk_half, clk_quarter, hclk), 68,424
cells and 9,002.7 um2.

Second sign-off run (S2)
------------------------

``make signoff`` on commit 18a886f rebuilt the views and ran
``signoff run`` in 17 minutes: 27 checks passed, among them slack in
both modes at SS, TT and FF, and one failed:

::

    FAIL  electrical   11 of 13 items passed, 181 s
            fail slew/func/FF: 15 pins over; worst _067823_/C2 0.3226 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure (S2)
     - SS
     - TT
     - FF
   * - Setup WNS, func (ps)
     - +6.0
     - +250.2
     - +300.6
   * - Hold WNS, func (ps)
     - +20.1
     - +12.0
     - +5.1
   * - Setup WNS, shift (ps)
     - +4,699
     - +5,052
     - +5,264
   * - Hold WNS, shift (ps)
     - +15.1
     - +12.0
     - +3.9

IR drop was 1.09 %, power 48.2 mW (23.6 mW in the macros, an estimate
on their stated figures), clock-pin slew 51.9 ps, port skew 131.6 ps,
drc 0 violations beyond 23,194 stock markers, and LVS clean. The
project's own scripts in the same run all passed: scan shift through
16 chains and 5,577 flops, the four-state reset run in both reset
orders, the clock report at SS and FF (clk_core 312.6 ps, clk_half
284.8 ps, clk_quarter 306.1 ps, skew 59.7, 61.0 and 46.5 ps, worst
crossing class 61.5 ps), and the target checks (SLVT 0.04 %,
utilization 54.83 %).

The slew miss is one TIELO cell that drives 48 pins in the FIR. The
flow never split tie nets, since the placement stages saw no slew
violation on a constant net. The final stage now runs
``repair_tie_fanout`` whenever a tie cell drives more than one pin.

Runs S3 and S4
--------------

With tie nets split (47 TIELO and 128 TIEHI cells, 181 nets rerouted
with no router violation), ``make signoff`` on commit dc432ce (run S3)
passed every check except the stale pending row of the slew miss:

::

    FAIL  electrical   13 of 14 items passed, 152 s
            fail pending/slew/*/FF: nothing fails under the pending row curlew_pimc:electrical:slew/*/FF: remove the row

Its own scripts passed as in S2 (clk_half skew 61.1 ps, the rest
unchanged). With the row removed, ``signoff run`` alone on the same
build (run S4, 17 minutes on 8 cores) ended:

::

    SIGNOFF PASS curlew_pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

S4 figures: setup +6.0 ps at SS (func), hold +3.9 ps (shift, FF) and
+5.1 ps (func, FF), 68,599 placed cells, 9,010 um2 of cells, IR drop
1.09 %, power 48.2 mW, drc on 74 of the die's 368 windows with 0
violations beyond 23,467 stock markers. Not run: a ``make signoff``
from a clean checkout that exits 0 in one pass.
