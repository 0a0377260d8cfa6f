C0 to C2: the clip flag as a metal-only ECO
==========================================

Release 1.3 adds ``STATUS.CLIP`` (Curlew-PIMC interface, Clip flag) to
the release 1.2 final database with spare cells and metal alone. The
RTL, model and testbench change is ``eco/clip.patch``, applied by
``make clip_copy`` to a copy of the project in ``build/clip/src``; the
changed RTL is synthesized again there, ``eco/clip.tcl`` makes the
change from ``build/base/final.odb`` (the 1.2 layout, linked) into the
copy's ``build/flow``, and ``signoff/curlew_pimc_clip.toml`` signs it
off in the copy. The specification's section Clip flag change gives
the gates and the plan.

Nets joined
-----------

``eco/clip.tcl`` finds each net by query on the 1.2 netlist and checks
what it reaches (run C2, ``build/flow/clip.log`` of the copy):

::

    clip: lane 0 positive overflow _054420_, negative overflow (low) _054426_
    clip: lane 1 positive overflow _054117_, negative overflow (low) _054121_
    clip: lane 2 positive overflow _054225_, negative overflow (low) _054227_
    clip: lane 3 positive overflow _054327_, negative overflow (low) _054321_
    clip: received_valid inverted on _053687_
    clip: response bit 4 data on _008089_
    clip: STATUS select terms _008120_ net12238 _009091_
    clip: response load enable _008554_
    clip: clear on _005954_, not rst_quarter on net12068
    clip: scan chain hop u_cfg_cdc.win_period\[5\]_reg -> u_cfg_cdc.response\[18\]_reg, 2.6 um round the flop
    clip: clock leaf clknet_leaf_139_clk_quarter (sink 1.1 um away), scan enable net15045

.. list-table::
   :header-rows: 1

   * - Signal
     - Existing net
     - How it was found and shown
   * - Lane clip decisions
     - ``_054420_``, ``_054426_`` (lane 0) and the pairs above
     - the two nets that feed the output multiplexers of at least 10 of
       a lane's 15 low ``rx_out_data`` bits, told apart by the bit 0
       multiplexer's cell (AO21 or OA21); fan-in only ``u_rx.received``
       and ``u_rx.estimate_held``
   * - ``received_valid``, inverted
     - ``_053687_``
     - QN of ``u_rx.received_valid_reg``
   * - ``STATUS`` select
     - ``_008120_`` (index bit 3), ``net12238`` (index bit 1 low),
       ``_009091_`` (bits 6, 5, 4 and 2 low, bit 0 high)
     - the other inputs of the product terms that gate ``ALIGNED`` into
       the response of bit 0; fan-in only ``u_cfg_cdc.held_index``
   * - Response load enable
     - ``_008554_``
     - the AND3 of ``request_seen``, ``acknowledge`` (QN) and
       ``held_write`` (QN), traced to those registers
   * - Clear (``rst_quarter`` or ``RUN`` = 0)
     - ``_005954_``
     - the OR2 of the net ``flush`` and a true ``rst_quarter``, nearest
       the flag
   * - Not ``rst_quarter``
     - ``net12068``
     - the net of the ``rst_quarter`` tree of odd inversion nearest the
       flag
   * - Response bit 4 data input
     - ``_008089_``
     - D of ``u_cfg_cdc.response[4]_reg``

Every one of them is shown by the equivalence of the changed netlist
with the patched RTL's netlist. In run C0 the spares were connected
without routing (``CLIP_LOGIC_ONLY=1``) and ``signoff run --only
equiv`` passed 6 of 6; the 1.2 layout against the same netlist failed,
which shows that the check sees the change:

::

    FAIL  equiv        5 of 6 items passed, 54 s
            fail registers: 1 of 5579 registers' next states differ from the synthesised netlist: u_cfg_cdc.response[4]_reg
            note: 1 registers of the synthesised netlist have no partner: u_cfg_cdc.clip_flag_reg

Spares used
-----------

22 cells in four clusters; clusters 18, 21, 29 and 35 keep 4, 14, 9
and 11 of their 15 spares free.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cluster
     - Does
   * - ``spare_29_nor_1``, ``spare_35_nor_1``
     - 29, 35 (Rx, north)
     - no positive overflow in lanes 0 and 1, 2 and 3
   * - ``spare_29_nand_1``, ``spare_35_nand_1``
     - 29, 35
     - negative overflow in lanes 0 or 1, 2 or 3
   * - ``spare_29_inv2_1``, ``spare_35_inv2_1``
     - 29, 35
     - positive overflow in either lane
   * - ``spare_29_nor_2``, ``spare_35_nor_2``
     - 29, 35
     - no clip in the lane pair
   * - ``spare_29_aoi21_1``
     - 29
     - the event: a valid beat that clipped
   * - ``spare_29_inv4_1``
     - 29
     - drives the long join, inverted
   * - ``spare_21_buf4_1``
     - 21 (centre)
     - repeater half way
   * - ``spare_18_nand_1``, ``spare_18_nand_2``, ``spare_18_nor_1``
     - 18 (handshake unit, south)
     - the ``STATUS`` read: select and load enable
   * - ``spare_18_inv2_1``, ``spare_18_nor_2``
     - 18
     - a read that finds the flag set
   * - ``spare_18_oai21_1``, ``spare_18_inv2_2``, ``spare_18_aoi22_1``
     - 18
     - the flag's next state: cleared by the clear, set by the event,
       else cleared by the read
   * - ``spare_18_flop_1``
     - 18
     - the flag register, on chain 11
   * - ``spare_18_aoi21_1``, ``spare_18_inv4_1``
     - 18
     - the join into ``u_cfg_cdc.response[4]_reg/D``

