H1: the layout of the reset-pair repair
=======================================

The locked testbench's AHB run gained the reset pairs: four ``COEF``
writes in the first hclk cycle after ``hresetn`` with ``ADAPT`` set,
``hresetn`` at every second hclk cycle from 6 to 80 cycles after
``rst_n`` rises, and the fall of ``rst_n`` swept across the reload after
``hresetn`` in steps of two clk_core cycles, each case reading the six
image registers back. Release 2.0's RTL failed the run at its first
case::

    Assertion failed in curlew_pimc_tb.fail: COEF[0] write in the first cycle after hresetn with ADAPT set ended OKAY

The RTL was repaired in ``pimc_ahb``, ``pimc_cfg_cdc`` and
``pimc_rstgen`` (Curlew-PIMC specification, Resets), and H1 lays the
repaired netlist out again with the product's flow, from synthesis to
the final stage, in the product's outline and pins.

The repair
----------

Each reset's recovery copied from the other side whether or not that
side still held the configuration. The image now keeps its values
through ``hresetn`` alone and is reset only when ``hresetn`` meets
``rst_n``, which the hclk side sees through a synchronizer of its own.
``hresetn`` alone reloads the image unless a resend after ``rst_n`` is
pending, and then the image is sent again; ``rst_n`` abandons a reload
and sends the image again. The handshake's read word has no reset, so a
cut-short acknowledge can only carry a word that was served. A ``COEF``
write during the reload waits for ``CTRL`` to be restored and is
refused then.

Each part was taken back alone in a scratch copy, and the AHB run
failed each time:

.. list-table::
   :header-rows: 1

   * - Part taken back
     - First failure of the AHB run
   * - The read word reset by ``rst_n``
     - ``rst_n`` 48 clk_core cycles after ``hresetn``: ``NCO_WORD`` read 0
   * - The image reset by ``hresetn`` alone
     - ``hresetn`` 6 hclk cycles after ``rst_n``: ``NCO_WORD`` read its reset value
   * - ``hresetn`` alone always reloading
     - the same case
   * - The ``COEF`` refusal decided from the image in the address phase
     - none: the run passes

The last row is a gap of the locked run. A probe outside the repository
(the locked bench with the reset pairs replaced by a ``CTRL`` = 1 write
cut by ``hresetn`` in each of its first 14 hclk cycles, each followed by
a ``COEF`` write in the first cycle after ``hresetn``) ended OKAY with
``ADAPT`` at 1 in cycles 3 to 7 without the deferred refusal, and with
ERROR in each such cycle with it. It is listed in ``signoff/pending``.

On the repaired RTL both grades' benches passed 16 of 16 runs, coverage
was 99.06 % of lines and 98.58 % of branches, the mutants were caught 30
of 30 and 19 of 20 (the survivor is the discard counter's bit 11, as
before), and the four-state run passed in both orders. The crossing
check passed 8 of 8 on the scan database before the layout was built.

The flow
--------

