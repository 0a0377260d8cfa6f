F0: the 1.3 layout at the fast grade
====================================

Release 1.3's clip layout was timed at the fast grade (clk_core 813.8
ps, clk_half and clk_quarter divided from it, hclk 4 ns) before any
flow change, to find which paths the closure must reach and by which
means. ``scripts/path_classes.tcl`` reads the final database and its
extraction in a session with one corner, at 4 threads, and writes the
slack by capture clock, by unit and by path class, the five worst
paths of each class, and an SLVT estimate over the violating paths.
With ``WHATIF=1`` it also swaps those cells to SLVT in the session and
times the layout again. It failed as required on a missing SPEF::

    Error: path_classes.tcl, 27 cannot read build/clip/out/flow/missing.spef
    exit 1

Setup at SS
-----------

Every miss is a register-to-register path in four units. Ports keep
+88.0 ps, macros +208.5, crossings +260.2 and the divider gate enables
+276.2 ps. Wire delay is 2 to 8 % of every worst path. The standard
grade on the same layout reads +4.5 ps, the released figure::

    setup SS: 12526 endpoints, 227 violating, WNS -242.3 ps, TNS -11688.6 ps
    clk_core                    6037       178     -112.3      -6996.6
    clk_half                    2087        49     -242.3      -4692.0

.. list-table::
   :header-rows: 1

   * - Unit
     - Violating
     - WNS, fast (ps)
     - TNS, fast (ps)
     - WNS, standard (ps)
   * - u_fir (products)
     - 49
     - -242.3
     - -4,692.0
     - +4.5
   * - u_nco (products)
     - 103
     - -112.3
     - -4,095.5
     - +11.1
   * - u_expand
     - 49
     - -94.7
     - -1,816.9
     - +28.7
   * - u_halfband
     - 26
     - -64.2
     - -1,084.2
     - +59.2

Functional hold at FF is +8.0 ps and setup there +201.0 ps. Shift mode,
whose clocks are the same in both grades, has +3,514.7 ps of setup at
SS and +4.8 ps of hold at FF, with the case on test_mode lifted as in
the flow's shift sessions.

Cell choice
-----------

The worst paths of the 227 violating endpoints hold 1,367 LVT cells.
Their SLVT twins add 0.145 mW of leakage by the kit's mean leakage at
SS, and 0.078 mW by report_power (2.002 to 2.081 mW), far inside the
3.0 mW budget. After the swap:

.. list-table::
   :header-rows: 1

   * - Clock
     - Violating, before / after
     - WNS before (ps)
     - WNS after (ps)
   * - clk_core
     - 178 / 5
     - -112.3
     - -13.5
   * - clk_half
     - 49 / 22
     - -242.3
     - -135.2
   * - all
     - 227 / 27
     - -242.3
     - -135.2

u_expand and u_halfband then meet, u_nco is 13.5 ps short and the FIR
products 135.2 ps short.

Causes
------

The FIR products path (``u_delay.taps[33]`` to
``u_fir.imag_part[0][69]``, depth 40) spends 372 ps spreading one taps
bit to about 200 loads through five BUFx24 levels, 753 ps in partial
products and compression, and 573 ps in a ripple of MAJx2 cells that
forms the final sum. The FIR sum stage behind it has -10.7 ps, so the
products stage cannot hand its carry chain on without help there.

The rotator products path (``u_nco.cosine[4]`` to
``u_nco.i_cosine[30]``) starts at an SDFHx1 with 10 loads (152.5 ps
clock-to-output) and an INVx2 with 32 loads (138.3 ps), ahead of
eleven compressor levels. The sign stage before it has +246 ps, the
sum stage after it -23.3 ps.

Neither fix may add a register stage, since the Tx-to-subtractor
latency stays 30 clk_core cycles. The proposed order is the SLVT swap,
then sizing of the ``cosine`` and ``sine`` flops and a duplicated taps
register in ``pimc_delay`` (about 250 ps on the FIR path), then, only
if needed, the FIR products in carry-save form with the final add in
the sum stage, and Booth digits for the rotator formed in its sign
stage.

Not checked
-----------

A second what-if, ``repair_timing -setup -max_passes 3`` in the same
session after the swap, crashed with signal 11 at its first pass. The
flow runs repair_timing inside ``global_route -start_incremental``,
which a report session does not load, so no sizing figure exists yet.
The RTL gains are read off the path reports and were not timed.
Sign-off was not run.
