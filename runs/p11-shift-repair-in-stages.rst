P11: shift-mode repair in its own stages
========================================

Up to P10 the placement and clock-tree stages timed the functional mode
only. The scan enable tree, the scan output buffers and the shift-mode
hold buffers were therefore added by three ECO rounds on the routed
database, followed by a functional ECO that also split the shared tie
nets. P11 moves each repair to the stage where it belongs and leaves
the routed ECO with what extraction still shows.

Changes
-------

- ``flow/place.tcl`` gives every tied pin its own tie cell after global
  placement (``repair_tie_fanout``), where run S2 had failed the fast
  corner's slew limit on a tie net with 15 pins.
- ``flow/place_shift.tcl`` is a new session on the placed database
  with the shift constraints. It buffers the 16 scan outputs at their
  ports and builds the scan enable tree with ``repair_design`` (99
  buffers on 4 nets), since the functional mode holds scan_en at 0
  and leaves its 5,578 loads on one net.
- ``flow/cts_shift.tcl`` repairs shift-mode hold after the functional
  setup and hold repair of the tree stage (868 hold buffers), and the
  same make rule then times the functional mode again in a fresh
  session (``flow/mode_report.tcl``). The functional figures moved by
  1.1 ps at most (hclk setup).
- After routing, ``flow/func_eco.tcl`` repairs the functional mode on
  the extracted routes first, then ``flow/shift_eco.tcl`` repairs
  shift mode. The make rule repeats the shift round only while
  extraction still shows a miss (at most three rounds), and the final
  stage repairs the functional mode only where a clock is below zero.
- ``flow/cts.tcl`` moves registers that the tree builder leaves on a
  branch net to the nearest leaf below it (see Clock tree).

A first P11 run put the shift ECO directly after routing and the
functional ECO in the final stage, as P10 did. One shift round with a
5 ps margin left the scan input path ``scan_in[4]`` to
``u_halfband.history[4][15]_reg`` at -1.4 ps at FF, and the functional
ECO that followed would have moved it again without a shift check. That
run was stopped in its final stage, the order was changed to functional
first, and the shift margin was raised to 8 ps. Only the second run is
counted below.

Before and after
----------------

Before is P10 on commit dc432ce (runs S3 and S4), after is P11 on commit
1b66e12, which records run S5. Runtimes are wall-clock seconds on 8
threads. Instances count new, resized and moved cells, so the
legalizer's moves around each new buffer are included.

.. list-table::
   :header-rows: 1

   * - Stage
     - P10 runtime (s)
     - P11 runtime (s)
     - P10 routed ECO: instances / nets rerouted
     - P11 routed ECO: instances / nets rerouted
   * - placement and its shift session
     - 238
     - 300 + 58
     - 
     - 
   * - clock tree and its shift session
     - 157
     - 173 + 70
     - 
     - 
   * - global and detailed route
     - 1,509
     - 1,614
     - 
     - 
   * - functional ECO
     - (in final)
     - 596
     - (in final)
     - 356 / 472
   * - shift ECO, round 1
     - 669
     - 607
     - 2,781 / 4,643
     - 258 / 489
   * - shift ECO, round 2
     - 491
     - 599
     - 514 / 877
     - 9 / 17
   * - shift ECO, round 3
     - 504
     - (not needed)
     - 155 / 294
     - 
   * - final (functional repair, fill, views)
     - 591
     - 643
     - 178 / 181
     - 443 / 607
   * - routed ECO in total
     - 2,255
     - 2,445
     - 3,628 / 5,995
     - 1,066 / 1,585

The routed ECO now changes 71 % fewer cells and reroutes 74 % fewer
nets, but it does not run faster: each reroute costs 8 to 10 minutes
however few nets it touches, most of it the router's start-up, and P11
still needed four of them. The second shift round repaired one scan
input path (``scan_in[4]`` to the head of its chain,
``u_halfband.history[4][15]_reg``) that the first round left at
-2.3 ps at FF, and the final stage's functional repair was triggered
by a clk_quarter hold path at -0.6 ps that the shift round's
legalization had moved.

Slack per stage, in the flow's own measure (placement parasitics up to
the tree, extracted SPEF read in a fresh session after routing):

