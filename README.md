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
clock, ten SRAM macros and a 264-bit through-bus.

![Final layout](doc/layout.png)

The picture shows the final layout of run P11 (commit 1b66e12), drawn
from its DEF without fill by `scripts/layout_picture.py`: cells
coloured by unit, the SRAM field in the east half, the delay register
files between the half-band and the FIR, and the pins on their edges.
Logic that synthesis left without a unit name takes the unit of the
registers it feeds.

## Targets and results

The design is signed off: run S5, `make signoff RECORD=1` on the final
layout of commit 1b66e12, ended SIGNOFF PASS (29 checks passed, the
outline goals among them) and every own script passed. Figures are
from S5 (RTL frozen at d5a4b01) unless the last column names another
run. Run S6, a single `make signoff` in a fresh clone of the same
commit with an empty build folder and an empty HOME, rebuilt every
result, ended SIGNOFF PASS with the record check applied (20 of 20
figures within 2 % of `runs/signoff.csv`, and every sign-off figure
equal to S5's but the RTL simulation time), passed every own script
and exited 0, in 1 h 49 min.

| Target | Limit | Result | Run |
|---|---|---|---|
| Tx tap throughput | 531.2 MS/s | 531.35 MS/s | S5, bench `test=workload` |
| Rx throughput per antenna | 265.6 MS/s | 265.67 MS/s | S5, bench `test=workload` |
| Tx tap to estimate at the subtractor | 40 clk_core cycles | 30 | S5, bench `test=latency` |
| Through-bus latency | exactly 2 cycles | 2, every cycle, also in reset | S5, bench, all runs |
| Setup WNS, func, SS / TT / FF | 0 | +2.2 / +256.1 / +300.4 ps | S5 |
| Hold WNS, func, SS / TT / FF | 0 | +25.5 / +14.2 / +8.0 ps | S5 |
| Setup and hold WNS, shift | 0 | setup +4,996 ps (SS), hold +19.9 / +14.2 / +8.0 ps (SS / TT / FF) | S5 |
| Insertion delay, SS | 350 ps clk_core, 420 ps divided | 313.9 ps clk_core, 291.1 ps clk_half, 314.7 ps clk_quarter | S5, `make clock_report` |
| Skew within domains, SS | 80 ps (design target 60 ps) | 61.7, 50.6, 45.0, 7.4 ps (core, half, quarter, hclk) | S5, `make clock_report` |
| Skew at crossing register pairs, SS | 80 ps | 58.1 ps worst (clk_quarter to clk_half) | S5, `make clock_report` |
| Clock-pin slew, TT | 60 ps | 19.6 ps | S5 |
| Port register skew from the mean, clk_core, SS | 47.1 ps | 44.1 ps (through-bus stage 2) | S5 |
| Static IR drop, SS | 3 % | 1.09 % (6.9 mV) | S5 |
| DRC, LVS, routing | no violation | 0 beyond the stock markers, LVS clean, 0 router violations | S5 |
| Die area and aspect ratio | at most 34,563 um2, 1.49 to 1.51 | 34,562.1 um2, 1.5011 | S5 |
| Starting utilization | 52 % | 52.21 % (core 223.5 x 147.4 um) | P8 floorplan |
| Final utilization | none | 54.89 % | S5 |
| SLVT share | at most 35 % | 0.02 % (17 of 68,548 cells) | S5, `make targets_final` |
| Placed cells | about 52,000 planned, 104,000 ceiling | 68,723 placed, 63,377 synthesized | S5 |
| Power, workload, SS | none | 48.2 mW, 23.6 mW of it in the macros (estimate) | S5 |
| Coverage, lines and branches | 90 % | 99.05 %, 98.57 % | S5 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | S5 |
| Scan shift through 16 chains | no mismatch | pass, 5,577 flops | S5, `make scan_shift` |
| Four-state reset run | no unknown control output | pass, both reset orders | S5, `make fourstate` |

## What is closed and what is open

Closed: the specification and interface description, the review table,
the bit-exact reference model, the RTL (frozen at d5a4b01), the
self-checking testbench, coverage and mutants above their bars, the
functional and shift constraints, the flow from RTL to GDS, and
sign-off. Shift-mode repair happens in its own stages: the scan output
buffers and the scan enable tree at placement, shift hold after the
clock tree, and on the routed database a functional ECO, then a shift
ECO that repeats only while extraction shows a miss (two rounds in
P11). Run S5 passed every check of `signoff run`: timing in both modes
at SS, TT and FF, clocks, crossings, equivalence, gate-level
simulation, power, IR drop, DRC, LVS, routing, the outline goals and
the planted fault of the four-state check. `signoff/pending` holds
no row of a sign-off check. It lists the open items below as the
project's own rows, each with its figure.
`make signoff` compares a run with `runs/signoff.csv`, which S5
renewed and S6 matched from a clean clone. The record of P11 is `runs/p11-shift-repair-in-stages.rst`.

Open:

- Skew within clk_core is 61.7 ps at SS (run S5) against the design
  target of 60 ps (limit 80 ps). The latest sinks are the through-bus
  stage 2 registers at the east edge, the earliest the half-band and
  expansion registers near the middle. The same east-edge registers
  set the clk_core port skew, 44.1 ps from the mean against a limit of
  47.1 ps. clk_half, 61.1 ps in P10, now meets the target at 50.6 ps.
- The hand-off views are written by `make views` and read back by
  `make views_check` (18 of 18 checks pass on the final layout of run
  S5, with the views that `flow/views.tcl` writes as of commit 704231d:
  pins agree among the LEF, the four Liberty views, the netlist and the
  pin order, and every signal port has an arc to clk_core or hclk, with
  26 ports excepted in func and 8 in shift, each with its reason in the
  script). The views relate the ports of clk_half and clk_quarter to
  clk_core, so the level above must apply the divided clocks' cycle
  relation itself. A committed hand-off set, self-contained
  constraints, integration notes and a release run are still to come.
- The planted faults that need the layout (scan shift, clock report,
  targets) run only with `signoff run --release`, which has not been
  run.

Known weaknesses:

- One mutant survives: bit 11 of the discard counter stuck at 0, which
  needs 2,048 discarded windows, about 4 million clk_core cycles, far
  beyond the bench's time. At MEM_TAPS = 2 a second one survived, the
  reset value of the antenna 1 delay bypass flag, which no port showed.
- Each reroute on the routed database costs 8 to 10 minutes however
  few nets it touches, so the routed ECO of P11 (four reroutes) took
  longer than that of P10 (four reroutes) though it changed 71 % fewer
  cells.
- The routed-stage scripts (`flow/func_eco.tcl`, `flow/shift_eco.tcl`,
  `flow/final.tcl`, `flow/route.tcl`) open with the same session set-up,
  the two shift sessions end with the same legalization and report
  lines, and `flow/final.tcl` repeats the miss test of the functional
  repair with a zero margin. Shared procedures would sit in
  `flow/common.tcl` or `flow/eco.tcl`, whose change reruns the signed-off
  stages, so they are left for the next change to the flow.
- The SRAM and register-file timing views are typical only, so paths
  through them carry a 10 % derate and their figures, and the power and
  IR drop that include them, are estimates. The IR drop analysis adds
  10.8 mW for the ten macros (1.5, 0.9 and 0.6 mW each, as the
  specification's power grid section sets), while run S5's power
  figure puts 23.6 mW in them, so the 1.09 % drop may be optimistic.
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
| `make place` | synthesis, floorplan, power grid, scan, placement with tie, slew and setup repair, with a database per stage in `build/flow` |
| `make place_shift` | scan output buffers and the scan enable tree, repaired with the shift constraints |
| `make cts` | clock tree with functional setup and hold repair |
| `make cts_shift` | shift-mode hold repair on the built tree, then the functional mode timed again |
| `make route` | global route with repair, and detailed route |
| `make final` | functional ECO, then a shift-mode ECO (a second or third round only while misses remain) on the extracted routes, fill, and the final database, DEF, netlist, SDC and SPEF |
| `make gds` | KLayout merge of the cell layouts into `build/flow/final.gds` |
| `make views` | GDS, abstract LEF, Liberty per mode and corner, netlist, SPEF and SDC in `build/flow/views` |
| `make views_check` | reads the abstract and each Liberty view back in a fresh OpenROAD session, links them in a wrapper, and compares their pins with the netlist and the pin order; fails on a port without an arc to a clock pin |
| `make clock_report` | insertion delay and skew per domain and crossing class at SS and FF on the final layout |
| `make scan_shift` | traces the 16 chains in the final netlist and shifts a pattern through them in Icarus |
| `make targets_final` | the floorplan, scan and SLVT targets on the final database |
| `make signoff` | every result rebuilt, `signoff run` compared with the committed record `runs/signoff.csv`, then the scan shift, four-state, clock and target scripts; fails if any step fails |
| `make signoff RECORD=1` | the same, with `signoff run --record`, which renews `runs/signoff.csv` after a change that moves the figures; commit the file |
| `make fourstate` | Icarus four-state reset run of the top |
| `make targets` | holds the floorplan and placed databases to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | the test command: bench, coverage and mutants, the flow to the shift-mode placement repair, the early check and the target check |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macro and cell models it needs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one script per flow stage, from synthesis to the final database, GDS and views |
| `scripts/` | clock, target, scan shift and four-state checks, and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
