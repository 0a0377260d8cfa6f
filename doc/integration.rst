Curlew-PIMC integration
=======================

``curlew_pimc`` cancels the passive intermodulation that two transmit
antennas leak into their receive paths. It serves the digital front end
of an 8T8R FDD radio unit, four instances per chip. Each is one flat
ASAP7 block that takes a Tx tap, cancels the estimate from the Rx stream,
exchanges windows with the uplink decoder and is programmed over
AHB-Lite. The function is given in the Curlew-PIMC specification and
the ports and registers in the Curlew-PIMC interface. One layout is
sold in two speed grades: the standard grade with clk_core at
1.0625 GHz and the fast grade at 1.2288 GHz (Fast grade, below). The
layout is run H1's: release 2.0's design with the AHB image's reset rule
repaired, laid out again in release 2.0's outline and pins and signed
off in both grades. Figures below are from run H1, in the standard
grade unless the fast one is named.

Run H1 changes these things for you against release 2.0:

* A configuration written over AHB survives any sequence of ``rst_n``
  alone and ``hresetn`` alone, whichever cycle of the other's resend or
  reload they meet, and an ``hresetn`` counts with ``rst_n`` as both
  resets only when the hclk side sees them together (Resets, below).
* The layout is new, so the Liberty views, the constraints' reference
  registers, the spare inventory and the scan chain order are new. The
  abstract and the pin table are release 2.0's, byte for byte.
* The hclk chain is 227 flops long (224 in release 2.0).

Release 2.0 changed these things for you against 1.3:

* The fast grade has its own functional Liberty views and SDC, and the
  standard grade's functional views are renamed
  ``curlew_pimc_standard_func*`` (Views, below).
* The layout is new, so every view, the spare inventory and the scan
  chain order are new. The abstract, the pins and the outline are those
  of release 1.3, byte for byte.
* The clip flag is part of the RTL, so its register is an ordinary flop
  on a chain, and the spares are all free.