.. list-table::
   :header-rows: 1

   * - Database
     - func setup WNS at SS (ps)
     - func hold WNS at FF (ps)
     - shift setup WNS at SS (ps)
     - shift hold WNS at FF (ps)
   * - placement, shift session
     - -1.8 (clk_half, ideal clocks)
     - -16.5 (ideal clocks)
     - +3,500.7
     - -16.5 (ideal clocks)
   * - clock tree, shift session
     - +4.1
     - +8.3
     - +3,496.3
     - +9.5
   * - detailed route, extracted
     - -12.8 (clk_half)
     - -2.9 (clk_quarter)
     - 
     - 
   * - functional ECO, extracted
     - +1.8
     - +2.9
     - +3,500.5
     - +1.2 (-9.2 at SS)
   * - shift ECO, round 1
     - 
     - 
     - +3,500.5
     - -2.3
   * - shift ECO, round 2
     - +1.8
     - -0.6 (clk_quarter)
     - +3,500.5
     - +5.9
   * - final, extracted
     - +2.2
     - +2.6
     - +3,500.5
     - +5.9

Clock tree
----------

In P10, skew within clk_half was 61.1 ps at SS against the design
target of 60 ps. Listing the clk_half sinks by arrival showed one
outlier: ``u_fir.weights[8]_reg`` at 223.9 ps, 26 ps before every other
clk_half register, because the tree builder had left it on the branch
net ``clknet_3_2_0_clk_half`` with the leaf buffers below it instead of
on a leaf. It was the only register on a branch net in any domain.
``flow/cts.tcl`` now moves such registers to the nearest leaf below
their branch, and the P11 tree moved exactly that register. The late
end of clk_half is the two delay register files (282.5 to 291.1 ps,
through their own leaf buffers), 7 to 16 ps after the latest register
(the Tx ingress at the west edge, 275.3 ps).

``make clock_report`` on the final layout (run S5):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min / mean / max at SS (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
   * - clk_core
     - 2,886
     - 252.2 / 269.8 / 313.9
     - 61.7
     - 50.5
   * - clk_half
     - 969
     - 240.5 / 256.6 / 291.1
     - 50.6
     - 33.4
   * - clk_quarter
     - 1,510
     - 269.7 / 286.5 / 314.7
     - 45.0
     - 37.6
   * - hclk
     - 224
     - 116.1 / 120.0 / 123.5
     - 7.4
     - 5.0

Crossing pairs at SS, launch minus capture: core to half -31.7 to
+44.9 ps, half to quarter -37.2 to -1.9, core to quarter -19.8 to -2.4,
half to core -18.7 to +14.5, quarter to half +7.4 to +58.1, quarter to
core +27.4 to +35.4 (limit 80 ps). Every limit holds at SS and FF.

clk_half now meets the 60 ps design target, but clk_core misses it by
1.7 ps (59.7 ps in P10). Its latest sinks are the 264 stage 2
registers of the through-bus at the east edge (x = 221 to 224 um,
313.9 ps), its earliest the half-band and expansion registers near
the middle of the core (252.2 ps). The tree reaches the east edge
through more wire than any other part of it. This was found after run
S5 had been recorded and is left open.

Sign-off
--------

Run S5 is ``make signoff RECORD=1`` on the P11 build: SIGNOFF PASS,
29 checks passed (frozen, antenna, rebuilt and levels not applicable,
record not judged because the run renewed it), and every own script
passed (scan shift through 16 chains and 5,577 flops, four-state reset
in both orders, clock report at SS and FF, targets 25 and 27 of 27 on
the placed and 27 of 27 on the final database). The outline goals
passed: die area 34,562.1 um2 (at most 34,563) and aspect ratio 1.5011.

.. list-table::
   :header-rows: 1

   * - Figure
     - P10, run S4
     - P11, run S5
   * - func setup WNS, SS / TT / FF (ps)
     - +6.0 / +250.0 / +300.5
     - +2.2 / +256.1 / +300.4
   * - func hold WNS, SS / TT / FF (ps)
     - +20.2 / +12.0 / +5.1
     - +25.5 / +14.2 / +8.0
   * - shift setup WNS at SS (ps)
     - +4,698
     - +4,996
   * - shift hold WNS, SS / TT / FF (ps)
     - (FF) +3.9
     - +19.9 / +14.2 / +8.0
   * - placed cells, cell area (um2)
     - 68,599, 9,010.4
     - 68,723, 9,021.4
   * - utilization
     - 54.86 %
     - 54.89 %
   * - wire length (um)
     - 407,023
     - 402,594
   * - power, workload at SS (mW)
     - 48.2
     - 48.2 (23.6 in the macros, estimate)
   * - IR drop
     - 1.09 %
     - 1.09 % (6.9 mV)
   * - DRC, LVS, router
     - 0 beyond 23,467 stock markers, clean, 0
     - 0 beyond 23,177 stock markers, clean, 0

Func setup at SS fell from +6.0 to +2.2 ps on the same clk_half path
(``u_delay.taps[33]_reg`` to ``u_fir.imag_part[0][69]_reg``), which the
functional ECO repaired from -12.8 ps to just above zero. Hold gained
about 3 ps in both modes, since hold in shift mode was repaired with an
8 ps margin.

Worst paths
-----------

From the sign-off reports of run S5 (``python3 scripts/worst_paths.py
build/signoff/full``). Cells count the data path from the launching
register's output to the endpoint.

.. code-block:: text

   func setup at SS
     clk_core       10.0 ps  u_nco.cosine[4]_reg -> u_nco.i_cosine[30]_reg
                    14 cells, largest 152.4 ps at u_nco.cosine[4]_reg/QN (SDFHx1_ASAP7_75t_L)
     clk_half        2.2 ps  u_delay.taps[33]_reg -> u_fir.imag_part[0][69]_reg
                    42 cells, largest 79.3 ps at _083827_/Y (AND3x1_ASAP7_75t_L)
     clk_quarter   549.9 ps  u_rstgen.u_rst_sync.q_reg -> u_rstgen.rst_quarter_reg
                    7 cells, largest 67.4 ps at u_rstgen.u_rst_sync.q_reg/QN (SDFHx1_ASAP7_75t_L)
     hclk         1242.5 ps  haddr[4] -> u_ahb.hrdata[1]_reg
                    8 cells, largest 183.4 ps at _066355_/Y (INVx1_ASAP7_75t_L)
   func hold at FF
     clk_core        8.0 ps  u_tx_ingress.tx_sample[7]_reg -> u_serial.serial_sample[7]_reg
     clk_half        8.2 ps  u_delay.chain[1][153]_reg -> u_delay.chain[1][152]_reg
     clk_quarter     8.2 ps  u_rx.rx_out_data[40]_reg -> u_window.g_buffer[0].g_parity[0].u_output.u_macro
     hclk           11.4 ps  u_cfg_cdc.held_wdata[13]_reg -> u_ahb.image_delay1[0]_reg
   shift setup at SS
     clk_core     4995.5 ps  scan_en -> u_fir.estimate[46]_reg
                    18 cells, largest 132.6 ps at load_slew15018/Y (BUFx24_ASAP7_75t_L)
   shift hold at FF
     clk_core        8.0 ps  u_tx_ingress.tx_sample[7]_reg -> u_serial.serial_sample[7]_reg

What limits each:

- clk_half setup runs from a delay-line tap through the FIR's
  multiply-accumulate into bit 69 of an imaginary accumulator, 42 cells
  in one clk_half period (1,882 ps less 56.5 ps of uncertainty).
- clk_core setup is the NCO's rotation: a cosine register at x1 drive
  with 152 ps from clock to output, feeding a product 14 cells deep.
- clk_quarter setup is only the reset distribution, and hclk setup is
  the AHB read decode from an input port with 2,000 ps of input delay.
- Every hold path is a register-to-register transfer of two to five
  cells at the fast corner, repaired to the flow's margin. The shift
  mode's worst hold path is a functional path too (Tx ingress to
  serializer), timed on clk_core in both modes.
