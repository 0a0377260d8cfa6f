P1 and P2: first placements
===========================

P1 was the first placement of the full RTL. Synthesis gave 79,153 cells
(9,280 um2 of cells, 5,788 flops, 6,910 buffers from ABC) and the
floorplan a core of 233.6 x 156.1 um at 52.0 %. Placement with
timing-driven and routability-driven global placement, keeping the
resizer's changes, took 1,296 s and ended at 88,175 cells::

   clk_core     setup      -530.9     -64620.6
   clk_half     setup      -855.6     -96635.8
   clk_quarter  setup       202.1          0.0
   hclk         setup      -108.2       -168.0

Three causes were read from the paths:

- clk_core: ``u_nco.q_sine`` to ``u_nco.rotated_sample`` passed about 40
  cells in one cycle, a carry chain after the rotator's products.
- clk_half: ``u_clkgen.phase[0]`` (clk_core) selected the FIR's antenna
  in front of its multipliers, so a whole multiply sat in a 941 ps
  crossing.
- hclk: ``hresetn`` reached ``hreadyout`` through gates, inside 0.2 ns
  of combined port budget.

The RTL then took the FIR's antenna slot from a clk_half register and
registered the AHB response. P2, on that RTL, met clk_half (+4.6 ps)
and hclk (+1,338 ps) and still missed clk_core by 453 ps on the same
rotator path. Routability-driven placement was dropped, because the
free area was only 44 % used and each of its passes ran the global
router.
