E0 to E2: metal-only ECO trial on spare cells
=============================================

The trial makes one function-neutral change on the final database of
release 1.2 with spare cells alone, as a change after the base layers
are fixed would be made, and signs it off against the base with a
``[frozen]`` table. It is a trial of the procedure in
``doc/integration.rst``, not a release. ``make eco_trial`` builds it
into ``build/eco`` and ``make eco_signoff`` signs it off; ``make
signoff`` runs both.

The change
----------

``eco/spare_trial.tcl`` opens ``build/flow/final.odb`` with its SPEF in
a functional session and picks, by query, the hclk register nearest a
cluster whose two INVx2 and flop are still spare, among those whose
data net has one load and at least 1 ns of setup slack. In run E2 that
was ``u_ahb.image_win_period[5]_reg``, 0.7 um from cluster 18:

::

    eco: u_ahb.image_win_period\[5\]_reg/D on net _006399_, cluster 18 at 0.7 um, clock leaf clknet_leaf_6_hclk_tree
    eco: spare_18_inv2_1/A from spare_18_low_1 to _006399_
    eco: spare_18_inv2_1/Y from open to eco_spare_pair_middle
    eco: spare_18_inv2_2/A from spare_18_low_1 to eco_spare_pair_middle
    eco: spare_18_inv2_2/Y from open to eco_spare_pair_out
    eco: u_ahb.image_win_period\[5\]_reg/D from _006399_ to eco_spare_pair_out
    eco: spare_18_flop_1/CLK from spare_18_low_4 to clknet_leaf_6_hclk_tree

The inverter pair is a buffer in the register's data net, and the spare
flop takes the clock of the register's own leaf, with its data, scan
data and scan enable left on their tie net and its output open. The
script clears dont_touch on the three spares and the two tie nets that
they leave, reroutes the six nets that gained or lost a pin
(``reroute_nets`` in ``flow/eco.tcl``), and writes the database, DEF,
netlist, SDC and SPEF into ``build/eco``.

Results
-------

The router left 0 violations. ``scripts/route_diff.py`` on the base
and changed DEFs found every one of the 164,287 components equal in
name, master and place, two new nets, four nets with other pins, and no
other net with other wiring; the new wiring lies on M1 to M5:

::

    route_diff: all 164287 components equal, names, masters and places
    route_diff: 2 nets new, 0 removed, 4 with other pins, 4 with other wiring
    route_diff: rerouted with the same pins (0):
    route_diff: layers of new wiring (nets): M1 6, M2 6, M3 6, M4 2, M5 1

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Base (S13)
     - After the change (E2)
   * - Target register's data arrival, setup slack
     - 175.8 ps, +3,556.2 ps
     - 201.4 ps, +3,539.7 ps
   * - hclk sinks, latest arrival, skew
     - 224, 123.7 ps, 8.0 ps
     - 225, 124.2 ps, 8.6 ps
   * - hclk latest arrival and skew at FF
     - 72.0 ps, 5.3 ps
     - 72.5 ps, 5.8 ps
   * - Setup / hold WNS, func and shift, every corner
     - as in S13
     - equal to S13
   * - Power
     - 47.5523 mW
     - 47.5526 mW
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 6

The stage ran 669 s on six threads, 594 s of it in the detailed router,
which starts on the whole block however few nets it routes. The
sign-off of the change (``signoff/curlew_pimc_eco.toml``) ended:

::

    PASS  frozen       3 of 3 items passed
    SIGNOFF PASS curlew_pimc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` reported base_layers, pins and outline with 0 changes, so
the table needs no ``except``. ``equiv`` proved the changed netlist
equal to the synthesized one (6 of 6), the spare flop being unread.
Run E2's figures were written to ``runs/signoff.csv`` under
``curlew_pimc_eco``, and later runs compare with them.

Earlier trials
--------------

Run E0 ran the same script on run S12's routed database (before fill)
to try the procedure: the same six nets, 0 router violations, 663 s.
Run E1 ran it on S12's final database and its sign-off: 28 checks
passed, and ``record`` failed because ``runs/signoff.csv`` had no row
for the configuration yet, which E2's ``--record`` wrote. S12's layout
was not released (see ``release-1.2.rst``).

Not tried
---------

A spare flop joined to a scan chain, a change on a critical path, and a
change whose routes would have to move other wires were not tried. The
kit has no antenna rules, so the new wiring was not judged for them.
