# Curlew-PIMC

Curlew-PIMC is a passive-intermodulation canceller for two transmit
antennas of an FDD radio unit. It rotates a tap of the transmitted
samples to the uplink centre, forms third- and fifth-order basis terms,
decimates and aligns them with the receive stream, and subtracts the
estimate of a memory-polynomial FIR from the Rx samples. Windows of
basis and cancelled output wait for the decoder's re-modulated uplink,
and the difference adapts the FIR coefficients. The block is one flat
ASAP7 level, `curlew_pimc`, with clk_core at 1.0625 GHz, clk_half and
clk_quarter divided from it on the block, an asynchronous 250 MHz AHB
clock, ten SRAM macros and a 264-bit through-bus. A chip holds four
instances.

The product's layout is that of run H1: release 2.0's design with the
AHB image's reset rule repaired, laid out again by the product's flow
in release 2.0's outline and pins and signed off in the standard and
the fast grade. A configuration written over AHB now survives any
sequence of `rst_n` alone and `hresetn` alone, whichever cycle of the
other's resend or reload they meet (Curlew-PIMC specification, Resets).
Run H1 is the flow of commit e866af2 on a working build, then `signoff
run --record` in both grades' configurations and the spare trial's,
and the own scripts (`runs/h1-reset-pair-repair.rst`). Both grades
ended SIGNOFF PASS (30 passed each), the spare trial's sign-off
passed in the fast grade (29 passed, `[frozen]` 0 changes), and every own script passed. The flow's tree stage
was run again after a tree setting changed, with the stamps of the
stages before it renewed by hand, since they read no such setting, and
the final stage's last step (the crossing skew trim) was run alone on
its database when it was added. Release run R6, `make release` from a
clean clone of dc39d32, rebuilt the layout byte for byte (final DEF
equal to H1's) and every other result in 10,647 s: SIGNOFF PASS with
`--release` in both grades (30 passed each, nothing open), the spare
trial's sign-off passed, and every own script passed
(`runs/r6-h1-release-run.rst`).

![Final layout](doc/layout.png)

The picture shows the layout of run H1, drawn from its DEF without fill
by `scripts/layout_picture.py`: cells coloured by unit, each spare
cluster marked by a red square, the SRAM field in the east half, the
delay register files between the half-band and the FIR, and the pins on
their edges. Logic that synthesis left without a unit name takes the
unit of the registers it feeds.

| Figure (SS unless named) | H1, standard | H1, fast | 2.0 (F1), standard |
|---|---|---|---|
| Setup WNS, func, SS / TT / FF | +129.2 / +236.8 / +294.6 ps | +5.8 / +113.4 / +171.2 ps | +144.0 / +287.8 / +325.7 ps |
| Hold WNS, func, SS / TT / FF | +26.2 / +13.7 / +7.3 ps | +26.2 / +13.7 / +7.3 ps | +26.1 / +14.4 / +8.0 ps |
| Setup WNS, shift, SS / TT / FF | +4,866 / +5,138 / +5,275 ps | the same | +4,994 / +5,246 / +5,375 ps |
| Hold WNS, shift, SS / TT / FF | +15.8 / +13.7 / +7.3 ps | the same | +26.1 / +14.4 / +8.0 ps |
| SLVT share | 1.28 % (842 of 65,844 cells) | the same layout | 0.88 % (578 of 65,791 cells) |
| Leakage, power on the workload (release goal) | 2.13, 47.84 mW (50.6) | 2.13, 55.03 mW (58.1) | 2.12, 47.69 mW (50.6) |
| Placed cells (goal 66,500) | 66,199 | the same layout | 66,154 |
| Insertion min / max, skew: clk_core | 253.0 / 285.9, 32.9 ps | one tree for both | 253.6 / 280.1, 26.6 ps |
| clk_half | 244.8 / 288.6, 43.8 ps | | 259.8 / 293.5, 33.7 ps |
| clk_quarter | 280.5 / 327.3, 46.8 ps | | 284.8 / 322.5, 37.7 ps |
| hclk (from its port) | 117.4 / 120.7, 3.4 ps | | 115.0 / 120.7, 5.7 ps |
| Crossings: core to half / half to quarter / core to quarter | -34.5..+33.9 / -39.7..-3.8 / -33.4..-24.0 ps | one tree for both | -28.3..+9.5 / -40.6..-20.1 / -45.2..-29.6 ps |
| Crossings: half to core / quarter to half / quarter to core | -17.8..+21.2 / +13.3..+57.0 / +23.2..+45.1 ps | | -9.0..+12.4 / +13.7..+48.4 / +41.2..+47.7 ps |
| Crossings FF, worst | +35.7 ps (quarter to half) | | -31.9 ps (core to quarter) |
| Static IR drop | 1.09 % (6.8 mV) | 1.25 % (7.9 mV) | 1.09 % |
| Wire length | 393,233 um | the same layout | 390,427 um |
| Latency, Tx tap to subtractor | 30 clk_core cycles | 30 | 30 |
| Tx tap, Rx per antenna | 531.35, 265.67 MS/s | 614.4, 307.2 MS/s | 531.35, 265.67 MS/s |

The fast grade's setup at SS is met by 5.8 ps in sign-off, against
+15.0 ps in the flow's own extraction after the flavour swap (399 cells
to SLVT): thinner than release 2.0's 15.7 ps. The crossing class from
clk_quarter to clk_half reached 60.7 ps on the routed tree, over the
60 ps design target, and the final stage's last step took it to 57.0 ps
by giving six clk_quarter leaf buffers their SLVT twins in place
(`flow/final_skew.tcl`).

