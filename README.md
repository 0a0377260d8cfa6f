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

Release 2.0 is in progress and not signed off. It adds a fast speed
grade, clk_core at 1.2288 GHz, to be signed off on one layout beside the
standard grade at 1.0625 GHz (Curlew-PIMC specification, Speed grades).
Its RTL, model and testbench are release 1.3's: the clip flag change is
now part of `rtl/`, and `tb/` is release 1.3's patched testbench, which
passes in both grades (`make bench`). The flow takes the released core
as given and closes the layout at the fast grade. Until 2.0 is released,
the head builds a new layout that is not yet signed off, and the
figures below are release 1.3's unless a row names a 2.0 run.

Release 1.3 (commit 284997c) is the last signed-off release. It added
a sticky clip flag to the release 1.2 layout as a change of function in
metal alone: no cell was added, removed, resized or moved, and 22 of
the 675 spare cells were taken into use. You build it from its commit:
`git checkout 284997c`, then `make signoff` rebuilds the 1.2 layout from
the frozen RTL, applies `eco/clip.patch` to a copy (`make clip`) and
signs off both. The figures of 1.3 below are from run C2 unless a row
names another run. Its release run R4, `make release` from a clean clone
of 284997c, rebuilt every result in 7,324 s and ended SIGNOFF PASS with
`--release` in both configurations (base: 31 passed, nothing open,
faults 5 of 5, record 20 of 20; clip change: 31 passed, nothing open,
frozen 0 changes, faults 5 of 5, record 20 of 20), every own script
passing on both layouts (`runs/release-1.3.rst`). Release 1.2 (commit
2e8baa5, runs S13 and R3, `runs/release-1.2.rst`), 1.1 (commit 5d89e2f,
run R2) and 1.0 (commit 4324024, run R1) stay buildable from their
commits.

The change: `STATUS` bit 4, `CLIP`, is set by a beat that leaves on
`rx_out` with `rx_out_valid` high and whose subtraction clipped on any
of the four lanes, and stays set until a `STATUS` read takes it (clear
on read; a clip on the reading edge keeps it set), a write of 0 to `RUN`
or `rst_n` clears it; `hresetn` alone does not. Gain control can so see
that the cancelled output saturated and re-arm the flag without
stopping the canceller. The interface description (Clip flag) gives
every case, and release 1.2 reads the bit as 0. The RTL, model and
testbench change is the patch `eco/clip.patch`, which `make` applies
to a copy of the project, so that `rtl/`, `tb/` and the flow stay
those of 1.2; `eco/clip.tcl` maps the resynthesized logic onto spares
in four clusters (the lanes' clip decisions in the Rx unit, a repeater
half way, the flag and the read join beside the handshake unit's
response register), puts the flag's flop into a clk_quarter scan chain
and reroutes the 51 nets that gained or lost a pin
(`runs/eco-clip.rst`). Its own configuration,
`signoff/curlew_pimc_clip.toml`, signs it off in the copy with the
locked limits, a `[frozen]` table that keeps the 1.2 base layers, pins
and outline, goals of no cell changed, and five planted faults on the
new lines that the patched bench must catch.

| Figure (SS unless named) | Release 1.2 (S13) | Release 1.3 (C2) |
|---|---|---|
| Placed cells (goal 66,500) / spares in use | 65,562 / 0 of 675 | 65,562 / 22 of 675 |
| Cells added, removed, resized, moved | - | 0, 0, 0, 0 |
| Nets rerouted (new wiring by layer) | - | 51 (M1 48, M2 49, M3 49, M4 39, M5 8, M6 1 nets) |
| Power, workload (goal 47.6 mW) | 47.55 mW | 47.55 mW (47.553), patched workload |
| Setup WNS, func, SS / TT / FF | +4.5 / +282.6 / +327.0 ps | +4.5 / +282.6 / +327.0 ps |
| Hold WNS, func, SS / TT / FF | +21.3 / +13.5 / +8.0 ps | +21.3 / +13.5 / +8.0 ps |
| Setup WNS, shift, SS / TT / FF | +4,890 / +5,163 / +5,303 ps | +4,890 / +5,163 / +5,301 ps |
| Hold WNS, shift, SS / TT / FF | +21.0 / +13.5 / +8.0 ps | +21.0 / +13.5 / +8.0 ps |
| New paths, worst setup / hold, func SS and FF | - | +2,886.7 ps (flag D, SS) / +19.8 ps (flag SI, FF) |
| clk_quarter insertion min / max, skew | 267.1 / 309.9 ps, 42.8 ps (1,510 sinks) | 267.1 / 309.9 ps, 42.8 ps (1,511 sinks; the flag at 303.6 ps) |
| Crossings SS: core to half / half to quarter / core to quarter | -52.0..+14.9 / -21.1..+17.0 / -23.8..-5.3 ps | -52.1..+14.8 / -21.1..+17.1 / -23.8..-5.3 ps |
| Crossings SS: half to core / quarter to half / quarter to core | -4.1..+37.4 / -7.9..+46.6 / +30.9..+39.6 ps | -4.1..+37.4 / -7.9..+46.6 / +30.9..+39.6 ps |
| Crossings FF, worst class | -35.6 ps (core to half) | -35.7 ps (core to half) |
| Scan chains, clk_quarter | 375, 376 (1,502 flops) | 375, 376, 377 (1,503 flops) |
| Static IR drop | 1.09 % | 1.09 % |

