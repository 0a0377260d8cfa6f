P3 and P4: buffer removal before global placement
=================================================

Keeping the resizer's changes inside timing-driven global placement
spent 18 minutes rebuffering (``Removed/Inserted Buffers ... Pins
Remaining``, 7,200 pins a step). From P3 on, ABC's buffers are removed
before global placement and its resizing stays virtual, which brought
the placement stage from 1,239 to 541 s.

The price showed on clk_half: ``u_fir.common_next_reg`` drove several
hundred mux selects, and without ABC's buffers the repair built a
chain of BUFx24 cells with 224 ps of slew at the endpoint::

   clk_half     setup      -823.2     -65677.2     (P3)
   clk_half     setup      -643.1     -22269.3     (P4)

P4 also placed the through-bus flops at their strips: stage 1 in the
west strip and stage 2 in the east strip, each level with its pin,
because global placement had spread stage 2 over the SRAM field. A
fence was tried first and failed in detailed placement (DPL-0036 on 70
cells), since it drew in the buffers and inverters in front of
``dl_out`` as well.