- Shift setup is the scan enable tree: 18 cells from the port through
  the tree to the farthest SE pin, far inside the 10 ns shift period.

Clean-clone run
---------------

Run S6 is one ``make signoff`` in a fresh clone of commit 1b66e12,
with an empty build folder and an empty HOME, started at 19:42 and
ended at 21:31 with exit 0. It rebuilt every stage from synthesis and
repeated P11 to the digit: the same cell counts and slack at every
stage, two shift ECO rounds again, and all 104 sign-off figures equal
to S5's except the RTL simulation's runtime. ``signoff run`` ended
SIGNOFF PASS with 29 checks passed and the record check applied (20 of
20 figures within 2 % of ``runs/signoff.csv``); the lock check had no
shared lock to compare in that folder and was not applicable. The own
scripts passed as in S5.

.. list-table::
   :header-rows: 1

   * - Step of S6
     - Wall time (s)
   * - synthesis, floorplan, power grid, scan
     - 149 + 12 + 47 + 39
   * - placement and its shift session
     - 301 + 54
   * - clock tree and its shift session
     - 178 + 63 (and the functional report)
   * - global and detailed route
     - 1,655 (global route 160 of it)
   * - functional ECO
     - 653
   * - shift ECO, rounds 1 and 2
     - 664 + 591
   * - final
     - 564
   * - GDS and views
     - about 170
   * - ``signoff run``
     - about 920
   * - own scripts
     - about 180
   * - whole ``make signoff``
     - 6,529

What went unchecked
-------------------

The scan shift simulation has no delays, so the chains' hold timing
rests on the shift mode of ``signoff run``. The three planted faults
that need the layout (scan shift, clock report, targets) run only with
``signoff run --release``; each was run by hand, and through the faults
check from a scratch copy of the configuration without the release
flag, and each failed as intended.