* The block drew more power: 47.7 mW against 47.6 mW at SS on the
  bench workload in the standard grade, and 54.9 mW in the fast grade
  (47.8 and 55.0 mW on run H1's layout).

Clocks and alignment
--------------------

You drive ``clk_core`` at 1.0625 GHz (941 ps), or at 1.2288 GHz
(813.8 ps) in the fast grade, and ``hclk`` at 250 MHz (4,000 ps), which
is asynchronous to it. The block makes clk_half (1,882 ps, or
1,627.6 ps) and clk_quarter (3,764 ps, or 3,255.2 ps) itself, with two clock gates at
the roots of their trees, both fed by clk_core and enabled from a
two-bit phase counter. Every divided edge is therefore a clk_core edge,
and every clk_quarter edge is also a clk_half edge (the common edge).
Measured from the ``clk_core`` port, the
mean insertion delays at SS are 263.2 ps (clk_core), 259.7 ps (clk_half) and 296.8 ps (clk_quarter), and 118.9 ps from the
``hclk`` port.

The phase is set by ``align_pulse``. The common edge falls on the fifth
clk_core rising edge after the edge that first samples the pulse high,
and on every fourth edge after that. Your logic must keep its own count
from the same pulse, and its divided clocks or clock enables must fall
on the block's edges. The block drives its counter on ``clk_phase``,
which is 1 or 3 in the cycle before a clk_half edge and 3 in the cycle
before a common edge. Compare it with your own count to check the phase. A
pulse that agrees with the running phase changes nothing. One that does
not stretches the divided periods and never shortens one; the stretch
is bounded as the Curlew-PIMC specification, Alignment, states. Until the first
pulse after ``rst_n``, ``tx_tready``, ``dec_ready`` and ``rx_out_valid``
are low and ``rx_in_valid`` is ignored.

Through-bus
-----------

The 264-bit downlink bus of the other antenna group enters on ``dl_in``
at the west edge and leaves on ``dl_out`` at the east edge. It passes
only two clk_core registers, ``u_thru.stage1`` in a strip at the west
edge and ``u_thru.stage2`` in a strip at the east edge. ``dl_out``
equals ``dl_in`` exactly two clk_core cycles later, in every cycle and
through ``rst_n`` too, because the stages have no reset. The logic that
drives ``dl_in`` and the logic that takes ``dl_out`` must count both
stages in their own latency, and each instance that the bus crosses
adds two cycles. The first two words after power-up are unknown, and
``dl_out`` carries shift data while ``scan_en`` is high.

Timing at the level above
-------------------------

A Liberty timing model relates arcs only to clocks defined on its
ports, and the views relate every signal port to ``clk_core`` or
``hclk``. The arcs of the Tx tap, Rx stream and decode return ports
reach their clk_half and clk_quarter registers through the divider
gates, and your timer checks them over one clk_core cycle unless you
give them the divided clock's relation. Apply a multicycle of 2
clk_core cycles on the clk_half ports and 4 on the clk_quarter ports,
with the hold check on the launch edge. Set it on the block's side of
the path (``-end`` into the block, ``-start`` out of it), where it
counts clk_core cycles whichever clock your side runs on. Name the
outputs with ``-through``, because an output pin of a timing model is
no path startpoint. For an instance ``u_pimc0``::

   set tx_in [get_pins {u_pimc0/tx_tdata[*] u_pimc0/tx_tvalid}]
   set_multicycle_path -setup 2 -end -to $tx_in
   set_multicycle_path -hold 1 -end -to $tx_in
   set_multicycle_path -setup 2 -start -through [get_pins u_pimc0/tx_tready]
   set_multicycle_path -hold 1 -start -through [get_pins u_pimc0/tx_tready]

   set quarter_in [get_pins {u_pimc0/rx_in_data[*] u_pimc0/rx_in_valid u_pimc0/dec_data[*] u_pimc0/dec_valid}]
   set quarter_out [get_pins {u_pimc0/rx_out_data[*] u_pimc0/rx_out_valid u_pimc0/dec_ready}]
   set_multicycle_path -setup 4 -end -to $quarter_in
   set_multicycle_path -hold 3 -end -to $quarter_in
   set_multicycle_path -setup 4 -start -through $quarter_out
   set_multicycle_path -hold 3 -start -through $quarter_out

These relations hold only while your side launches and captures on the
block's divided edges, which the alignment above provides. Inside the
block every port is timed against its own clock, with these budgets:

======================================  ===========  ==========  ==============
Ports                                   Clock        Delay (ps)  Relation above
======================================  ===========  ==========  ==============
``dl_in``, ``align_pulse``              clk_core     470 in      1 clk_core
``dl_out``, ``clk_phase``               clk_core     470 out     1 clk_core
``tx_tdata``, ``tx_tvalid``             clk_half     850 in      2 clk_core
``tx_tready``                           clk_half     850 out     2 clk_core
``rx_in_data``, ``rx_in_valid``         clk_quarter  1,500 in    4 clk_core
``rx_out_data``, ``rx_out_valid``       clk_quarter  1,500 out   4 clk_core
``dec_data``, ``dec_valid``             clk_quarter  2,000 in    4 clk_core
``dec_ready``                           clk_quarter  1,900 out   4 clk_core
AHB-Lite inputs and ``hresetn``         hclk         2,000 in    1 hclk
``hrdata``, ``hreadyout``, ``hresp``    hclk         1,800 out   1 hclk
======================================  ===========  ==========  ==============

Each delay is the time your logic takes before an input or needs after
an output, counted from the mean clock arrival at the block's registers
of that clock. Every minimum delay is 0. Every clk_core port register
lies within 5 % of the clk_core period of the mean at SS (47.1 ps, or
40.7 ps in the fast grade), which sign-off checks. The
budgets assume a BUFx4_ASAP7_75t_L driving each input and 5 fF on each
output.

``rst_n`` is asynchronous and enters two-flop synchronizers on
clk_core and on hclk. The block bounds it by one clk_core period with clock latency ignored and
has no hold check on it, and the func views give it a setup arc only.
``scan_in`` is bounded the same way in the functional mode. In the
shift mode every input other than ``clk_core`` and every output has
3,000 ps against clk_core at 10,000 ps (100 MHz), and hclk is no clock.

Resets
------

``rst_n`` is synchronized on clk_core and carried into the divided
domains, and synchronized on hclk as well. ``hresetn`` must be released
synchronously to hclk and resets the hclk flops directly. The
specification fixes no order between the two. An ``hresetn`` that is
low at an hclk edge at which the hclk side sees ``rst_n`` counts with it
as both resets, and the configuration returns to its reset values; each
reset alone keeps the configuration, whichever cycle of the other's
resend or reload it meets (Curlew-PIMC specification, Resets, where the
margins at each edge of ``rst_n`` are given). The four-state reset run passed with either order. Its second
order releases ``hresetn`` after about three hclk cycles and gives the
first alignment pulse only after ``rst_n``, so it runs below the minimum
lengths in the table, which it does not test.

=============  =============================  ================================
Reset          Minimum length                 Not reset
=============  =============================  ================================
``rst_n``      64 clk_core cycles, counted    through-bus, phase counter,
               after the first alignment      AHB image (sent again when the
               pulse                          reset ends)
``hresetn``    8 hclk cycles                  datapath and its configuration,
                                              AHB image's values (reloaded
                                              from the datapath, or sent to
                                              it while it waits after
                                              ``rst_n``)
