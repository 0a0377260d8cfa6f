L1 to L7: the slim derivative's first placement and clock tree
==============================================================

The slim derivative lays release 2.0's netlist out in a 2:1 outline
(Curlew-PIMC specification, Slim derivative). These runs took it from
the floorplan through the first placement and then through six clock
trees, judged at placement and on the tree database before any routing.
Every run is in the standard grade (clk_core 941 ps) at the thread count
of the flow (eight).

First placement (L1)
--------------------

Run L1 (commit c82b2ba, and again on dd8a4fb with the same result) took
the floorplan to the shift-mode placement. The floorplan passed its own
targets (52.50 % starting utilization, row from x = 103.96 to 246.28
um, output windows stacked, die 262.440 x 131.220 um, 34,437.4 um2).
``make slim_region_report`` read the placed database:

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Cells (um2)
     - Density
     - Cells
   * - West
     - 11,862
     - 5,483
     - 46.2 %
     - 39,480
   * - North strip
     - 2,847
     - 857
     - 30.1 %
     - 6,770
   * - South strip
     - 2,811
     - 1,099
     - 39.1 %
     - 7,805
   * - East strip
     - 1,522
     - 164
     - 10.8 %
     - 960
   * - SRAM field and channels
     - 2,633
     - 1,129
     - 42.9 %
     - 8,348

The placer kept every region under the 0.60 placement density without a
fence. The adaptation went to the south strip (525 of its 634 registers)
and the window writes with it, the Rx path to the north strip, the AHB
slave (179 registers) to the west end of the south strip beside its
pins, and the FIR spread from the register files into the first channel
(281 of its 422 registers in the field's box). Global routing of the
placement had no overflow; the busiest 5.4 um tile used 50.2 % of its
M2 to M7 tracks (``runs/l1-slim-congestion.png``, blue low, red full),
against 47.4 % for the product's F1 placement. The layout picture is
``runs/l1-slim-placement.png``.

Setup at SS after the placement's repair was -21.4 ps on clk_half (one
FIR product endpoint, 2.3 % of 941 ps) and +0.3 ps on clk_core, with
LVT only; hold is left to the tree stage as in the product. The repair
buffers by class, from ``scripts/repair_buffers.py`` on the placed
netlist:

.. list-table::
   :header-rows: 1

   * - Class
     - Slim L1 (standard grade)
     - Product F1 (fast grade)
   * - Through-bus
     - 844
     - 800
   * - Scan enable
     - 95
     - 92
   * - Resets
     - 21
     - 22
   * - High-fanout control
     - 1,976
     - 2,064
   * - Data
     - 493
     - 610
   * - Total
     - 3,429
     - 3,588

The through-bus takes 44 more repeaters for its longer run (281 um mean
net span against 252 um). The placement had 62,901 cells (63,020 with
the shift-mode buffers) and 42 spare clusters, five fewer than the
product's 47. Placement was judged good enough to go on: no region over
its density, no overflow, and setup within 2.3 % of the period.

Clock tree (L2 to L7)
---------------------

Each tree run repeated the tree stage alone from L1's placement. The
figures are placement estimates at SS from ``make slim_clock_report_cts``
(insertion design targets 320 ps for clk_core and 390 ps for the divided
clocks, skew design target 60 ps within each domain and at every
crossing class).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core (ps)
     - clk_half (ps)
     - clk_quarter (ps)
     - Worst crossing (ps)
     - Verdict
   * - L2
     - far-leaf step for every domain
     - 293 to 321 west, 349 to 368 east
     - 239 to 268
     - 287 to 335
     - not reached
     - domain balance did not settle in 8 rounds; stopped
   * - L3
     - east sinks split off, chain from the main root's output
     - east 44 ps late
     - -
     - -
     - not reached
     - stopped at the chain
   * - L4
     - east chain from the port net
     - 272.3 to 324.0
     - 308.4 to 345.0
     - 294.1 to 350.3
     - -53.8
     - clk_core over 320 ps
   * - L5
     - clk_quarter's north sinks split off, chains sized before the
       balance
     - 251.9 to 284.8
     - 273.0 to 309.6
     - 244.7 to 321.1
     - +51.7
     - clk_quarter skew 76.4 ps
   * - L6
     - chains sized after the balance
     - 251.9 to 284.8
     - 273.0 to 309.6
     - 274.8 to 321.1
     - -57.7
     - targets met, clk_core to clk_half 2 ps inside
   * - L7
     - balance within 10 ps of the first round's latest mean
     - 274.3 to 307.1
     - 273.0 to 309.6
     - 274.8 to 321.1
     - -38.0
     - targets met at SS and FF

In L2 the through-bus stage 2 registers at the east edge stretched
clk_core's sink box over the die's whole width. The tree builder put the
root buffer in the first SRAM channel (x = 130.7 um), 40 um east of the
first branch, which fed the west logic from there, so every west
register paid for the detour, and the east registers still came 40 ps
after the rest. The domain balance then stepped clk_core, clk_half and
clk_quarter past each other by a whole buffer (about 23 ps) against its
8 ps window until it gave up.

The east registers therefore get a tree of their own, and so do the
clk_quarter registers north of the SRAM row, which otherwise hang on
long branches across the row. Each split tree starts at the same point
as its domain's main tree (the port net, or the divider gate's output)
through a chain whose stages are spread along the way, because hung on
the main tree's root buffer (L3) the east registers were 44 ps late
before any stage. In L5 the chains were sized before the domain balance,
which then added buffers ahead of the main trees alone and left the
north group 40 ps early, so the sizing moved after the balance (L6:
four stages for the east, five for the north). The balance aims at the
first round's latest mean, so that domains no longer overtake each
other; at 12 ps it left clk_core 12 ps under that mean, with its
crossings into clk_half at -57.7 ps, and at 10 ps it gave clk_core one
more buffer (L7).

L7's tree database, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk_core insertion, skew
     - 274.3 to 307.1, 32.8 ps
     - 168.3 to 193.4, 25.1 ps
   * - clk_half insertion, skew
     - 273.0 to 309.6, 36.6 ps
     - 160.2 to 182.4, 22.1 ps
   * - clk_quarter insertion, skew
     - 274.8 to 321.1, 46.2 ps
     - 169.0 to 203.0, 34.0 ps
   * - hclk insertion, skew
     - 124.9 to 128.0, 3.1 ps
     - 72.0 to 74.2, 2.1 ps
   * - clk_core to clk_half
     - -35.3 to +28.8
     - -14.1 to +31.5
   * - clk_half to clk_quarter
     - -38.0 to +2.1
     - -37.6 to +4.0
   * - clk_core to clk_quarter
     - +2.1 to +18.3
     - +5.2 to +12.9
   * - clk_half to clk_core
     - -15.5 to -3.2
     - -14.2 to -6.7
   * - clk_quarter to clk_half
     - -8.3 to +26.3
     - +5.2 to +25.6
   * - clk_quarter to clk_core
     - -14.8 to +7.7
     - -11.9 to +5.1

Setup after the tree stage's repair was met (clk_core +12.3 ps, clk_half
+6.2 ps) with 12 SLVT cells, and the stage held 63,651 cells at 2.004 mW
of leakage at SS.

What was not done
-----------------

L2 and L3 were stopped at the step that decided them, so they have no
tree database or clock report; their figures come from the tree log and
from a diagnostic session (arrivals by region on the built tree), which
is not part of the flow. L1's placement was repeated identically on
dd8a4fb, and the later tree runs reused it, its stage stamps renewed by
hand where only tree settings had changed.
