Curlew-PIMC interface
=====================

This is what you see at the ports and registers of ``curlew_pimc``. The
arithmetic, the clocking and the window protocol are in the
specification (Curlew-PIMC specification), and each rule is given once,
in one of the two documents.

Ports
-----

All sample words use the packing of the specification (Number formats).
Port budgets are for the functional mode and count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     -
     - 1.0625 GHz main clock
   * - ``hclk``
     - in
     - 1
     -
     - south
     -
     - 250 MHz AHB clock, asynchronous
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - datapath reset, active low
   * - ``align_pulse``
     - in
     - 1
     - clk_core
     - south
     - 0.47 ns
     - alignment pulse, one or more cycles high
   * - ``clk_phase``
     - out
     - 2
     - clk_core
     - south
     - 0.47 ns
     - divider phase counter (3 in the cycle before a common edge)
   * - ``dl_in``
     - in
     - 264
     - clk_core
     - west
     - 0.47 ns
     - through-bus input
   * - ``dl_out``
     - out
     - 264
     - clk_core
     - east
     - 0.47 ns
     - ``dl_in`` exactly two cycles later
   * - ``tx_tdata``
     - in
     - 64
     - clk_half
     - west
     - 0.85 ns
     - Tx tap samples
   * - ``tx_tvalid``
     - in
     - 1
     - clk_half
     - west
     - 0.85 ns
     - Tx beat valid
   * - ``tx_tready``
     - out
     - 1
     - clk_half
     - west
     - 0.85 ns
     - high when aligned and out of reset
   * - ``rx_in_data``
     - in
     - 64
     - clk_quarter
     - north (west half)
     - 1.5 ns
     - Rx samples
   * - ``rx_in_valid``
     - in
     - 1
     - clk_quarter
     - north (west half)
     - 1.5 ns
     - Rx beat valid
   * - ``rx_out_data``
     - out
     - 64
     - clk_quarter
     - north (east half)
     - 1.5 ns
     - cancelled Rx samples
   * - ``rx_out_valid``
     - out
     - 1
     - clk_quarter
     - north (east half)
     - 1.5 ns
     - cancelled beat valid
   * - ``dec_data``
     - in
     - 64
     - clk_quarter
     - south
     - 2.0 ns
     - re-modulated uplink from the decoder
   * - ``dec_valid``
     - in
     - 1
     - clk_quarter
     - south
     - 2.0 ns
     - decode beat valid
   * - ``dec_ready``
     - out
     - 1
     - clk_quarter
     - south
     - 1.9 ns
     - decode beat accepted when high with ``dec_valid``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - south
     - 2.0 ns
     - AHB-Lite slave inputs
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - 2.0 ns
     - AHB reset, active low, released synchronously to hclk
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - south
     - 1.8 ns
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     -
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - clk_core
     - south
     - 3.0 ns (shift)
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk_core
     - south
     - 3.0 ns (shift)
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_core
     - south
     - 3.0 ns (shift)
     - chain outputs, low while ``test_mode`` is low

Tx tap
~~~~~~

``tx_tready`` is high in every clk_half cycle once the block is aligned
and out of reset, and low otherwise. A beat is taken at each clk_half
edge with ``tx_tvalid`` and ``tx_tready`` high. A cycle without a beat
enters zero samples.

Rx stream
~~~~~~~~~

``rx_in_data`` is sampled at every clk_quarter edge *n*. At the same
edge the estimate for that beat is registered at the subtractor, and
the cancelled beat is driven on ``rx_out_data`` from the register loaded
at edge *n* + 1, with ``rx_out_valid`` equal to the ``rx_in_valid`` it
was sampled with. Before alignment and during ``rst_n``, ``rx_out_valid``
is low and ``rx_in_valid`` is ignored, so every beat is taken as a zero
beat.

The edge at which ``rst_n`` takes hold follows from its synchronizer.
Number the clk_core rising edges after ``rst_n`` falls from 1. The
synchronizer samples it at edges 1 and 2, and each divided domain
registers the result at its first edge from edge 3 on, which is clk_half
edge *h* and clk_quarter edge *r*. ``tx_tready`` is low from *h* and
``dec_ready`` from *r*, so the last Tx and decode beats are taken at
those edges. The Rx beat sampled at *r* is still taken, but its output,
loaded at the next clk_quarter edge *r* + 1, has ``rx_out_valid`` low,
and the beat sampled at *r* + 1 is the first that is ignored. Because
``rst_n`` is asynchronous, edge 1 can miss a fall close to it, so *h* and
*r* are known to within one clk_core cycle.

Numbered in the same way from its rise, a pulse first sampled high at
edge 6 or later opens the ports at its common edge. An earlier one may
count as inside the reset, for the Tx port and for the Rx stream, the
decode return and ``STATUS.ALIGNED``, each side on its own.

Decode return
~~~~~~~~~~~~~

