Integration notes
=================

This note is for you if you place ``curlew_pimc`` in the radio's
digital front end. The block is built with ``MEM_TAPS`` = 1, which the
first synthesis chose as the size nearest the planned 52,000 placed
cells (62,052 at placement, against 80,465 at ``MEM_TAPS`` = 2).

Clocks and alignment
--------------------

Drive ``clk_core`` from the sample PLL and ``hclk`` from the fabric. The
block divides clk_core itself, so you give it no divided clock. Your
logic must produce its own clk_half and clk_quarter edges on the same
clk_core edges as the block's: the common edge is the fifth clk_core
edge after the one that first samples ``align_pulse`` high. The
``clk_phase`` output is 3 in the cycle before each common edge, which
you can compare with your own phase counter.

Ports on a divided clock are timed against that clock at the boundary:
the Tx tap against clk_half, the Rx stream and the decode return
against clk_quarter. Their budgets are in the interface description.

Constraints
-----------

The constraints are in ``constraints/``, one file per mode. These
exceptions are in them, each for the reason given:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path
       -hold`` between hclk and clk_quarter
     - the configuration handshake holds its data while its request
       crosses on two-flop synchronizers
   * - the same on ``rst_n``, which also has a clk_core input delay of 0
     - ``rst_n`` is asynchronous and enters a two-flop synchronizer
   * - the same on ``scan_in``, with a clk_core input delay of 0
     - the scan flops time their scan input whether or not ``scan_en``
       is high, so the chain heads need a bound in the functional mode
   * - ``set_disable_timing`` on the unused input of the hclk clock mux
     - the timer does not block the AND-OR cell's other input by case
       analysis

There is no false path and no multicycle path among clk_core, clk_half
and clk_quarter.

Test
----

Hold ``test_mode`` low in functional use. In scan shift, ``test_mode``
high opens both divider gates and puts the hclk tree on clk_core, so
every flop runs from ``clk_core`` at 100 MHz, and ``scan_en`` selects
the 16 chains from ``scan_in`` to ``scan_out``. The chains are stitched
by placement, each within one functional clock domain: seven on
clk_core, four on clk_half, four on clk_quarter and one on hclk.
``scan_out`` is low while ``test_mode`` is low.

Pins
----

The flow writes the pin order of the placed block to
``build/flow/pin_order.txt``. The Tx tap and ``dl_in`` are on the west
edge, the Rx stream on the north edge (inputs in the west half, outputs
in the east half), ``dl_out`` on the east edge, and the decode return,
AHB-Lite, clocks, resets, alignment and test ports on the south edge.
