Release 1.3: the clip flag in metal alone
=========================================

Release 1.3 adds ``STATUS.CLIP`` (Curlew-PIMC interface, Clip flag) to
the release 1.2 layout with spare cells and metal alone
(``eco-clip.rst``). The RTL in ``rtl/``, the testbench in ``tb/``, the
flow scripts of the base, the outline and the locked limits are those
of 1.2, so ``make`` rebuilds the 1.2 database; the change of RTL, model
and testbench is the patch ``eco/clip.patch``, applied to a copy.

Changes
-------

- ``eco/clip.patch``: the Rx unit's ``clipped`` output, the flag
  register and its clears in the configuration handshake unit,
  ``STATUS`` bit 4; the reference model's flag; the bench's flag model
  and the ``+test=clip`` run (the twelfth).
- ``eco/clip.tcl``: the ECO on the 1.2 final database in the copy,
  with ``eco/clip_report.tcl`` for the new paths per mode and corner.
- ``signoff/curlew_pimc_clip.toml``: the change's sign-off in the copy,
  with ``[frozen]`` (base layers, pins, outline), goals of no cell
  changed plus the release goals, the 1.3 hand-off set under
  ``[[rebuilt]]``, and five faults in ``eco/faults``.
- ``signoff/curlew_pimc.toml``: the base compares the 1.3 hand-off set
  except the functional SDC (review R31).
- ``scripts/check_spares.tcl`` judges the count and reach on the free
  spares; ``scripts/check_targets.tcl`` and ``scripts/scan_shift.py``
  require a spare flop in use to be on a chain. Each was seen to fail on
  a layout or netlist with the flag's flop taken off its chain
  (``FAIL scan coverage: 5577 of 5578 scan flops on a chain``,
  ``FAIL 1 flops or latches are on no chain: spare_18_flop_1``).
- ``make signoff`` builds the change beside the base sign-off and signs
  it off beside the base's own scripts, then runs the own scripts on
  the changed layout. The ECO trial of 1.2 is no longer part of it,
  because the clip change takes spares into use by the same procedure
  and more (gates, a flop on a chain, a long join); its record and
  targets stay.
- ``.ci/run`` runs the patched bench in its copy beside the flow (46 s).

Release run R4
--------------

Run R4 is ``make release`` on commit 284997c: a clean clone beside the
project folder with an empty build folder, ``make signoff RELEASE=1``
there. It took 7,324 s and ended with exit 0.

- Base configuration, ``signoff run --release``: SIGNOFF PASS, 31
  passed, nothing open (lock 3 of 3, rebuilt 7 of 7 on the 1.3 set,
  goals 8 of 8, faults 5 of 5, record 20 of 20 against S13; frozen,
  antenna and levels not applicable). The final DEF is byte for byte
  S13's.
- Clip configuration in the patched copy, ``--release``: SIGNOFF PASS,
  31 passed, nothing open (rebuilt 9 of 9, frozen 3 of 3 with 0
  changes, goals 12 of 12, faults 5 of 5, record 20 of 20 against C2,
  bench 12 runs of the patched bench, gate simulation of the changed
  netlist, equivalence and rtl against the patched RTL; lock, antenna
  and levels not applicable, the copy having no locked folder beside
  it). The changed DEF is byte for byte C2's.
- Own scripts, all passed on both layouts: spares 4 of 4 (675 free on
  the base; 653 free, 22 in use on the change), views read-back 20 of 20
  and both constraints checks, scan shift (16 chains, 5,577 and 5,578
  flops), four-state in both orders (RTL and patched RTL), clock report
  at SS and FF with the crossing target, targets 27 of 27.

Stage runtimes (s): synthesis 133, floorplan 9, power grid 42, scan
29, placement 254, shift placement 52, tree 178, tree hold 37, tree
shift 40, route 1,199, functional ECO 53, functional hold 440, shift
ECO 361, final 539; the patched synthesis 142 and the clip change 615.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Release 1.2 (S13, R3)
     - Release 1.3 (C2, R4)
   * - Placed cells, spares in use
     - 65,562, 0
     - 65,562, 22
   * - Cells added, removed, resized, moved; nets rerouted
     - -
     - 0, 0, 0, 0; 51
   * - Power, workload
     - 47.552 mW
     - 47.553 mW
   * - Setup WNS func SS / TT / FF
     - +4.5 / +282.6 / +327.0 ps
     - +4.5 / +282.6 / +327.0 ps
   * - Hold WNS func SS / TT / FF
     - +21.3 / +13.5 / +8.0 ps
     - +21.3 / +13.5 / +8.0 ps
   * - Setup WNS shift SS / TT / FF
     - +4,890 / +5,163 / +5,303 ps
     - +4,890 / +5,163 / +5,301 ps
   * - Hold WNS shift SS / TT / FF
     - +21.0 / +13.5 / +8.0 ps
     - +21.0 / +13.5 / +8.0 ps
   * - clk_quarter insertion max, skew
     - 309.9 ps, 42.8 ps
     - 309.9 ps, 42.8 ps
   * - Worst crossing class, SS / FF
     - -52.0 / -35.6 ps
     - -52.1 / -35.7 ps

Nothing failed in R4. Not rerun: the 1.2 ECO trial, which ``make
signoff`` no longer runs (its record E2 stands).

After the release
-----------------

The commit after the record folds the pin moves and the spare test that
``eco/clip.tcl`` and ``eco/spare_trial.tcl`` each carried into
``eco/common.tcl``, and the clip script's repeated lane-pair wiring into
one procedure. ``make clip`` (run C3) and ``make eco_trial`` (run E3) on
the working build then gave DEFs byte for byte those of C2 and E2, so the
signed-off layouts stand for it.
