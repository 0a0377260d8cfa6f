Release 1.1: run R2
===================

Run R2 is ``make release`` on commit 5d89e2f, started at 08:46 and
ended at 10:38 (6,663 s) with exit 0. The target cloned the committed
HEAD into ``../curlew_pimc_release`` with an empty build folder and ran
``make signoff RELEASE=1`` there, on 8 threads. The continuous integration ran beside it for its first
18 minutes, and the flow of attempt S11 from 09:05 on.

Verdict
-------

``signoff run --release``: SIGNOFF PASS, 31 checks passed, nothing
open, frozen, antenna and levels not applicable. Among them: lock 3 of
3 against the shared limits and testbench, rebuilt 8 of 8 (the
committed ``handoff/`` files equal the ones the run built), goals 8 of 8
(placed cells 64,709 against at most 66,500, power 47.54 mW against at
most 47.6 mW), faults 4 of 4, and record 20 of 20 figures within 2 % of
the record committed with 5d89e2f (run S9's). The own scripts all
passed: views read-back 20 of 20 and both hand-off constraints checks
(922 and 923 ports), scan shift through 16 chains and 5,577 flops,
four-state in both reset orders, clock report within every limit and
the crossing design target at SS and FF, and targets 25 and 27 of 27 on
the placed and 27 of 27 on the final database.

Against run S9
--------------

Of the 104 sign-off figures, 103 equal run S9's on the working build
of the same flow; the RTL simulation's runtime (8.3 s against 6.2 s)
differs. The final DEF and both clock reports are byte for byte equal,
so every figure of the README's table holds for R2.

Stage runtimes (s): synth 130, floorplan 8, pdn 41, scan 29, place 252,
place_shift 53, cts 184, cts_hold 47, cts_shift 42, route 1,400,
func_eco 579, func_hold 498, shift_eco 599 (one round), final 631.

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - 1.0 (R1, 4324024)
     - 1.1 (R2, 5d89e2f)
   * - Placed cells
     - 68,594
     - 64,709
   * - Hold cells
     - 5,453
     - 1,568
   * - Repair buffers
     - 3,348 (3.96 mW)
     - 3,344 (3.94 mW)
   * - Power, total / outside the macros / clock network
     - 48.10 / 24.54 / 3.48 mW
     - 47.54 / 23.98 / 3.48 mW
   * - Setup WNS func SS / TT / FF
     - +8.5 / +255.5 / +303.8 ps
     - +9.3 / +284.1 / +325.4 ps
   * - Hold WNS func SS / TT / FF
     - +26.8 / +14.8 / +7.8 ps
     - +20.1 / +14.3 / +6.9 ps
   * - Setup WNS shift SS
     - +4,993 ps
     - +4,918 ps
   * - Hold WNS shift SS / TT / FF
     - +12.4 / +13.7 / +4.9 ps
     - +20.1 / +14.3 / +6.9 ps
   * - Insertion max, core / half / quarter / hclk
     - 278.2 / 292.7 / 331.2 / 123.5 ps
     - 273.2 / 306.5 / 309.7 / 123.6 ps
   * - Skew, core / half / quarter / hclk
     - 26.6 / 50.9 / 48.7 / 7.7 ps
     - 25.7 / 54.5 / 42.7 / 7.5 ps
   * - Crossing classes at SS (worst)
     - -51.0 to +72.6 ps
     - -51.9 to +45.8 ps
   * - Crossing classes at FF (worst)
     - -34.1 to +45.2 ps
     - -35.5 to +28.2 ps
   * - Starting / final utilization
     - 52.24 / 54.86 %
     - 52.24 / 54.14 %

Continuous integration
----------------------

``.ci/run`` in a fresh clone of 5d89e2f beside the project folder, with
an empty HOME: 4 passed, 0 failed, exit 0 (lock 3 of 3 with the copied
lock, bench, coverage and mutants, the flow to the shift-mode placement
repair, the early check and the targets). Later commits change only
the README, documents and run records.

Not run
-------

The stage reports of R2 other than the final DEF and the clock reports
were not compared with S9's one by one. Commit 796466e, after the
release, changed the flow only by folding the legalization steps into
``legalize_stage``; the stages from placement to cts_shift were rerun
with it from S9's scan database and gave equal timing and cell reports,
and the routed stages were not rerun.
