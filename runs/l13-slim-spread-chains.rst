L13: the slim derivative with spread chains and the branch trim
===============================================================

Run L13 lays the repaired netlist (18b1f43, the netlist of runs H1, R6
and L12) out in the slim derivative's outline with the flow of commit
29fb2f6, on a new machine's empty build: ``make LAYOUT=slim final``
beside the product's ``make final``, both at eight threads, then
``make LAYOUT=slim views``, ``signoff run
signoff/curlew_pimc_slim.toml --record`` and the derivative's own
scripts. Two changes from L12's flow (b8ca27f), both in the clock tree:

- A split tree's chain has at least one BUFx12 stage per 80 um of the
  Manhattan distance from its start to the branch's driver, spread
  evenly (``flow/cts.tcl``). In L12 the clk_core east chain stopped at
  one stage that drove the whole 223 um link to the through-bus stage 2
  branch.
- The final stage's clock trim (``flow/final_skew.tcl``) gives the
  highest buffer on a split branch's clock path that feeds only
  registers later than the domain's mean its SLVT twin, while the
  branch's latest register is more than 4 % of the period after that
  mean, and speeds up the leaf buffer of a domain's latest sink while
  the domain's skew is over 57 ps; the crossing-pair trim follows as
  before.

The product's flow ran on the same commit beside it: its final DEF is
byte-equal to run H1's (``make product_def_check`` digest), since the
product has no split tree and its domain skews are under 57 ps (the
crossing trim swapped the same six clk_quarter leaf buffers as in H1).

Stages
------

Setup WNS at SS in the standard grade, the flow's own stage reports
(clk_core, clk_half), in ps: placement +27.0, -15.4; tree +10.7, +2.4;
global route +1.4, -8.1 (no overflow); route +3.4, -74.8; functional
ECO +3.4, -2.0; after the final stage's flavour swap (76 cells to
SLVT) +17.8, +15.7. Every routed stage ended with 0 router violations,
the shift-mode ECO too.

Stage runtimes (s), at eight threads with the product's flow beside:
floorplan 13, power grid 63, scan 65, placement 577, shift placement
163, tree 350, tree hold 63, tree shift 146, global route 296, route
2,668 (with global route), functional ECO 1,036, functional hold 894,
shift ECO 1,208.

Clock tree
----------

The chains at the tree stage, on placement estimates at SS:

- clk_core east: 223.2 um from clk_core's port net to the branch's
  driver, at least three stages (74 um links); the 264 stage 2
  registers at 283.1 ps against 273.1 ps for the other 2,622.
- clk_quarter north: 185.5 um from the divider gate's output, at least
  three stages; three left the 193 registers at 269.5 ps against
  285.8 ps, so a fourth was added: 287.9 ps.

On the routed database (``route.odb`` with ``route.spef``, read with
the clock report's arrival measure, outside the repository), the
clk_core chain to the branch driver's output took 203.8 ps against
199.1 ps estimated, and the branch below it 84.0 against 83.4 ps; but
the main tree's mean register arrival fell from 272.2 ps (estimate) to
247.1 ps, so the branch's latest register (``u_thru.stage2[148]_reg``)
stood 43.3 ps after the mean, against 63.4 ps in L12's sign-off. A
trial of the trim on that database swapped ``clk_core_east_chain_0`` to
SLVT and brought it to 36.6 ps.

The final stage's trim on the final database's extraction at SS:

- clk_core east branch: the latest register 43.4 ps after the mean of
  247.3 ps; ``clk_core_east_chain_0`` to SLVT; then 36.8 ps (bound
  37.6 ps, 4 % of 941.2 ps).
- clk_quarter north branch: 1.7 ps after its domain's mean, left as it
  is.
- clk_quarter's skew 59.5 ps (the clock pin of the upper output window
  of buffer 1, parity 1, whose clock buffer hangs on a net driven 110.6
  um away): that clock buffer to SLVT.
- Crossing pairs: three leaf buffers to SLVT (one clk_half macro clock
  buffer, two clk_quarter leaves); worst pair 55.8 ps at SS.

