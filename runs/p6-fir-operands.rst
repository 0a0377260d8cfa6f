P6: FIR operands from flops
===========================

The FIR's multipliers now take both operands from registers: the delay
line loads the coming slot's memory taps and a weight register the
coming slot's coefficients, each from the next value of its source, so
the latency stays at 30 clk_core cycles. The antenna select drives
those registers' muxes from 16 kept copies of a clk_core flop. The
window schedule registers the alignment mark once in clk_quarter and
catches up one edge later, so no clk_core signal reaches deep
clk_quarter logic. The testbench passed unchanged, and a lock-step
simulation of the old and new RTL over 14.7 million cycles showed no
difference at the ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - P5 WNS (ps)
     - P6 WNS (ps)
     - Limit of the trial (ps)
   * - clk_core
     - +27.5
     - +46.0
     - -47
   * - clk_half
     - -673.5
     - -85.3
     - -94
   * - clk_quarter
     - -227.5
     - +624.2
     - -188
   * - hclk
     - +1,369.3
     - +1,374.5
     - -200

Hold at FF before the clock tree is -16.4 ps at worst (clk_quarter),
with ideal clocks, and is left to the repair after the tree. No SLVT
cell is used yet: repair at placement is restricted to LVT, so the
clk_half miss of 85 ps is the starting point for setup repair after the
clock tree. The placed design has 80,465 cells and 10,716 um2 of cells.
