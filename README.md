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

This is release 1.2, commit 2e8baa5. It adds 675 spare cells in 45
clusters to the base layers, so that a later change can be made in
metal alone, and tries such a change once. The RTL, the outline and
the locked limits are those of 1.1. The figures below are from run S13,
`make views` and `make signoff RECORD=1` on the working build of the
flow of commit 72ae340, which the release commit keeps unchanged. It
is signed off: the release run R3, `make release` from a clean clone of
2e8baa5, rebuilt every result, ended SIGNOFF PASS with `signoff run
--release` (31 checks passed, nothing open, faults 5 of 5, record 20 of
20 against S13) and SIGNOFF PASS on the ECO trial (30 passed), and
every own script passed; its final and ECO DEFs are byte for byte
S13's (`runs/release-1.2.rst`). Release 1.1 (commit 5d89e2f, run
R2, `runs/release-1.1.rst`) and release 1.0 (commit 4324024, run R1)
stay buildable from their commits.

The spare clusters are placed after global placement where the logic
and the macro pins are, so that no logic cell lies farther than 25 um
from one (18.9 um at most in S13). Each holds two INVx2, an INVx4, a
BUFx2, a BUFx4f, an HB1xp67 delay cell, two NAND2x1, two NOR2x1, one
each of AOI21x1, OAI21x1, AOI22x1 and OAI22x1, and an SDFHx1 flop, with
every input tied low through RVT tie cells and the outputs open. The
specification's floorplan part gives the rules; `make spares` checks
the count, the mix, the tie-off and the reach on the final layout, and
`handoff/curlew_pimc_spares.csv` lists every spare. The ECO trial
(`eco/spare_trial.tcl`, run E2, `runs/eco-spare-trial.rst`) put a pair
of spare inverters into a data net of the AHB unit and gave a spare flop
the clock of the neighbouring hclk leaf, from the final database into
`build/eco`. It changed no cell and rerouted 6 nets, and its own
sign-off (`signoff/curlew_pimc_eco.toml`, `[frozen]` with
`base_layers`, `pins` and `outline`) ended SIGNOFF PASS. `make signoff`
runs the trial and its sign-off every time.

| Figure (SS unless named) | Release 1.1 (S9, 5d89e2f) | Release 1.2 (S13) |
|---|---|---|
| Placed cells (goal 66,500) | 64,709 | 65,562, of them 675 spares and 180 spare ties |
| Hold buffers (tree, shift, routed ECO, shift ECO) | 1,568 (1,282, 262, 7, 17) | 1,563 (1,273, 268, 4, 18) |
| Power, total (goal 47.6 mW) | 47.54 mW | 47.55 mW |
| Power outside the macros | 23.98 mW | 23.99 mW, 0.006 mW of it in the spares |
| Power in the clock network | 3.48 mW | 3.48 mW |
| Setup WNS, func, SS / TT / FF | +9.3 / +284.1 / +325.4 ps | +4.5 / +282.6 / +327.0 ps |
| Hold WNS, func, SS / TT / FF | +20.1 / +14.3 / +6.9 ps | +21.3 / +13.5 / +8.0 ps |
| Setup WNS, shift, SS / TT / FF | +4,918 / +5,193 / +5,331 ps | +4,890 / +5,163 / +5,303 ps |
| Hold WNS, shift, SS / TT / FF | +20.1 / +14.3 / +6.9 ps | +21.0 / +13.5 / +8.0 ps |
| Insertion max, core / half / quarter / hclk | 273.2 / 306.5 / 309.7 / 123.6 ps | 273.7 / 307.3 / 309.9 / 123.7 ps |
| Skew within domains, core / half / quarter / hclk | 25.7 / 54.5 / 42.7 / 7.5 ps | 26.0 / 55.2 / 42.8 / 8.0 ps |
| Crossing skew, SS, core to half / half to quarter / core to quarter | -51.9..+14.8 / -19.5..+16.5 / -21.5..-4.3 ps | -52.0..+14.9 / -21.1..+17.0 / -23.8..-5.3 ps |
| Crossing skew, SS, half to core / quarter to half / quarter to core | -2.1..+29.1 / -8.0..+45.8 / +29.6..+39.3 ps | -4.1..+37.4 / -7.9..+46.6 / +30.9..+39.6 ps |
| Crossing skew, FF, worst class | -35.5 ps (core to half) | -35.6 ps (core to half) |
| Starting / final utilization | 52.24 % / 54.14 % | 52.24 % / 54.39 % |
| Static IR drop, sign-off / macros at Liberty power alone | 1.09 % / 0.91 % (scratch run I1) | 1.09 % / 0.91 % (run I2, `make ir_liberty`) |

