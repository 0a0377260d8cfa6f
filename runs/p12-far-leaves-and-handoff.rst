P12: far clock leaves, setup-only routed ECO and the hand-off set
=================================================================

P11 (run S5) signed off with every limit met but missed the design
target for skew within clk_core (61.7 ps against 60 ps at SS). P12
finds the cause in the tree, changes the clock-tree stage, and reruns
the flow from there. On the way, the routed functional ECO met a
timing artefact of the flow's two-corner sessions and a router failure
that it caused; both are recorded below. P12 also writes the hand-off
set for chip integration.

Cause of the clk_core skew
--------------------------

The clk_core sinks of the S5 layout, listed by arrival at SS (a
one-off script on the S5 database and SPEF, not committed), fell into
two groups: 2,622 registers from 250 to 290 ps, and the 264 stage 2
registers of the through-bus at the east edge from 300 to 314 ps. The
18 leaf buffers of that group (x = 221 to 224 um) hung on four level-5
buffers of the tree at x = 112 to 113 um, 108 to 131 um away across
the SRAM field. The worst of them read 115 ps of slew at the leaf
buffer's input, 33 ps of wire and 43.6 ps in the leaf buffer (31 ps
elsewhere). The tree also reached them the long way: from the root
buffer at x = 113 um west to x = 59 um and back east.

Changes
-------

- ``flow/cts.tcl`` gives the far leaves of clk_core a branch of their
  own. Leaf buffers more than 80 um from their parent move to one
  BUFx12 at their centroid, fed from the root buffer's output by a
  chain of BUFx12 whose length the stage chooses by timing the
  arrivals: a stage is added while the far registers' mean is more
  than 10 ps before the others'. P12 took three stages (far registers
  235.6, 257.9 and 280.5 ps against 286.0 ps for the rest, on
  placement parasitics) and removed the three level-5 buffers left
  without a load. On the clock-tree database at SS, ``make
  clock_report``'s script gave clk_core skew 30.2 ps and insertion
  297.7 ps, against 62.8 ps and 329.2 ps for the P11 tree.
- The routing and ECO stages open their sessions, extract and annotate
  through shared procedures in ``flow/eco.tcl`` (``open_routed_session``,
  ``extract_to_spef``). The routing stage now annotates the extraction
  at each corner, where it read the SPEF once without a corner before;
  its own report moved with that (see below).
- The routed functional ECO and the final stage repair setup only
  (see the next section).
- A routed reroute that stops on a pin without access points
  (DRT-1231) routes the signal nets on that instance and on its
  neighbours within 1 um again, at most three attempts in all.
- ``flow/handoff.tcl``, ``flow/ports.tcl``, ``scripts/handoff_check.tcl``
  and the ``views``, ``handoff``, ``views_check`` and ``release`` make
  targets write, copy and check the hand-off set (see Hand-off set).

Hold in the flow's two-corner sessions
--------------------------------------

The first functional ECO of P12 found 199 clk_quarter hold misses down
to -21.0 ps, at ``u_rx.win_basis[61]_reg`` from
``u_delay.chain[0][61]_reg`` (clk_half), and added 333 hold buffers
around the Rx window registers. A session with the FF corner alone, as
sign-off times, gave the same path +24.7 ps and no hold miss anywhere
on the routed database. Path by path, the two sessions agree on the
launching clk_half path, but with both corners loaded the capturing
clk_quarter path takes the slow corner's delay from the clk_core port
to its divider gate at the fast corner too (gate output at 77.7 ps
against 32.0 ps), which makes the capture 45.7 ps late.

The reroute of that ECO then stopped on DRT-1231 (a pin without an
access point), first at ``u_rx.win_basis[101]_reg/SE`` and, once the
nets around it were routed again, at ``u_delay.chain[1][82]_reg/D``;
the third attempt got past the pins but left 169 violations after 64
iterations. That run was stopped. The routed functional ECO now
repairs setup alone, and the final stage repairs only a setup miss.
Functional hold is repaired at the tree stage and judged by sign-off,
one corner at a time. The earlier stages still repair hold in
two-corner sessions and so add buffers for these misses that are not
real; that is listed as a weakness.

Only the third P12 routed stage counts below. The routing stage ran
once, before these two changes to ``flow/eco.tcl``, which only the
ECO stages call; its database was kept (its content stamp renewed by
hand), and the release run rebuilt every stage from a clean checkout.

Sign-off of the P12 build
-------------------------

Run S7 was ``signoff run --record`` on the first complete P12 build,
with the own scripts beside it. It failed one check, electrical: at SS
sign-off's extraction read 321.5 ps of slew, against the 320 ps limit,
on 18 pins of net ``_000027_``, which the scan flop
``u_adapt.pass_step[4]_reg`` at x1 drive spreads over 27 x 17 um. The
flow's own repair had seen the net under the limit. Every other check
passed, but part of S7 read the final files while the next change was
rewriting them, so its figures are not used. The final stage now
repairs slew 5 % inside the limit on the extracted wires (8 nets, 14
buffers, 39 cells changed, 82 nets rerouted with no violation) before
fill. The same run found that the clock-tree stage had named each
far-chain buffer and its output net alike, so a SPEF reader dropped
that net's nodes (STA-1652); the final stage now renames such nets
(``clk_core_far_chain_0`` to ``_2``) before its views and extraction.