both           the longer of the two
=============  =============================  ================================

At power-up you should:

#. Start both clocks with ``rst_n`` and ``hresetn`` low.
#. Give ``align_pulse``, then hold ``rst_n`` low for at least 64
   clk_core cycles and ``hresetn`` for at least 8 hclk cycles, and keep
   ``hresetn`` low until at least four hclk cycles after ``rst_n`` has
   fallen, so that the two count as both resets and the configuration
   starts from its reset values.
#. Wait five hclk cycles after releasing ``rst_n`` before an AHB access
   that needs the datapath. Such an access ends with an ERROR response
   while ``rst_n`` holds the datapath, and it waits while the image is
   sent again, which takes up to 75 hclk cycles.
#. Give ``align_pulse`` once more. A pulse inside ``rst_n`` sets the
   clock phase, but the ports open only at the first pulse after it.
   Give the first pulse after ``rst_n`` only once the image has been
   sent again (an access that needs the datapath has completed). The
   restart takes ``NCO_WORD`` from the datapath, which holds its reset
   value until the resend delivers it.

The rules for each reset alone are in the Curlew-PIMC specification,
Resets.

Outline, pins and power
-----------------------

The die is 227.772 x 151.740 um with a core of 223.452 x 147.420 um,
long side west to east (34,562.1 um2, aspect ratio 1.5011). The
abstract obstructs M1 to M7 over the whole outline, and your routing
can cross the block on M8 and above. The pin table
``handoff/curlew_pimc_pins.csv`` lists the 924 signal pins with
direction, edge, layer, centre and clock, edge by edge (west, north,
east, south) and along each edge from south to north or west to east.
Each group is placed as one run at 0.096 um pitch. The spans below are
pin centres in the abstract.

================  =====================  ====  ==================================================
Edge, layer       Span (um)              Pins  Ports in order
================  =====================  ====  ==================================================
West, M4          y 30.396 to 55.644     264   ``dl_in[0]`` to ``dl_in[263]``
West, M4          y 89.340 to 95.580     66    ``tx_tdata[0]`` to ``[63]``, ``tx_tready``, ``tx_tvalid``
North, M5         x 102.684 to 108.828   65    ``rx_in_data[0]`` to ``[63]``, ``rx_in_valid``
North, M5         x 127.260 to 133.404   65    ``rx_out_data[0]`` to ``[63]``, ``rx_out_valid``
East, M4          y 63.132 to 88.380     264   ``dl_out[0]`` to ``dl_out[263]``
South, M5         x 30.780 to 33.948     34    ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
South, M5         x 83.772 to 92.796     95    AHB-Lite with ``hclk`` and ``hresetn``, by name
South, M5         x 113.724 to 114.108   5     ``align_pulse``, ``clk_core``, ``clk_phase``, ``rst_n``
South, M5         x 118.812 to 125.052   66    ``dec_data[0]`` to ``[63]``, ``dec_ready``, ``dec_valid``
================  =====================  ====  ==================================================

The power grid is set in ``flow/config.tcl`` and built by
``flow/pdn.tcl``. M5 and M6 cover the whole core, SRAMs included, and
the M7 straps are the block's supply pins (sizes in um):

=======  ====================  =====  =========  =====  ======
Layer    Use                   Width  Spacing    Pitch  Offset
=======  ====================  =====  =========  =====  ======
M1, M2   follow-pin rails      0.018             0.54   0
M5       straps                0.12   0.072      5.4    0.3
M6       straps                0.288  0.096      5.4    0.513
M7       straps, supply pins   0.544  0.224      10.8   2.0
=======  ====================  =====  =========  =====  ======

