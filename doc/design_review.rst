Design review
=============

The plan was read against the requirements before the RTL was written,
by working concrete cases through it and recomputing its budgets. Each
row below is a fault that could be shown with a failing case, with the
fix taken into the specification and the test or run that covers it.
Rows R14 to R18 come from a second reading of the plan, and R19 from
deriving the adaptation arithmetic. Rows R20 to R26 come from reading
the release 1.0 layout. Release 1.1 closes them, except R23 and R24,
which stay open. Rows R27 to R30 come from reading release 1.1 and its
record, and release 1.2 closes them. Rows R31 to R35 come from reading
the change request of the clip flag, and R36 to R42 from reviewing its
specification text and ECO plan (Curlew-PIMC specification, Clip flag
change) against the requirements; release 1.3 takes them in. Rows G1
to G4 come from reading the plan of the fast grade, and G5 to G14 from
reviewing its specification text, constraints and configurations
(Curlew-PIMC specification, Speed grades) against the requirements;
release 2.0 takes them in. Rows D1 to D5 come from reading the plan of
the slim derivative against the released design, and D6 to D15 from
reviewing its settings, scripts, configurations and first floorplan
(Curlew-PIMC specification, Slim derivative); release 2.1 takes them
in.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Returns matched to windows by count alone. With adaptation at
       16,384 clk_quarter cycles and a period of 8,192, windows are
       skipped, and the return of a skipped window lands in the next
       waiting buffer, so the residual pairs two different windows.
     - serious
     - Numbered windows, returned in order, 512 beats each. Returns of
       skipped windows are accepted, discarded and counted. Buffer
       states, timeout, pairing error and hold.
     - bench runs ``adapt`` (period 4,096 against a pass of 8,192 at
       ``MEM_TAPS`` = 1, decoder 2.5 periods late) and ``timeout`` (a
       dropped return with timeout and hold)
   * - R2
     - An out-of-phase alignment pulse restarts the divider in
       mid-period, so a clk_quarter period shrinks to three clk_core
       cycles, which static timing cannot see.
     - serious
     - A restart sets the phase counter as if a common edge had just
       passed, so periods only stretch. Ports stay idle until the first
       pulse after ``rst_n``.
     - bench run ``align`` (pulse in each phase, period assertions)
   * - R3
     - Divider flops on the first clock buffer sit about 235 ps ahead
       of the other clk_core leaves, which breaks crossing skew.
     - serious
     - Division by two integrated clock gates at the roots of the
       divided trees, enabled from a phase counter on ordinary leaves.
     - clock-tree database, own latency and crossing-skew scripts
   * - R4
     - A unit behind a clock gate whose enable resets to off never sees
       a reset edge, so its state stays unknown after reset.
     - serious
     - There are no unit-enable gates, and the divider gates follow the
       phase counter throughout, so every flop sees its domain's clock
       through reset. The phase counter runs through ``rst_n``. Minimum
       reset lengths are stated.
     - four-state Icarus reset run; bench run ``resets``
   * - R5
     - A reset of one side alone breaks configuration: ``rst_n``
       returns the datapath to defaults while the AHB image keeps the
       programmed values, and a read of a side held in reset hangs the
       bus.
     - serious
     - One register per transfer. The image is sent again when the
       datapath leaves reset and reloaded after ``hresetn`` alone. An
       access to a side in reset ends with ERROR.
     - bench runs ``ahb`` and ``resets``
   * - R6
     - ``hresetn`` through a synchronizer ends the internal reset one
       cycle late, so a write in the first cycle after release is lost.
     - moderate
     - ``hresetn`` resets the hclk flops directly, under the AHB input
       budget.
     - bench run ``ahb`` (access in the first cycle after release)
   * - R7
     - A through-bus reset with the datapath cuts the downlink of the
       other antenna group during a local reset.
     - moderate
     - The through-bus has no reset.
     - bench run ``datapath`` (two-cycle check through ``rst_n``)
   * - R8
     - Writing the residual back to the macro that is read for the next
       beat needs two accesses per beat, so the return link runs at
       half rate.
     - moderate
     - Even and odd indices in separate macros, write-back one cycle
       after the read.
     - bench run ``decode`` (one beat per cycle) and an RTL assertion
       that no macro is read and written in one cycle
   * - R9
     - Shadows loaded only after an update, so a preload with
       adaptation off never reaches the FIR.
     - moderate
     - Shadows also load after each preload write. The coefficient
       store is never clock-gated.
     - bench run ``datapath`` (preloaded coefficients against the model)
   * - R10
     - Memory taps need basis samples from before the window, which no
       buffer holds.
     - moderate
     - The correlator sums from index *m* and idles over the first *m*
       samples.
     - model test (basis only at 511, residual only at 0, *g* = 0 for
       *m* = 1). The built design has ``MEM_TAPS`` = 1 and no tap
       *m* = 1, so no bench run can reach this case.
   * - R11
     - Each gradient is applied one update late, which halves the
       stable step.
     - moderate
     - The specification states the stable range and the best step,
       and the model includes the delay.
     - model stability test; bench run ``adapt`` (step near 1/4 and 1)
   * - R12
     - A cell ceiling of 104,000 lets synthesis reach 156,000 cells
       before the size check fails.
     - moderate
     - None. The requirements give the size as an estimate, and the
       ceiling is twice the estimate. ``MEM_TAPS`` is set at the first
       synthesis to come nearest 52,000 placed cells: 80,465 at 2 and
       62,147 at 1, so the design is built with 1.
     - cell counts in the run records (P6, P8)
   * - R13
     - Insertion delay, skew at crossing pairs, the SLVT share and the
       two-cycle through-bus are bound by no sign-off item.
     - moderate
     - None to the sign-off limits. Own scripts measure the first three
       on the final layout, and the testbench checks the through-bus.
     - own scripts in every full run; bench run ``datapath``
   * - R14
     - A flush, or ``rst_n`` with returns outstanding, lets the rest of
       an old window's return count as the start of the new window 0,
       and every later window is offset.
     - serious
     - Hold state, entered by ``RUN`` = 0 and by ``rst_n``: no window is
       scheduled and every return beat is discarded until ``RUN`` is
       written 1.
     - bench run ``decode`` (hold with returns in flight)
   * - R15
     - The offset from ``align_pulse`` to the common edge is undefined,
       and no port carries the phase, so the block and the DFE can
       sample on different edges while both pass their own tests.
     - serious
     - The common edge is the fifth clk_core edge after the one that
       first samples the pulse high. The phase is output on
       ``clk_phase``.
     - bench run ``align`` (edge count from the pulse)
   * - R16
     - Forcing every clock gate on during reset runs the divided clocks
       at clk_core rate, and the release can fall one cycle early.
     - serious
     - No gate is forced on: there are no unit-enable gates, and the
       divider gates follow the phase counter throughout.
     - bench period assertions, active during reset
   * - R17
     - ``hresetn`` during a configuration transfer clears the held data
       while the synchronized request is still high, so the datapath
       loads zero and the image is then reloaded from it.
     - serious
     - The held address and data are not reset by ``hresetn``. The
       reload waits for the old request and acknowledge to clear.
     - bench run ``ahb`` (``hresetn`` in each cycle of a transfer)
   * - R18
     - A repeated alignment pulse has two readings for the window
       schedule, so the decoder and the block can use windows a period
       apart without a pairing error.
     - moderate
     - Only the first pulse after ``RUN`` is written 1 sets the schedule
       origin. Later pulses restart the clock phase and the NCO only.
     - bench run ``align`` (repeated pulse, schedule unchanged)
   * - R19
     - The plan takes the difference as y minus r and adds the gradient,
       which moves the coefficients away from the PIM channel, so
       adaptation diverges at any step.
     - serious
     - The residual is r minus y, the PIM left after cancellation, and
       the update adds its correlation with the conjugate basis.
     - model stability test; bench run ``adapt``
   * - R20
     - With the SS and FF corners in one session, OpenSTA times a
       generated clock at FF with the SS delay up to its gate, so the
       flow saw hold misses into clk_half and clk_quarter that sign-off
       does not (1.0: 1,942 endpoints at the tree stage, -21.0 ps
       against +1.6 ps with FF alone after routing).
     - serious
     - Functional hold is repaired in sessions that load FF alone, at
       the tree stage and on the extracted routes. The fault is kept as
       a minimal case of the tool (``tests/genclk_corners``).
     - run S9, ``scripts/hold_by_corner.tcl`` per stage
   * - R21
     - The hold margin of 10 ps at the tree and global-route stages was
       not derived, and every hold buffer was a BUFx2 of about 11 ps.
     - moderate
     - The margin rests on the measured change from tree-stage
       estimates to extracted routes (3 to 6 ps within one clock). The
       hold repair may use the HB delay cells.
     - run S9 (hold cells per stage)
   * - R22
     - Each divider gate drove 100 to 130 um of wire to its root
       buffer, whose routed delay differed from the estimate by up to
       38 ps, so domains balanced on estimates came 43 ps apart after
       routing (clk_quarter to clk_half 72.6 ps against the 60 ps
       design target).
     - moderate
     - A BUFx12 beside each gate drives the wire, and the tree stage
       balances the domain means by buffers ahead of the early roots.
     - run S9, ``make clock_report`` at SS and FF
   * - R23
     - Slew repair put two to four repeaters on every through-bus net
       (791 cells, 1.88 mW), where one beside the source serves.
     - minor
     - Open. One BUFx12f repeater beside each source before repair
       left 418 buffers on the class (run S11), but the power fell by
       0.01 mW only, and one pin elsewhere read 329.1 ps of slew
       against 320 ps, so it is not released.
     - runs S10 and S11, ``scripts/repair_buffers.py``
   * - R24
     - Slew repair built the loads of weak drivers with more than 32
       loads into chains of BUFx6f up to 17 deep (1,945 cells).
     - minor
     - Open. One BUFx8 at the root of each such net before repair
       cut the placement stage's repair from 3,156 to 729 buffers, but
       a root beside its driver then drove 92 loads over 81 fF, and
       clk_half missed setup by 70.6 ps after routing.
     - run S10, ``scripts/repair_buffers.py``
   * - R25
     - The far-chain nets of clk_core had their buffers' names, so the
       routed stages' SPEF readers dropped their nodes (STA-1652).
     - minor
     - The tree stage names them apart. The final stage fails on any
       net named like an instance.
     - run S9 (no STA-1652 warning in the routed stages)
   * - R26
     - The README gave the starting utilization of run P8 (52.21 %),
       while the release build's floorplan reports 52.24 %.
     - minor
     - The README and the specification give the floorplan report's
       figure.
     - run S9, ``build/flow/reports/floorplan.txt``
   * - R27
     - The layout has no spare cells, so any change after the base
       layers are fixed needs a new base for all four instances on the
       chip.
     - serious
     - 45 clusters of 15 spares (675 cells, about 1 %), placed where the
       logic and the macro pins are, tied low and protected, as the
       specification's floorplan part sets. A metal-only change on them
       is a scripted stage with its own sign-off and a ``[frozen]``
       table.
     - runs S13 and R3, ``make spares``; ECO trial E2,
       ``make eco_signoff``
   * - R28
     - The README gives shift hold at SS, TT and FF equal to the
       functional row, while the stage table of the 1.1 record gives
       +5.3 ps for shift at FF alone on the same layout.
     - minor
     - Both rows are right, and they measure different things. The
       sign-off's shift mode holds ``test_mode`` at 1, and its worst
       hold path at each corner is the same path as the functional
       mode's (at FF the output window's ``addr_in[0]`` from
       ``u_window.writeback_index[1]_reg``, +6.9 ps in run S9). The
       flow's shift sessions lift the case on ``test_mode`` so that
       OpenSTA passes clock edges through the divider gates, and
       there the worst endpoint was ``u_window.fetch_data[15]_reg/D``
       (+5.3 ps). The release record names each mode's worst hold
       path at FF from the sign-off's items.
     - runs S9 and S13, sign-off slack items
   * - R29
     - Commit 796466e, which legalizes five stages through one
       procedure, was run from placement to the shift-mode tree stage
       only.
     - minor
     - Release 1.2 is built in full with it.
     - runs S13 and R3
   * - R30
     - The README called the IR drop possibly optimistic, since it
       was thought to add only the specification's 10.8 mW for the
       macros while the power figure took 23.6 mW from Liberty.
     - minor
     - The sign-off's power and IR analyses give each macro its
       Liberty power and add the specification's figure to it
       (23.6 mW for the ten, 12.8 mW of it Liberty's), read from the
       sign-off's own scripts of run S9. The drop with Liberty's power
       alone is lower (0.91 % against 1.09 % on both the 1.1 and 1.2
       layouts), so the sign-off's figure is the bound. ``make
       ir_liberty`` gives the lower figure for the record.
     - scratch run I1 on the S9 layout, run I2 (``make ir_liberty``)
       on the S13 layout
   * - R31
     - One committed hand-off set compared by two configurations. The
       changed layout's functional SDC gives the clk_core mean arrival
       as 263.1 ps against 263.0 ps on the base layout, and the SDC is
       compared as text, so one ``handoff/`` cannot equal both builds.
     - major
     - ``handoff/`` is the release 1.3 set, compared in full by the
       clip configuration. The base configuration keeps the entries
       that its build still equals (abstract, Liberty within the
       comparison's tolerance, shift SDC, pin table) and leaves out the
       functional SDC.
     - ``rebuilt`` in both configurations, runs C2 and R4
   * - R32
     - The flag ORed into the response register's data input alone. On
       an idle edge the register holds its value, so with the flag set
       it would load a 1 into bit 4 and the next read of any register
       would return it; equivalence fails on ``response[4]``.
     - major
     - The join is the data input OR (flag AND select AND load enable
       AND NOT ``rst_quarter``).
     - ``equiv`` (runs C0, C2 and R4); the 1.2 layout against the
       patched netlist fails on ``u_cfg_cdc.response[4]_reg`` (run C0)
   * - R33
     - The event crosses about 140 um from the Rx unit to the response
       register. An SDFHx1 or NAND2x1 driving that wire reads about
       320 ps of slew at SS, at the limit.
     - major
     - The net is driven by a spare INVx4 and repeated by a spare
       BUFx4f half way, about 70 um a segment; far-end slew 50.9 ps at
       SS.
     - ``electrical`` and ``eco/clip_report.tcl``, runs C1 and C2
   * - R34
     - A flag cleared only by the ``RUN`` = 0 write, which puts the
       schedule in hold and discards the windows in flight, so gain
       control could not re-arm it without stopping the canceller.
     - major
     - The flag is cleared by a ``STATUS`` read, with the ``RUN`` = 0
       write and ``rst_n`` as further clears.
     - ``+test=clip`` of the patched bench
   * - R35
     - The mutant draw covers the whole RTL (30 plus 20 mutants over
       about 2,900 lines) and will seldom land on the dozen new lines,
       so the bars can pass with the new function untested.
     - major
     - Five fault entries in the clip configuration plant the set
       without the valid beat, the set over the clears, the read clear
       not tied to the served read, the flag in bit 5 and a clear by
       ``hresetn``; each must fail the patched bench.
     - ``faults`` of the clip configuration, runs C2 and R4
   * - R36
     - Every ``STATUS`` read clears the flag. A driver that polls
       ``STATUS`` for the busy or ``PAIR_ERR`` bits takes a set flag and
       drops it, and the gain control never sees the clip.
     - medium
     - The interface description says that every ``STATUS`` read
       clears the flag and that one agent should make all ``STATUS``
       reads. A separate clear-on-read address needs decode gates in
       the hclk unit and is left for a later release.
     - none: a rule of use
   * - R37
     - A read in flight when ``rst_n`` takes hold can be served just
       before the reset and end with OKAY after the reset has cleared
       the response, so it returns 0 with OKAY. The interface
       description said such an access always ends with ERROR.
     - medium
     - The row of requests that meet now gives both endings, the OKAY
       one with any bits 0, and tells you to discard such a read. The
       behaviour is release 1.2's and is not changed.
     - the locked bench's ``+test=resets`` runs accept both endings;
       no test forces the OKAY ending
   * - R38
     - The flag was said to read 0 in the first read after ``rst_n``.
       A clip between the end of the reset and that read sets it.
     - minor
     - The text says that the flag leaves the reset at 0 and that a
       later clip sets it again.
     - ``+test=clip``, reads in the first cycle after each reset
   * - R39
     - "Clipped at 0x7FFF or 0x8000" reads as an output equal to a
       limit. A difference of exactly -32768 gives 0x8000 without
       clipping, and the RTL does not set the flag.
     - minor
     - The flag is set when the difference lies outside -32768 to
       32767.
     - ``+test=clip``, each lane high and low
   * - R40
     - "``hresetn`` alone does not clear the flag" against the row in
       which a ``STATUS`` read cut short by ``hresetn`` clears it.
     - minor
     - The text says that ``hresetn`` clears it only through a read
       that the datapath had already taken.
     - ``+test=clip``, ``hresetn`` alone in mid-traffic
   * - R41
     - The flag register joins chain 11 between
       ``u_cfg_cdc.win_period[5]_reg`` and ``u_cfg_cdc.response[18]_reg``,
       which makes it the longest chain (377 against 375 to 376), one
       more shift cycle a pattern, and flips that chain's parity.
     - minor
     - Kept: the ECO takes the nearest direct QN to SI hop of
       clk_quarter flops and does not weigh chain lengths, and one
       cycle in 441 was judged not worth another route. The
       integration notes give the 1.3 chain table.
     - ``make clip_checks`` (scan shift, chain targets), runs C2 and R4
   * - R42
     - Software cannot tell release 1.2 from 1.3: ``ID`` is the same,
       and 1.2 reads ``CLIP`` as 0, so gain control on a 1.2 part never
       sees a clip and has no sign of it.
     - minor
     - Not changed: a revision field would take tie changes on the
       ``ID`` read path beyond the change request. The interface
       description says that the release must be known from the part's
       documentation.
     - none
   * - G1
     - Added pipeline stages counted against the 40-cycle bound, but the
       testbench holds the Tx-to-subtractor latency at exactly 30
       clk_core cycles and lines every expected estimate up on it, so
       one added stage fails every run in both grades (with the
       half-band phase, only 30, 34 and 38 are even possible).
     - serious
     - No stage is added. Timing is closed by cell choice and sizing
       first, then by moving logic between the existing stages.
     - ``+test=latency`` prints 30 in both grades; the fast grade's
       setup at SS in run F1
   * - G2
     - SLVT-first closure breaks the power goal: 1.3 is 0.05 mW under
       47.6 mW, and one SLVT swap adds about 170 nW at SS, so the old
       goal allows about 280 swaps.
     - serious
     - SLVT gets a leakage budget of 3.0 mW; the goals become 50.6 and
       58.1 mW. Every stage reports its SLVT count and leakage and
       stops over 5.0 mW or 35 %.
     - Power in both configurations; stage reports of run F1; the
       stage check seen failing at a planted 1.5 mW budget
   * - G3
     - Port budgets scaled by the period ratio, which the requirements
       do not give: the Tx tap would get 842.7 ps where a neighbour
       built to the requirements leaves 728.7 ps.
     - moderate
     - The fast grade keeps the absolute budgets in ns.
     - Port budgets in the fast configuration, both modes, SS and FF
   * - G4
     - The floorplan sized the die from the netlist at 52 %, and the
       released die lies 0.9 um2 under the outline bound, so a netlist
       one row pair larger fails the outline goal in both grades.
     - moderate
     - The floorplan takes the released core as given; the starting
       utilization is held to 52 +- 2 %.
     - ``make targets`` in CI; the die goals of both configurations
   * - G5
     - The spare trial's configuration kept release 1.3's power goal of
       47.6 mW and the standard clocks, so any SLVT or sizing in 2.0
       fails ``make signoff`` there while the grades pass, and the
       trial's reroute is never timed at 813.8 ps.
     - serious
     - The trial is judged in the fast grade with its goals (58.1 mW,
       66,500 cells) and the design settings that every configuration
       includes.
     - ``make eco_signoff`` on the 2.0 layout
   * - G6
     - "Every delay that software programs serves both grades": the
       delay, NCO word, window and timeout settings count samples or
       cycles, so a 100 ns loop is 27 samples in one grade and 31 in the
       other.
     - moderate
     - The specification and the integration guide say that software
       computes them from the grade's clock.
     - none (text); no model test derives both grades' settings
   * - G7
     - The fixed core with synthesis at 814 ps was untested, and the
       utilization headroom is 3.4 % of area.
     - moderate
     - Measured: 51.74 % starting utilization at 814 ps.
     - ``make targets`` on run F1
   * - G8
     - The closure steps allowed neither register duplication nor a
       change of number form, which the FIR's fan-out tree from the
       delay taps would need, and an RTL move was not compared with
       release 1.3.
     - moderate
     - No RTL move was needed (run F1 closes with the flow's own
       repair). Any later move is to be shown equivalent to release
       1.3's RTL, not only to its own netlist.
     - run F1; the RTL is release 1.3's
   * - G9
     - Nothing enforced the 3.0 mW leakage budget, and no step took
       cells back to RVT.
     - moderate
     - Every stage stops over the budget or the SLVT cap. The flow
       spends SLVT only where repair needs it, so no RVT recovery step
       was added (run F1 spends well under the budget).
     - Stage reports of run F1; the check seen failing
   * - G10
     - The 3.0 mW covers SLVT leakage, but the goals bound total power,
       and added flops or buffers would also spend it.
     - minor
     - Kept: the goals are the release's. Workload power is judged at
       sign-off only; the stages report leakage.
     - Power in both configurations
   * - G11
     - The plan's rule for 58.1 mW (dynamic and macro power scaled)
       gives 57.7 mW; 58.1 mW scales the whole budget.
     - minor
     - The specification states the rule that gives 58.1 mW.
     - none (text)
   * - G12
     - The flow stages read ``GRADE`` from the environment, which no
       stamp holds, so ``GRADE=standard make place`` leaves a placement
       that a later ``make final`` keeps.
     - minor
     - The Makefile unexports ``GRADE``; only the views and checks name
       a grade, on their own command lines.
     - ``make -n`` shows the stages without ``GRADE``
   * - G13
     - ``design_fast.json`` is a copy of ``design.json`` that nothing
       keeps in step, and ``flow.sdc`` left out the grade file.
     - minor
     - ``scripts/check_grades.py`` (CI and ``make signoff``) fails
       unless the two files, the grade files and the configurations
       differ in the clocks alone; both design files list their grade
       file.
     - ``make grades``, seen failing on a design file without
       ``+test=clip``
   * - G14
     - The standard grade's views kept release 1.3's names, and the
       hand-off SDC kept a line asking for a grade file that is not
       delivered.
     - minor
     - Every functional view carries its grade in its name, and the
       hand-off SDC drops the source's title lines.
     - ``[[rebuilt]]`` in both configurations
   * - D1
     - The plan said that every requirement holds as written while the
       requirements fix a 3:2 rectangle, and called 34,563 um2 the area
       that 52 % gives the netlist. At 2:1 the product's core needs a
       34,628 um2 die, so the bound is the product's carried over.
     - serious
     - The derivative's 2:1 outline replaces the 3:2 one for the
       derivative alone, with a fixed die of 262.44 x 131.22 um (4,780
       sites by 470 rows, 34,437 um2) at 52.50 % starting utilization.
     - Outline goals of ``curlew_pimc_slim``; ``make slim_targets``
       (die area, aspect, utilization)
   * - D2
     - The west region (about 11,900 um2 of rows) would hold most of
       the logic at about 53 % before repair against the product's
       40 %, while the strips sit near 20 %, and the FIR would spill
       into the strips.
     - moderate
     - The adaptation and the AHB slave sit in the south strip, and
       region densities are reported at the first placement. See D11
       for how this was done.
     - ``make slim_region_report`` on run L1: west 46.2 %, north
       30.1 %, south 39.1 %, 0 overflow
   * - D3
     - clk_quarter sinks lie in both strips, 107 um apart across the
       row, and the flow corrected far leaves for clk_core alone, so
       clk_quarter's skew would grow to 68 to 82 ps.
     - moderate
     - clk_core's east sinks and clk_quarter's north sinks get trees of
       their own on chains from their roots, the far-leaf step serves
       every domain, and the tree is judged against the design targets.
     - ``make slim_clock_report_cts`` at SS and FF on the tree database
       and ``make slim_clock_report`` on the final one
   * - D4
     - The product's floorplan targets fail on a correct slim floorplan:
       the row starts 27 um west of the centre, the outputs are stacked,
       and the product's Rx pin regions overlap on the slim die.
     - moderate
     - The derivative has its own targets by configuration: one row
       with stacked outputs from x = 104 to 246 um, register files west
       of it, ``rx_in`` west and ``rx_out`` east of the die's middle.
     - ``make slim_targets``, ``make slim_targets_final``; the fault
       ``output_windows_out_of_row``
   * - D5
     - Nothing of the derivative was in CI, while its flow to placement
       would take CI over its 20 minutes.
     - moderate
     - CI builds the derivative's floorplan, power grid and scan
       database beside the product's placement, checks its floorplan
       targets and runs an early sign-off (with its lock) on the scan
       database; its placement runs in ``make signoff``.
     - CI's derivative step and its time
   * - D6
     - ``make slim_signoff`` turned the product's half of ``make
       signoff`` into a second slim run, so two makes built the same
       stages and two sign-offs emptied one folder, and the product was
       never signed off. Nothing allowed two release runs, one a layout.
     - moderate
     - Every sub-make names its layout; ``make signoff`` and ``make
       release`` refuse ``LAYOUT`` and take ``LAYOUTS`` (both by
       default, or one).
     - ``make slim_signoff`` stops at once
   * - D7
     - Both layouts' sign-offs with both spare trials side by side
       would run 28 threads on 15 cores and about 50 GB at the routers'
       peaks, the mix that ran out of memory in run F1.
     - serious
     - The flows run side by side; the sign-off runs go one after the
       other, each with at most one trial, trial sign-off or set of own
       checks beside it.
     - The release run's log and time
   * - D8
     - ``make early`` and ``make ir_liberty`` judged the derivative with
       the product's configurations, and the targets needed a placed
       database, too slow for CI.
     - moderate
     - Early runs per layout, ``ir_liberty`` refuses the derivative,
       ``make targets_floorplan`` needs the power grid alone, and CI has
       the derivative's steps.
     - CI's derivative step
   * - D9
     - The far-leaf step, applied to the divided clocks, puts one driver
       at the centroid of far leaves in both strips (inside the SRAM
       row), drives the whole distance with one wire, sizes its chain
       before the SRAM clock buffers join, and balances means alone.
     - moderate
     - Split trees for clk_core's east sinks and clk_quarter's north
       sinks, each on its own driver with chain stages spread along the
       way; the far-leaf step stays for what the split trees leave; the
       clock report judges every crossing class on the tree database.
     - ``make slim_clock_report_cts`` (runs L4 and L5)
   * - D10
     - The clock report judged insertion and in-domain skew only against
       the limits (350, 420 and 80 ps), so a 68 ps clk_quarter skew
       passed, and on the tree database it read the final SPEF.
     - moderate
     - The report fails over the design targets (320 and 390 ps, 60 ps)
       too, and ``make clock_report_cts`` times the tree database on
       placement estimates.
     - Seen failing at 324.0 ps of clk_core insertion on run L4's tree
   * - D11
     - The AHB pins lie at x = 41 to 86 um, under the west region, so
       "the AHB slave in the south strip beside its pins" cannot both
       hold, and nothing in the flow placed it.
     - moderate
     - The pins stay, as in the product's order. The placer puts the AHB
       slave at the west end of the south strip and the adaptation in the
       strip by itself; no fence is used. The region report fails a
       region over the 0.60 placement density.
     - ``make slim_region_report`` on run L1
   * - D12
     - The derivative's hand-off folder lay inside ``handoff/``, so an
       integrator copying it would get two LEF macros ``curlew_pimc`` of
       different sizes.
     - minor
     - The derivative's set is in ``handoff_slim/``; the integration
       guide says that the two sets are never read together.
     - ``[[rebuilt]]`` of ``curlew_pimc_slim``
   * - D13
     - The product's faults followed ``LAYOUT`` from the environment, so
       a shell set up for the derivative planted them in its database
       while the checks read the product's.
     - minor
     - The product's faults and checks name ``LAYOUT=product``; the
       derivative's name ``LAYOUT=slim``.
     - ``faults`` in each configuration
   * - D14
     - Nothing held the digest of release 2.0's final DEF, and ``make
       release`` deletes the clone that built it, so "byte-equal to R5"
       had no reference.
     - moderate
     - The digest of run F1's final DEF, which R5 equals, is committed
       with a make target that compares the product's DEF with it.
     - ``make product_def_check`` in ``make signoff``; seen failing on
       a changed DEF
   * - D15
     - The derivative's settings in ``flow/config.tcl`` invalidated
       every product stage, and its configuration copied the standard
       one with nothing holding the two together.
     - minor
     - The derivative's settings are in ``flow/layout_slim.tcl``, which
       only its stages read; ``scripts/check_grades.py`` holds the
       derivative's configuration to the standard one's modes, design
       file and settings.
     - ``make grades``
