Curlew-PIMC specification
=========================

Curlew-PIMC cancels the passive intermodulation (PIM) that two transmit
antennas leak into their own receive paths. It takes a copy of the
transmitted samples (the Tx tap), rotates them to the uplink centre,
forms third- and fifth-order basis terms, decimates them to the receive
rate and aligns them with the receive stream. A memory-polynomial FIR
turns the basis into an estimate of the PIM, which is subtracted from the
Rx stream. Windows of basis and cancelled output are held until the
uplink decoder returns the re-modulated uplink, and the difference
adapts the FIR coefficients.

The block is one flat ASAP7 level named ``curlew_pimc``. Four instances
sit in the digital front end of an 8T8R FDD radio unit. The ports and
the register map are given in the interface description (Curlew-PIMC
interface, all sections). This document fixes the arithmetic, the
clocking, the window protocol, the resets and the physical plan.

Normal operation
----------------

After ``rst_n`` and ``hresetn`` are released, you program the NCO word,
the delays, the window timing and the step over AHB-Lite, preload the
coefficients if you have them, and set ``CTRL.ADAPT``. The first
alignment pulse (``align_pulse``) sets the phase of the divided clocks.
From then on the Tx tap accepts one beat in every clk_half cycle and the
Rx stream carries one beat per clk_quarter cycle in each direction.

Writing 1 to ``RUN`` releases the window schedule. The next alignment
pulse is the schedule origin, and window *w* captures the 512 Rx beats
that start ``WIN_START + w * WIN_PERIOD`` clk_quarter cycles after it.
The decoder returns every scheduled window in order, 512 beats each, and
each returned window adapts the coefficients once.

Number formats
--------------

Every 64-bit sample word carries both antennas, two's complement, bits
15:0 antenna 0 I, 31:16 antenna 0 Q, 47:32 antenna 1 I and 63:48
antenna 1 Q. A sample value *v* stands for *v* / 2^15.

In the formulas below ``>>>`` is an arithmetic right shift (rounding
towards minus infinity), ``>>`` a logical one, and ``sat16`` and
``sat18`` clip to the signed 16-bit and 18-bit ranges. Every
intermediate product and sum is exact.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Tx and Rx samples, rotated samples, basis terms, estimate
     - signed 16 bits, 15 fractional
     - -32768 to 32767
   * - Power terms *p* and *p2*
     - unsigned 16 bits, 15 fractional
     - 0 to 32768
   * - Coefficients *w*
     - signed 18 bits, 16 fractional
     - -131072 to 131071 (-2 to just under 2)
   * - NCO phase
     - unsigned 32 bits, a full turn is 2^32
     -
   * - Correlator sums *g*
     - signed, at least 42 bits
     - exact

Datapath arithmetic
-------------------

Tx time base
~~~~~~~~~~~~

The Tx tap is sampled at every clk_half rising edge. A cycle with
``tx_tvalid`` low, or with ``tx_tready`` low, enters a zero sample for
both antennas, so the time base never slips. Tx sample index *k* counts
clk_half edges from the common edge that follows the latest alignment
pulse (*k* = 0 at that edge). Tx samples taken between a pulse and its
common edge keep the count, and the NCO phase, of the previous restart.

NCO and rotator
~~~~~~~~~~~~~~~

The phase is ``phi(k) = k * NCO_WORD`` modulo 2^32, so the accumulator
restarts from zero at each common edge that follows an alignment pulse.
Both antennas' samples of index *k* use ``phi(k)``. A write to
``NCO_WORD`` takes effect at the next restart.

The table index is ``i = phi >> 22`` (10 bits). The quarter-wave table
holds ``Q[j] = floor(32767 * sin(pi * j / 512) + 0.5)`` for *j* = 0 to
256, and::

   sin(i) = Q[i]            for   0 <= i <= 256
          = Q[512 - i]      for 256 <  i <= 512
          = -Q[i - 512]     for 512 <  i <= 768
          = -Q[1024 - i]    for 768 <  i <= 1023
   cos(i) = sin((i + 256) mod 1024)

The rotated sample is ``u = x * (c + j s)``::

   uI = sat16((xI * c - xQ * s) >>> 15)
   uQ = sat16((xI * s + xQ * c) >>> 15)

Expansion
~~~~~~~~~

For each antenna and each Tx sample::

   p   = (uI * uI + uQ * uQ) >> 16
   p2  = (p * p) >> 15
   t3I = sat16((uI * p) >>> 15)      t3Q = sat16((uQ * p) >>> 15)
   t5I = sat16((uI * p2) >>> 15)     t5Q = sat16((uQ * p2) >>> 15)

Half-band decimator
~~~~~~~~~~~~~~~~~~~

Each of the four real streams *v* (t3I, t3Q, t5I, t5Q) of each antenna
is filtered by the seven-tap half-band ``[-1, 0, 9, 16, 9, 0, -1] / 32``::

   h(k) = sat16((-v(k) + 9 v(k-2) + 16 v(k-3) + 9 v(k-4) - v(k-6)) >>> 5)

with ``v(k) = 0`` before the first sample after ``rst_n``. Only every
second output is kept. The kept output whose centre tap is Tx sample
``k - 3`` is the basis sample psi3, psi5 of that antenna for the Rx
beat that it is aligned with (Latency and alignment below).

Delay and memory taps
~~~~~~~~~~~~~~~~~~~~~

Basis samples are indexed by the Rx index *n* they are aligned with
when the delay is 0. The delay ``d(a)`` of antenna *a* is 0 to 63 Rx
samples (``DELAY`` register). The FIR input for memory tap *m* is
``psi(a, n - d(a) - m)`` for *m* = 0 to ``MEM_TAPS - 1``. A delay of 0
bypasses the register file with the same latency as the others, and a
sample older than the first after ``rst_n`` reads as zero.