Synthesis gave 63,364 cells (release 2.0: 63,336). The flow runs at
eight threads in the fast grade's clocks, as for F1. Setup WNS at SS in
the fast grade by stage (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core
     - clk_half
     - clk_quarter
     - Cells
     - SLVT
   * - place
     - -1.2
     - -28.1
     - +295.4
     - 63,165
     - 0
   * - cts
     - -0.0
     - +2.5
     - +274.3
     - 63,915
     - 161
   * - groute (overflow 0)
     - -3.6
     - -22.3
     - +266.3
     - 65,714
     - 431
   * - route (0 DRC)
     - -3.6
     - +2.2
     - +257.4
     - 65,714
     - 431
   * - func_eco
     - +0.9
     - +2.2
     - +257.4
     - 65,714
     - 435
   * - final
     - +0.9
     - +2.5
     - +257.4
     - 65,844
     - 437
   * - final_vt (399 cells to SLVT)
     - +15.0
     - +16.7
     - +257.4
     - 65,844
     - 836

The first tree stopped in the domain balance::

    balance round 7: clk_core 355.3, clk_half 353.3, clk_quarter 361.9 ps
    Error: cts.tcl, 424 domain balance: not within half a stage after 8 rounds

With the target taken again every round and 8 ps of tolerance, each
23 ps root stage carried one domain past the others. The product now
balances to the first round's latest mean within 10 ps, as the slim
derivative does, and the means settled after one round at 286.5, 284.6
and 293.2 ps. The stages before the tree read neither setting, so their
stamps were renewed by hand and their databases kept; a clean build
runs them again. The tree met every design target on placement
estimates at SS and FF (``make clock_report_cts``: insertion up to
302.1, 326.4 and 330.0 ps, crossings -53.1 to +40.4 ps at SS).

Functional hold at FF, in a session with the FF corner alone, was
-2.1 ps on clk_quarter after the functional hold ECO and its reroute,
and +7.5 ps after the shift ECO, whose hold buffers serve the same
endpoints. The final layout reads +7.3 ps.

Crossing skew on the routed tree
--------------------------------

The first sign-off of the final layout passed in the standard grade
(30 passed), but the spare trial's clock report, and the final layout's
own, failed one pair class::

    clk_quarter->clk_half         570       13.3       60.7
    FAIL clk_quarter->clk_half skew 60.7 ps over the design target of 60 ps

The routed clk_half tree came out 32 ps earlier than its placement
estimate (mean 259.8 against 292.2 ps) while clk_quarter moved by 4 ps,
so pairs from the coefficient store (``u_adapt.coef_store``) to the
FIR's shadow and weight registers reached 60.7 ps. A new last step of
the final stage, ``flow/final_skew.tcl``, times the layout at SS alone
and gives the clock leaf buffer of the later register of each pair over
57 ps its SLVT twin in place (same footprint and pins, so the wires and
the extraction stay). Six clk_quarter leaf buffers of the coefficient
store took the class to 13.3 to 57.0 ps; setup and FF hold did not move.
The step stops over the 60 ps target, and it was seen to stop with the
target lowered to 55 ps on the trimmed layout (57.0 ps). That first
sign-off and the fast grade's, which was stopped before its end, are
superseded by those below.

Sign-off
--------

``signoff run --record`` in ``curlew_pimc`` and ``curlew_pimc_fast``
on the trimmed layout, side by side at five jobs each with the spare
trial beside them: SIGNOFF PASS in both, 30 passed each (rebuilt 9 of 9,
goals 8 of 8, faults 6 of 6, crossings 8 of 8; frozen, antenna, levels
and record not applicable).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - H1, standard
     - H1, fast
     - F1, standard (release 2.0)
   * - Setup WNS, func, SS / TT / FF (ps)
     - +129.2 / +236.8 / +294.6
     - +5.8 / +113.4 / +171.2
     - +144.0 / +287.8 / +325.7
   * - Hold WNS, func, SS / TT / FF (ps)
     - +26.2 / +13.7 / +7.3
     - the same
     - +26.1 / +14.4 / +8.0
   * - Hold WNS, shift, SS / TT / FF (ps)
     - +15.8 / +13.7 / +7.3
     - the same
     - +26.1 / +14.4 / +8.0
   * - Power on the workload, leakage (mW)
     - 47.84, 2.13
     - 55.03, 2.13
     - 47.69, 2.12
   * - Static IR drop
     - 1.09 %
     - 1.25 %
     - 1.09 %
   * - Placed cells, SLVT
     - 66,199, 842 (1.28 %)
     - the same
     - 66,154, 578 (0.88 %)
   * - Wire length (um)
     - 393,233
     - the same
     - 390,427

The fast grade's setup at SS is 5.8 ps in sign-off against +15.0 ps in
the flow's extraction after the flavour swap, so the swap's 15 ps margin
was nearly all spent by the difference between the two extractions.

Own scripts (``make own_checks``): spares 4 of 4 (675 in 45 clusters,
1.02 %, farthest logic cell 18.8 um), views read-back 28 of 28 and the
three constraints checks, scan shift through 16 chains and 5,581 flops,
the clock report at SS and FF within every limit and design target,
targets 27, 29 and 29 of 29 on the floorplan, placed and final
databases, and the final DEF against ``runs/h1-final-def.sha256``.
Four-state in both orders and the grade check (33 of 33) passed.

.. list-table::
   :header-rows: 1

   * - Clock report at SS (ps)
     - Insertion min / max
     - Skew
   * - clk_core
     - 253.0 / 285.9
     - 32.9
   * - clk_half
     - 244.8 / 288.6
     - 43.8
   * - clk_quarter
     - 280.5 / 327.3
     - 46.8
   * - hclk
     - 117.4 / 120.7
     - 3.4

Crossing pairs at SS, launch minus capture (ps): core to half -34.5 to
+33.9, half to quarter -39.7 to -3.8, core to quarter -33.4 to -24.0,
half to core -17.8 to +21.2, quarter to half +13.3 to +57.0, quarter to
core +23.2 to +45.1. At FF the worst pair is +35.7 ps (quarter to half).

The spare trial, ``make eco_trial``: cluster 19 into the data net of
``u_ahb.image_nco_word[3]_reg``, 6 nets rerouted (2 new), every component
equal, the clock report within every target at SS and FF. Its first
pick, on the layout before the trim, was
``u_cfg_cdc.u_reset_sync.q_reg``, whose data comes from the
synchronizer's first stage through an inverter; the trial now passes
over a register fed from a flop through buffers and inverters alone.
Its sign-off in the fast grade (``make eco_signoff RECORD=1``): SIGNOFF
PASS, 29 passed, ``[frozen]`` 0 changes to base layers, pins and
outline, setup +5.8 ps at SS.

Stage runtimes (s): synthesis 205, floorplan 10, power grid 56, scan 48,
placement 498, shift placement 86, tree 323, tree hold 59, tree shift
82, global route 287 and route 2,066, functional ECO 725, functional
hold 731, shift ECO 847, final 1,491.
