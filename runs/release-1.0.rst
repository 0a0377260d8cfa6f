Release 1.0: run R1
===================

Run R1 is ``make release`` on commit 4324024, started at 01:59 and
ended at 03:47 (6,481 s) with exit 0. The target refused a work tree
with uncommitted changes, cloned the committed HEAD into
``../curlew_pimc_release`` with an empty build folder, and ran ``make
signoff RELEASE=1`` there with an empty HOME, on 8 threads.

Verdict
-------

``signoff run --release``: SIGNOFF PASS, 31 checks passed, nothing
open (no ``signoff/pending`` at the release commit; a later commit lists
the crossing design target there as the project's own row), frozen, antenna and levels
not applicable. Among them: lock 2 of 2 against the shared limits (the
clone sits beside the project folder), rebuilt 8 of 8 (the committed
``handoff/`` files equal the ones the run built), faults 4 of 4
(scan enable tied, pending without reset, clock branch downsized and
chain ending on a synchronizer, the three that need the layout planted
for the first time in a release run), and record 20 of 20 figures
within 2 % of the record committed with 4324024 (run S5's). The own
scripts all passed: views read-back 20 of 20 and both hand-off
constraints checks (922 and 923 ports), scan shift through 16 chains
and 5,577 flops, four-state in both reset orders, clock report within
every limit at SS and FF, and targets 25 and 27 of 27 on the placed and
27 of 27 on the final database.

Figures against the record
--------------------------

Every one of the 104 sign-off figures of R1 but the RTL simulation's
runtime equals that of run S8 on
the working build of the same flow; all 23 stage timing and cell reports
and the final DEF are byte for byte equal. Against the record of the
release commit (run S5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Record (S5)
     - R1
   * - setup slack (ns)
     - 0.002165
     - 0.008462
   * - hold slack (ns)
     - 0.00803
     - 0.00494
   * - cell area (um2)
     - 9,021.42
     - 9,012.80
   * - power (mW)
     - 48.19
     - 48.10
   * - wire length (um)
     - 402,594
     - 399,932
   * - bench latency (clk_core cycles), Tx and Rx rate (MS/s)
     - 30, 531.35, 265.67
     - 30, 531.35, 265.67
   * - synthesized cells, timed endpoints, exceptions
     - 63,377, 30,641, 13
     - 63,377, 30,641, 13

``runs/signoff.csv`` was renewed from S8 after the release commit, so
it now holds R1's figures.

Clock report (R1, ``make clock_report``)
-----------------------------------------

Insertion at SS, min / mean / max: clk_core 251.6 / 267.6 / 278.2 ps,
clk_half 241.8 / 258.2 / 292.7, clk_quarter 282.5 / 301.2 / 331.2,
hclk 115.8 / 120.0 / 123.5. Skew at SS 26.6, 50.9, 48.7, 7.7 ps; at FF
22.5, 33.4, 39.8, 5.1 ps. Crossing register pairs, launch minus
capture, at SS: core to half -33.3 to +28.3 ps, half to quarter -51.0
to -12.6, core to quarter -35.7 to -17.4, half to core -16.8 to +15.5,
quarter to half +22.2 to +72.6, quarter to core +42.5 to +50.9; at FF
-12.9 to +27.0, -34.1 to -2.0, -13.5 to -2.1, -16.5 to +2.9, +12.5 to
+45.2 and +17.2 to +23.3. Every limit (insertion 350 and 420 ps, skew
80 ps) holds. The plan's 60 ps design target is met within every
domain and missed at the clk_quarter to clk_half pairs (72.6 ps).

Runtime per stage
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - synthesis, floorplan, power grid, scan
     - 140 + 9 + 44 + 33
   * - placement and its shift session
     - 284 + 63
   * - clock tree and its shift session
     - 214 + 58
   * - global and detailed route
     - 1,504 (global route 124 of it)
   * - functional ECO (setup only, 180 cells)
     - 678
   * - shift ECO, one round (419 cells)
     - 621
   * - final (slew repair, 39 cells; fill; views)
     - 628
   * - GDS, views and hand-off constraints, ``signoff run``, own scripts
     - about 2,200 together
   * - whole ``make release``
     - 6,481

What went unchecked
-------------------

The scan shift simulation has no delays, so the chains' hold timing
rests on the shift mode of ``signoff run``. The SRAM and register-file
views are typical only, so timing through them, power and IR drop are
estimates. The IR drop counts the specification's 10.8 mW for the ten
macros, where the power figure takes 23.6 mW from their Liberty views.
The cause of the later clk_quarter arrivals after routing (see the P12
record) was not found.
