Release 2.0: the fast grade on one layout
=========================================

Release 2.0 sells one layout in two speed grades: the standard grade
with clk_core at 1.0625 GHz and the fast grade at 1.2288 GHz
(Curlew-PIMC specification, Speed grades). Its function is release
1.3's cycle for cycle, with the clip flag now in ``rtl/``, and the
layout is closed at the fast grade and signed off in both.

Changes
-------

- ``rtl/``, ``model/`` and ``tb/`` take the clip flag change of
  release 1.3; ``tb/`` is the locked testbench, and ``design.json``
  runs ``+test=clip``. The clip ECO stages and ``eco/clip.patch`` left
  make and CI; release 1.3 is built from its commit.
- ``constraints/curlew_pimc_func.sdc`` is common to both grades, and a
  grade file read ahead of it sets the clk_core period and the setup
  uncertainties. ``design_fast.json`` and
  ``signoff/curlew_pimc_fast.toml`` are the fast grade's; both grades'
  configurations include ``signoff/curlew_pimc_design.toml`` and
  ``signoff/curlew_pimc_common.toml``, and ``scripts/check_grades.py``
  fails unless the grades differ in their clocks alone.
- The flow reads the fast grade's clocks, maps for 814 ps, takes the
  released core as given, repairs slew and capacitance 5 % inside the
  limits on the final wires, ends with the flavour swap of
  ``flow/final_vt.tcl``, and reports the SLVT count and leakage at every
  stage, stopping over 35 % or 5.0 mW.
- The functional views are named by grade; the hand-off set holds both
  grades' and the common ones.
- ``make signoff`` runs the standard and then the fast grade's sign-off,
  the spare trial (judged in the fast grade) and the own scripts; CI
  adds the grade check, the fast grade's bench and its early run.

Release run R5
--------------

Run R5 is ``make release`` on commit ec91eed: a clean clone beside the
project folder with an empty build folder, ``make signoff RELEASE=1``
there. It took 8,800 s and ended with exit 0.

- Standard grade, ``signoff run --release``: SIGNOFF PASS, 31 passed,
  nothing open (lock 3 of 3, rebuilt 9 of 9, goals 8 of 8, faults 10 of
  10, record 20 of 20 against F1; frozen, antenna and levels not
  applicable).
- Fast grade, ``signoff run --release``: SIGNOFF PASS, 31 passed,
  nothing open (lock 3 of 3, rebuilt 9 of 9, goals 8 of 8, faults 10 of
  10, record 20 of 20 against F1).
- The final DEF is byte for byte F1's, so every figure of F1 stands.
- The spare trial's sign-off in the fast grade: SIGNOFF PASS, 30
  passed (lock 2 of 2, frozen 0 changes, record against F1).
- Own scripts, all passed: spares 4 of 4 (705 free, 1.07 %), views
  read-back 28 of 28 and the three constraints checks, scan shift (16
  chains, 5,578 flops), four-state in both orders, clock report at SS
  and FF with the crossing target, targets 25, 27 and 27, grade check
  20 of 20.

Stage runtimes (s): synthesis 130, floorplan 9, power grid 42, scan 30,
placement 378, shift placement 63, tree 231, tree hold 37, tree shift
53, global route 224 and route 1,335, functional ECO 534, functional
hold 465, shift ECO 513, final 1,020; the flavour swap took about 80 s.

Leakage at SS by stage, from the flow's own report (mW): placement
1.961, shift placement 1.967, tree 2.016, tree shift 2.008, global
route 2.035, final 2.044 with the swap; the SLVT count went from 0 at
placement to 197 at the tree stage, 433 at global route, 441 after the
routed repairs and 578 after the swap.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Release 1.3 (C2, R4)
     - 2.0 standard grade (F1, R5)
     - 2.0 fast grade (F1, R5)
   * - Setup WNS, func, SS / TT / FF (ps)
     - +4.5 / +282.6 / +327.0
     - +144.0 / +287.8 / +325.7
     - +15.7 / +164.4 / +202.3
   * - Hold WNS, func, SS / TT / FF (ps)
     - +21.3 / +13.5 / +8.0
     - +26.1 / +14.4 / +8.0
     - +26.1 / +14.4 / +8.0
   * - Setup WNS, shift, SS / TT / FF (ps)
     - +4,890 / +5,163 / +5,301
     - +4,994 / +5,246 / +5,375
     - the same
   * - Hold WNS, shift, SS / TT / FF (ps)
     - +21.0 / +13.5 / +8.0
     - +26.1 / +14.4 / +8.0
     - the same
   * - SLVT share
     - 0.02 %
     - 0.88 % (578 cells)
     - the same layout
   * - Leakage, power on the workload (goal)
     - 2.07, 47.55 mW (47.6)
     - 2.12, 47.69 mW (50.6)
     - 2.12, 54.86 mW (58.1)
   * - Placed cells (goal 66,500)
     - 65,562
     - 66,154
     - the same layout
   * - Insertion max and skew: core, half, quarter (ps)
     - 273.7 / 26.0, 307.4 / 55.3, 309.9 / 42.8
     - 280.1 / 26.6, 293.5 / 33.7, 322.5 / 37.7
     - one tree
   * - Crossings SS, worst pair of any class (ps)
     - -52.1 (core to half)
     - +48.4 (quarter to half), -45.2 (core to quarter)
     - one tree
   * - Static IR drop
     - 1.09 %
     - 1.09 %
     - 1.26 %
   * - Latency, throughput
     - 30 cycles, 531.35 / 265.67 MS/s
     - 30 cycles, 531.35 / 265.67 MS/s
     - 30 cycles, 614.4 / 307.2 MS/s