The spares and their ties add 855 cells, 0.25 points of final utilization and
0.006 mW. The other figures moved by the perturbation of legalization
around the clusters: the worst setup path is the same FIR path as in
1.1 and lost 4.8 ps without a spare on it, and the largest move at the
crossings, 8.3 ps in the half-to-core class, stays within the 60 ps
design target. The 1.1 row of shift hold was right: the sign-off's
shift mode holds `test_mode` at 1 and times the same worst hold paths
as the functional mode at TT and FF (at FF in 1.2 the scan path
`u_delay.chain[1][164]_reg` to `u_delay.chain[1][168]_reg/SI`, +8.0 ps,
in both modes); the +5.3 ps of the 1.1 record's stage table is the
flow's own shift session, which lifts the case on `test_mode`.

![Final layout](doc/layout.png)

The picture shows the final layout of run S13, drawn from its DEF
without fill by `scripts/layout_picture.py`: cells coloured by unit,
each spare cluster marked by a red square, the SRAM field in the east
half, the delay register files between the half-band and the FIR, and
the pins on their edges. Logic that synthesis left without a unit name
takes the unit of the registers it feeds.

The hand-off set for chip integration is in `handoff/`: the abstract,
the Liberty views per mode at SS and FF, the constraints per mode, the
pin table and the spare-cell inventory, each generated by `make views`
from the final database and compared with the build by `signoff run`
(`[[rebuilt]]`). `doc/integration.rst` says how to use them and how to
make a metal-only change on the spares.

## Targets and results

