F1: the flow closed at the fast grade
=====================================

Run F0 showed that release 1.3's layout misses the fast grade by 242 ps
on register-to-register paths alone. F1 runs the flow unchanged but for
three things: the functional sessions read the fast grade's clocks,
synthesis maps for 814 ps, and the floorplan takes the released core as
given. The RTL is release 1.3's.

Stage by stage
--------------

Synthesis at 814 ps gave 63,346 cells against 63,387 at 941 ps, with the
same area, so the mapping hardly moved. The starting utilization is
51.74 % of the released core (52.24 % with scan flops and taps). The
placement stage, which repairs on LVT only, ended 29.6 ps short on
clk_half. The tree stage, whose repair may use SLVT, met setup with 197
SLVT cells. Routing took back some of it, and the routed ECOs repaired
most of the rest (setup WNS at SS in the fast grade, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core
     - clk_half
     - clk_quarter
     - hclk
     - Cells
     - SLVT
   * - place
     - -2.4
     - -29.6
     - +297.5
     - +1,293.6
     - 63,188
     - 0
   * - cts
     - +2.4
     - +2.4
     - +270.2
     - +1,278.0
     - 63,931
     - 197
   * - groute
     - -3.2
     - -15.5
     - +256.7
     - +1,245.7
     - 65,625
     - 0.66 %
   * - route
     - +1.1
     - -25.4
     - +239.2
     - +1,260.5
     - 65,625
     - 0.66 %
   * - func_eco
     - +1.1
     - -16.5
     - +239.2
     - +1,260.5
     - 65,625
     - 0.67 %
   * - final
     - +0.1
     - -12.4
     - +238.4
     - +1,262.2
     - 65,789
     - 0.67 %
   * - final, flavour swap
     - +20.6
     - +15.7
     - +238.4
     - +1,262.2
     - 65,789
     - 578 (0.88 %)

Global routing had no overflow, and every detailed route ended with no
violation. The routed repair does not converge on the FIR products: each
round of ``repair_timing`` on the extraction moved the worst clk_half
path by a few ps, and the last three endpoints stayed 12.4 ps short::

    u_delay.taps[33]_reg (clk_half, clock at 288.4 ps)
      -> u_fir.imag_part[0][68]_reg (clock at 233.7 ps)   -12.37 slack (VIOLATED)

The launch clock arrives 55 ps after the capture clock on that path,
and most of its 44 cells were LVT.

The flavour swap
----------------

``flow/final_vt.tcl`` is the flow's last stage. It times the final
layout on its own extraction and swaps the logic cells of every path
under 15 ps of setup slack at SS to their SLVT twins, in rounds, leaving
registers alone so that no scan hop gets faster, and keeping any cell
whose paths have under 20 ps of hold slack at FF. A flavour swap keeps
each footprint and pin, so nothing is routed again and the extraction
stays valid. In F1 one round swapped 137 cells on 15 endpoints, and
none was kept for hold::

    final_vt: 137 cells swapped to SLVT, 0 kept for hold
    final_vt: 65789 cells, 8916 um2, SLVT 578 (0.88 %), RVT 1699, leakage 2.044 mW at SS

The first version collected the paths and swapped cells while walking
them, which freed the paths under the walk and crashed OpenROAD; the
pins are now named before the first swap. A swap to zero slack (66
cells) left +0.1 ps on clk_core, and the 15 ps margin was taken to cover
the difference between the flow's extraction and sign-off's.