The hand-off set for chip integration is in `handoff/`, generated from
run H1's layout (`make views`, copied by `make handoff`) and compared
with the build by each grade's configuration (`[[rebuilt]]`, 9 of 9).
The abstract and the pin table are release 2.0's byte for byte.
`make product_def_check` compares the final DEF with run H1's committed
digest (`runs/h1-final-def.sha256`).

## Slim derivative (release 2.1)

The slim derivative, `curlew_pimc_slim`, is the product's synthesized
netlist laid out in a 2:1 outline of 262.44 x 131.22 um for a chip
that puts its four instances in a row, signed off in the standard
grade with a hand-off set of its own in `handoff_slim/` (Curlew-PIMC
specification, Slim derivative). Its layout is that of run L13: the
repaired netlist of run H1 with the flow of commit 29fb2f6, on a new
machine's empty build, then `signoff run --record` in
`curlew_pimc_slim` and the derivative's own scripts
(`runs/l13-slim-spread-chains.rst`). The sign-off ended
SIGNOFF PASS (30 passed; frozen, antenna, levels and record not applicable, the record being written). Each split tree's chain has at least one stage per 80 um of
its link, and the final stage gave the first stage of clk_core's east
chain its SLVT twin, which brought the through-bus stage 2 registers
east of the SRAM row from 43.4 to 36.8 ps after clk_core's mean register
arrival on the flow's extraction at SS (sign-off's bound 47.05 ps).
The spare-cell trial on the same layout is a row of the table below.
No release run of 2.1 was made (open list below).

| Figure (standard grade) | Product (H1) | Slim derivative (L13) |
|---|---|---|
| Configuration, grade | `curlew_pimc` standard (and `curlew_pimc_fast`) | `curlew_pimc_slim`, standard |
| Die | 227.772 x 151.740 um, 34,562.1 um2, 3:2 | 262.440 x 131.220 um, 34,437.4 um2, 2:1 |
| Setup WNS, func, SS / TT / FF | +129.2 / +236.8 / +294.6 ps | +15.7 / +238.0 / +294.6 ps |
| Setup WNS at SS in the fast grade's clocks | +5.8 ps, signed off in `curlew_pimc_fast` | -231.1 ps (clk_half; clk_core -105.6 ps), a figure of a grade that the derivative is not sold in (`make slim_grade_timing`) |
| Hold WNS, func, SS / TT / FF | +26.2 / +13.7 / +7.3 ps | +22.9 / +13.7 / +8.1 ps |
| Port register skew from the mean, clk_core, SS (bound 47.05 ps) | 12.5 ps | 36.8 ps (`u_thru.stage2[148]_reg`); TT 32.6, FF 29.7 ps |
| Insertion min / max, skew, SS: clk_core | 253.0 / 285.9, 32.9 ps | 232.2 / 283.5, 51.2 ps |
| Insertion min / max, skew, SS: clk_half | 244.8 / 288.6, 43.8 ps | 256.1 / 286.1, 30.0 ps |
| Insertion min / max, skew, SS: clk_quarter | 280.5 / 327.3, 46.8 ps | 278.9 / 327.9, 49.0 ps |
| Insertion min / max, skew, SS: hclk | 117.4 / 120.7, 3.4 ps | 113.7 / 120.1, 6.4 ps |
| Crossings at SS: core to half / half to quarter / core to quarter | -34.5..+33.9 / -39.7..-3.8 / -33.4..-24.0 ps | -47.3..-9.2 / -48.4..-7.1 / -55.8..-45.0 ps |
| Crossings at SS: half to core / quarter to half / quarter to core | -17.8..+21.2 / +13.3..+57.0 / +23.2..+45.1 ps | +13.9..+30.6 / +6.0..+45.4 / +41.8..+55.0 ps |
| Insertion max, skew at FF: core, half, quarter, hclk | not listed here | 179.9, 38.9 / 172.8, 23.6 / 206.5, 42.3 / 70.2, 4.3 ps |
| Crossings at FF, worst | +35.7 ps (quarter to half) | -36.9 ps (half to quarter) |
| Static IR drop, SS | 1.09 % (6.8 mV) | 1.06 % (6.7 mV) |
| Power, workload, SS (goal 50.6 mW); leakage | 47.84 mW; 2.13 mW | 47.94 mW; 2.10 mW |
| Placed cells (goal 66,500) | 66,199 | 65,882 |
| Wire length | 393,233 um | 412,170 um |
| SLVT share | 1.28 % (842 of 65,844 cells) | 0.38 % (248 of 65,519 cells) |
| Spare cells (design target: within 25 um) | 675 in 45 clusters, farthest cell 18.8 um | 705 in 47 clusters (1.07 %), farthest cell 19.6 um |
| Metal-only ECO trial (`make eco_trial`) | cluster 19 into `u_ahb.image_nco_word[3]_reg`, 6 nets rerouted (2 new), 0 cells changed; SIGNOFF PASS in `curlew_pimc_eco`, fast grade (29) | cluster 11 into `u_ahb.image_timeout[6]_reg`, 6 nets rerouted (2 new), 0 cells changed; SIGNOFF PASS in `curlew_pimc_slim_eco`, standard grade (29), `[frozen]` 0 changes (run L14: L13's layout rebuilt from ce24145, `runs/l14-slim-spare-trial.rst`) |

![Slim derivative, final layout](doc/layout_slim.png)

The picture shows the derivative's layout of run L13, drawn by
`scripts/layout_picture.py` like the product's: the SRAMs in one
row from x = 104 to 246 um, the basis windows as two facing pairs and
the output windows stacked two high as a third pair, the west region
with the data path in flow order, the Rx path in the north strip, the
adaptation and the AHB slave in the south strip, and the through-bus
stages at the west and east edges.

## Release 2.0

Release 2.0 (commit ec91eed) added a fast speed grade, clk_core at 1.2288 GHz, signed off
on the same layout as the standard grade at 1.0625 GHz (Curlew-PIMC
specification, Speed grades). Its function is release 1.3's cycle for
cycle: the clip flag change is now part of `rtl/`, `tb/` is release
1.3's testbench, locked, and the RTL is frozen for 2.0 at b3ee8ee. The
flow takes the released core as given, reads the fast grade's clocks,
and ends with a stage that swaps the logic cells of the last paths under
15 ps of setup slack to SLVT in place. The figures below are from run
F1: this commit's flow on a working build (its final stage run again
once the capacitance margin was added), then `signoff run --record` in
both grades' configurations and the spare trial's, and the own scripts.
It ended SIGNOFF PASS in the standard grade (29 passed) and in the fast
grade (28 passed, with the routing check, killed there by the machine
running out of memory, run again alone: 6 of 6), and every own script
passed. It is signed off: the release run R5, `make release` from a
clean clone of ec91eed, rebuilt every result in 8,800 s and ended
SIGNOFF PASS with `--release` in both grades (31 passed each, nothing
open, faults 10 of 10, record 20 of 20), the spare trial's sign-off
passed (30) and every own script passed; its final DEF is byte for byte
F1's (`runs/release-2.0.rst`). Release 1.3's layout misses the fast
grade by 242.3 ps at SS (run F0).

