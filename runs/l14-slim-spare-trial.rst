L14: the slim derivative's spare-cell trial and its record
==========================================================

Run L14 rebuilds run L13's layout of the slim derivative from commit
ce24145 on a new machine's empty build (``make synth``, then ``make
LAYOUT=slim views`` beside the product's ``make views``, both at eight
threads), and takes on it the two results that L13 lacked: the figure
in the fast grade's clocks and the metal-only spare-cell trial with its
sign-off, written into the record.

The layout
----------

The flow is L13's (29fb2f6; the later commits change the final stage's
trim code only, with the same output). All nine files that the
derivative's views make for ``handoff_slim/`` came out byte-equal to
the committed ones, so the layout is L13's. The product's flow beside
it gave run H1's final DEF (``make product_def_check``: digest OK) and
12 of 12 hand-off files byte-equal to ``handoff/``. Both flows took
about 85 minutes from the synthesized netlist to the views.

Fast-grade figure
-----------------

``make LAYOUT=slim grade_timing`` (``scripts/grade_timing.tcl``, one
session at SS with the fast grade's clocks), in ps:

::

    clock            wns_ps       tns_ps
    clk_core         -105.6      -5180.5
    clk_half         -231.1      -4509.9
    clk_quarter       140.7          0.0
    hclk             1238.5          0.0

The derivative is closed and sold in the standard grade only; this is
a figure, not a target.

Spare-cell trial
----------------

``make LAYOUT=slim eco_trial`` (``eco/spare_trial.tcl`` on the final
database, six threads, 562 s for the change, reroute and write-back):
of 47 clusters with both inverters and the flop spare, the hclk
register nearest one with a one-load data net and 1 ns of setup slack
was ``u_ahb.image_timeout[6]_reg``, 2.0 um from cluster 11:

::

    eco: u_ahb.image_timeout\[6\]_reg/D on net _006422_, cluster 11 at 2.0 um, clock leaf clknet_leaf_20_hclk_tree
    eco: spare_11_inv2_1/A from spare_11_low_1 to _006422_
    eco: spare_11_inv2_1/Y from open to eco_spare_pair_middle
    eco: spare_11_inv2_2/A from spare_11_low_1 to eco_spare_pair_middle
    eco: spare_11_inv2_2/Y from open to eco_spare_pair_out
    eco: u_ahb.image_timeout\[6\]_reg/D from _006422_ to eco_spare_pair_out
    eco: spare_11_flop_1/CLK from spare_11_low_4 to clknet_leaf_20_hclk_tree
    eco: 0 DRC violations after detailed route

``scripts/route_diff.py`` on the base and changed DEFs:

::

    route_diff: all 172187 components equal, names, masters and places
    route_diff: 2 nets new, 0 removed, 4 with other pins, 4 with other wiring
    route_diff: layers of new wiring (nets): M1 5, M2 6, M3 6, M4 2, M5 1

The trial's own checks on its database: spares 4 of 4 (705 spare cells
in 47 clusters, 3 in use, 702 free, farthest logic cell 19.6 um), and
the clock report at SS and FF with every limit and design target met,
each figure as on L13's final database (SS: clk_core 232.2 / 283.5 ps,
skew 51.2; crossings -55.8 to +55.0 ps; FF worst crossing -36.9 ps).
The detailed route peaked at 12.9 GB.

Sign-off
--------

``make LAYOUT=slim eco_signoff RECORD=1`` (``signoff run
signoff/curlew_pimc_slim_eco.toml --record``, -j 8): SIGNOFF PASS
curlew_pimc_slim_eco, 29 passed; antenna, rebuilt, levels and faults not
applicable (the configuration lists no view or fault), record not
applicable (its 18 rows being written).

- ``[frozen]``: base layers, pins and outline 0 changes; 0 cells added,
  removed, resized or moved; 6 nets rerouted.
- Setup WNS, func: +15.7 / +238.0 / +294.6 ps (SS / TT / FF); hold
  +22.9 / +13.7 / +8.1 ps, as in L13's sign-off.
- Power on the workload at SS 47.94 mW (goal 50.6), wire 412,178 um
  (L13: 412,170 um), 712 excepted endpoints.

The 18 rows of ``curlew_pimc_slim_eco`` in ``runs/signoff.csv`` are
this run's. With them every configuration that ``make signoff`` runs
(``curlew_pimc``, ``curlew_pimc_fast``, ``curlew_pimc_eco``,
``curlew_pimc_slim``, ``curlew_pimc_slim_eco``) has its rows.

The product's spare trial ran on the same build (``make eco_trial``):
cluster 19 into ``u_ahb.image_nco_word[3]_reg``, 2 new nets and 4 with
other pins, as in H1.

make signoff
------------

``make signoff`` as one command on commit 324059b, which holds the
rows above, on the same build (its synthesis, both layouts' views and
both spare trials were current, so it rebuilt none of them), in 58
minutes, exit 0:

::

    SIGNOFF PASS curlew_pimc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS curlew_pimc_fast: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS curlew_pimc_slim: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS curlew_pimc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS curlew_pimc_slim_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make own_checks (product): exit 0
    make own_checks (slim): exit 0
    fourstate: PASS (3395 clk_core cycles checked)   [reset order 0]
    fourstate: PASS (3359 clk_core cycles checked)   [reset order 1]
    PASS check_grades: 33 passed, 0 failed
    make signoff (product slim): exit 0

The record check passed 20 of 20 in each of the five configurations.
Setup WNS at SS: +129.2 ps (``curlew_pimc``), +5.8 ps (fast grade and
the product's trial), +15.7 ps (derivative and its trial); hold at FF
+7.3 ps (product) and +8.1 ps (derivative); power 47.84, 55.03 and
47.94 mW. Not run: ``make release`` (no clean clone, no ``--release``).