Run S8 is ``signoff run --record`` (4 jobs) on the P12 build of commit
4324024 after those two changes, with ``make views_check``, ``make
clock_report``, ``make scan_shift``, ``make fourstate`` and ``make
targets targets_final`` after it. It ended SIGNOFF PASS with 30 checks
passed (rebuilt 8 of 8 on the committed hand-off set, outline goals,
and the four-state fault), frozen, antenna, levels and record not
applicable (the run renewed the record), and every own script passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - P11, run S5
     - P12, run S8
   * - func setup WNS, SS / TT / FF (ps)
     - +2.2 / +256.1 / +300.4
     - +8.5 / +255.5 / +303.8
   * - func hold WNS, SS / TT / FF (ps)
     - +25.5 / +14.2 / +8.0
     - +26.8 / +14.8 / +7.8
   * - shift setup WNS at SS (ps)
     - +4,996
     - +4,993
   * - shift hold WNS, SS / TT / FF (ps)
     - +19.9 / +14.2 / +8.0
     - +12.4 / +13.7 / +4.9
   * - placed cells, cell area (um2)
     - 68,723, 9,021.4
     - 68,594, 9,012.8
   * - utilization
     - 54.89 %
     - 54.86 %
   * - wire length (um)
     - 402,594
     - 399,932
   * - power, workload at SS (mW)
     - 48.2 (23.6 in the macros)
     - 48.1 (23.6 in the macros)
   * - IR drop
     - 1.09 % (6.9 mV)
     - 1.09 % (6.9 mV)
   * - clock-pin slew at TT (ps)
     - 19.6
     - 20.2
   * - clk_core port register skew at SS (ps, limit 47.1)
     - 44.1
     - 10.5
   * - DRC, LVS, router
     - 0 beyond 23,177 stock markers, clean, 0
     - 0 beyond 23,004 stock markers, clean, 0

Shift hold at FF fell from +8.0 to +4.9 ps (``u_cfg_cdc.held_index[1]_reg``
to ``u_cfg_cdc.coef_index[1]_reg``, 8 cells), because the routed
functional ECO no longer adds hold buffers; the shift ECO repaired
shift hold with its 8 ps margin in the flow's measure (+5.2 ps at FF
there, one round, 419 cells changed).

Clock tree
----------

``make clock_report`` on the final layout, run S8 against run S5:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion min / mean / max at SS, S5 (ps)
     - Insertion min / mean / max at SS, S8 (ps)
     - Skew at SS, S5 / S8 (ps)
     - Skew at FF, S5 / S8 (ps)
   * - clk_core
     - 252.2 / 269.8 / 313.9
     - 251.6 / 267.6 / 278.2
     - 61.7 / 26.6
     - 50.5 / 22.5
   * - clk_half
     - 240.5 / 256.6 / 291.1
     - 241.8 / 258.2 / 292.7
     - 50.6 / 50.9
     - 33.4 / 33.4
   * - clk_quarter
     - 269.7 / 286.5 / 314.7
     - 282.5 / 301.2 / 331.2
     - 45.0 / 48.7
     - 37.6 / 39.8
   * - hclk
     - 116.1 / 120.0 / 123.5
     - 115.8 / 120.0 / 123.5
     - 7.4 / 7.7
     - 5.0 / 5.1

Crossing pairs at SS in S8, launch minus capture: core to half -33.3
to +28.3 ps, half to quarter -51.0 to -12.6, core to quarter -35.7 to
-17.4, half to core -16.8 to +15.5, quarter to half +22.2 to +72.6,
quarter to core +42.5 to +50.9 (limit 80 ps). At FF: -12.9 to +27.0,
-34.1 to -2.0, -13.5 to -2.1, -16.5 to +2.9, +12.5 to +45.2 and +17.2
to +23.3.

clk_core now meets the 60 ps design target with 26.6 ps, and its
insertion fell from 313.9 to 278.2 ps. The clk_quarter to clk_half
pairs, +58.1 ps at worst in S5, now reach +72.6 ps, over the 60 ps
design target though within the limit: every clk_quarter sink came
about 15 ps later than in S5. At the clock-tree stage, on placement
parasitics, the clk_quarter tree was the same as P11's (283.8 / 298.2
/ 324.5 ps both), and its root is unchanged: the divider gate, an
ICGx2 at the south edge, drives 98 um of wire to the root buffer at
(135.6, 76.1) um. Where the 15 ps arise after routing was not found;
it is listed as open.

Routed ECO
----------

.. list-table::
   :header-rows: 1

   * - Stage of P12 (working build)
     - Runtime (s)
     - Instances new, resized or moved / nets rerouted
   * - clock tree and its shift session
     - 227 + 60
     - 
   * - global and detailed route
     - 1,428 (global route 129 of it)
     - 
   * - functional ECO (setup only)
     - 554
     - 180 / 185
   * - shift ECO, one round
     - 619
     - 419 / 712
   * - final (slew repair, fill, views)
     - 661
     - 39 / 82

What went unchecked
-------------------

The routing stage of the working build ran before the two changes to
``flow/eco.tcl`` that the ECO stages use; the release run rebuilds
every stage from a clean checkout. The cause of the later clk_quarter
arrivals was not found. The scan shift simulation has no delays, so
the chains' hold timing rests on the shift mode of ``signoff run``.