A beat is taken at each clk_quarter edge with ``dec_valid`` and
``dec_ready`` high. ``dec_ready`` follows the rules of the
specification (Windows, Decode return). You may hold ``dec_valid`` high
and the link then takes one beat per cycle whenever a window is due.

Through-bus
~~~~~~~~~~~

``dl_out`` equals ``dl_in`` two clk_core cycles later, in every cycle,
through ``rst_n`` too. It has no reset, so its first two output words
after power-up are unknown.

AHB-Lite
--------

The slave takes 32-bit word accesses (``hsize`` = 2) to aligned
addresses. Any other size, an unaligned or unmapped address, or a write
to a read-only register ends with a two-cycle ERROR response and
changes nothing. An ERROR response has no wait state before it, except
for an access that ``rst_n`` meets while it waits or is in flight, and one
during the reload after ``hresetn``, which may first wait for the reload.
``hburst`` and ``hprot`` are ignored, and bursts are taken as a sequence
of single transfers.

Configuration registers (the AHB image) are read from the hclk side
with no wait state, except during the reload after ``hresetn``, when a
read waits for it. A write to one of them, and every access to a
datapath register, crosses to clk_quarter through the handshake and
holds ``hreadyout`` low until it is acknowledged, typically 6 to 12
hclk cycles. A write is also stalled until the previous one has been
acknowledged.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5049_4D43
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW, image
     - 0
     - 0: ``ADAPT``, adaptation enabled
   * - 0x008
     - ``NCO_WORD``
     - RW, image
     - 0
     - 31:0 phase increment per Tx sample
   * - 0x00C
     - ``STEP``
     - RW, image
     - 16
     - 4:0 step exponent
   * - 0x010
     - ``WIN_START``
     - RW, image
     - 0
     - 23:0 first window start, clk_quarter cycles after the origin
   * - 0x014
     - ``WIN_PERIOD``
     - RW, image
     - 32768
     - 23:0 window period, clk_quarter cycles (512 at least)
   * - 0x018
     - ``TIMEOUT``
     - RW, image
     - 0xFF_FFFF
     - 23:0 return timeout, clk_quarter cycles
   * - 0x01C
     - ``DELAY``
     - RW, image
     - 0
     - 5:0 antenna 0, 13:8 antenna 1, Rx samples
   * - 0x020
     - ``RUN``
     - RW, datapath
     - 0
     - 0: 1 releases the schedule, 0 enters the hold state
   * - 0x024
     - ``STATUS``
     - RO, datapath
     - 0
     - 0: ``ALIGNED``, 1: ``PAIR_ERR``, 2: ``SCHEDULED`` (origin seen),
       3: correlator busy, 4: ``CLIP`` (release 1.3; reads 0 in 1.2)
   * - 0x028
     - ``WIN_COUNT``
     - RO, datapath
     - 0
     - 15:0 windows scheduled, 31:16 windows skipped
   * - 0x02C
     - ``RET_COUNT``
     - RO, datapath
     - 0
     - 15:0 windows returned, 31:16 updates applied
   * - 0x030
     - ``DISCARD_COUNT``
     - RO, datapath
     - 0
     - 15:0 windows whose return was discarded
   * - 0x100 + 4 i
     - ``COEF[i]``
     - RW, datapath
     - 0
     - 17:0 coefficient, read sign-extended to 32 bits

The coefficient index is ``i = ((2 a + o) * MEM_TAPS + m) * 2 + c`` for
antenna *a*, order *o* (0 third, 1 fifth), memory tap *m* and component
*c* (0 I, 1 Q). The design is built with ``MEM_TAPS`` = 1, so the
registers run from 0x100 to 0x11C. Counters saturate at their largest
value. Bits that a register does not list read as 0, and writes to them
are ignored.

``WIN_COUNT`` counts a window at the edge where it starts, and a skipped
window in both halves. ``RET_COUNT`` bits 15:0 count a window when its
last residual is written to its buffer, and bits 31:16 count the updates
applied. ``DISCARD_COUNT`` counts a skipped window when its 512th return
beat is taken. Beats taken in the hold state are not counted, and
writing 0 to ``RUN`` clears every counter. ``STATUS.SCHEDULED`` is set at
the schedule origin and cleared by a ``RUN`` = 0 write and by ``rst_n``.
A ``WIN_PERIOD`` below 512 reads back as written and is taken as 512.
The correlator busy bit is set from the edge that
takes a buffer until its update is applied or the pass is abandoned.

Clip flag
~~~~~~~~~

``STATUS.CLIP`` tells gain control that the cancelled output has
saturated. It is set at the clk_quarter edge that loads a beat into
``rx_out_data`` with ``rx_out_valid`` high when the difference of that
beat lies outside -32768 to 32767 on any of the four lanes (antenna 0
and 1, I and Q), so that the output was clipped to 0x7FFF or 0x8000. An
output of exactly 0x7FFF or 0x8000 that needed no clipping does not set
it. A beat that leaves with ``rx_out_valid`` low never sets it, although
the zero that enters in its place clips against a held estimate of
0x8000.

