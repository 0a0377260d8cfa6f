P7 and P8: one memory tap, and setup repair at placement
========================================================

P6 placed 80,465 cells with ``MEM_TAPS`` = 2, against a planned 52,000.
Synthesis at ``MEM_TAPS`` = 1 gave 63,289 cells against 83,108, because
the FIR's multipliers and the coefficient store halve. One tap per order
comes nearest the plan, so the top's default is now 1. The reference
model, the test cases and the testbench followed. Only the memory-tap
window edge (review item R10) can no longer be reached by the bench.

.. list-table::
   :header-rows: 1

   * - MEM_TAPS
     - Synthesized cells
     - Placed cells
     - Core (um)
   * - 2
     - 83,108
     - 80,465 (P6)
     - 237.9 x 157.1
   * - 1
     - 63,289
     - 62,147 (P8)
     - 223.5 x 147.4

P7 placed the smaller design with the flow of P6 and missed clk_core by
110 ps and clk_half by 98 ps. The clk_core path started at an x1 scan
flop of the rotator's sum with 195 ps of slew into seven loads; the
placement repaired slew, capacitance and fanout but never setup. P8 adds
``repair_timing -setup`` on LVT cells after ``repair_design``::

   [INFO RSZ-0094] Found 6 endpoints with setup violations.
         0* | ... |  -32.360 | ... | u_fir.real_part\[0\]\[68\]_reg/D
     final | ... |    5.319 | ... | u_fir.real_part\[0\]\[68\]_reg/D
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT

.. list-table::
   :header-rows: 1

   * - Clock
     - P7 WNS (ps)
     - P8 WNS (ps)
     - Limit of the trial (ps)
   * - clk_core
     - -109.8
     - +15.4
     - -47
   * - clk_half
     - -97.8
     - -1.8
     - -94
   * - clk_quarter
     - +649.0
     - +624.6
     - -188
   * - hclk
     - +1,285.8
     - +1,269.7
     - -200

Before the repair, in P8's own global placement, six endpoints
violated and the worst by 32 ps, so P7 and P8 also differ in placement.
A repeat of P7's flow on P8's placement was not run. P8 uses no SLVT cell. Hold at FF is -16.5 ps at
worst before the clock tree and is left to the hold repair after it.
The floorplan of P8 has a core of 223.452 x 147.420 um and a die of
227.772 x 151.740 um, at 52.21 % utilization.

A run of the CI script in a fresh clone of commit 644dd88, with an empty
home folder and 8 threads, gave the same placed figures to the digit
(62,147 cells, clk_half -1.8 ps) in 13 minutes, of which placement took
287 s. The early sign-off check (lock, placement, constrained,
exceptions, sdc) and the target check (24 checks on the floorplan, 26
after placement) passed there.
