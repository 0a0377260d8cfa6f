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

Global routing had no overflow and left the fast grade 15.5 ps short
at SS (1.9 % of 813.8 ps), inside the 5 % that detailed routing was
started with, and every detailed route ended with no violation. The routed repair does not converge on the FIR products: each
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

Sign-off
--------

The first sign-off of F1 passed every check in both grades but one: a
pin at 23.06 fF of load against its 23.04 fF limit at FF, in both modes::

    fail capacitance/func/FF: 1 pins over; worst _061214_/Y 23.06 fF (at most 23.04)

The final stage now repairs capacitance as well as slew 5 % inside the
limit on the extracted wires. Run again from the shift ECO's database,
it found two such pins, and the flavour swap then did exactly as
before (137 cells, +20.6 and +15.7 ps). On that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - 28 passed, routing run again alone: 6 of 6
   * - Setup WNS, func, SS / TT / FF (ps)
     - +144.0 / +287.8 / +325.7
     - +15.7 / +164.4 / +202.3
   * - Hold WNS, func and shift, SS / TT / FF (ps)
     - +26.1 / +14.4 / +8.0
     - +26.1 / +14.4 / +8.0
   * - Power on the workload, of it macros (mW)
     - 47.69, 23.56
     - 54.86, 27.12
   * - Leakage (mW)
     - 2.12
     - 2.12
   * - IR drop
     - 1.09 %
     - 1.26 %

Placed cells are 66,154 (goal 66,500) and the SLVT share 0.88 %. The
spare trial took cluster 19 into the data net of
``u_ahb.sequence_index[0]_reg`` and rerouted 6 nets, 2 of them new.

What failed or went unchecked
-----------------------------

The fast grade's routing check was killed by the kernel once (signal 9)
while three sign-offs, the CI run and the views read-back shared the
machine's 47 GB; it passed when run again alone, and ``make signoff``
now runs the grades one after the other with only the spare trial
beside them. The first sign-off of the rerun read a GDS made from the
earlier final database, because the views were built with
``make -o build/flow/final.odb`` to keep the stamps from rebuilding the
flow, which also kept the GDS; it was stopped, the GDS rebuilt and the
sign-off run again. A dry run of ``make -n signoff`` in the project
folder ran the recipe's recursive ``$(MAKE)`` line for real against the
release 1.3 build and was killed after four minutes; it changed no
committed file. The first sign-off of the spare trial was killed by the
same out-of-memory event and was run again.