``MEM_TAPS`` is a parameter of the top level and may be 1 to 3. The
design is built with ``MEM_TAPS`` = 1, the value that comes nearest the
planned 52,000 placed cells, so its FIR has memory tap 0 alone and eight
coefficients. Built that way it has 63,377 cells after synthesis and
64,709 placed cells on the final layout of release 1.1 (58,076 of them
logic, the rest clock tree, hold, repair, tie and scan buffers, in run
S9; release 1.0 had 68,594), and 65,562 in release 1.2, whose 675
spares and 180 spare ties come on top (run S13). The corrected size
estimate for this configuration is about 65,000 placed cells, a quarter
above the plan and within the 104,000 ceiling.

A change of ``DELAY`` takes effect at one Rx index. The first 64 Rx
samples after the change may carry basis samples written before it, so
you should treat them as a transient.

Estimate and subtraction
~~~~~~~~~~~~~~~~~~~~~~~~

With ``sum`` over the orders k = 3, 5 and the memory taps m::

   aI = sum(wI * psiI - wQ * psiQ)
   aQ = sum(wI * psiQ + wQ * psiI)
   estI = sat16(aI >>> 16)            estQ = sat16(aQ >>> 16)
   rI   = sat16(xI - estI)            rQ   = sat16(xQ - estQ)

where *x* is the Rx beat and *r* the cancelled output on
``rx_out_data``. An Rx beat with ``rx_in_valid`` low is taken as zero,
and its output beat has ``rx_out_valid`` low. A window that covers such
a beat captures it like any other, as the output computed from the zero
beat.

The FIR uses shadow copies of the coefficients. The shadows are loaded
at one common clk_half edge after each update and after each preload
write, so an estimate never mixes coefficients of two updates.

Adaptation
~~~~~~~~~~

For window word *i* (0 to 511), with ``B[i]`` the captured basis
``psi(a, n - d(a))`` (memory tap 0) and ``R[i]`` the captured output,
the difference against the decode return ``Y[i]`` is the residual::

   eI = sat16(rI - yI)                eQ = sat16(rQ - yQ)

The correlator forms, for each antenna *a*, order *k* and memory tap
*m*::

   gI = sum over i = m .. 511 of ( psiI(i-m) * eI(i) + psiQ(i-m) * eQ(i) )
   gQ = sum over i = m .. 511 of ( psiI(i-m) * eQ(i) - psiQ(i-m) * eI(i) )

so that *g* is the correlation of the residual with the conjugate basis.
The first *m* residuals of a tap are skipped, because the basis before
the window is not held. Every tap takes 2,048 clk_quarter cycles (512
samples, four real products each), and a window takes
``2 * 2 * MEM_TAPS * 2048`` cycles, 8,192 for ``MEM_TAPS`` = 1.

When every tap of a window is done, all coefficients are updated at
once::

   w = sat18(w + (g >>> (14 + STEP)))

In real units this is ``w += 2^-STEP * sum(conj(psi) * e)``.

An idle correlator takes a returned buffer at the clk_quarter edge after
its last residual is written, which is three edges after the last return
beat is taken, and reads ``STEP`` at that edge. The new coefficients are
loaded ``2 * 2 * MEM_TAPS * 2048 + 6`` edges later (8,198 for
``MEM_TAPS`` = 1), because the SRAM read, the operand register, the
multiplier, the accumulator and the update stages add six cycles to the
pass.

Largest stable step
~~~~~~~~~~~~~~~~~~~

A window is captured with the coefficients in force while it passes,
and its update is applied after the next window has already been
captured with the same coefficients. For one tap and a constant PIM
coefficient *h*, with ``E`` the window's basis energy
``sum |psi|^2`` in real units and ``a = 2^-STEP * E``, the coefficients
follow::

   w(j+1) = w(j) + a * (h - w(j-1))

Its poles are the roots of ``z^2 - z + a``. The loop is stable for
0 < *a* < 1, rings at *a* close to 1 and diverges above it. At *a* =
1/4 both poles lie at 1/2, which is the fastest response without
overshoot. For several taps, *E* is the largest eigenvalue of the
basis correlation matrix of the window. Choose ``STEP`` so that *a* is
at most 1/4, that is ``STEP >= log2(4 E)``, and never below
``log2(E)``.

Latency and alignment
---------------------

The latency is counted in clk_core cycles from the clk_half edge at
which ``tx_tdata`` is sampled to the clk_quarter edge at which the
estimate built around that sample (its half-band centre tap, with
``DELAY`` = 0 and memory tap 0) is registered at the subtractor. It
must not exceed 40 cycles, because the radio's shortest Tx-to-Rx loop
is 44 ns. The design value is *L* = 30.

The table follows antenna 1, which leaves the serializer one clk_core
cycle after antenna 0. The two antennas share the FIR multipliers, so
the clk_half stages serve antenna 0 one clk_half cycle ahead of
antenna 1, and its estimate waits for the same clk_quarter edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - clk_core cycles
   * - Tx ingress register and serializer, antenna 1
     - clk_half, clk_core
     - 2
   * - Half-band look-ahead to the newest tap, three Tx samples
     - clk_core
     - 6
   * - NCO rotator (products, sum, clip)
     - clk_core
     - 3
   * - Expansion
     - clk_core
     - 7
   * - Half-band arithmetic
     - clk_core
     - 2
   * - Crossing to clk_half, register file write and read or bypass
     - clk_half
     - 2
   * - Delay-line output register
     - clk_half
     - 2
   * - FIR products
     - clk_half
     - 2
   * - FIR sum
     - clk_half
     - 2
   * - Crossing to clk_quarter at the subtractor
     - clk_quarter
     - 2
   * - Total *L*
     -
     - 30

The estimate registered at a clk_quarter edge is subtracted from the
Rx beat sampled at ``rx_in_data`` on that same edge. So, with
``DELAY`` = 0, the Rx beat sampled *L* clk_core cycles after a Tx beat
is cancelled with the basis sample centred on that Tx beat. The
testbench measures *L* on every run (``FIGURE latency_core_cycles``).

Decimation phase
~~~~~~~~~~~~~~~~

Count the Tx index *k* and the Rx index *n* from the same common edge,
where both are 0. The half-band keeps the outputs whose centre tap is
an odd Tx index, and the output centred on Tx sample *k* is the basis
sample of Rx index ``n = (k + 15) / 2``. In the notation of the
half-band formula, ``psi(a, n) = h(2n - 12)`` for each of the four
streams. The centre of Rx index 0 is therefore Tx sample -15, and Tx
sample 1 is the centre of Rx index 8. Because every common edge is a
clk_quarter edge, a restart that agrees with the running phase leaves
this relation unchanged.