| Figure (SS unless named) | 1.3 (C2), standard | 2.0 (F1), standard | 2.0 (F1), fast |
|---|---|---|---|
| Setup WNS, func, SS / TT / FF | +4.5 / +282.6 / +327.0 ps | +144.0 / +287.8 / +325.7 ps | +15.7 / +164.4 / +202.3 ps |
| Hold WNS, func, SS / TT / FF | +21.3 / +13.5 / +8.0 ps | +26.1 / +14.4 / +8.0 ps | +26.1 / +14.4 / +8.0 ps |
| Setup WNS, shift, SS / TT / FF | +4,890 / +5,163 / +5,301 ps | +4,994 / +5,246 / +5,375 ps | the same |
| Hold WNS, shift, SS / TT / FF | +21.0 / +13.5 / +8.0 ps | +26.1 / +14.4 / +8.0 ps | the same |
| SLVT share | 0.02 % (16 cells) | 0.88 % (578 of 65,791 cells) | the same layout |
| Leakage | 2.07 mW | 2.12 mW | 2.12 mW |
| Power, workload (release goal) | 47.55 mW (47.6) | 47.69 mW (50.6) | 54.86 mW (58.1) |
| Placed cells (goal 66,500) | 65,562 | 66,154 | the same layout |
| Insertion min / max, skew: clk_core | 247.7 / 273.7, 26.0 ps | 253.6 / 280.1, 26.6 ps | one tree for both |
| clk_half | 252.1 / 307.4, 55.3 ps | 259.8 / 293.5, 33.7 ps | |
| clk_quarter | 267.1 / 309.9, 42.8 ps | 284.8 / 322.5, 37.7 ps | |
| hclk (from its port) | 115.6 / 123.7, 8.1 ps | 115.0 / 120.7, 5.7 ps | |
| Crossings: core to half / half to quarter / core to quarter | -52.1..+14.8 / -21.1..+17.1 / -23.8..-5.3 ps | -28.3..+9.5 / -40.6..-20.1 / -45.2..-29.6 ps | one tree for both |
| Crossings: half to core / quarter to half / quarter to core | -4.1..+37.4 / -7.9..+46.6 / +30.9..+39.6 ps | -9.0..+12.4 / +13.7..+48.4 / +41.2..+47.7 ps | |
| Crossings FF, worst | -35.7 ps (core to half) | -31.9 ps (core to quarter) | |
| Static IR drop | 1.09 % | 1.09 % | 1.26 % |
| Latency, Tx tap to subtractor | 30 clk_core cycles | 30 | 30 |
| Tx tap, Rx per antenna | 531.35, 265.67 MS/s | 531.35, 265.67 MS/s | 614.4, 307.2 MS/s |

