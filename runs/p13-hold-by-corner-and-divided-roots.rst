P13: hold repaired by corner, divided roots driven and balanced
===============================================================

Release 1.0 (commit 4324024, run R1) met every limit with 68,594 placed
cells and 48.10 mW at SS, of which 5,453 cells were hold buffers, and
it missed the plan's 60 ps design target at the clk_quarter to
clk_half crossing pairs (72.6 ps). P13 finds the causes of both in the
flow, changes the flow at those causes, and reruns it in full as run
S9.

Hold in two-corner sessions
---------------------------

Every session of the 1.0 flow loaded the SS and FF corners together.
With both loaded, OpenSTA times a generated clock at the FF scene with
the SS delay from its master's port to the generating pin. The
minimal case in ``tests/genclk_corners`` shows it with three buffers,
one clock gate and two flops::

    CASE=ff     gate/GCLK at 46.92 ps, hold slack -31.29 ps
    CASE=ss_ff  gate/GCLK at 78.91 ps, hold slack -63.27 ps (scene FF)
    CASE=modes  gate/GCLK at 46.92 ps at FF, but no path at all at SS

The last case gives each scene a mode of its own (``set_mode``,
``define_scene -mode``, ``read_sdc -mode``). It times FF correctly but
drops the SS scene, so it is not usable, and the error is kept here as
a known limit of the flow's tools (OpenROAD 26Q2).

``scripts/hold_by_corner.tcl`` writes the FF hold slack of every
endpoint in a session with chosen corners. On the 1.0 stage databases
(functional mode, FF, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, SS and FF loaded
     - WNS, FF alone
     - Misses, SS and FF / FF alone
     - Endpoints more than 5 ps better with FF alone
   * - cts
     - 8.2
     - 9.4
     - 0 / 0
     - 612 (clk_half 417, clk_quarter 195)
   * - groute
     - 5.0
     - 5.0
     - 0 / 0
     - 615
   * - route
     - -21.0
     - 1.6
     - 186 / 0
     - 415
   * - final
     - -20.1
     - 7.8
     - 183 / 0
     - 410

The 1.0 flow added its hold buffers at the tree stage (4,661,
functional), after it in shift mode (540), at global route (61) and in
the shift ECO (191), all BUFx2. At FF alone, the hold slack through
their outputs on the final layout was 8.7 ps at least, 39.3 ps at the
median and 104 ps at the 90th percentile (functional mode), so most
were not needed.

The same script measured how hold slack moves from the tree stage's
placement estimates to the extracted routes (1.0, FF alone, endpoints
under 60 ps at either). Register-to-register paths within one clock
lost at most 3 to 6 ps at the 1st percentile. The crossing paths into
clk_quarter lost 28 ps at the median and the port paths of clk_core
15 ps, because the clock arrivals moved after routing (next section)
and the port budgets' reference register moved with them.

Divided clock roots
-------------------

On the 1.0 layout at SS, each divider gate (an ICGx2 at the south
edge) drove its root buffer through 100 to 130 um of wire, with 100 to
150 ps of slew at the root buffer's input. The gate and the root
buffer took 126 ps on clk_half and 125 ps on clk_quarter after
routing, against 164 and 121 ps on the tree stage's estimates. The
clk_half net routed with 14.1 fF where the estimate had 21.8 fF, and a
weakly driven wire turns that into 38 ps. The tree stage had balanced
the domains on those estimates (clk_half and clk_quarter both 5.9 ps
before clk_core), so after routing clk_half came 43 ps before
clk_quarter, and the clk_quarter tree, one buffer level deeper, was
the latest domain.

Changes
-------

- ``flow/cts.tcl`` puts a BUFx12 beside each divider gate to drive the
  wire to the root buffer, then balances the domain means: while a
  domain's mean arrival at SS is more than 8 ps before the latest
  one's, a BUFx8 goes in ahead of its root (beside the gate, or beside
  the clk_core root buffer). On S9's placement this took one round:
  285.5, 260.1 and 267.3 ps (clk_core, clk_half, clk_quarter) became
  285.5, 283.2 and 290.1 ps. The far-chain nets are now named
  ``clk_core_far_link_N``, apart from their buffers, and the final
  stage fails if any net has an instance's name.