A restart that moves the phase can disturb every estimate for up to
``DELAY`` + ``MEM_TAPS`` Rx beats after it.

Coefficient and delay changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FIR loads its shadow coefficients at the common clk_half edge at
which it sees ``coef_load`` high, which is the clk_quarter edge after
the one that registers ``coef_load``. If ``coef_load`` is registered
high at clk_quarter edge *n0*, the first estimate that uses the new
coefficients is the one for the Rx beat sampled at edge *n0* + 3. The
edge that loads an update's coefficients registers ``coef_load``, so the
first estimate that uses them is for the Rx beat sampled three edges
later. Both antennas of a beat always use the same set.

A new ``DELAY`` copy registered at clk_quarter edge *n0* applies to
memory tap 0 and to the window copy of the basis from the Rx beat
sampled at edge *n0* + 3. The memory taps are shifted copies of tap 0,
so memory tap *m* still carries a sample selected with the old delay
for *m* further beats. This lies within the transient that follows a
change of ``DELAY``.

Clocking
--------

clk_core (1.0625 GHz, 941 ps) enters at the ``clk_core`` port. clk_half
(1,882 ps) and clk_quarter (3,764 ps) are made by two integrated clock
gates at the roots of their trees, both fed by clk_core. Their enables
come from a two-bit phase counter on ordinary clk_core leaves:

.. list-table::
   :header-rows: 1

   * - Phase counter *q* before the edge
     - clk_half pulse
     - clk_quarter pulse
   * - 0
     - no
     - no
   * - 1
     - yes
     - no
   * - 2
     - no
     - no
   * - 3
     - yes
     - yes

Every clk_quarter rising edge is therefore also a clk_half and a
clk_core rising edge (the common edge), and the divided trees start
one gate delay behind clk_core. The SDC creates clk_half and
clk_quarter as generated clocks on the gate outputs with ``-edges {1 2
5}`` and ``{1 2 9}``. Each gate is an ICGx2 cell of the kit,
instantiated in the clock-gate wrapper, because synthesis is not allowed
to map clock gates itself.

Alignment
~~~~~~~~~

``align_pulse`` is sampled by a clk_core register. The counter is set
to 0 at the edge after the one that first samples the pulse high (its
rising edge), so the common edge falls on the fifth clk_core rising
edge after that sampling edge. A pulse that stays high restarts the
counter once. The DFE must use the same count. The counter otherwise counts
freely and is not reset by ``rst_n``, so the divided clocks keep their
period through every reset. Before the first pulse after power-up its
phase is arbitrary (unknown in a four-state simulation).

Setting the counter to 0 acts as if a common edge had just happened,
while the last real divided edge lies at or before it. A restart
therefore only holds the gates closed until the new common phase: a
divided period can stretch to at most 7 (clk_quarter) or 3 (clk_half)
clk_core cycles and never shortens. This holds for a pulse first sampled
at or after the previous one's common edge. An earlier pulse restarts
the count again, which can stretch the period further. A pulse that agrees with the running
phase changes nothing. The phase is output on ``clk_phase`` so that the
neighbouring logic and the testbench can check it.

Until the first alignment pulse after ``rst_n``, ``tx_tready``,
``dec_ready`` and ``rx_out_valid`` are low, ``rx_in_valid`` is ignored
and ``STATUS.ALIGNED`` reads 0. The ports open at that pulse's common
edge. The Tx and Rx beats sampled at that edge are taken as zero, and
the first beats are taken at the next clk_half and clk_quarter edges.

Crossings among the related clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing among clk_core, clk_half and clk_quarter is register to
register and is timed at the nearest edge pair of the generated clocks.
There is no false path and no multicycle path among them.

hclk
~~~~

hclk (250 MHz) is asynchronous to the others and runs only the AHB
slave and its side of the configuration handshake. The handshake
crosses by request and acknowledge, each on a two-flop synchronizer,
with the address and data held stable while the request is up. The
read word returns the same way, held from the acknowledge until the
next request. The SDC bounds the held data with
``set_max_delay -ignore_clock_latency`` of one clk_quarter period.

Shift mode
~~~~~~~~~~

With ``test_mode`` high the test enables of both divider gates are
high, so the divided trees carry clk_core, and a clock mux puts the
hclk tree on clk_core. The clock mux is one AO22x2 cell, with
``test_mode`` and its inverse on the two select inputs. Every flop then
runs from the ``clk_core`` pin, at 100 MHz in shift. ``scan_en``
selects the scan path. Scan outputs are forced low while ``test_mode``
is low.

Windows
-------

Schedule
~~~~~~~~

The schedule is held (no window is scheduled) after ``rst_n`` and while
``RUN`` is 0. After ``RUN`` is written to 1, the next alignment pulse
is the schedule origin, and its common edge is clk_quarter cycle 0 of
the schedule. The origin is the first pulse whose common edge follows
the edge that takes the ``RUN`` write. A pulse given after the write has
completed always qualifies. Window *w* (numbered from 0) captures the Rx beats sampled
at clk_quarter edges ``WIN_START + w * WIN_PERIOD + i``, *i* = 0 to 511,
counted from that edge. Later alignment pulses do not move the
schedule, nor change the window numbers. A ``WIN_PERIOD`` below 512 is
taken as 512. Write ``WIN_START``, ``WIN_PERIOD`` and ``TIMEOUT`` only
in the hold state.

Buffers
~~~~~~~