The fast grade's setup at SS is met by 15.7 ps on a FIR products path
(`u_fir.weights[1]_reg` to `u_fir.real_part[0][33]_reg`). The flow's
routed repair left three such endpoints 12.5 ps short, and the flavour
swap took them to +15.7 ps with 137 cells (`runs/f1-fast-grade-closure.rst`).
Leakage grew by 0.05 mW, far inside the 3.0 mW SLVT budget, so no RVT
recovery was needed. Every crossing class stays inside the 60 ps design
target at SS and FF.

Release 2.0 is built with `git checkout ec91eed && make signoff`; its
hand-off set is in that commit's `handoff/`, and its final DEF's digest
stays in `runs/release-2.0-final-def.sha256`. Its RTL has the reset-pair
faults that run H1 repairs.

Release 1.3 (commit 284997c, runs C2 and R4, `runs/release-1.3.rst`)
added the clip flag to the release 1.2 layout in metal alone and stays
buildable from its commit: `git checkout 284997c`, then `make signoff`
rebuilds the 1.2 layout, applies `eco/clip.patch` to a copy (`make
clip`) and signs off both. Release 1.2 (commit 2e8baa5, runs S13 and R3),
1.1 (commit 5d89e2f, run R2) and 1.0 (commit 4324024, run R1) stay
buildable from their commits too.

## Targets and results

This table is the product's, on run H1's layout. The slim derivative's
figures (run L13) are in its section above; its targets are the
product's apart from the outline.

