P9: clock tree, global and detailed routing
===========================================

P9 continues P8's placed database with ``flow/cts.tcl`` and
``flow/route.tcl``. The divider gates and the hclk mux stay on the
clk_core port net, and the clk_core registers hang behind two inverters
that stand in for the gate delay, so all three related trees start at
one point. The tree builder skips a net whose driver is already a
buffer (CTS-0105), hence the inverters. The ten macros' clock pins are
taken off the tree before it is built and each gets its own BUFx12 from
the net one level above its domain's nearest register leaf; on a shared
leaf two 25 fF macro pins had put the macros 120 ps behind their
registers.

Clock tree at SS, from ``scripts/clock_report.tcl`` on ``cts.odb``
(limits 350 ps on clk_core, 420 ps on the divided clocks, 80 ps skew):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - clk_core
     - 2,886
     - 266.0 / 287.1 / 328.7
     - 62.7
   * - clk_half (macros included)
     - 969
     - 267.8 / 302.9 / 330.7
     - 63.0
   * - clk_quarter (macros included)
     - 1,510
     - 283.8 / 298.1 / 324.5
     - 40.7
   * - hclk
     - 224
     - 118.1 / 122.4 / 126.2
     - 8.1

The worst crossing class is clk_core to clk_half, 526 pairs, from -62.9
to +17.8 ps. Every limit is met at SS and FF. The design targets of
320 ps and 60 ps are missed by clk_core insertion (328.7 ps) and by the
skew within clk_core and clk_half and at clk_core to clk_half (about
63 ps). The script was seen to fail with limits of 320 and 50 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core, half, quarter, hclk (ps)
     - Hold WNS at FF (ps)
     - Cells
     - SLVT
   * - clock tree, after repair
     - +3.9, +3.2, +494.0, +1,252.5
     - +7.6
     - 67,448
     - 0.01 %
   * - global route, after repair
     - +2.8, -16.6, +486.8, +1,235.8
     - +8.0
     - 67,686
     - 0.04 %

Hold repair after the tree added 4,688 buffers, mostly at SRAM and
register-file inputs and at ports with a minimum input delay of 0.
Global routing had no overflow. Setup repair at global route reached
+0.6 ps, but rerouting the changes left clk_half at -16.6 ps (TNS
-39.4 ps) on ``u_delay.taps`` to ``u_fir.imag_part``, which loses
about 90 ps to skew within clk_half once the derates apply.

Detailed routing on 8 threads went from 22,968 violations to 0 in nine
iterations and took 26 minutes. Timing read straight after
``extract_parasitics`` was about 130 ps better than after writing and
reading the SPEF, so the route script now writes ``route.spef`` and
reads it back. Read that way in a separate session on ``route.odb``,
clk_core setup and hold were +5.0 and +5.0 ps and clk_half +11.9 and
+5.7 ps; clk_quarter and hclk were not measured, and the route script
with its SPEF step has not been run end to end. No sign-off run has
been made on this database.