Run S13 is `make views` and `make signoff RECORD=1` on the working build
of the flow at commit 72ae340 (the flow of release commit 2e8baa5).
`signoff run --record` ended SIGNOFF PASS with 30 checks passed (lock
3 of 3, rebuilt 8 of 8 on the committed hand-off set, goals 8 of 8 with
placed cells and power, faults 1 of 1; frozen, antenna and levels not
applicable; the record was written, not compared). The ECO trial's
sign-off in the same run ended SIGNOFF PASS with 29 checks passed,
frozen among them. Every own script passed: spares 4 of 4, views
read-back 20 of 20 and both constraints checks, scan shift, four-state
in both orders, clock report at SS and FF with the crossing design
target, and targets. Every figure below is from S13 unless the last
column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Tx tap throughput | 531.2 MS/s | 531.35 MS/s | S13, bench `test=workload` |
| Rx throughput per antenna | 265.6 MS/s | 265.67 MS/s | S13, bench `test=workload` |
| Tx tap to estimate at the subtractor | 40 clk_core cycles | 30 | S13, bench `test=latency` |
| Through-bus latency | exactly 2 cycles | 2, every cycle, also in reset | S13, bench, all runs |
| Setup WNS, func, SS / TT / FF | 0 | +4.5 / +282.6 / +327.0 ps | S13 |
| Hold WNS, func, SS / TT / FF | 0 | +21.3 / +13.5 / +8.0 ps | S13 |
| Setup and hold WNS, shift | 0 | setup +4,890 / +5,163 / +5,303 ps, hold +21.0 / +13.5 / +8.0 ps (SS / TT / FF) | S13 |
| Insertion delay, SS (design target) | 350 ps clk_core (320), 420 ps divided (390) | 273.7 ps clk_core, 307.3 ps clk_half, 309.9 ps clk_quarter | S13, `make clock_report` |
| Skew within domains, SS (design target) | 80 ps (60) | 26.0, 55.2, 42.8, 8.0 ps (core, half, quarter, hclk) | S13, `make clock_report` |
| Skew at crossing register pairs, SS, launch minus capture (design target) | 80 ps (60) | core to half -52.0 to +14.9, half to quarter -21.1 to +17.0, core to quarter -23.8 to -5.3, half to core -4.1 to +37.4, quarter to half -7.9 to +46.6, quarter to core +30.9 to +39.6 ps | S13, `make clock_report` |
| Skew at crossing register pairs, FF (design target) | 80 ps (60) | core to half -35.6 to +8.9, half to quarter -14.4 to +18.2, core to quarter -14.6 to -3.9, half to core +1.3 to +26.6, quarter to half -8.1 to +28.4, quarter to core +19.4 to +26.4 ps | S13, `make clock_report` |
| Clock-pin slew, TT | 60 ps | 20.3 ps | S13 |
| Port register skew from the mean, clk_core, SS | 47.1 ps | 9.4 ps (through-bus stage 1) | S13 |
| Static IR drop, SS | 3 % | 1.09 % (6.9 mV), macros at Liberty power plus the specification's | S13 |
| DRC, LVS, routing | no violation | 0 beyond 22,593 stock markers, LVS clean, 0 router violations | S13 |
| Die area and aspect ratio | at most 34,563 um2, 1.49 to 1.51 | 34,562.1 um2, 1.5011 | S13 |
| Starting utilization | 52 % | 52.24 % (core 223.5 x 147.4 um) | S13, floorplan report |
| Final utilization | none | 54.39 % | S13 |
| SLVT share | at most 35 % | 0.02 % (16 of 65,207 cells) | S13, `make targets_final` |
| Placed cells | about 52,000 planned, 104,000 ceiling; release goal 66,500 | 65,562 placed, 63,377 synthesized | S13 |
| Power, workload, SS | release goal 47.6 mW | 47.55 mW, 23.56 mW of it in the macros (estimate) | S13 |
| Spare cells (design target) | about 1 %, every logic cell within 25 um of a cluster | 675 in 45 clusters (1.03 %), farthest logic cell 18.9 um | S13, `make spares` |
| Metal-only ECO trial | `[frozen]` base layers, pins and outline | 0 cells changed, 6 nets rerouted, SIGNOFF PASS | S13, run E2, `make eco_signoff` |
| Coverage, lines and branches | 90 % | 99.05 %, 98.57 % | S13 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | S13 |
| Scan shift through 16 chains | no mismatch | pass, 5,577 flops (45 spare flops stay out of the chains) | S13, `make scan_shift` |
| Four-state reset run | no unknown control output | pass, both reset orders | S13, `make fourstate` |
| Hand-off views read back | pins, directions, widths and arcs agree | 20 of 20 checks, constraints time every port as the flow's | S13, `make views_check` |

## What is closed and what is open