Every figure below is from run H1 (the flow, `signoff run --record` in
both grades, and the own scripts on its layout) unless the last column
names another run. Both configurations passed every check that applies
(30 each): rebuilt 9 of 9, goals 8 of 8, faults 6 of 6 (the three that
need the layout run with `--release` only), equivalence, the rtl check,
the bench (16 runs), gate simulation, coverage and mutants; frozen,
antenna, levels and record are not applicable in a working build with
the record being written. The own scripts: spares 4 of 4, views
read-back 28 of 28 and the three constraints checks (2 of 2 each), scan
shift through 16 chains and 5,581 flops, four-state in both orders,
clock report at SS and FF with the crossing target, targets 27, 29 and
29 of 29 on the floorplan, placed and final databases, the final DEF
against its digest, and the grade check. Release run R6 (`make release`
from a clean clone of dc39d32) rebuilt this layout byte for byte and
passed every check with `--release` in both grades: faults 10 of 10 and
record 20 of 20 against H1's rows (`runs/r6-h1-release-run.rst`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Tx tap throughput | 531.2 MS/s; fast grade 614.3 MS/s | 531.35 MS/s; 614.4 MS/s | H1, bench `test=workload` in each grade |
| Rx throughput per antenna | 265.6 MS/s; fast grade 307.1 MS/s | 265.67 MS/s; 307.2 MS/s | H1, bench `test=workload` in each grade |
| Tx tap to estimate at the subtractor | 40 clk_core cycles | 30 in both grades | H1, bench `test=latency` |
| Through-bus latency | exactly 2 cycles | 2, every cycle, also in reset | H1, bench, all runs |
| Configuration through one reset meeting the other's resend or reload | kept, in the image and the datapath | kept in every case of the AHB run's reset pairs | H1, bench `test=ahb` in each grade |
| `COEF` write in the first hclk cycle after an `hresetn` that cut a `CTRL` = 1 write | ERROR where `CTRL` then reads 1; OKAY, coefficient written, where it reads 0 | as required, `hresetn` in each of the write's first 14 hclk cycles | R6 (dc39d32), bench `test=ahb` in each grade |
| Setup WNS, func, SS / TT / FF | 0 | +129.2 / +236.8 / +294.6 ps; fast grade +5.8 / +113.4 / +171.2 ps | H1 |
| Hold WNS, func, SS / TT / FF | 0 | +26.2 / +13.7 / +7.3 ps in both grades | H1 |
| Setup and hold WNS, shift | 0 | setup +4,866 / +5,138 / +5,275 ps, hold +15.8 / +13.7 / +7.3 ps (SS / TT / FF) | H1 |
| Insertion delay, SS (design target) | 350 ps clk_core (320), 420 ps divided (390) | 285.9 ps clk_core, 288.6 ps clk_half, 327.3 ps clk_quarter | H1, `make clock_report` |
| Skew within domains, SS (design target) | 80 ps (60) | 32.9, 43.8, 46.8, 3.4 ps (core, half, quarter, hclk) | H1, `make clock_report` |
| Skew at crossing register pairs, SS, launch minus capture (design target) | 80 ps (60) | core to half -34.5 to +33.9, half to quarter -39.7 to -3.8, core to quarter -33.4 to -24.0, half to core -17.8 to +21.2, quarter to half +13.3 to +57.0, quarter to core +23.2 to +45.1 ps | H1, `make clock_report` |
| Skew at crossing register pairs, FF (design target) | 80 ps (60) | core to half -18.4 to +21.7, half to quarter -25.1 to +1.5, core to quarter -22.3 to -16.2, half to core -8.2 to +17.7, quarter to half +10.2 to +35.7, quarter to core +15.4 to +29.3 ps | H1, `make clock_report` |
| Clock-pin slew, TT | 60 ps | 18.7 ps | H1 |
| Port register skew from the mean, clk_core, SS | 47.1 ps; fast grade 40.7 ps | 12.5 ps (`u_clkgen.align_sample_reg`) | H1 |
| Static IR drop, SS | 3 % | 1.09 % (6.8 mV); fast grade 1.25 % (7.9 mV), macros at Liberty power plus the specification's | H1 |
| DRC, LVS, routing | no violation | 0 beyond 23,179 stock markers, LVS clean, 0 router violations | H1 |
| Die area and aspect ratio | at most 34,563 um2, 1.49 to 1.51 | 34,562.1 um2, 1.5011 (release 2.0's die) | H1 |
| Starting utilization | 52 +- 2 % | 52.25 % with scan flops and taps (51.75 % of cells and macros alone) | H1, floorplan report |
| Final utilization | none | 54.60 % | H1, `make targets_final` |
| SLVT share | at most 35 % | 1.28 % (842 of 65,844 cells) | H1, `make targets_final` |
| Placed cells | release goal 66,500 | 66,199 placed, 63,364 synthesized | H1 |
| Power, workload, SS | release goals 50.6 mW; fast grade 58.1 mW | 47.84 mW; 55.03 mW, 23.56 and 27.12 mW of it in the macros (estimates) | H1 |
| Spare cells (design target) | about 1 %, every logic cell within 25 um of a cluster | 675 in 45 clusters, all free (1.02 %), farthest logic cell 18.8 um from a cluster | H1, `make spares` |
| Metal-only ECO trial | `[frozen]` base layers, pins and outline; no cell changed | 0 cells changed, 6 nets rerouted (2 new), cluster 19 into `u_ahb.image_nco_word[3]_reg`; sign-off SIGNOFF PASS in the fast grade (29), `[frozen]` 0 changes | H1, `make eco_trial` |
| Coverage, lines and branches | 90 % | 99.06 %, 98.58 % | H1 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | H1 |
| Planted faults | each caught | 6 of 6 without `--release` in each grade | H1 |
| Scan shift through 16 chains | no mismatch | pass, 5,581 flops (45 spare flops stay out) | H1, `make scan_shift` |
| Four-state reset run | no unknown control output | pass, both reset orders | H1, `make fourstate` |
| Hand-off views read back | pins, directions, widths and arcs agree | 28 of 28 checks, constraints time every port as the flow's in both grades and shift | H1, `make views_check` |

## What is closed and what is open

Closed: the specification and interface description, the review table,
the bit-exact reference model, the RTL (release 1.3's function with the
clip flag, and the AHB image's reset rule repaired at 18b1f43), the
self-checking testbench (locked, with the AHB run's reset pairs and
the `COEF` write refused after an `hresetn` that cut a `CTRL` = 1 write),
coverage and mutants above their bars, the functional constraints of
both grades from one file and the shift constraints, the flow from RTL
to GDS closed at the fast grade with spare cells, sign-off in both
grades, the metal-only ECO procedure, the hand-off set of both grades
with its read-back, and the integration notes. On the layout of run H1
every limit of both grades, every design target within and between
domains, the spare-cell targets and both grades' release goals (placed
cells, power) are met. Review rows G1 to
G14 of the fast grade are taken in (G6 and G11 as text, G10 kept with
its reason).

Closed for release 2.1: the slim derivative's floorplan, placement,
clock tree and routing from the repaired netlist (run L13), its own
floorplan targets, its sign-off in `curlew_pimc_slim` (SIGNOFF PASS, 30 passed), its own scripts
(clock report at SS and FF, spares, targets, views read-back, scan
shift), its spare-cell trial and the trial's sign-off in
`curlew_pimc_slim_eco` (run L14, on L13's layout), its hand-off set in
`handoff_slim/`, CI's steps for it, and review rows D1 to D15.

`make signoff`, as one command on commit 324059b (run L14: both
layouts built from an empty build with the flow of ce24145, which is
324059b's, before the command, so that it rebuilt none of them), exited
0 in 58 minutes: SIGNOFF PASS in `curlew_pimc` (31 passed),
`curlew_pimc_fast` (31), `curlew_pimc_slim` (31), `curlew_pimc_eco` (30)
and `curlew_pimc_slim_eco` (30), each with its record 20 of 20 against
`runs/signoff.csv`; both layouts' own checks, both spare trials' own
checks, four-state in both orders and the grade check (33 of 33)
passed. Its sign-off figures equal those of runs H1 and L13 above (the
derivative's trial: wire 412,178 um).

Open, each also a row of its own in `signoff/pending`:

- The release run. Release 2.1 needs `make release` from a clean clone
  of one commit, with SIGNOFF PASS under `--release` in every
  configuration. None was made. `make signoff` as one command passed on
  a working build of 324059b (run L14, above), not from a clean clone
  and without `--release`.

Open, in `signoff/pending` as the project's own row with its figures:

- The repair buffers were not reduced. One BUFx12f beside each
  through-bus source and one BUFx8 at the root of each net with more
  than 32 loads cut the placement stage's repair from 3,156 to 729
  buffers (run S10), but a root buffer beside a weak driver then drove
  92 loads over 81 fF of wire, and clk_half missed setup by 70.6 ps after
  the routed ECO. The releases keep repair_design's own buffering
  (3,344 repair buffers, 3.94 mW in 1.1; 3,347 and 3.94 mW in 1.2, run
  S13, `scripts/repair_buffers.py`). A second attempt with the
  through-bus repeaters alone (run S11, not released) left 2,973
  repair buffers, 64,339 placed cells and 47.44 mW, but one pin read
  329.1 ps of slew against the 320 ps limit at SS.
  `runs/p13-hold-by-corner-and-divided-roots.rst` gives the census by
  net class and the trial figures. Release 1.2 made no further attempt,
  and neither did 2.0, whose layout, closed at the fast grade, has 3,755
  repair buffers and 4.05 mW (run F1; 800 on the through-bus, 2,122 on
  high-fanout control nets).

Known weaknesses:

- The fast grade's setup at SS is met by 5.8 ps in sign-off on run
  H1's layout (release 2.0: 15.7 ps). The flavour swap's 15 ps margin
  over the flow's own extraction (+15.0 ps after 399 cells) left less
  than that at sign-off.
- The routed clk_half tree came out 32 ps earlier than its placement
  estimate, so the clk_quarter to clk_half crossings reached 60.7 ps and
  were trimmed to 57.0 ps by six SLVT leaf buffers; the tree stage's
  balance still rests on placement estimates.
- Run H1's tree stage and its final stage's last step were run on a
  working build with earlier stamps renewed by hand where the changed
  settings or the added step could not alter those stages' outputs;
  release run R6 then ran every stage from a clean clone and gave the
  same final DEF.
- Release run R6's sign-offs found no lock folder beside the clone
  (lock not applicable); the lock check run again in the clone with it
  in reach passed 3 of 3 in both grades.
- The hclk side sees `rst_n` through its own synchronizer, so an
  `hresetn` within four hclk cycles after `rst_n` falls or three after
  it rises may count either as alone or as both resets (Curlew-PIMC
  specification, Resets).
- The derivative's setup at SS in the standard grade is met by
  15.7 ps in sign-off (run L13), after the flow's last stage swapped 76
  cells to SLVT. The derivative is closed at the standard grade; its
  figure in the fast grade's clocks is in the row "Setup WNS at SS in
  the fast grade's clocks" of the table that compares it with the
  product.
- The derivative's tree stage balances on placement estimates, on which
  clk_core's main tree came 25 ps later than on the routed wires while
  the east chain came as estimated, so the through-bus stage 2 branch
  reaches its bound only through the final stage's SLVT swap of the
  chain's first stage (43.4 ps before it, 36.8 ps after it, bound
  37.6 ps, on the flow's extraction at SS).
- The congestion map of the region report is the demand of the global
  route's guides on 5.4 um tiles against the tracks of M2 to M7, since
  OpenROAD's own congestion heat map is not filled in a batch session.
- Run V2 showed the product unchanged only through the clock tree; the
  later shared changes are off or do nothing on the product's path by
  reading, and the release run shows the whole.
- CI in a fresh clone with an empty HOME passed 9 of 9 in 1,087 s on
  149e9f9 (beside a release run's synthesis and placement at eight
  threads), in 1,214 s on 8b4dbd6 (alone; its steps 220 s, 789 s for
  the flow to placement, 95, 85 and 25 s) and in 1,068 s on fe5f4ce
  (alone), against its 20 minutes; on fa343c7 it passed 9 of 9 in
  1,436 s, alone on a new machine, over those 20 minutes.
  Synthesis runs beside the function checks, and the derivative's steps
  beside the product's placement, adding to its load.
- The fast grade is met by 15.7 ps at SS (run F1), and only after the
  flow's last stage swapped 137 logic cells to SLVT: the routed
  `repair_timing` rounds left three FIR product endpoints 12.5 ps short,
  on a path whose launch clock arrives 55 ps after its capture clock.
  The swap's 15 ps margin is what covers the difference between the
  flow's extraction and sign-off's.
- Placed cells are 66,154 against the goal of 66,500, with 348 to spare.
- No RVT recovery step was made: the flow spends SLVT only where repair
  needs it (578 cells, 0.88 %), and leakage at SS stays 2.1 mW against
  the stage budget of 5.0 mW. The stages judge leakage by the flow's
  power report, and workload power is judged at sign-off only.
- Software must compute the delay, NCO word, window and timeout settings
  from the grade's clock; no model test derives both grades' settings
  (review G6).
- The product's spare trial is signed off in the fast grade only; the standard
  grade's timing is looser on every path, but it is not run.
- `scripts/path_classes.tcl`'s sizing what-if (`repair_timing` in a
  report session) crashed OpenROAD and was removed, so run F0 has an
  SLVT what-if and no sizing figure.
- The bench cannot see the reset's priority over a clip at the ports,
  so a fault that lets a clip win over `rst_n` alone is not caught
  (release 1.3); every `STATUS` read clears the flag, so one agent must
  make all `STATUS` reads, and software cannot tell release 1.2 from
  1.3 or 2.0 by a register (review R42).
- The bench's `$readmemh` only warns when a case file is missing, and
  the vector replays would then compare zeros with zeros; the runs read
  the files from the project root, as sign-off runs them.
- OpenROAD 26Q2 gives a generated clock the slow corner's latency at
  the fast corner when both are loaded (`tests/genclk_corners`). The
  flow repairs functional hold with the fast corner alone, but its
  two-corner stage reports still show false hold misses into clk_half
  and clk_quarter (final stage of S13: -10.8 ps against +8.0 ps at
  sign-off), and they are read with that in mind.
- The port budgets count from the register nearest the mean clock
  arrival, which a session chooses over every corner it loads, so a
  two-corner session reads port hold about 4 ps better in shift mode
  than a single-corner one (release 1.0 layout, 6,055 endpoints).
- The margin of the FF-only hold repair at the tree stage (10 ps)
  rests on the 1.0 layout's change from estimates to extracted routes
  within one clock (3 to 6 ps at the 1st percentile). Run S13's routed
  hold ECO repaired 4 endpoints.
- One mutant survives: bit 11 of the discard counter stuck at 0, which
  needs 2,048 discarded windows, about 4 million clk_core cycles, far
  beyond the bench's time. At MEM_TAPS = 2 a second one survived, the
  reset value of the antenna 1 delay bypass flag, which no port showed.
- Each reroute on the routed database costs 8 to 10 minutes however
  few nets it touches; the ECO trial's 6 nets took 10 minutes and the
  clip flag change's 51 nets 9 minutes.
- The SRAM and register-file timing views are typical only, so paths
  through them carry a 10 % derate and their figures, and the power and
  IR drop that include them, are estimates. The sign-off's power and IR
  analyses give each macro its Liberty power plus the specification's
  figure (1.5, 0.9 and 0.6 mW each), 23.6 mW for the ten, and give
  1.09 %; with Liberty's power alone (12.8 mW) the drop is 0.91 % (run
  I2, `make ir_liberty` on the S13 layout). The sign-off's is the larger
  and the one that signs off.
- The scan shift simulation has no delays. It proves the chains'
  connectivity, order and polarity, not their hold timing, which the
  shift mode of `signoff run` covers.
- With MEM_TAPS = 1 the built design has no memory tap beyond the
  first, so the window-edge case of the memory taps is tested in the
  reference model only.

## Using it

You need the tools of an ASAP7 open flow on the path: Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3, and the `signoff` command, which is this project's
sign-off and is required. The ASAP7 platform is read from `$FLOW_HOME`
(default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` in the standard and the fast grade's configuration |
| `make grades` | `scripts/check_grades.py`: fails unless the two grades' design files, grade constraints and configurations differ in their clocks alone |
| `make model` | regenerates the test cases into a scratch folder, compares them with `tests/cases`, and runs the model's own tests |
| `make place` | synthesis, floorplan, power grid, scan, placement with tie cells, the spare clusters, slew and setup repair, with a database per stage in `build/flow` |
| `make place_shift` | scan output buffers and the scan enable tree, repaired with the shift constraints |
| `make cts` | clock tree, a driver beside each divider gate, the domain means balanced, and functional setup repair |
| `make cts_hold` | functional hold repair in a session with the FF corner alone |
| `make cts_shift` | shift-mode hold repair on the built tree, then the functional mode timed again |
| `make route` | global route with setup repair, and detailed route |
| `make final` | functional setup ECO, a functional hold ECO with the FF corner alone, then a shift-mode ECO (a second or third round only while misses remain) on the extracted routes, slew and capacitance repair with a 5 % margin, fill, the final database, DEF, netlist, SDC and SPEF, then the flavour swap of the paths still under 15 ps of setup slack (`flow/final_vt.tcl`), and the swap of the clock leaf buffers of crossing pairs over 57 ps at SS (`flow/final_skew.tcl`) |
| `make gds` | KLayout merge of the cell layouts into `build/flow/final.gds` |
| `make views` | GDS, abstract LEF, Liberty per mode, grade and corner, self-contained SDC per mode and grade with its port timing, pin table, netlist and SPEF in `build/flow/views` |
| `make handoff` | copies the hand-off set (abstract, six Liberty views, three SDC files, pin table and spare inventory) from the views into `handoff/`, to be committed |
| `make views_check` | reads the abstract and each Liberty view back in a fresh OpenROAD session, links them in a wrapper, and compares their pins with the netlist and the pin table (edge, layer and place too); fails on a port without an arc to a clock pin; then times the final layout with each hand-off SDC and fails unless every port's clock and slack equal those under the flow's constraints |
| `make clock_report` | insertion delay and skew per domain and crossing class at SS and FF on the final layout, failing over the limits and the design targets |
| `make scan_shift` | traces the 16 chains in the final netlist and shifts a pattern through them in Icarus |
| `make targets_final` | the floorplan, scan and SLVT targets on the final database |
| `make LAYOUT=slim TARGET`, `make slim_TARGET` | any target below on the slim derivative's layout, in `build/slim/flow` (synthesis is the product's, copied when its content changes) |
| `make signoff` | every result of both layouts rebuilt (the two flows side by side), then `signoff run` in the standard and the fast grade on the product and in `curlew_pimc_slim` on the derivative, one after the other, each compared with its rows of the committed record `runs/signoff.csv`, each layout's spare-cell trial and its sign-off, and each layout's own checks (`make own_checks`), with at most one of these beside a sign-off; then four-state and the grade check; fails if any step fails. `LAYOUTS=product` or `LAYOUTS=slim` signs off one layout |
| `make own_checks` | spares, views read-back, scan shift, clock report, targets on the floorplan, placed and final databases, and `make product_def_check` (product) or `make grade_timing` (derivative) |
| `make product_def_check` | compares the product's final DEF with run H1's digest in `runs/h1-final-def.sha256` |
| `make slim_grade_timing` | the derivative's final layout timed at SS in the fast grade's clocks, a figure (`scripts/grade_timing.tcl`) |
| `make slim_region_report` | region densities against the placement density, global route overflow, the congestion map, repair buffers by class and the layout picture of the placed database |
| `make slim_clock_report_cts` | the clock report on the tree database, on placement estimates |
| `make slim_targets_floorplan` | the floorplan targets on the power grid's database, without placement |
| `make signoff RECORD=1` | the same, with `signoff run --record` in every configuration, which renews `runs/signoff.csv` after a change that moves the figures; commit the file |
| `make release` | clones the committed HEAD into `../curlew_pimc_release` (`RELEASE_DIR`) and runs `make signoff RELEASE=1` there, which adds `--release` in every configuration: every check, the planted faults that need the layout, and nothing open; `LAYOUTS` chooses the layouts, so that the product and the derivative can be two runs of one commit; the log is `release.log` in the clone |
| `make fourstate` | Icarus four-state reset run of the top |
| `scripts/hold_by_corner.tcl` | the FF hold slack of every endpoint of a stage database, in a session with the corners given (`HOLD_DB`, `HOLD_SPEF`, `HOLD_MODE`, `HOLD_CORNERS`, `HOLD_OUT`) |
| `scripts/repair_buffers.py` | repair buffers by net class with their power, from a netlist and the sign-off power table |
| `make targets` | holds the floorplan and placed databases to the floorplan and scan targets |
| `make spares` | the spare cells' count, mix, tie-off and reach on the final layout |
| `make eco_trial` | the function-neutral ECO trial from the final database into `build/eco`, with its GDS, spare check, clock report and routing difference |
| `make eco_signoff` | the sign-off of that trial with `signoff/curlew_pimc_eco.toml` and its `[frozen]` table |
| `make ir_liberty` | the sign-off's power and IR checks on a copy of the configuration without the specification's macro powers, for the drop with Liberty's macro power alone (a figure, not a verdict) |
| `scripts/route_diff.py` | nets whose pins or wiring differ between two DEFs, and the layers of the new wiring |
| `make early` | `signoff run --early` on the placed database in both grades |
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow to the shift-mode placement repair, the early check in both grades and the target check, and beside the flow the fast grade's lock, design and bench and the slim derivative's floorplan, power grid, floorplan targets, scan database and early check (with its lock) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macro and cell models it needs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `tests/genclk_corners/` | minimal case of a generated clock timed with one and with two corners loaded |
| `constraints/` | SDC for the `func` and `shift` modes, and the two grade files that the functional SDC reads |
| `flow/` | one script per flow stage, from synthesis to the final database, GDS, views and hand-off constraints, and the spare-cell insertion; `config.tcl` holds the product's settings and `layout_slim.tcl` the derivative's |
| `eco/` | the function-neutral spare-cell trial and the procedures of a metal-only change |
| `handoff/` | the product's generated hand-off set: abstract, Liberty per mode and corner (functional per grade), SDC per mode (functional per grade), pin table, spare-cell inventory |
| `handoff_slim/` | the slim derivative's hand-off set, every file named `curlew_pimc_slim*`; never read together with `handoff/` |
| `scripts/` | clock, target, scan shift, four-state, view and hand-off constraint checks, and the layout picture |
| `signoff/` | sign-off configurations of the product in the standard and the fast grade and of the slim derivative, with the settings and faults they share, of both layouts' ECO trials, the locked limits of the grades and the derivative, and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
