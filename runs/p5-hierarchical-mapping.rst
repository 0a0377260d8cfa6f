P5: technology mapping per module
=================================

The rotator, expansion and half-band met their 941 ps stages by 250 to
280 ps when each unit was synthesized alone, yet missed by 300 to 540 ps
in the flow. The same script, run on the whole design at once, made the
rotator's final adder 39 cells deep against 21 for the unit alone. With
static timing on the unplaced netlists (ideal clocks, SS, LVT):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flat mapping (ps)
     - Mapping per module (ps)
   * - u_nco
     - -313
     - +357
   * - u_expand
     - -127
     - +383
   * - u_halfband
     - -240
     - +17

Synthesis now keeps the hierarchy through ABC and flattens afterwards.
The half-band's weighted middle taps moved into its first stage, which
took the unit from +57 to +167 ps alone. In P5 clk_core met at
placement (+27.5 ps) and clk_half still missed by 673 ps on the FIR
select, now without ABC's buffers to hide it::

   clk_core     setup        27.5          0.0
   clk_half     setup      -673.5     -28042.3
   clk_quarter  setup      -227.5      -1536.4
   hclk         setup      1369.3          0.0

clk_quarter missed on ``u_clkgen.restart_mark`` (clk_core) feeding the
window schedule's counters, a crossing that has one clk_core period.
