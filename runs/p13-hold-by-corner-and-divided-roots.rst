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