Routing
-------

The router left 0 violations in 531 s of the stage's 591 s.
``scripts/route_diff.py`` on the base and changed DEFs:

::

    route_diff: all 164287 components equal, names, masters and places
    route_diff: 22 nets new, 0 removed, 29 with other pins, 29 with other wiring
    route_diff: rerouted with the same pins (0):
    route_diff: layers of new wiring (nets): M1 48, M2 49, M3 49, M4 39, M5 8, M6 1

So 51 nets were routed again, every one of them a net that gained or
lost a pin (22 new, 12 existing logic nets, the flop's scan data, clock
and scan enable nets, the response register's data and scan data, and
the tie nets that the spares left), and no other net's wiring changed.

Clock and timing
----------------

The flag register hangs on ``clknet_leaf_139_clk_quarter``, whose
nearest sink is 1.1 um away. Its clock arrives at 303.6 ps at SS
(318.7 ps late with the 5 % derate), against 296.3 ps at
``u_cfg_cdc.response[4]_reg`` and 303.5 ps at the chain's next flop.
``scripts/clock_report.tcl`` on the changed layout (SS): clk_quarter
1,511 sinks, 267.1 to 309.9 ps, mean 285.1 ps, skew 42.8 ps, as in 1.2;
every crossing class within 0.1 ps of 1.2.

New paths, from ``eco/clip_report.tcl`` (one mode and corner a session;
the shift sessions lift the case on ``test_mode`` as the flow does):

.. list-table::
   :header-rows: 1

   * - Endpoint (setup / hold slack, ps)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - flag D
     - 2,886.7 / 89.4
     - 3,239.5 / 41.4
     - 8,935.7 / 89.4
     - 9,288.5 / 41.4
   * - flag SI
     - 3,551.2 / 48.6
     - 3,598.3 / 19.8
     - 9,600.2 / 48.6
     - 9,647.3 / 19.8
   * - ``response[4]`` D
     - 2,922.2 / 96.0
     - 3,313.7 / 44.3
     - 8,973.9 / 96.0
     - 9,353.8 / 38.8
   * - ``response[18]`` SI
     - 3,546.6 / 50.1
     - 3,596.3 / 20.6
     - 9,595.6 / 50.1
     - 9,645.3 / 20.6

No path needed a delay cell. The far-end slew of the new nets at SS is
18.7 to 71.7 ps; the long join reads 43.0 ps at the half-way buffer and
50.9 ps at the south cluster. Every mode's worst slack is that of 1.2
(func setup +4.5 ps, hold +8.0 ps at FF).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - C0
     - spares connected without routing, ``signoff run --only equiv``
     - 6 of 6 passed in 29 s; the 1.2 layout against the patched netlist
       fails on ``response[4]``
   * - C1
     - ``eco/clip.tcl`` routed, then ``signoff run`` without the function
       group
     - 0 violations, 51 nets; 22 checks passed, frozen 3 of 3 with 0
       changes, goals on cells, power (47.553 mW) and no cell changed
       passed
   * - C2
     - ``make clip``, ``make clip_checks`` and ``make clip_signoff
       RECORD=1`` on the working build, with the patched bench
     - DEF byte-equal to C1's; SIGNOFF PASS, 30 passed (rebuilt 9 of
       9, frozen 3 of 3, goals 12 of 12, faults 5 of 5, bench 12 runs,
       gate simulation, equivalence and rtl against the patched RTL);
       every own script passed

What failed on the way: the first logic-only run stopped on names,
since the database keeps the netlist's escaped brackets
(``u_rx.rx_out_data\[0\]_reg``), and the second on the clear, since
the inversion count was read with the wrong parity (a register's QN
counts as one, so a true ``rst_quarter`` has an even count). The first
``make clip`` stopped because ``eco/clip.tcl`` was not yet tracked and
the copy takes only tracked files.

In run C2 the five faults planted on the new lines were each caught by
the ``+test=clip`` run of the patched bench, for example:

::

    faults clip_read_clear_unserved: caught by bench:run/test=clip: STATUS.CLIP read 0, but a clip has b...
    faults clip_set_over_clears: caught by bench:run/test=clip: clip 0 edges after the RUN = 0 edge: ...

The mutant draw on the patched RTL caught 30 of 30 and 19 of 20 (the
survivor is the discard counter's bit 11, as in 1.2); one mutant landed
on the new lines, ``received_valid`` stuck at 0 in the Rx unit's flag
term, and was caught by ``+test=clip``. Coverage is 99.06 % of lines and
98.59 % of branches, every new line reached.
