Release 1.2: spare cells and a metal-only change
================================================

Release 1.2 puts spare cells into the base layers of release 1.1 and
tries one metal-only change on them (``eco-spare-trial.rst``). The RTL,
the outline, the constraints and the locked limits are those of 1.1;
the flow also carries commit 796466e (legalization in one procedure),
which 1.1 had not run past the tree stage.

Changes
-------

- ``flow/spares.tcl``, sourced by the placement stage after global
  placement and the logic's tie cells, places 45 clusters of 15 LVT
  spares with their inputs on RVT TIELOx1 cells (eight pins a tie).
  A cluster goes to each box of a 9 x 6 grid with at least 40 logic
  cells, at its centre or, under a macro, at the logic's centroid, and
  another wherever a logic cell or macro pin is beyond 20 um. The
  spares are then held at FIRM placement.
- The spare gates, ties and tie nets are dont_touch; global_connect
  skips such cells (ODB-0383), so their supplies are connected before
  the flag is set. The flops stay free of dont_touch, because the tree
  builder stops on a dont_touch flop.
- The flow's constraint check passes over the spare flops' tied clock
  pins and nothing else unclocked. The routed ECO's search for shared
  tie cells passes over the spare ties. ``scripts/scan_shift.py`` and
  ``scripts/check_targets.tcl`` count the spare flops apart from the
  chains.
- ``scripts/check_spares.tcl`` judges the count (0.75 to 1.5 % of the
  placed cells), the mix of every cluster, open spare inputs, and the
  largest distance from a logic cell to a cluster (25 um), and writes
  the inventory ``handoff/curlew_pimc_spares.csv``. The fault
  ``spare_clusters_removed`` plants a layout without the western
  clusters for the release run.
- ``make signoff`` runs the ECO trial beside the sign-off command and
  the trial's own sign-off beside the project's scripts.

Run S12: a cluster short
------------------------

Run S12 was the flow of commit e209617 on the working build, with 44
clusters placed for the logic cells alone. Its final layout passed
every sign-off check that was run on it (the hand-off set was not
renewed, and the run was stopped before mutants, rtl, faults and goals), but
the spare check failed:

::

    FAIL spare reach: 64711 logic cells, farthest 31.8 um from a cluster at (178.3, 143.2) (limit 25 um)

The cell at (178.3, 143.2) um is the clock buffer that the tree stage
puts beside the clock pin of the output window
``u_window.g_buffer[1].g_parity[0].u_output``; its neighbour beside the
other output window lay 28.1 um from a cluster. Both come after the
clusters are placed, in a corner that held no logic at placement. The
placement now counts every macro signal pin as a point to reach
(commit 72ae340), which added cluster 45 above the output windows and
put those buffers 11.8 and 6.7 um from it.

Run S13
-------

Run S13 is ``make views``, ``make handoff`` and ``make signoff
RECORD=1`` on the working build of the flow of 72ae340. Every result
from placement on was rebuilt; synthesis to scan were taken from S12's
build, whose inputs are unchanged.

::

    SIGNOFF PASS curlew_pimc: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS curlew_pimc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS spare count: 675 spare cells in 45 clusters, 1.03 % of 65562 placed cells, with 180 tie cells
    PASS spare reach: 64707 logic cells, farthest 18.9 um from a cluster at (78.9, 100.8) (limit 25 um)
    PASS scan coverage: 5577 of 5577 scan flops on a chain, 45 spare flops apart
    make signoff: exit 0

Views read-back (20 of 20), both constraints checks, scan shift, the
four-state run in both orders, the clock report at SS and FF and the
targets (25, 27 and 27) passed. The route stage met setup, so the
functional setup ECO changed nothing; the routed hold ECO added 4
buffers, and the shift ECO ran three rounds (16, 1 and 1 buffers).
Stage runtimes (s): place 325, place_shift 52, cts 176, cts_hold 39,
cts_shift 40, global route 117 and route 1,319, func_eco 60,
func_hold 500, shift_eco 361 (last round), final 560.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Release 1.1 (S9)
     - Release 1.2 (S13)
   * - Placed cells
     - 64,709
     - 65,562 (675 spares, 180 spare ties)
   * - Power, total and outside the macros
     - 47.54, 23.98 mW
     - 47.55, 23.99 mW (spares 0.006 mW)
   * - Setup WNS, func, SS / TT / FF
     - +9.3 / +284.1 / +325.4 ps
     - +4.5 / +282.6 / +327.0 ps
   * - Hold WNS, func, SS / TT / FF
     - +20.1 / +14.3 / +6.9 ps
     - +21.3 / +13.5 / +8.0 ps
   * - Setup WNS, shift, SS / TT / FF
     - +4,918 / +5,193 / +5,331 ps
     - +4,890 / +5,163 / +5,303 ps
   * - Hold WNS, shift, SS / TT / FF
     - +20.1 / +14.3 / +6.9 ps
     - +21.0 / +13.5 / +8.0 ps
   * - Insertion max, core / half / quarter / hclk
     - 273.2 / 306.5 / 309.7 / 123.6 ps
     - 273.7 / 307.3 / 309.9 / 123.7 ps
   * - Skew, core / half / quarter / hclk
     - 25.7 / 54.5 / 42.7 / 7.5 ps
     - 26.0 / 55.2 / 42.8 / 8.0 ps
   * - Worst crossing class, SS and FF
     - -51.9 ps, -35.5 ps (core to half)
     - -52.0 ps, -35.6 ps (core to half)
   * - Final utilization
     - 54.14 %
     - 54.39 %