Closed: the specification and interface description, the review table,
the bit-exact reference model, the RTL (frozen at d5a4b01), the
self-checking testbench, coverage and mutants above their bars, the
functional and shift constraints, the flow from RTL to GDS with spare
cells, sign-off, the metal-only ECO procedure with one trial signed off,
the hand-off set with its read-back, and the integration notes. In
release 1.2 every limit, every design target within and between
domains, the spare-cell targets and both release goals (placed cells,
power) are met. Review rows R27 to R30 (spares, the shift hold row, the
post-release legalization change, the IR drop's macro power) are
closed by runs S13 and E2.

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
  net class and the trial figures. Release 1.2 made no further attempt.

Known weaknesses:

- The power goal is met by 0.05 mW (47.55 against 47.6 mW), so any
  change that adds cells or activity must be measured against it.
- A spare flop taken into use stays out of the scan chains unless the
  change also moves its scan pins onto a chain, which the trial did not
  try. The ECO trial changed one data net and one clock leaf only; a
  change that needs the router to move other wires, or a spare gate on
  a critical path, has not been tried.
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
  few nets it touches; the ECO trial's 6 nets took 10 minutes.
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
| `make bench` | `signoff run signoff/curlew_pimc.toml --only lock,design,bench` |
| `make model` | regenerates the test cases into a scratch folder, compares them with `tests/cases`, and runs the model's own tests |
| `make place` | synthesis, floorplan, power grid, scan, placement with tie cells, the spare clusters, slew and setup repair, with a database per stage in `build/flow` |
| `make place_shift` | scan output buffers and the scan enable tree, repaired with the shift constraints |
| `make cts` | clock tree, a driver beside each divider gate, the domain means balanced, and functional setup repair |
| `make cts_hold` | functional hold repair in a session with the FF corner alone |
| `make cts_shift` | shift-mode hold repair on the built tree, then the functional mode timed again |
| `make route` | global route with setup repair, and detailed route |
| `make final` | functional setup ECO, a functional hold ECO with the FF corner alone, then a shift-mode ECO (a second or third round only while misses remain) on the extracted routes, fill, and the final database, DEF, netlist, SDC and SPEF |
| `make gds` | KLayout merge of the cell layouts into `build/flow/final.gds` |
| `make views` | GDS, abstract LEF, Liberty per mode and corner, self-contained SDC per mode with its port timing, pin table, netlist and SPEF in `build/flow/views` |
| `make handoff` | copies the abstract, the four Liberty views, the two SDC files and the pin table into `handoff/`, to be committed |
| `make views_check` | reads the abstract and each Liberty view back in a fresh OpenROAD session, links them in a wrapper, and compares their pins with the netlist and the pin table (edge, layer and place too); fails on a port without an arc to a clock pin; then times the final layout with each hand-off SDC and fails unless every port's clock and slack equal those under the flow's constraints |
| `make clock_report` | insertion delay and skew per domain and crossing class at SS and FF on the final layout |
| `make scan_shift` | traces the 16 chains in the final netlist and shifts a pattern through them in Icarus |
| `make targets_final` | the floorplan, scan and SLVT targets on the final database |
| `make signoff` | every result rebuilt, `signoff run` compared with the committed record `runs/signoff.csv` with the ECO trial beside it, then the ECO's sign-off beside the spare, views read-back, scan shift, four-state, clock and target scripts; fails if any step fails |
| `make signoff RECORD=1` | the same, with `signoff run --record`, which renews `runs/signoff.csv` after a change that moves the figures; commit the file |
| `make release` | clones the committed HEAD into `../curlew_pimc_release` and runs `make signoff RELEASE=1` there, which adds `--release`: every check, the planted faults that need the layout, and nothing open; the log is `release.log` in the clone |
| `make fourstate` | Icarus four-state reset run of the top |
| `scripts/hold_by_corner.tcl` | the FF hold slack of every endpoint of a stage database, in a session with the corners given (`HOLD_DB`, `HOLD_SPEF`, `HOLD_MODE`, `HOLD_CORNERS`, `HOLD_OUT`) |
| `scripts/repair_buffers.py` | repair buffers by net class with their power, from a netlist and the sign-off power table |
| `make targets` | holds the floorplan and placed databases to the floorplan and scan targets |
| `make spares` | the spare cells' count, mix, tie-off and reach on the final layout |
| `make eco_trial` | the metal-only ECO on spare cells from the final database into `build/eco`, with its GDS, spare check, clock report and routing difference |
| `make eco_signoff` | the sign-off of the ECO with `signoff/curlew_pimc_eco.toml` and its `[frozen]` table |
| `make ir_liberty` | the sign-off's power and IR checks on a copy of the configuration without the specification's macro powers, for the drop with Liberty's macro power alone (a figure, not a verdict) |
| `scripts/route_diff.py` | nets whose pins or wiring differ between two DEFs, and the layers of the new wiring |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow to the shift-mode placement repair, the early check and the target check |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macro and cell models it needs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `tests/genclk_corners/` | minimal case of a generated clock timed with one and with two corners loaded |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one script per flow stage, from synthesis to the final database, GDS, views and hand-off constraints, and the spare-cell insertion |
| `eco/` | the metal-only ECO trial on spare cells |
| `handoff/` | the generated hand-off set: abstract, Liberty per mode and corner, SDC per mode, pin table, spare-cell inventory |
| `scripts/` | clock, target, scan shift, four-state, view and hand-off constraint checks, and the layout picture |
| `signoff/` | sign-off configurations of the block and of the ECO trial, locked limits and the open item |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