- The tree stage no longer repairs hold. ``flow/cts_hold.tcl`` does it
  in a session with FF alone, with the HB delay cells allowed
  (``hold_cells`` in ``flow/config.tcl``) and a margin of 10 ps, which
  covers the 3 to 6 ps lost within one clock with room.
- The global-route stage no longer repairs hold. ``flow/func_hold.tcl``
  repairs functional hold on the extracted routes, with FF alone and a
  3 ps margin, where any clock misses.
- The shift-mode stages keep both corners, since shift mode has no
  generated clock. Their repair may use the HB cells too.
- Every stage session opens through ``open_session`` in
  ``flow/common.tcl``; the two shift stages end through
  ``end_shift_stage``.

Run S9
------

S9 is the full flow at the commit of these changes (``make views``),
then ``make signoff RECORD=1`` on that build. It ended SIGNOFF PASS with
30 checks passed, goals 8 of 8, and every own script passing. Stage
runtimes at 8 threads (s): synth 146, floorplan 11, pdn 40, scan 40,
place 331, place_shift 51, cts 194, cts_hold 50, cts_shift 50, route
1,218, func_eco 580, func_hold 463, shift_eco 472 (one round), final
495.

Hold per stage, functional mode unless named, from the stage logs and
from ``scripts/hold_by_corner.tcl`` on each stage database (ps, FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold cells added
     - WNS, SS and FF loaded
     - WNS, FF alone
     - Misses, SS and FF / FF alone
   * - cts (no hold repair)
     - 0
     - -83.3
     - -62.4
     - 1,029 / 930
   * - cts_hold (FF alone, 10 ps margin)
     - 1,282
     - -10.8
     - +10.0
     - 55 / 0
   * - cts_shift (shift, both corners)
     - 262
     - +10.0 (shift)
     - +8.0 (shift)
     - 0 / 0
   * - groute (no hold repair)
     - 0
     - -14.1
     - +2.1
     - 24 / 0
   * - route, func_eco
     - 0
     - -12.9
     - -1.2
     - 55 / 1
   * - func_hold (FF alone, 3 ps margin)
     - 7
     - -12.9
     - +3.5
     - 54 / 0
   * - shift_eco (shift, both corners)
     - 17
     - -11.3
     - +6.8
     - 50 / 0
   * - final
     - 0
     - -11.4 (shift +6.9)
     - +6.9 (shift +5.3)
     - 50 / 0

Sign-off, which times one corner a session, read +6.9 ps functional
hold at FF on the final layout. The hold cells are 1,568 in all
against 5,453 in release 1.0.

Clock report at SS on the final layout (``make clock_report``):

.. list-table::
   :header-rows: 1

   * - Domain or class
     - Release 1.0 (R1)
     - Release 1.1 (S9)
   * - clk_core mean, skew
     - 267.6, 26.6 ps
     - 261.6, 25.7 ps
   * - clk_half mean, skew
     - 258.2, 50.9 ps
     - 270.4, 54.5 ps
   * - clk_quarter mean, skew
     - 301.2, 48.7 ps
     - 284.2, 42.7 ps
   * - core to half
     - -33.3 to +28.3 ps
     - -51.9 to +14.8 ps
   * - half to quarter
     - -51.0 to -12.6 ps
     - -19.5 to +16.5 ps
   * - quarter to half
     - +22.2 to +72.6 ps
     - -8.0 to +45.8 ps
   * - quarter to core
     - +42.5 to +50.9 ps
     - +29.6 to +39.3 ps

At FF every class lies within -35.5 and +28.2 ps. clk_quarter still
came 23 ps after clk_core after routing where the tree stage's
estimate had 5 ps (290.1 against 285.5 ps), so the balance on estimates
is not exact; the remaining error sits inside the target.

Power at SS on the workload fell from 48.10 to 47.54 mW: combinational
14.47 to 13.92 mW (the hold cells among them), sequential 6.59 to 6.58, clock 3.48 to
3.48, leakage 2.07 to 2.06, macros 23.56 in both.

Repair buffers: attempt S10
---------------------------

``scripts/repair_buffers.py`` counts the buffers that repair_design and
repair_timing add (names ``wire``, ``load_slew`` and the like) by the
class of net they serve, with their power from the sign-off table. On
release 1.0 and on S9 (count, mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - S9
   * - through-bus
     - 791, 1.877
     - 789, 1.854
   * - scan enable
     - 93, 0.015
     - 93, 0.015
   * - resets
     - 19, 0.002
     - 19, 0.002
   * - high-fanout control
     - 1,945, 1.686
     - 1,940, 1.683
   * - data
     - 500, 0.382
     - 503, 0.384
   * - total
     - 3,348, 3.962
     - 3,344, 3.939

Of the 1.0 buffers, 3,156 came from the placement stage's
repair_design. The through-bus nets, each about 220 um long, carried two
to four BUFx6f or BUFx12 repeaters at a median pitch of 52 um, put
there by slew repair (a changed ``-max_wire_length`` left the count
alone). The nets with more than 32 loads hung on weak drivers (SDFHx1,
NAND2x1) as chains of BUFx6f, about ten loads each and up to 17 deep
(``u_delay.g_antenna[0].access``: 860 loads, 51 buffers). Only 1.61 of
the 3.96 mW leaves with a removed buffer, since its wire's switching
power moves to the next driver.

Run S10 (commit cc58d00) put one BUFx12f beside each through-bus
source (264 nets) and one BUFx8 at the root of each signal net with more
than 32 loads (487 nets) ahead of repair_design. Placement then added
729 repair buffers against 3,156, and the stage gave 60,470 cells
against 62,147 and +27.6 ps clk_core setup against +15.4. After the
tree stage S10 had 62,815 cells against S9's 64,420. After routing,
clk_half missed setup by 77.6 ps at SS, and the routed ECO's repair
left -70.6 ps::

    fanout_root_47212520/Y (BUFx10)   102 loads  100.80 fF   39.41
    _080485_/Y (INVx2)                                      129.54
    fanout_root_21712265/Y (BUFx16f)   92 loads   80.89 fF   37.60
    _087154_/Y (OA211x2)                                    214.55
    ...
    slack (VIOLATED)                                        -70.60

Each root buffer beside its driver met the slew limit while driving a
net spread over the FIR, so repair_design left it, and the wire to the
far loads cost 90 to 170 ps. S10 was stopped in the routed hold ECO and
the change taken out (commit fae7186).

Run S11 tried the through-bus repeaters alone (S9's flow with that
part of cc58d00's placement stage, in a scratch build), ran the whole
flow, and then ``signoff run --only
size,placement,slack,corners,electrical,clocks,power,routing`` on it.
Placement had 61,754 cells against S9's 62,147, the final layout 64,339
placed cells against 64,709, and the through-bus class 418 buffers
(264 of them the new repeaters) against 789. Power fell by 0.10 mW
only, to 47.44 mW, since the class's wire switching stays (1.840
against 1.854 mW). Setup at SS was +6.8 ps and hold at FF +8.1 ps, but
the electrical check failed on one pin, ``_112536_/A`` at 329.1 ps of
slew against 320 ps at SS, which the final stage's repair with a 5 %
margin had not seen. S11 was not released, since it ended after R2 had
started on S9's commit. Its census by class (count, mW): through-bus
418, 1.840; scan enable 93, 0.015; resets 19, 0.002; high-fanout
control 1,941, 1.682; data 502, 0.383; total 2,973, 3.922.