The new paths have 2.9 ns of setup slack or more, so the change moved
no mode's worst slack; the long join from the Rx unit to the response
register reads 50.9 ps of slew at its far end. The spare count, mix and
reach still hold on the free spares (653, 1.00 % of the placed cells,
farthest logic cell 18.9 um from a cluster with free spares).

![Final layout](doc/layout.png)

The picture shows the changed layout of run C2, drawn from its DEF
without fill by `scripts/layout_picture.py`: cells coloured by unit,
each spare cluster marked by a red square, the four clusters that the
clip flag change uses in blue with its new nets as blue lines from
their pins, the SRAM field in the east half, the delay register files between the half-band and the FIR, and
the pins on their edges. Logic that synthesis left without a unit name
takes the unit of the registers it feeds.

The hand-off set for chip integration is in `handoff/`: the abstract,
the Liberty views per mode at SS and FF, the constraints per mode, the
pin table and the spare-cell inventory with the spares in use marked.
It is release 1.3's, generated from the changed layout (`make
clip_views`, copied by `make handoff`) and compared in full with that
build by the clip configuration (`[[rebuilt]]`, 9 of 9). The base
configuration compares the entries that the 1.2 layout still gives
(abstract, Liberty within the comparison's tolerance, shift SDC, pin
table); its functional SDC differs in one note, the clk_core mean
arrival (263.0 against 263.1 ps), so that entry is left out there. `doc/integration.rst` says how to use them and how to
make a metal-only change on the spares.

## Targets and results

The base layout is run S13's: `make views` and `make signoff RECORD=1`
on the working build of the flow at commit 72ae340 (the flow of
releases 1.2 and 1.3), SIGNOFF PASS with 30 checks passed. Run C2 is
`make clip`, `make clip_checks` and `make clip_signoff RECORD=1` on that
build with the 1.3 files: the clip configuration's `signoff run
--record` in the patched copy ended SIGNOFF PASS with 30 checks passed
(rebuilt 9 of 9, frozen 3 of 3 with 0 changes, goals 12 of 12, faults
5 of 5, equivalence and the rtl check against the patched RTL, bench
12 of 12 runs on the patched bench, gate simulation of the changed
netlist; lock, antenna, levels and record not applicable, the record
written), and every own script passed on the changed layout (spares 4
of 4, views read-back 20 of 20 and both constraints checks, scan shift
through 16 chains and 5,578 flops, four-state in both orders on the
patched RTL, clock report at SS and FF with the crossing target, targets
27 of 27). Every figure below is from C2 unless the
last column names another run; the base layout's equal S13's.

| Target | Limit | Result | Run |
|---|---|---|---|
| Tx tap throughput | 531.2 MS/s | 531.35 MS/s | C2, patched bench `test=workload` |
| Rx throughput per antenna | 265.6 MS/s | 265.67 MS/s | C2, patched bench `test=workload` |
| Tx tap to estimate at the subtractor | 40 clk_core cycles | 30 | C2, patched bench `test=latency` |
| Through-bus latency | exactly 2 cycles | 2, every cycle, also in reset | S13, bench, all runs |
| Setup WNS, func, SS / TT / FF | 0 | +4.5 / +282.6 / +327.0 ps | C2 |
| Hold WNS, func, SS / TT / FF | 0 | +21.3 / +13.5 / +8.0 ps | C2 |
| Setup and hold WNS, shift | 0 | setup +4,890 / +5,163 / +5,301 ps, hold +21.0 / +13.5 / +8.0 ps (SS / TT / FF) | C2 |
| Insertion delay, SS (design target) | 350 ps clk_core (320), 420 ps divided (390) | 273.7 ps clk_core, 307.4 ps clk_half, 309.9 ps clk_quarter | C2, `make clip_checks` |
| Skew within domains, SS (design target) | 80 ps (60) | 26.0, 55.3, 42.8, 8.1 ps (core, half, quarter, hclk) | C2, `make clip_checks` |
| Skew at crossing register pairs, SS, launch minus capture (design target) | 80 ps (60) | core to half -52.1 to +14.8, half to quarter -21.1 to +17.1, core to quarter -23.8 to -5.3, half to core -4.1 to +37.4, quarter to half -7.9 to +46.6, quarter to core +30.9 to +39.6 ps | C2, `make clip_checks` |
| Skew at crossing register pairs, FF (design target) | 80 ps (60) | core to half -35.7 to +8.9, half to quarter -14.4 to +18.3, core to quarter -14.6 to -3.9, half to core +1.3 to +26.6, quarter to half -8.1 to +28.4, quarter to core +19.4 to +26.5 ps | C2, `make clip_checks` |
| Clock-pin slew, TT | 60 ps | 20.3 ps | C2 |
| Port register skew from the mean, clk_core, SS | 47.1 ps | 9.4 ps (through-bus stage 1) | C2 |
| Static IR drop, SS | 3 % | 1.09 % (6.9 mV), macros at Liberty power plus the specification's | C2 |
| DRC, LVS, routing | no violation | 0 beyond 22,593 stock markers, LVS clean, 0 router violations | C2 |
| Die area and aspect ratio | at most 34,563 um2, 1.49 to 1.51 | 34,562.1 um2, 1.5011 | S13 |
| Starting utilization | 52 % | 52.24 % (core 223.5 x 147.4 um) | S13, floorplan report |
| Final utilization | none | 54.39 % | S13 |
| SLVT share | at most 35 % | 0.02 % (16 of 65,207 cells) | S13, `make targets_final` |
| Placed cells | about 52,000 planned, 104,000 ceiling; release goal 66,500 | 65,562 placed, 63,377 synthesized | S13 |
| Power, workload, SS | release goal 47.6 mW | 47.55 mW (47.553), 23.56 mW of it in the macros (estimate) | C2, patched bench `test=workload` |
| Spare cells (design target) | about 1 %, every logic cell within 25 um of a cluster | 675 in 45 clusters, 22 in use, 653 free (1.00 %), farthest logic cell 18.9 um from a cluster with free spares | C2, `make clip_checks` |
| Clip flag change in metal alone | `[frozen]` base layers, pins and outline; no cell added, removed, resized or moved | 0 changes, 0 cells changed, 51 nets rerouted, SIGNOFF PASS | C2, `make clip_signoff` |
| Metal-only ECO trial of 1.2 | as above | 0 cells changed, 6 nets rerouted, SIGNOFF PASS | S13, run E2 |
| Coverage, lines and branches | 90 % | 99.06 %, 98.59 % (patched RTL and bench); 99.05 %, 98.57 % (1.2) | C2; S13 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (patched; one mutant landed on the new lines and was caught); the same on 1.2 | C2; S13 |
| Planted faults on the new lines | each caught by the patched bench | 5 of 5 | C2 |
| Scan shift through 16 chains | no mismatch | pass, 5,578 flops with the flag's flop on chain 11 (44 spare flops stay out) | C2, `make clip_checks` |
| Four-state reset run | no unknown control output | pass, both reset orders, patched RTL | C2, `make clip_checks` |
| Hand-off views read back | pins, directions, widths and arcs agree | 20 of 20 checks, constraints time every port as the flow's | C2, `make clip_checks` |

## What is closed and what is open

Closed: the specification and interface description, the review table,
the bit-exact reference model, the RTL (frozen at d5a4b01, with the
1.3 change as a patch), the self-checking testbench and its patched
copy, coverage and mutants above their bars in both, the functional and
shift constraints, the flow from RTL to GDS with spare cells, sign-off,
the metal-only ECO procedure with a change of function signed off, the
hand-off set with its read-back, and the integration notes. In release
1.3 every limit, every design target within and between domains, the
spare-cell targets, both release goals (placed cells, power) and the
change's own goals are met. Review rows R31 to R42 of the clip flag
change are taken in (R36, R37 and R42 as rules or text, R41 kept with
its reason).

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
- The clip flag change joined nets that had 2.9 ns of slack or more and
  needed no wire but its own moved; a change on a critical path, or one
  that needs the router to move other wires, has not been tried.
- The patched bench cannot see the reset's priority over a clip at the
  ports (the last valid beat leaves before the reset's later edges
  clear the flag), so a fault that lets a clip win over `rst_n` alone
  is not caught; the planted fault that lets it win over both clears is
  caught through the `RUN` = 0 sweep. The RUN = 0 clearing edge is
  taken by the bench as the edge where `dec_ready` rises.
- Every `STATUS` read clears the flag, so one agent must make all
  `STATUS` reads (interface description); software cannot tell release
  1.2 from 1.3 by a register (review R42).
- The flag's flop makes chain 11 the longest (377 flops against 375 and
  376), one more shift cycle a pattern (review R41).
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
| `make model` | regenerates the test cases into a scratch folder, compares them with `tests/cases`, and runs the model's own tests |
| `make place` | synthesis, floorplan, power grid, scan, placement with tie cells, the spare clusters, slew and setup repair, with a database per stage in `build/flow` |
| `make place_shift` | scan output buffers and the scan enable tree, repaired with the shift constraints |
| `make cts` | clock tree, a driver beside each divider gate, the domain means balanced, and functional setup repair |
| `make cts_hold` | functional hold repair in a session with the FF corner alone |
| `make cts_shift` | shift-mode hold repair on the built tree, then the functional mode timed again |
| `make route` | global route with setup repair, and detailed route |
| `make final` | functional setup ECO, a functional hold ECO with the FF corner alone, then a shift-mode ECO (a second or third round only while misses remain) on the extracted routes, fill, and the final database, DEF, netlist, SDC and SPEF |
| `make gds` | KLayout merge of the cell layouts into `build/flow/final.gds` |
| `make views` | GDS, abstract LEF, Liberty per mode, grade and corner, self-contained SDC per mode and grade with its port timing, pin table, netlist and SPEF in `build/flow/views` |
| `make handoff` | copies the hand-off set (abstract, six Liberty views, three SDC files, pin table and spare inventory) from the views into `handoff/`, to be committed |
| `make views_check` | reads the abstract and each Liberty view back in a fresh OpenROAD session, links them in a wrapper, and compares their pins with the netlist and the pin table (edge, layer and place too); fails on a port without an arc to a clock pin; then times the final layout with each hand-off SDC and fails unless every port's clock and slack equal those under the flow's constraints |
| `make clock_report` | insertion delay and skew per domain and crossing class at SS and FF on the final layout |
| `make scan_shift` | traces the 16 chains in the final netlist and shifts a pattern through them in Icarus |
| `make targets_final` | the floorplan, scan and SLVT targets on the final database |
| `make signoff` | every result rebuilt, `signoff run` in the standard and then the fast grade, each compared with its rows of the committed record `runs/signoff.csv`, with the spare-cell trial built beside them (`make eco_trial`), then the trial's sign-off (`make eco_signoff`) beside the spare, views read-back, scan shift, four-state, clock and target scripts; fails if any step fails |
| `make signoff RECORD=1` | the same, with `signoff run --record` in every configuration, which renews `runs/signoff.csv` after a change that moves the figures; commit the file |
| `make release` | clones the committed HEAD into `../curlew_pimc_release` and runs `make signoff RELEASE=1` there, which adds `--release` in both grades' configurations: every check, the planted faults that need the layout, and nothing open; the log is `release.log` in the clone |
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
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow to the shift-mode placement repair, the early check in both grades and the target check, and beside the flow the fast grade's lock, design and bench |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macro and cell models it needs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `tests/genclk_corners/` | minimal case of a generated clock timed with one and with two corners loaded |
| `constraints/` | SDC for the `func` and `shift` modes, and the two grade files that the functional SDC reads |
| `flow/` | one script per flow stage, from synthesis to the final database, GDS, views and hand-off constraints, and the spare-cell insertion |
| `eco/` | the function-neutral spare-cell trial and the procedures of a metal-only change |
| `handoff/` | the generated hand-off set: abstract, Liberty per mode and corner (functional per grade), SDC per mode (functional per grade), pin table, spare-cell inventory; release 1.3's set until 2.0 is released |
| `scripts/` | clock, target, scan shift, four-state, view and hand-off constraint checks, and the layout picture |
| `signoff/` | sign-off configurations of the block in the standard and the fast grade with the settings they share, of the ECO trial, the locked limits of both grades and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