The flag stays set until one of these clears it:

* A read of ``STATUS``. The datapath takes the read at one clk_quarter
  edge, returns the flag as it was before that edge, and clears it at
  that edge. A clip at the same edge keeps the flag set, so no clip is
  lost: it is seen by this read or by the next one. Every ``STATUS``
  read clears the flag, whatever bit it was made for, so let one agent
  (the gain control) make all ``STATUS`` reads and pass the other bits
  on.
* A write of 0 to ``RUN``. The flag is cleared at the edge that clears
  the counters, whatever clips at that edge.
* ``rst_n``. The flag is cleared at every clk_quarter edge of the
  datapath reset and leaves the reset at 0. Only a clip after the reset
  sets it again.

``hresetn`` does not clear the flag, and neither does the image reload
that follows it, which reads ``CTRL`` to ``DELAY`` only. A ``STATUS``
read that ``hresetn`` cuts short clears it only if the datapath had
already taken the read. An access refused with ERROR (a write, a wrong
size or an unaligned address) does not reach the datapath and leaves the
flag unchanged. Release 1.2 has no flag and reads bit 4 as 0, and the
``ID`` register is the same in both releases, so a driver must know the
release from the part's documentation.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ``COEF`` write while ``CTRL.ADAPT`` is 1
     - ERROR, and the coefficient is unchanged. Clearing ``ADAPT``
       abandons a correlator pass in progress without an update, so a
       preload written after the ``CTRL`` write has completed is never
       overwritten by an update.
   * - A ``COEF`` write and the shadow load of an update
     - Cannot meet: updates need ``ADAPT`` = 1 and preloads need 0.
   * - An update due at the edge at which ``RUN`` = 0, ``ADAPT`` = 0 or
       ``PAIR_ERR`` abandons the pass
     - The update may or may not be applied: the order of the two at
       that edge is free.
   * - A configuration write while ``rst_n`` holds the datapath in reset
     - ERROR, and the AHB image is unchanged. When the reset ends, the
       whole image is sent again before the next access completes.
   * - A read of a datapath register while ``rst_n`` holds it in reset
     - ERROR with ``hrdata`` = 0.
   * - ``rst_n`` while a handshake is in flight
     - The access ends with ERROR, or, where the datapath had already
       taken it, with OKAY. A read that ends with OKAY returns the word
       that the datapath held when it took the read, and a write can
       take effect. Discard a read that overlaps ``rst_n``. A write that
       ends with ERROR leaves the image unchanged.
   * - ``hresetn`` while a handshake is in flight
     - The datapath completes or ignores the transfer, according to
       whether its request had been seen. The held address and data
       are not reset, so a completed write carries the value that was
       written. After ``hresetn`` the image is reloaded from the
       datapath once the old request and acknowledge have cleared, or,
       where the datapath still waits for the image after ``rst_n``,
       the image is sent again.
   * - ``hresetn`` alone during the resend after ``rst_n``
     - The image keeps its values and is sent again from its first
       register, so the image and the datapath both end with the
       configuration that was written.
   * - ``rst_n`` alone during the reload after ``hresetn``
     - The reload is abandoned, and the image, which still holds the
       configuration, is sent again when the reset ends. A read that
       the datapath served before the reset returns the word that it
       served.
   * - A ``COEF`` write during the reload after ``hresetn``
     - It waits for the reload, and ends with ERROR if the restored
       ``CTRL.ADAPT`` is 1.
   * - A decode return beat and the capture into the same buffer
     - Cannot meet: a buffer is read by the return only after its
       capture has ended, and ``dec_ready`` is low until then.
   * - ``RUN`` written 0 with returns in flight
     - The hold state starts at once. Beats in flight are discarded,
       and so is every later beat until ``RUN`` is written 1.
   * - A ``STATUS`` read and a clip at the edge that takes the read
     - The read returns ``CLIP`` as it was before the edge, and the flag
       stays set.
   * - A ``RUN`` = 0 write and a clip at the edge that clears the
       counters
     - The flag is cleared.
   * - ``rst_n`` and a clip
     - The flag is cleared at every edge of the reset. This cannot be
       seen at the ports: the last beat with ``rx_out_valid`` high is
       loaded at edge *r* (Rx stream, above), and no valid beat leaves
       until the next alignment pulse.
   * - A ``STATUS`` read cut short by ``hresetn``
     - The flag is cleared if the datapath had taken the read, and the
       value is lost. Otherwise it is unchanged.
   * - A ``STATUS`` access refused with ERROR (a write, a wrong size
       or an unaligned address)
     - The flag is unchanged.
   * - ``RUN`` written 1 while already 1
     - No effect.
   * - ``DELAY`` written during a window
     - Takes effect at one Rx index. The window's captured basis
       follows the new delay from that index.