The spares and their ties are 855 cells and 0.25 points of final utilization. The
worst setup path at SS is the FIR path of 1.1
(``u_delay.taps[33]_reg`` to ``u_fir.imag_part[0][69]_reg/D``), with no
spare on it; it lost 4.8 ps to the placement around the clusters. The
largest move among the crossing classes is half to core, whose
latest pair went from +29.1 to +37.4 ps, within the 60 ps design target.

Timing per mode
---------------

From the sign-off's slack items of S13, the worst paths are:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +4.5 ps
     - ``u_delay.taps[33]_reg/QN`` to ``u_fir.imag_part[0][69]_reg/D``
   * - hold, func, FF
     - +8.0 ps
     - ``u_delay.chain[1][164]_reg/QN`` to ``u_delay.chain[1][168]_reg/SI``
   * - setup, shift, SS
     - +4,890 ps
     - ``scan_en`` to ``u_rx.rx_out_data[39]_reg/SE``
   * - hold, shift, SS
     - +21.0 ps
     - ``scan_in[9]`` to ``u_delay.chain[0][129]_reg/SI``
   * - hold, shift, FF
     - +8.0 ps
     - ``u_delay.chain[1][164]_reg/QN`` to ``u_delay.chain[1][168]_reg/SI``

At TT and FF the two modes share their worst hold path, and at SS they
differ (+21.3 ps functional, +21.0 ps shift). The sign-off's shift mode
holds ``test_mode`` at 1, so the divider gates pass clk_core and every
register's clock path is the one of the functional mode; a hold check
compares one edge with itself in both modes, so the same path gives the
same slack. The 1.1 README row was therefore right. The +5.3 ps of the
1.1 record's stage table came from ``scripts/hold_by_corner.tcl`` in a
shift session of the flow, which lifts the case on ``test_mode`` so that
OpenSTA passes clock edges through the divider gates; its worst
endpoint was ``u_window.fetch_data[15]_reg/D``, which the functional
mode timed at +33.9 ps. Why lifting the case costs that path 28 ps was
not traced.

How the checks treat the spares
-------------------------------

``equiv`` (6 of 6), ``structure`` (7 of 7, no entry), ``crossings`` (8
of 8), ``constrained`` (19 of 19) and ``electrical`` (13 of 13) passed
with the spares in and no configuration entry; ``equiv`` also passed
on a scratch placement database with 44 clusters (flow of e209617). The spare flops are registers with a
constant clock and no load, which neither the equivalence nor the
structure check counts. The flow's own ``check_setup`` lists their 45
tied clock pins as unclocked, which it accepts and nothing else. The
scan checks count 5,577 flops on the 16 chains and 45 spare flops
apart.

IR drop
-------

The sign-off's power and IR analyses give each macro its Liberty power
and add the specification's figure to it: 3.60 mW for each register
file, 2.35 mW for each basis window and 1.74 mW for each output window,
23.56 mW for the ten, of which 12.76 mW is Liberty's (read from the
sign-off's instance power table and drop scripts of run S9). The drop
of 1.09 % (6.9 mV) is the sign-off's figure and the larger one. With
each macro at its Liberty power alone (``make ir_liberty``, which runs
the sign-off's power and ir checks on a copy of the configuration
without the macro powers) the total power is 36.74 mW and the drop
0.91 % (5.7 mV) on the 1.1 layout (scratch run I1), and 36.75 mW and
0.91 % (5.7 mV) on the S13 layout (run I2).

Release run R3
--------------

A first ``make release`` on commit 40d302f was stopped at the tree
stage, because the new fault's build had just been seen to stop on
``ODB-0372`` when it was tried by hand: odb refuses to destroy a cell on
a dont_touch net. With the tie nets cleared first (commit 2e8baa5) the
fault removed 30 clusters and 570 cells from S13's final database, and
the spare check failed as it should:

::

    FAIL spare count: 225 spare cells in 15 clusters, 0.35 % of 64992 placed cells, with 60 tie cells
    FAIL spare reach: 64707 logic cells, farthest 136.7 um from a cluster at (2.5, 52.0) (limit 25 um)

R3 is ``make release`` on commit 2e8baa5: a clean clone beside the
project folder, an empty build folder, and ``make signoff RELEASE=1``.
It rebuilt every result from synthesis, and its final DEF and stage
reports from placement to final equal S13's. The sign-off ended:

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      8 of 8 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS curlew_pimc: 31 passed; not applicable: frozen, antenna, levels

103 of its 104 figures equal S13's (not the RTL simulation's runtime).
The five faults include ``spare_clusters_removed``, which failed the
spare check in the release's copy as it did by hand.
The ECO trial in R3 gave a DEF equal to E2's, and its sign-off ended
``SIGNOFF PASS curlew_pimc_eco: 30 passed`` with ``frozen`` 3 of 3 and
``record`` 20 of 20 against E2's figures. Every own script passed:
spares 4 of 4, views read-back 20 of 20 and both constraints checks,
scan shift through 16 chains and 5,577 flops, the four-state run in
both orders, the clock report at SS and FF, and the targets (25, 27 and
27). ``make release`` took 7,616 s and exited 0. Stage runtimes (s):
synthesis 153, floorplan 10, power grid 48, scan 35, place 292,
place_shift 51, cts 163, cts_hold 37, cts_shift 39, global route 127,
route 1,288, func_eco 59, func_hold 475, shift_eco 418 (third round),
final 593.

Not checked
-----------

S12's sign-off did not run mutants, rtl, faults or goals.
The stage reports of S13 were compared with S12's at placement and
the tree stage only.
