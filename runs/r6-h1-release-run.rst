R6: run H1's layout rebuilt from a clean clone
==============================================

Run H1 (``h1-reset-pair-repair.rst``) was signed off on a working
build, with the tree stage run again after a tree setting changed and
the stamps of the stages before it renewed by hand, and with the final
stage's crossing skew trim run alone on its database when it was added.
Run R6 rebuilds every result of the product from committed files alone.

Run R6 is ``make release LAYOUTS=product`` on commit dc39d32 (the
locked testbench copy with the refused ``COEF`` write after a cut
``CTRL`` write; the flow, constraints and RTL are H1's): a clean clone
in a folder outside the project, with an empty build folder, and
``make signoff RELEASE=1 LAYOUTS=product`` there. It took 10,647 s and
ended with exit 0. CI's run (beside synthesis and placement) and the
slim derivative's flow at the lowest scheduling priority (from its
floorplan on) ran beside it on the same machine, so its times are
longer than the flow's alone.

- The final DEF equals run H1's byte for byte (``make
  product_def_check`` against ``runs/h1-final-def.sha256``: OK), so
  every figure of run H1 stands. The databases of every stage through
  global route equal the working build's as well (MD5 of each
  ``.odb``).
- Standard grade, ``signoff run --release``: SIGNOFF PASS, 30 passed,
  nothing open (rebuilt 9 of 9, goals 8 of 8, faults 10 of 10, record
  20 of 20 against H1's rows, bench 16 of 16, gate runs 24 of 24,
  mutants 30 of 30 and 19 of 20; frozen, antenna and levels not
  applicable).
- Fast grade, ``signoff run --release``: SIGNOFF PASS, 30 passed,
  nothing open (the same counts; setup +5.8 ps at SS).
- The lock check was not applicable in both release sign-offs: the
  clone's folder had no lock folder beside it, so nothing was compared.
  Run again in the clone with the lock in reach (``signoff run --only
  lock``, then ``signoff lock``), it passed 3 of 3 in both grades, and
  17 of 17 locked files were equal.
- The spare trial (``make eco_trial``): cluster 19 at 0.8 um into
  ``u_ahb.image_nco_word[3]_reg``, as in H1. Its sign-off in the fast
  grade: SIGNOFF PASS, 29 passed, ``[frozen]`` 3 of 3, setup +5.8 ps.
- Own scripts, all passed: spares 4 of 4 (675 in 45 clusters, all free,
  1.02 %, farthest logic cell 18.8 um), views read-back 28 of 28 and
  the three constraints checks (2 of 2 each), scan shift (16 chains,
  5,581 flops), clock report at SS and FF with every limit and design
  target met, targets 27, 29 and 29 of 29, the final DEF against its
  digest, four-state in both orders (3,395 and 3,359 clk_core cycles
  checked), grade check 33 of 33.

Stage runtimes (s): synthesis 187, floorplan 11, power grid 54, scan
41, placement 521, shift placement 81, tree 290, tree hold 43, tree
shift 61, global route 252 and route 1,734, functional ECO 741,
functional hold 697, shift ECO 727, final 1,347.