Five clock buffers in all; setup after the trim +17.8 ps (clk_core),
+15.7 ps (clk_half) at SS.

Own scripts on the final database (``make LAYOUT=slim`` targets, or the
same scripts with the same settings):

- Clock report, SS (``make LAYOUT=slim clock_report``): clk_core 232.2
  / 283.5 ps, skew 51.2; clk_half 256.1 / 286.1, 30.0; clk_quarter
  278.9 / 327.9, 49.0; hclk 113.7 / 120.1, 6.4; crossings -55.8 to
  +55.0 ps; every limit and design target met. FF: insertion max 179.9
  / 172.8 / 206.5 / 70.2 ps, skew 38.9 / 23.6 / 42.3 / 4.3 ps, crossings
  -36.9 to +35.7 ps; every limit and design target met.
- Spares (``scripts/check_spares.tcl``): 4 of 4; 705 spare cells in 47
  clusters, 1.07 % of 65,882 placed cells, farthest logic cell 19.6 um
  from a cluster (design target 25 um).
- Targets (``make LAYOUT=slim targets targets_final``): 26 of 26 on
  the floorplan, 28 of 28 on the shift placement and 28 of 28 on the
  final database (SLVT 248 of 65,519 cells, 0.38 %).
- Views read-back (``make LAYOUT=slim views_check``): 20 of 20 and both
  constraints files 2 of 2.
- Scan shift (``make LAYOUT=slim scan_shift``): 16 chains, 5,581 flops.
- Taken on this layout as rebuilt from ce24145 (run L14, whose nine
  derivative hand-off files came out byte-equal to this run's), not on
  this run's build: the fast-grade figure (``make LAYOUT=slim
  grade_timing``), setup WNS at SS -231.1 ps in clk_half and -105.6 ps
  in clk_core (TNS -4,509.9 and -5,180.5 ps), a figure of a grade the
  derivative is not sold in; and the spare-cell trial (``make
  LAYOUT=slim eco_trial``) with its sign-off, SIGNOFF PASS in
  ``curlew_pimc_slim_eco`` (``l14-slim-spare-trial.rst``).

The hand-off set in ``handoff_slim/`` was copied from this run's views
(``make LAYOUT=slim handoff``); the abstract and the pin table are
unchanged.

Sign-off
--------

``signoff run signoff/curlew_pimc_slim.toml --record`` (-j 12):
SIGNOFF PASS, 30 passed; frozen, antenna, levels and record not
applicable (the record being written). Rebuilt 9 of 9 against the views
just copied into ``handoff_slim/``, goals and faults passed, lock 3 of 3.

- Port register skew from the mean, clk_core: 36.8 ps at SS (at most
  47.05), 32.6 ps at TT, 29.7 ps at FF, at ``u_thru.stage2[148]_reg``;
  0 of 531 port registers over (L12: 63.4, 64.1, 63.3 ps).
- Setup WNS, func: +15.7 / +238.0 / +294.6 ps (SS / TT / FF); hold
  +22.9 / +13.7 / +8.1 ps, shift-mode hold the same; shift setup
  +5,098.6 / +5,297.8 / +5,393.0 ps.
- Power on the workload at SS 47.94 mW (goal 50.6), leakage 2.10 mW,
  static IR drop 1.06 % (6.7 mV), 65,882 placed cells (goal 66,500),
  wire 412,170 um, utilization 54.88 %.
- The record's rows of ``curlew_pimc_slim`` in ``runs/signoff.csv``
  were written by this run: 712 excepted endpoints (the repaired
  netlist's, as the product's), 63,364 synthesized cells.

The product's standard grade was signed off on the same build
(``signoff run signoff/curlew_pimc.toml``, -j 6): SIGNOFF PASS, 31
passed. Not run on this build: the product's fast grade, the product's
spare trial and its sign-off, the product's own scripts other than the
final DEF digest, four-state and the grade check, and ``make signoff``
as one command.