In the abstract these are 22 VDD and 22 VSS vertical M7 pins from
y = 2.151 to 149.589 um. In the westmost pair the VSS strap starts at
x = 3.904 um and the VDD strap at x = 4.672 um, and the pairs repeat
every 10.8 um, snapped to the M7 grid. Your grid must connect to them from above. Under the bench
workload at SS the block draws 47.8 mW, 23.6 mW of it in the macros,
and 55.0 mW with 27.1 mW in the macros in the fast grade. The static IR
drop at SS is 1.09 % (6.8 mV) and 1.25 % (7.9 mV) against a limit of
3 % per rail. These figures are estimates.

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` low in functional use. With
``test_mode`` high, the test enables of both divider gates are high and
a clock mux puts clk_core on the hclk tree. Every flop then shifts on
the ``clk_core`` pin, at 100 MHz, and ``scan_en`` selects the scan path.
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and each
``scan_out`` is held low while ``test_mode`` is low. The 16 chains hold
5,581 flops, each chain within one functional clock domain; the 45
spare flops are on no chain. The lengths
below are from ``build/flow/reports/scan_chains.txt`` of run H1's
layout, where ``make scan_shift`` shifted a pattern through every chain.
The block has constraints for the functional and shift modes only.

=============  ======  =============  =====
Domain         Chains  Length         Flops
=============  ======  =============  =====
clk_core       0-7     360, 361       2,886
clk_half       8-10    321, 322       965
clk_quarter    11-14   375, 376       1,503
hclk           15      227            227
=============  ======  =============  =====

The clip flag's register is an ordinary flop on a clk_quarter chain,
and a pattern needs 376 shift cycles.

Spare cells and metal-only changes
----------------------------------

The layout carries 45 clusters of 15 spare cells, placed where the
logic is, so that a change after the base layers are fixed can be made
in metal alone. The specification's floorplan part gives the mix, the
tie-off and the rules by which they are placed and kept. No logic cell
lies farther than 25 um from a cluster. ``handoff/curlew_pimc_spares.csv``
lists every spare and spare tie with its cell, centre (um), state and
input nets; ``make spares`` checks the count, the mix, that no spare
input is open, and the reach on the final layout.

To pick spares for a change, take the cluster nearest the nets that you
change, from the inventory, and use cells whose state is ``spare``. A
spare gate's inputs sit on a tie net ``spare_<cluster>_low_<n>``; you
move the inputs that you use onto the logic's nets and connect the
output, and leave the unused inputs of a used gate tied. A spare flop
gets its clock from the leaf net that clocks the registers it talks to,
and, unless the change puts it into a chain as release 1.3 does, keeps
its scan enable and scan data tied low, so it stays out of the scan
chains.

A change is a script on the final database, as ``eco/spare_trial.tcl``
is:

#. Open the final database with its SPEF in a session of the mode
   (``open_session`` in ``flow/common.tcl``).
#. Start the incremental global route (``global_route
   -start_incremental``).
#. Clear dont_touch on each spare that you use and on the tie nets it
   leaves, then disconnect and connect pins with ``dbITerm``
   (``move_pin`` in ``eco/common.tcl``); new nets
   are created with ``dbNet_create``. Every net that gains or loses a
   pin is collected.
#. Route those nets again (``reroute_nets`` in ``flow/eco.tcl``): their
   wires are destroyed, the global route is ended, and the detailed
   router runs, again on the nets around any pin that loses its access
   points.
#. Write the database, DEF, netlist and SDC into the change's own
   folder, extract its SPEF, and report timing.

No cell is added, removed, moved or resized, and fill stays in place.
The change has its own sign-off configuration,
``signoff/curlew_pimc_eco.toml``, with the fast grade's limits, which
bind harder than the standard grade's, and a ``[frozen]``
table that starts from the base's final database and keeps
``base_layers``, ``pins`` and ``outline``; ``make eco_trial`` builds
the change with its GDS and runs the spare check, the clock report and
``scripts/route_diff.py`` on it, and ``make eco_signoff`` signs it off.

The trial on release 1.2 (run E2) put two spare inverters of cluster 18
into the data net of ``u_ahb.image_win_period[5]_reg`` and gave the
cluster's flop the clock of that register's hclk leaf. It changed no
cell, rerouted the 6 nets that gained or lost a pin and no other, with
new wiring on M1 to M5, and took 11 minutes, most of it in the detailed
router's start-up. The path through the pair gained 25.6 ps, the latest
hclk sink moved by 0.5 ps, and every mode's worst slack stayed as it
was. Its sign-off passed with ``[frozen]`` reporting no change to the
base layers, pins or outline, and ``equiv`` proving the netlist equal
to the synthesized one. On the release 2.0 layout (run F1) the same
trial took cluster 19 into the data net of
``u_ahb.sequence_index[0]_reg``, rerouted 6 nets, 2 of them new, with
new wiring on M1 to M4, and changed no cell; its sign-off in the fast
grade passed with ``[frozen]`` reporting no change. On run H1's layout
it took cluster 19 into the data net of ``u_ahb.image_nco_word[3]_reg``
(6 nets rerouted, 2 of them new, with new wiring on M1 to M4, no cell changed; its sign-off in the fast grade passed with ``[frozen]`` reporting no change). The trial passes over a register fed from another
flop through buffers and inverters alone, since that may be a
synchronizer's hop. A change that needs
other wires moved, or a spare on a critical path, has not been tried.

Release 1.3 adds the clip flag (Curlew-PIMC specification, Clip flag
change) in the same way, with what a change of function needs beyond
the trial:

#. The RTL, model and testbench change is a patch, ``eco/clip.patch``,
   which ``make clip_copy`` applies to a copy of the project in
   ``build/clip/src``. The copy's build folder holds the 1.2 layout in
   ``build/base`` and the changed one in ``build/flow``, so its sign-off
   configuration and scripts read them by their usual paths.
#. The patched RTL is synthesized again (``make clip_synth``). No tool
   computes the patch, so the gates are written by hand from the new
   RTL and joined to nets that the script finds by query, each checked
   for what it reaches. Equivalence against the new netlist then shows
   that every joined net carries the signal it was taken for.
#. A register that must hold its value is joined at its data input
   with its load enable and reset, not by ORing the new term in.
#. A net across the core gets spare repeaters, about 70 um apart.
#. A spare flop taken into use joins a scan chain (scan data from a
   chain flop's QN, its QN into the next flop's scan data, the next
   flop's scan enable), so full scan is kept, and the chain targets
   and the shift simulation count it on its chain.
#. The change's own configuration, ``signoff/curlew_pimc_clip.toml``,
   has goals of no cell added, removed, resized or moved, compares the
   1.3 hand-off set, and carries fault entries that the patched bench
   must catch.

At commit 284997c, ``make clip`` builds the copy, the synthesis, the
change, its GDS and views and a timing report of the new paths per mode
and corner (``eco/clip_report.tcl``); ``make clip_checks`` runs the
project's own checks on the changed layout and ``make clip_signoff``
signs it off. From release 2.0 the change is part of the RTL, and those
targets are gone.

Fast grade
----------

The fast grade is the same layout with clk_core at 1.2288 GHz. For
you, the two grades differ in these things only:

.. list-table::
   :header-rows: 1

   * - What
     - Standard grade
     - Fast grade
   * - clk_core, clk_half, clk_quarter
     - 941, 1,882, 3,764 ps
     - 813.8, 1,627.6, 3,255.2 ps
   * - Functional Liberty views
     - ``curlew_pimc_standard_func_SS.lib``, ``_FF.lib``
     - ``curlew_pimc_fast_func_SS.lib``, ``_FF.lib``
   * - Functional SDC
     - ``curlew_pimc_standard_func.sdc``
     - ``curlew_pimc_fast_func.sdc``
   * - Power at SS on the bench workload (release goal)
     - 47.8 mW (50.6 mW)
     - 55.0 mW (58.1 mW)
   * - Leakage at SS
     - 2.1 mW
     - 2.1 mW
   * - Static IR drop at SS
     - 1.09 %
     - 1.25 %

The port budgets are the same figures in ps in both grades, so your
logic gets the same time at each port. The abstract, the pin table,
the shift views and constraints, the spare inventory and the power
grid are common to both grades, and so are the function, the latency
of 30 clk_core cycles and the registers. The settings that count in
samples or cycles (``NCO_WORD``, ``DELAY``, the window timing and
``TIMEOUT``) mean other times and frequencies in the fast grade, so
compute them from the grade's clock (Curlew-PIMC specification, Speed
grades).

Views
-----

The views that you read are committed in ``handoff/``. ``make views``
writes them from the final database into ``build/flow/views``, each
with a first line that names its generator, and ``make handoff`` copies
them into ``handoff/``. The sign-off run compares each committed file
with the one just built (``[[rebuilt]]``), so the committed set is the
one that the signed-off layout gives. GDS, netlist and SPEF are built by
``make views`` and not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``handoff/curlew_pimc.lef``
     - abstract for floorplan, placement and routing above: every pin with its layer and shape, M1 to M7 obstructed, and the M7 straps as the VDD and VSS pins
   * - ``handoff/curlew_pimc_standard_func_SS.lib``
     - functional setup, standard grade
   * - ``handoff/curlew_pimc_standard_func_FF.lib``
     - functional hold, standard grade
   * - ``handoff/curlew_pimc_fast_func_SS.lib``
     - functional setup, fast grade
   * - ``handoff/curlew_pimc_fast_func_FF.lib``
     - functional hold, fast grade
   * - ``handoff/curlew_pimc_shift_SS.lib``
     - shift setup (``clk_core`` is the only clock pin)
   * - ``handoff/curlew_pimc_shift_FF.lib``
     - shift hold
   * - ``handoff/curlew_pimc_standard_func.sdc``
     - the block's functional constraints in the standard grade, self-contained
   * - ``handoff/curlew_pimc_fast_func.sdc``
     - the block's functional constraints in the fast grade, self-contained
   * - ``handoff/curlew_pimc_shift.sdc``
     - the block's shift constraints, self-contained
   * - ``handoff/curlew_pimc_pins.csv``
     - pin table: pin, direction, edge, layer, centre, clock
   * - ``handoff/curlew_pimc_spares.csv``
     - spare cell inventory: name, cell, centre, state, input nets
   * - ``build/flow/views/curlew_pimc.gds``
     - layout for the chip merge (SRAM and register-file cells are empty, because the kit has abstracts only for them)
   * - ``build/flow/views/curlew_pimc.v``
     - final netlist, for gate-level simulation and LVS above
   * - ``build/flow/views/curlew_pimc.spef``
     - extracted parasitics, for flat timing with the netlist

``flow/views.tcl`` writes each Liberty view in a session of its own,
with one corner loaded, from its mode's constraints less the port
drivers and the divided clocks. ``test_mode`` has no arc in any view,
nor have ``scan_en`` and ``scan_out`` in the func views, because they
are constant there. ``hburst``, ``hprot`` and ``htrans[0]`` have none
either, because the AHB-Lite slave ignores them; the pin table gives
these ports the clock ``none``.

The constraints files are the block's own functional and shift
constraints as the flow reads them, written out by ``flow/handoff.tcl``:
every port delay is a number against a named reference register of its
clock (``-reference_pin``), the register nearest that clock's mean
arrival at SS and FF, whose mean arrivals are listed in a comment; no
file is sourced, and every exception keeps its reason.
``scripts/handoff_check.tcl`` times the final layout with them and
fails unless every port has the clock and the worst setup and hold
slack that the flow's own constraints give it.

``make views_check`` reads the abstract and each Liberty view back in
a fresh OpenROAD session, links them in a wrapper, and fails unless pin
names, directions and bus widths agree among the LEF, the six Liberty
views, the final netlist and the pin table, each pin in the table lies
in its LEF shape on the given edge and layer, and every signal port has
an arc to a clock pin; it then runs the constraints check for both
modes and both grades.

Slim derivative
---------------

The slim derivative is the same block in a 2:1 outline, for a floorplan
that gives each instance a slot twice as wide as it is high, the four
in a row along the DFE. It is the product's netlist (the one of run
H1, with the repaired reset rule of the AHB image) laid out again and
signed off in the standard grade (clk_core at 1.0625 GHz). The function,
the ports and their order along each edge, the registers, the software
settings, the latency, the port budgets and the constraints are the
product's, so everything in this guide holds for it except what this
section gives. It is not sold in the fast grade, in which it was not
signed off. Figures here are from run L13, the derivative's layout, and
the product's in the table are run H1's.

.. list-table::
   :header-rows: 1

   * - What
     - Product
     - Slim derivative
   * - Die (um), area
     - 227.772 x 151.740, 34,562.1 um2
     - 262.440 x 131.220, 34,437.4 um2
   * - Hand-off folder, file names
     - ``handoff/``, ``curlew_pimc*``
     - ``handoff_slim/``, ``curlew_pimc_slim*``
   * - Mean insertion at SS: clk_core, clk_half, clk_quarter, hclk
     - 263.2, 259.7, 296.8, 118.9 ps
     - 246.7, 267.2, 293.3, 117.4 ps
   * - Power at SS on the bench workload, leakage
     - 47.8 mW, 2.1 mW
     - 47.9 mW, 2.1 mW
   * - Static IR drop at SS
     - 1.09 % (6.8 mV)
     - 1.06 % (6.7 mV)
   * - Scan chain lengths (clk_core, clk_half, clk_quarter, hclk)
     - 360 and 361, 321 and 322, 375 and 376, 227
     - 360 and 361, 321 and 322, 375 and 376, 227
   * - Spare clusters
     - 45 (675 cells)
     - 47 (705 cells)

Both sets describe a cell ``curlew_pimc`` with the same pins at other
places, so read one set or the other, never both, and keep the folders
apart. The set has the product's files under the derivative's names:
``curlew_pimc_slim.lef``, ``curlew_pimc_slim_standard_func_SS.lib`` and
``_FF.lib``, ``curlew_pimc_slim_shift_SS.lib`` and ``_FF.lib``,
``curlew_pimc_slim_standard_func.sdc``, ``curlew_pimc_slim_shift.sdc``,
``curlew_pimc_slim_pins.csv`` and ``curlew_pimc_slim_spares.csv``. ``make
slim_views`` writes them into ``build/slim/flow/views`` and ``make
slim_handoff`` copies them into ``handoff_slim/``; the configuration
``curlew_pimc_slim`` compares them with the build.

The pins keep the product's edges, layers and order. Their centres in
the abstract:

================  =====================  ====  ==================================================
Edge, layer       Span (um)              Pins  Ports in order
================  =====================  ====  ==================================================
West, M4          y 25.212 to 50.460     264   ``dl_in[0]`` to ``dl_in[263]``
West, M4          y 81.564 to 87.804     66    ``tx_tdata[0]`` to ``[63]``, ``tx_tready``, ``tx_tvalid``
North, M5         x 120.060 to 126.204   65    ``rx_in_data[0]`` to ``[63]``, ``rx_in_valid``
North, M5         x 142.812 to 148.956   65    ``rx_out_data[0]`` to ``[63]``, ``rx_out_valid``
East, M4          y 52.956 to 78.204     264   ``dl_out[0]`` to ``dl_out[263]``
South, M5         x 34.044 to 37.212     34    ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
South, M5         x 69.756 to 78.780     95    AHB-Lite with ``hclk`` and ``hresetn``, by name
South, M5         x 103.356 to 103.740   5     ``align_pulse``, ``clk_core``, ``clk_phase``, ``rst_n``
South, M5         x 131.580 to 137.820   66    ``dec_data[0]`` to ``[63]``, ``dec_ready``, ``dec_valid``
================  =====================  ====  ==================================================

The power grid has the product's layers, widths and pitches over the
new core, so the abstract has 25 VDD and 25 VSS vertical M7 pins from
y = 2.151 to 129.069 um, the pairs repeating every 10.8 um. The port budgets are the same
figures as the product's and count from the mean register arrival, so
the timing that your logic sees at each port is the same; the mean
insertion delays above differ, which matters only where you balance
your own clock to the block's. The through-bus crosses 262 um instead
of 228 um and still passes exactly two registers. The spare procedure
is the product's; the inventory lists the derivative's clusters.

Estimates
---------

The SRAM and register-file macros (``fakeram_256x128``,
``fakeram_256x64`` and ``fakeregfile_64x64``) have typical timing views
only. Their cell delays carry a 10 % derate in both modes, twice the
5 % on every other cell and net, and any timing through them is an
estimate, as are the power and IR drop that include them. The power
and IR drop analyses of the sign-off give each macro its Liberty power
and add the specification's figure to it (1.5, 0.9 and 0.6 mW for each
256x128, 256x64 and register-file macro), 23.6 mW for the ten, of which
12.8 mW is Liberty's. With Liberty's power alone the drop is lower
(``make ir_liberty``).
