L8 to L10: closing the slim derivative
======================================

From L7's clock tree the derivative went through routing three times.
Every run is in the standard grade at eight threads. Setup WNS at SS in
ps, the flow's own stage reports (clk_core, clk_half):

.. list-table::
   :header-rows: 1

   * - Stage
     - L8 (d750740)
     - L9 (b203dc7)
     - L10 (5ba6b30 to 0641838)
   * - place
     - +0.3, -21.4
     - +21.5, +1.0
     - +21.5, +1.2
   * - cts
     - +12.3, +6.2
     - +19.4, +3.9
     - +19.4, +3.9
   * - groute
     - +7.9, -8.6
     - -4.0, -9.4
     - -4.0, -8.9
   * - route
     - +22.3, -19.7 (2 violations)
     - +14.6, -7.8
     - +15.9, -1.6
   * - functional ECO
     - -
     - +14.6, +0.4
     - +15.9, +2.2
   * - final
     - -
     - +14.6, +0.5
     - not reached
   * - after the flavour swap
     - -
     - +33.0, +18.6 (76 cells)
     - not reached

L8's detailed route left two M4 spacing violations, both at y = 65.52
um, where the upper output window's ``rdata[0]`` pin at its south edge
met the lower window's obstruction. The route stage stops on any
violation, so L9 stands the stacked windows 0.54 um apart and the row
is 84.54 um high at the output pair. L9's placement came out different
(setup +21.5 and +1.0 ps at placement against +0.3 and -21.4), and its
tree met every design target (clk_core 268.5 to 300.7 ps, clk_half
268.8 to 316.9 ps, clk_quarter 272.4 to 323.0 ps, worst crossing -39.6
ps, estimates at SS).

L9 routed clean and ended SIGNOFF PASS in ``curlew_pimc_slim`` (30
passed; setup +18.6 ps, hold +7.2 ps, 47.91 mW, IR drop 1.06 %), but
the spare check failed: through-bus repeaters that the placement's slew
repair put above the SRAM row at x = 197 to 204 um stood up to 28.4 um
from the nearest cluster, against the 25 um target. The clusters are
placed before that repair, as in the product, and no logic stood there
when they were placed. L10 inserts the derivative's clusters after the
slew repair (48 clusters against 42, farthest cell 19.4 um at
placement). Its shift-mode ECO then left one M2 spacing violation
between a hold buffer's net and its neighbour (below).

L10's tree matched L9's (every design target met on the tree database,
clk_quarter 272.5 to 323.5 ps, worst crossing -39.6 ps), its detailed
route was clean, and its functional ECO and hold stages ran as L9's. Its
shift-mode ECO inserted 64 cells (hold buffers on scan paths) and
rerouted 131 nets, then 67 more around ``u_delay.taps[7]_reg/SI``, which
had lost its access points, and left one M2 spacing violation (four
markers at x = 81.47, y = 74.66 um) between ``delay0[2]`` and
``net17197``, the output of the hold buffer ``hold17198`` from an
earlier stage, which the ECO routed anew. The router had
cleared everything in the full route of the same layout. Three
attempts, each in its own run of the stage, left the marker where it
was:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Result
   * - route the two named nets again, twice
     - be3ce4a
     - the same wires, 4 markers
   * - route every signal net on the cells within 2 um again (113 nets)
     - 0641838
     - 4 markers
   * - then move the drivers of both nets (``hold17198``, ``_066985_``)
       by two sites, legalize and route every net of the moved cells
     - db9680f
     - 4 markers at the same place

Since moving both drivers changed nothing, the conflict lies at a load.
Read on L10's hold-stage database, the marker falls inside
``_068601_`` (AO221x1 at x = 81.216 to 81.756, y = 74.520 to 74.790
um), whose neighbouring inputs A1 and A2 carry ``net17197`` and
``delay0[2]``: the two pins' M2 access wires are too close once the
ECO routes ``net17197`` anew. Run L11 (6bbec87) repeated the stage
with the last attempt also resizing the cell under the marker, and it
did (``_068601_`` to AO221x2, then legalized), but the marker came back
at the same place to the nanometre, so neither that cell's pins nor the
two drivers cause it: the router gives the same wires at that spot
whatever is routed again. The stage wrote no database when it stopped,
so the wires and fixed shapes at the marker could not be read. The
three retries were taken out of ``flow/eco.tcl`` again, since they did
not reach the cause, and an ECO stage now writes its database before it
stops on a violation; reading it is the next step.

V1: the product's flow after the shared changes
-----------------------------------------------

Run V1 ran the product's flow and views on d750740, in a build folder of
its own, after the floorplan, pin, clock tree, view and configuration
scripts had been changed for the derivative. Its synthesis was release
2.0's byte for byte, its final DEF matched release 2.0's digest
(``runs/release-2.0-final-def.sha256``, ``make product_def_check``), and
all twelve hand-off files of both grades were byte-equal to
``handoff/``, including the views whose names 8653642 had moved into
one procedure. The later changes to the floorplan (the stacked windows'
gap), the placement (spares after repair) and the ECO routing (another
attempt on a violation) are switched off or do nothing on the
product's path; run V2 ran the product's flow on 5ba6b30, which has the
first two, through the clock tree stages, and its floorplan, power grid,
scan, placement and tree databases were byte-equal to V1's. V2 was
stopped at routing to free the machine for the derivative, so the third
change is shown on the product by reading alone, and the release run is
the one that shows the whole.

What was not done
-----------------

L10 has no final layout, so its sign-off, spare trial and own scripts
were not run, and neither were the release runs of 2.1, which need the
derivative's closing layout. Each of L10's resumed stages had its
earlier stages' stamps renewed by hand where only a comment or code
that does nothing without a violation had changed; the databases were
the ones those stages had written. On L9 the spare trial stopped at
its spare check, which failed for the reach as above, so its rerouting
and sign-off were not run. L9's views read-back, scan shift and targets
on the final database were not run either. The L10 row of the run table
and this record are completed when the run ends.