Two buffers (ping and pong) each hold one window: 512 basis words of
128 bits (both antennas' psi3 and psi5, memory tap 0) and 512 output
words of 64 bits. Even indices are in one macro of each pair and odd
indices in the other. A buffer passes through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Left when
   * - Free
     - a window starts and this is the first free buffer (ping first)
   * - Capturing
     - the window's 512th beat is written
   * - Awaiting return
     - the 512th return beat of its window is written back
   * - Returned
     - the correlator takes it (at once if idle and ``ADAPT`` is 1)
   * - Adapting
     - the update of its last tap is applied
   * - Free
     -

A window that starts while no buffer is free is skipped and counted.
A buffer freed at an edge takes a window that starts after that edge,
not one that starts at it. With ``ADAPT`` at 0 a returned buffer is
freed without an update, at the edge after its last residual is
written. A returned buffer that waits for a busy correlator is taken at
the edge after the update is applied.

Decode return
~~~~~~~~~~~~~

The decoder returns every scheduled window in order, 512 beats each,
on ``dec_data`` with ``dec_valid`` and ``dec_ready``. The block counts
beats to know which window each belongs to. ``dec_ready`` is high when
the window that the next beat belongs to has ended (its 512th beat has
passed ``rx_in``), and low before that and during reset. Beats of a
skipped window are accepted and discarded, and the window is counted
as discarded. Beats of a captured window go only to the buffer that
holds that window: beat *i* reads ``R[i]`` and writes ``e(i)`` back one
cycle later, so the link takes one beat per clk_quarter cycle with
``dec_valid`` held high.

``dec_ready`` rises at the clk_quarter edge that samples the window's
last Rx beat. The first return beat of window *w* can therefore be taken
at the edge ``WIN_START + w * WIN_PERIOD + 512`` of the schedule. In the
hold state ``dec_ready`` is high once the block is aligned.

Timeout and pairing error
~~~~~~~~~~~~~~~~~~~~~~~~~

A window ends at the clk_quarter edge that samples its last Rx beat. If
the 512th return beat of a captured window has not been taken by the
edge ``TIMEOUT`` cycles after that, ``STATUS.PAIR_ERR`` is set at the
next edge. ``TIMEOUT`` must therefore be at least 511 plus the number of
edges from the window's end to its first return beat. Skipped windows
have no timeout.

Adaptation then stops. A correlator pass in progress is abandoned, a
returned buffer is freed without an update, and no further window is
scheduled. A window that starts at the edge that sets ``PAIR_ERR`` is
still scheduled. A window that is already being captured is completed, and
return beats are still taken by the rule above. ``PAIR_ERR`` stays set
until ``RUN`` is written to 0.

Hold and flush
~~~~~~~~~~~~~~

Writing 0 to ``RUN`` enters the hold state at once: every buffer is
freed, the window number and counters return to 0, ``PAIR_ERR`` is
cleared, a correlator pass in progress is abandoned without an update,
and every return beat is accepted and discarded while the hold lasts.
``rst_n`` leaves the block in the same state. You drain or restart the
decoder, then write 1 to ``RUN``, so that no beat of an old window can
reach a new one. The coefficients are kept across a hold.

The hold state starts at the clk_quarter edge that takes the write.
From that edge ``dec_ready`` is high, the counters read 0 and
``STATUS.CLIP`` is clear. The hold state does not touch the Rx stream,
and ``rx_out_valid`` follows ``rx_in_valid`` as usual.

Resets
------

Every flop that holds state has a synchronous reset, because ASAP7's
scan flops have none. Pure pipeline registers of the datapath and the
through-bus have no reset. So has the handshake's read word, which
holds the word that the datapath served until the next read, and the
AHB image is reset by both resets only. The datapath pipeline is 30 clk_core cycles
deep and is flushed by the zero samples that enter while ``rst_n`` is
held for its minimum length. ``rst_n`` is asynchronous, and both of its
edges pass two-flop synchronizers: one on clk_core, whose output is
registered into the clk_half and clk_quarter domains, and one on hclk,
through which the AHB slave tells both resets from ``hresetn`` alone.
``hresetn`` is released synchronously to hclk, as AHB requires, and
resets the hclk flops directly.

The block has no unit-enable clock gates. Its only clock gates are the
two divider gates, which follow the phase counter and are never forced,
so every flop sees its domain's clock through reset, and no divided
period shortens.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - What it leaves
   * - ``rst_n`` alone
     - 64 clk_core cycles, counted after the first alignment pulse
     - the datapath, windows, correlator, coefficients (to 0), counters
       and status; the hold state is entered; ports stop accepting
     - the through-bus, which keeps passing data two cycles late; the
       phase counter; the AHB image, which is sent again to the
       datapath when the reset ends. A reload that the reset meets is
       abandoned, and the image, which still holds the configuration,
       is sent again.
   * - ``hresetn`` alone
     - 8 hclk cycles
     - the AHB slave's control and the handshake's request side
     - the datapath and its configuration; the AHB image's values. The
       image is reloaded from the datapath before the next write
       completes, or, where the datapath still waits for the image
       after ``rst_n``, sent again from its first register.
   * - both
     - the longer of the two
     - all of the above; configuration returns to its reset values
     -

The two count as both resets when ``hresetn`` is low at an hclk edge at
which the hclk side sees ``rst_n`` low through its synchronizer: from
two to four hclk cycles after ``rst_n`` falls until one to three hclk
cycles after it rises. So an ``hresetn`` that ends within four hclk
cycles after ``rst_n`` falls may count as ``hresetn`` alone, and one
that starts within three hclk cycles after ``rst_n`` rises may count as
both resets. An ``rst_n`` that falls after ``hresetn`` has risen counts
as ``rst_n`` alone, and so does an ``hresetn`` that starts later than
three hclk cycles after ``rst_n`` rises.

A configuration written over AHB survives any sequence of ``rst_n``
alone and ``hresetn`` alone that do not overlap, in the image and in
the datapath, whichever cycle of the other's resend or reload they
meet: each recovery copies from the side that has not been reset, and
the image keeps its values through ``hresetn`` alone. No register takes
a value that was neither written nor its reset value.

While ``rst_n`` holds the datapath in reset, an AHB access that needs
the datapath ends with an ERROR response in two cycles. The hclk side
sees the datapath's reset through a two-flop synchronizer, within five
hclk cycles after ``rst_n`` falls or rises, so you should wait that long
after releasing ``rst_n`` before such an access. ``tx_tready``,
``dec_ready`` and ``rx_out_valid`` are low during ``rst_n`` and until
the first alignment pulse after it. ``hreadyout`` is high from the
first hclk edge of ``hresetn``, because the slave's flops have
synchronous resets.

When the datapath's reset ends, the seven image registers are sent
again, one handshake each. After ``hresetn`` alone they are read back
into the image in the same way. Either takes up to 75 hclk cycles, and
an access that needs the datapath waits until it is done. Give the
first pulse after ``rst_n`` only once the image has been sent again (an
access that needs the datapath has completed). The restart takes
``NCO_WORD`` from the datapath, which holds its reset value until the
resend delivers it. During a
reload, a read of the image waits as well, and so does a ``COEF``
write, which is refused with ERROR once the reload has restored
``CTRL`` if ``ADAPT`` is then 1. The datapath serves a reload's read
with the word that it holds, and the word is kept when ``rst_n`` follows
at once, so a reload never takes a cleared word.

The minimum lengths cover the synchronizers and the handshake. A
request cut short by ``hresetn`` is served or ignored, and its
acknowledge has fallen and been seen on the hclk side, within 8 hclk
cycles, so the reload never meets it. ``rst_n`` held for 64 clk_core
cycles gives every domain several reset edges and lasts long enough for
the hclk side to abandon a request in flight before the datapath leaves
reset.

Floorplan
---------

The outline is a 3:2 rectangle, long side west to east, sized so that
the synthesized cells (with scan flops) and the ten macros fill 52 % of
the core. The macros are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x128 (basis windows)
     - 4
     - 16.72 x 84.0
     - 5,618
   * - fakeram_256x64 (output windows)
     - 4
     - 16.72 x 42.0
     - 2,809
   * - fakeregfile_64x64 (delay lines)
     - 2
     - 8.36 x 28.0
     - 468

The SRAM field fills the east half. Output windows form the north row
under the Rx path and basis windows the south row over the adaptation
logic. Each pair faces a shared channel, one macro mirrored, so the pins
are on the channel side. The register files sit between the half-band
and the FIR, pins towards the FIR. Through-bus stage 1 sits in a strip
at the west edge and stage 2 in a strip at the east edge. The clock
entry and the divider gates are placed on the south edge just west of
the SRAM field. Release 1.0 sized the outline from its synthesized area.
From release 2.0 the flow takes that core (223.452 x 147.420 um, die
227.772 x 151.740 um) as given, because both grades must fit the
released outline, and the floorplan targets hold the starting
utilization to 52 +- 2 %. An RTL change that leaves that range reopens
the outline.

Pins follow the data flow: Tx tap and ``dl_in`` on the west edge,
``rx_in`` (west half) and ``rx_out`` (east half) on the north edge,
``dl_out`` on the east edge, and the decode return, AHB, clocks,
resets, alignment and test ports on the south edge.

Macros are routing obstructions on M1 to M4, so M5 to M7 pass over
them. Signal and supply routing ends at M7.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a logic change after the base
layers are fixed can be made in metal alone. The spares are about 1 %
of the placed cells. A late change in a block of this kind is a few
gates in one unit (an inverted enable, a missed qualifier, a hold
fix), and 1 % puts fifteen spares within 25 um of every logic cell at a
cost of 0.3 % of the cell area and, from the Liberty leakage tables,
about 0.01 mW at SS, since the spares never switch.

Each cluster holds the same mix of LVT cells, at the drives of the logic
that a change would join:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Typical use
   * - ``inv2``
     - INVx2
     - 2
     - inversion, or the pair as a buffer
   * - ``inv4``
     - INVx4
     - 1
     - a longer or wider net
   * - ``buf2``, ``buf4``
     - BUFx2, BUFx4f
     - 1 each
     - repeaters
   * - ``delay``
     - HB1xp67
     - 1
     - a hold fix, as the flow's own hold repair makes them
   * - ``nand``, ``nor``
     - NAND2x1, NOR2x1
     - 2 each
     - qualifiers and enables
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - and-or terms and two-input multiplexers
   * - ``flop``
     - SDFHx1
     - 1
     - a register or a pipeline stage

The clusters follow the logic. After global placement the core is
divided into a grid of 9 x 6 boxes (24.8 x 24.6 um). Every box with at
least 40 logic cells gets a cluster at its centre or, where a macro and
its halo cover the centre, at the centroid of the box's logic. Any logic
cell, or macro pin, still farther than 20 um from a cluster then gets a
cluster at the centroid of the uncovered points around it. The macro
pins count because the tree stage puts a clock buffer beside each macro
clock pin and hold repair puts buffers beside macro inputs, after the
clusters are placed. No cluster lands on the SRAM
field, and the channels and the east strip get clusters where their
logic lies. The 5 um between the 20 um used here and the 25 um design
target leave room for legalization and for the cells that the tree,
hold and ECO stages add. The cells of a cluster are placed in two rows
about its point, legalized with the logic and then held (placement
status FIRM), so that no later stage moves them.

Spares are named ``spare_<cluster>_<role>_<n>``. Every input, the flop's
clock, data, scan data and scan enable included, is tied low through a
TIELOx1 cell of the RVT flavour, eight pins to a tie cell, named
``spare_<cluster>_tie_<n>`` on net ``spare_<cluster>_low_<n>``. Outputs
are left open. The logic's own ties are LVT, and the flow splits every
shared LVT tie, so the spare ties are a different cell to keep the
repair from splitting them. The spare gates, their ties and the tie nets
are dont_touch, so repair, buffer removal and the ECO stages pass them
by. The spare flops cannot be dont_touch, because the tree builder stops
on a dont_touch flop (ODB-0370). No stage removes a flop, and a flop
whose clock pin sits on a tie net is not a sink of any tree.

The spare flops stay out of the scan chains. A flop in a chain must be
clocked, which would hang 45 idle sinks on the clock trees, and a spare
taken into use later would change a chain's length under the test
patterns. The scan shift simulation and the chain targets count them
apart by name, and the flow's constraint check accepts their tied clock
pins and nothing else unclocked.

To use a spare flop, you move its clock pin from its tie net to the
leaf net that clocks the registers it talks to, and leave its scan
enable and scan data tied low. The leaf then drives one more pin
(about 0.6 fF) and a few micrometres of wire. In the ECO trial (run E2)
this moved the latest hclk sink by 0.5 ps, from 123.7 to 124.2 ps at SS,
and the domain's skew from 8.0 to 8.6 ps.
Left so, the flop stays out of the chains and is not tested by scan.
A change that keeps full scan, as the clip flag change of release 1.3
does, also puts the flop between two chain flops (scan data from one's
QN, its QN into the other's scan data, the scan enable of the second),
and the pattern set then follows the longer chain.

Clip flag change
~~~~~~~~~~~~~~~~

Release 1.3 adds ``STATUS.CLIP`` (Curlew-PIMC interface, Clip flag) as a
change in metal alone on the release 1.2 layout. The RTL change is a
patch that adds a ``clipped`` output to the Rx unit (a valid beat at the
subtractor whose difference leaves the 16-bit range on any lane) and the
flag register with its clears in the configuration handshake unit, where
the ``STATUS`` read is served. The patched RTL is synthesized again, and
that netlist is the reference for equivalence. In gates the change is::

    event     = received_valid and (clip lane 0 or 1 or 2 or 3)
    read      = STATUS select and response load enable
    flag_next = not clear and (event or (flag and not read))
    D4_new    = D4 or (flag and read and not rst_quarter)

where ``clear`` is ``rst_quarter`` or the ``RUN`` = 0 write, and ``D4``
the data input of the response register of bit 4. The last term is
gated by the load enable and the reset because the response register
holds its value on idle edges; joining the flag without them would load
it on every edge.

The nets are found in the 1.2 netlist by query. Each lane's decisions
are the two nets that drive the output multiplexers of at least ten of
its fifteen low bits (positive overflow, and negative overflow
inverted). ``received_valid`` comes inverted from its register's QN. The
``STATUS`` select is the product of the three terms that gate
``ALIGNED`` into the response of bit 0, each a function of the held
index alone. The load enable is the AND of request seen, not
acknowledged and not a write. The clear is the OR of ``rst_quarter``
and ``flush`` nearest the flag, and the reset term a net of the
``rst_quarter`` tree of the right polarity.

The gates take 22 spares in four clusters:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Place
     - Cells
     - Function
   * - Beside lanes 0 and 1
     - north, Rx unit
     - 2 NOR2, NAND2, INVx2, AOI21, INVx4
     - no clip in lanes 0 and 1, the valid event, and the driver of the
       long join
   * - Beside lanes 2 and 3
     - north, Rx unit
     - 2 NOR2, NAND2, INVx2
     - no clip in lanes 2 and 3
   * - Half way
     - centre
     - BUFx4f
     - repeater of the long join
   * - Beside the response register
     - south, handshake unit
     - 2 NAND2, 2 NOR2, 2 INVx2, INVx4, OAI21, AOI21, AOI22, SDFHx1
     - the read, the flag register and its next state, and the join

The Rx unit and the response register are about 140 um apart, so the
event crosses the core as one net driven by an INVx4 and repeated by a
BUFx4f half way, each segment about 70 um. The flag register takes its
clock from the nearest clk_quarter leaf and joins a clk_quarter scan
chain between the nearest pair of chain flops that hop directly from QN
to SI, with the scan enable of the flop after it. That chain grows by
one flop. No cell is added, removed, resized or moved.

The change is signed off in its own configuration in the patched copy
(``signoff/curlew_pimc_clip.toml``), with the same limits, modes,
macros and crossings as the base, a ``[frozen]`` table that keeps the
base layers, pins and outline of the 1.2 layout, goals of no cell
added, removed, resized or moved, and the release goals on cells and
power. The testbench of the copy tests the flag, and fault entries plant
the errors that the mutant draw seldom reaches on so few lines.

From release 2.0 the flag is part of the RTL, the testbench and both
grades' configurations, with the same five planted faults, so the
layout places its cells like any other logic. Release 1.3 itself is
built from its own commit. The function-neutral spare trial runs again
in ``make signoff`` on every new layout, because the clip flag change
proved the metal-only procedure on the release 1.2 layout alone, and a
new layout moves every spare cluster and every route around them. The
trial is the only check that the spares of the layout being released
can be taken into use by metal alone and still meet hold.

Power grid
----------

M1 and M2 carry the follow-pin rails, M5 and M6 carry straps over the
whole core including the SRAMs, whose M4 supply pins are reached from
M5, and M7 carries the straps that are the block's supply pins. The
static drop limit is 3 % per rail at the slow corner, with 1.5, 0.9 and
0.6 mW added per 256x128, 256x64 and register-file macro in the standard
grade, and 1.74, 1.05 and 0.70 mW in the fast grade.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Quantity at SS
     - Design target
     - Limit
   * - Insertion delay, clk_core
     - 320 ps
     - 350 ps
   * - Insertion delay, clk_half and clk_quarter
     - 390 ps
     - 420 ps
   * - Skew within each domain and at every crossing pair
     - 60 ps
     - 80 ps

Insertion delay is measured from the ``clk_core`` port to every sink,
macro clock pins included. The block has no unit-enable clock gates:
its only clock gates are the two divider gates at the roots of the
divided trees. SRAM clock pins are balanced with the registers that
drive them.

Cells and threshold voltages
----------------------------

LVT is the base flavour for flops, clock buffers and logic. SLVT is
used only by setup repair and by the flow's last two steps, which swap
to SLVT in place the logic cells of the paths still under 15 ps of
setup slack at SS, and clock buffers: the clock leaf buffer of the
later register of each crossing pair more than 57 ps apart at SS, the
leaf buffer of a domain's latest sink while the domain's skew is over
57 ps, and, in a split tree (Slim derivative) whose registers come late
of their domain's mean register arrival, the highest buffer that feeds
only late registers, until the latest is within 4 % of the period of
the mean. It stays at or below
35 % of cells. RVT is used by hold
and power recovery. The design has full scan in 16 chains,
each within one functional clock domain and stitched by placement.

Speed grades
------------

From release 2.0 one layout is sold in two speed grades. The standard
grade runs clk_core at 1.0625 GHz as above. The fast grade runs it at
1.2288 GHz for radio units that sample the Tx tap at 614.4 MS/s. The
function is the same cycle for cycle at every port, so the testbench
and the case files serve both grades. The settings that count in
samples or cycles (``NCO_WORD``, ``DELAY``, ``WIN_START``,
``WIN_PERIOD``, ``TIMEOUT``) mean other times and frequencies in the
fast grade, so software computes them from the grade's clock: a 100 ns
loop is a delay of 27 Rx samples in the standard grade and 31 in the
fast one, and the 63-sample range covers 237 ns and 205 ns. Each grade
has its own sign-off configuration and design file, and both read the
same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - Sign-off configuration, design file
     - ``curlew_pimc``, ``design.json``
     - ``curlew_pimc_fast``, ``design_fast.json``
   * - clk_core, clk_half, clk_quarter period
     - 941, 1,882, 3,764 ps
     - 813.8, 1,627.6, 3,255.2 ps
   * - Setup uncertainty (3 % of each period)
     - 28.3, 56.5, 113.0 ps
     - 24.5, 48.9, 97.7 ps
   * - Tx tap, Rx stream per antenna
     - 531.25, 265.625 MS/s
     - 614.4, 307.2 MS/s
   * - Macro power for the drop (256x128, 256x64, register file)
     - 1.5, 0.9, 0.6 mW
     - 1.74, 1.05, 0.70 mW
   * - Release goal on power, SS, workload
     - 50.6 mW
     - 58.1 mW

hclk stays at 250 MHz. The port budgets stay the absolute figures of
the Ports table in both grades, because the neighbouring blocks are
built to them, so the block's share of each period shrinks in the fast
grade (the through-bus keeps 319 ps of 813.8 ps inside the block). The
hold uncertainty, the derates, the insertion delay and skew limits, the
latency bound, the SLVT cap, the drop limit and scan shift at 100 MHz
are common to both.

The functional SDC is common to both grades. A small grade file read
ahead of it gives the clk_core period and the three setup
uncertainties, and every exception and budget derives from those, so
the grades cannot drift apart. The shift mode is the same in both.

Closing the fast grade
~~~~~~~~~~~~~~~~~~~~~~

The layout is closed at the fast grade and signed off in both. The
locked testbench holds the Tx-to-subtractor latency at exactly 30
clk_core cycles, so no register stage is added anywhere. Timing is
closed in this order:

#. Cell choice. Setup repair may use SLVT within a leakage budget of
   3.0 mW over release 1.3 (about 17,000 swaps at about 170 nW each at
   SS and 100 C), and within the 35 % cap. RVT is taken back on paths
   with slack before more SLVT is spent. Leakage, power and the SLVT
   count are reported at every stage.
#. Sizing and placement, including the placement of the port
   registers and the units on the longest paths.
#. Logic moved between existing register stages in the RTL, only where
   a path report shows that cell choice and sizing cannot close a path.
   Each such change keeps every port's cycle timing, passes the locked
   testbench in both grades and is shown equivalent to its own netlist.

Release 1.3's layout timed at the fast grade (run F0) misses setup at
SS on 227 register-to-register endpoints in four units: the FIR
products (-242.3 ps on clk_half), the rotator products (-112.3 ps on
clk_core), the expansion and the half-band. Ports keep 88 ps, macro
paths 208 ps, crossings 260 ps and the divider gate enables 276 ps,
and wire is under 8 % of every failing path, so the misses are logic
depth and fan-out. Swapping the 1,367 LVT cells on those paths to SLVT
alone left the FIR products 135 ps short. The decision is therefore:

* Synthesis maps for the fast period (814 ps), and the flow's setup
  repair sizes and buffers these paths and may use SLVT from the tree
  stage on, as before. Every other class keeps LVT.
* Release 1.3's RTL stays unchanged while the flow closes the fast
  grade with it. The register moves that the path reports suggest (a
  copy of the delay taps register for each pair of FIR products, the
  FIR products kept in carry-save form with the final add moved to the
  sum stage, and Booth digits for the rotator formed in its sign stage)
  are held back for a run that cell choice and sizing cannot close.

Run F1, the flow at the fast grade with the 814 ps mapping and no other
change, met setup at SS after the clock tree stage with 197 SLVT cells
(0.31 %) and 2.0 mW of leakage, so no RTL change was made.

The release goals on power are release 1.3's budget of 47.6 mW plus the
3.0 mW SLVT budget in the standard grade (50.6 mW), and that budget
scaled by the clock ratio 1.2288 / 1.0625 (55.1 mW) plus the same 3.0 mW
in the fast grade (58.1 mW). The flow stops a stage whose leakage at SS
exceeds 5.0 mW (release 1.3's 2.0 mW by the flow's power report, plus
the budget) or whose SLVT share exceeds 35 %.

The hand-off set has one LEF, one pin table, the shift views and the
spare inventory for both grades, and functional Liberty at SS and FF and
a functional SDC for each grade (Curlew-PIMC integration guide, Fast
grade).

Slim derivative
---------------

From release 2.1 the block is also delivered as the slim derivative,
for a chip that places four instances in a row along the DFE in slots
twice as wide as they are high. It is the product's synthesized
netlist, byte for byte, laid out in a 2:1 outline and signed off in the
standard grade. The function, the ports, the software settings and the
constraints are the product's. The derivative's outline replaces the
3:2 rectangle for the derivative alone; every other target of this
specification holds as written. The product keeps its own layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Product
     - Slim derivative
   * - Sign-off configuration
     - ``curlew_pimc``, ``curlew_pimc_fast``
     - ``curlew_pimc_slim`` (standard grade)
   * - Die (um)
     - 227.772 x 151.740 (34,562 um2)
     - 262.440 x 131.220 (34,437 um2)
   * - Core (um), sites by rows
     - 223.452 x 147.420, 4,138 by 546
     - 258.120 x 126.900, 4,780 by 470
   * - Starting utilization, scan flops and taps included
     - 52.24 %
     - 52.50 %
   * - SRAM field
     - two rows, x = 116.73 to 211.61 um
     - one row, x = 103.96 to 246.28 um, y = 23.52 to 107.52 um (108.06
       um at the output windows)
   * - Build folder, hand-off folder
     - ``build/flow``, ``handoff/``
     - ``build/slim/flow``, ``handoff_slim/``

The die keeps the 2.16 um margin and stays within the product's area
bound of 34,563 um2. A 2:1 die of the product's core area would need
34,628 um2, so the derivative's core is smaller (32,755 um2) and starts
at 52.50 %.

The core is 126.9 um high, so the product's two macro rows (84 um of
basis windows over 42 um of output windows) do not stack. The eight
SRAMs form one row 84 um high: the four basis windows as two facing
pairs, and the four output windows stacked two high as a third facing
pair, the west column mirrored so that all four face one channel. The
stacked windows stand 0.54 um apart, because abutted, the upper one's
``rdata[0]`` pin at its south edge broke the M4 spacing to the lower
one (run L8). Each pair shares a 14 um channel and the pairs abut back
to back, so the row is 3 x (2 x 16.72 + 14) = 142.32 um wide and ends
at the 14 um east strip. The row leaves a south strip of 21.36 um and a
north strip of 21.54 um (21.0 um over the output windows), each less
its 2 um halo. The register files stand in the
west region between the half-band and the FIR, east edge at x = 72.99
um, with 31 um (12 % of the core width) left for the FIR between them
and the row.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Rows at the first placement (um2)
     - Holds
   * - West
     - x = 2.16 to 101.96, full height
     - 11,862
     - NCO, expansion, half-band, delay, FIR, Tx ingress, stage 1
   * - North strip
     - y = 109.5 to 129.1 over the row
     - 2,847
     - Rx path, part of the FIR
   * - South strip
     - y = 2.2 to 21.5 under the row
     - 2,811
     - adaptation, window writes, decode return, AHB slave (west end)
   * - Channels
     - three, 14 um wide, 84 um high
     - in the field's 2,633
     - FIR and adaptation logic beside the SRAM pins
   * - East strip
     - x = 248.3 to 260.3
     - 1,522
     - through-bus stage 2

The AHB pins lie at x = 41 to 86 um on the south edge, west of the
row, so the AHB slave is placed at the west end of the south strip
beside its pins, and the adaptation fills the south strip. No region is
fenced: the placer keeps every region within the 0.60 placement
density, and the region report holds it there at the first placement.

Pins keep the product's edges and order by interface, on M4 for the
west and east edges and M5 for the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Span (um)
   * - West
     - ``dl_in`` (264), then ``tx_*`` (66)
     - y = 5 to 70.61, y = 75.61 to 126.22
   * - North
     - ``rx_in_*`` (65), ``rx_out_*`` (65)
     - x = 5 to 126.22, x = 136.22 to 257.44
   * - East
     - ``dl_out`` (264)
     - y = 5 to 126.22
   * - South
     - test and scan (34), AHB (95), clocks, ``align_pulse`` and
       ``rst_n`` (5), decode return (66)
     - x = 5 to 39.37, 41.37 to 85.96, 87.96 to 103.96, 105.96 to 257.44

The through-bus runs about 257 um on M6 from stage 1 at the west edge
to stage 2 at the east edge, about 70 ps of unrepeated wire against the
941 ps period, with repeaters in the west region, the channels and the
east strip.

The clock tree follows the product's (Clock tree) with three changes
for the outline. The through-bus stage 2 registers east of the row and
the clk_quarter registers north of it get trees of their own, so that
the main clk_core tree covers the west region and the main clk_quarter
tree the south strip and the west. Each split tree starts where its
domain's main tree starts (the ``clk_core`` port net, or the divider
gate's output) through a chain of BUFx12 stages spread evenly towards
it, at least one stage per 80 um of the distance, so that no stage
drives more than 80 um of wire; the chain is sized after the domains
are balanced so that the group arrives no more than 10 ps before the
rest of its domain. Since the tree stage balances on placement
estimates, the final stage speeds up a branch whose registers come late
on the extracted wires (Cells and threshold voltages). The far-leaf
step, which moves leaves more than 80 um from their parent onto a branch of their own, serves
every domain. The domain balance brings each mean to within 10 ps of
the first round's latest mean. Insertion, skew within each domain and
skew at the six crossing classes are judged on the tree database at SS
and FF against the design targets (320 and 390 ps, 60 ps).

Spare clusters follow a 10 by 5 grid, the product's cell pitch of about
25 um, and are inserted after the placement's slew repair, so that
their reach covers its repeaters too: inserted ahead of it, as in the
product, they left through-bus repeaters above the SRAM row 28.4 um
from the nearest cluster (run L9). The floorplan targets of the derivative are its own: one SRAM
row with the output windows stacked, the row from x = 104 to 246 um,
the register files west of it, ``rx_in`` west and ``rx_out`` east of
the die's middle (x = 131.22 um), aspect 2:1 within 0.01 and the area
bound. The rest (pin edges and layers, orientations, keep-outs, taps,
chains, starting utilization) are the product's.

The integrator gets a hand-off set of its own in ``handoff_slim/``,
every file named ``curlew_pimc_slim*`` (Curlew-PIMC integration guide,
Slim derivative). Both sets describe a cell ``curlew_pimc``, so the two
are never read together.

RTL freeze
----------

The RTL is frozen at commit d5a4b01, the last change to ``rtl/`` and to
the macro models. At freeze the testbench covers 99.05 % of lines and
98.57 % of branches, and the mutant runs catch 30 of 30 and 19 of 20.
From then on an RTL change needs a reason from a report, a review row or
a failing test, and the sign-off configuration's outline and
utilization targets stay as built: a 3:2 core of 223.452 x 147.420 um
(die 227.772 x 151.740 um) at a starting utilization of 52.24 %.

Release 2.0 freezes its RTL at commit b3ee8ee: release 1.3's function,
with the clip flag change of that release now part of ``rtl/``. The
fast grade was closed by the flow alone (run F1), so no logic was moved
between register stages. The RTL last changed at commit 18b1f43, which
repairs the AHB image's reset rule (Resets, above), for a failing test
of the locked testbench; run H1 lays that netlist out again.
