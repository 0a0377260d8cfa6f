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

The picture shows the final layout of run P10, drawn from its DEF by
`scripts/layout_picture.py`: the SRAM field in the east half, the
register files between the half-band and the FIR, fill in every row,
and the pins on their edges.

## Targets and results

The design is signed off: sign-off run S4, a full `signoff run` on the
final layout of commit dc432ce, ended SIGNOFF PASS (28 checks passed,
none open), and the project's own scripts passed on the same layout
in `make signoff` run S3. Figures are from S3 and S4 (RTL frozen at
d5a4b01), unless the last column names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Tx tap throughput | 531.2 MS/s | 531.35 MS/s | bench `test=workload` |
| Rx throughput per antenna | 265.6 MS/s | 265.67 MS/s | bench `test=workload` |
| Tx tap to estimate at the subtractor | 40 clk_core cycles | 30 | bench `test=latency` |
| Through-bus latency | exactly 2 cycles | 2, every cycle, also in reset | bench, all runs |
| Setup WNS, func, SS / TT / FF | 0 | +6.0 / +250.0 / +300.5 ps | S4 |
| Hold WNS, func, SS / TT / FF | 0 | +20.2 / +12.0 / +5.1 ps | S4 |
| Setup and hold WNS, shift, worst corner | 0 | setup +4,698 ps (SS), hold +3.9 ps (FF) | S4 |
| Insertion delay, SS | 350 ps clk_core, 420 ps divided | 312.6 ps clk_core, 284.9 ps clk_half, 306.1 ps clk_quarter | S3, `make clock_report` |
| Skew within domains, SS | 80 ps | 59.7, 61.1, 46.5, 7.7 ps (core, half, quarter, hclk) | S3, `make clock_report` |
| Skew at crossing register pairs, SS | 80 ps | 61.5 ps worst (clk_quarter to clk_half) | S3, `make clock_report` |
| Clock-pin slew, TT | 60 ps | 51.9 ps | S4 |
| Static IR drop, SS | 3 % | 1.09 % (6.9 mV) | S4 |
| DRC, LVS, routing | no violation | 0 beyond the stock markers, LVS clean, 0 router violations | S4 |
| Starting utilization | 52 % | 52.21 % (core 223.5 x 147.4 um) | P8 floorplan |
| Final utilization | none | 54.86 % | S4 |
| SLVT share | at most 35 % | 0.04 % (24 of 68,424 logic cells) | S3, `make targets_final` |
| Placed cells | about 52,000 planned, 104,000 ceiling | 68,599 placed, 63,377 synthesized | S4 |
| Power, workload, SS | none | 48.2 mW, 23.6 mW of it in the macros (estimate) | S4 |
| Coverage, lines and branches | 90 % | 99.05 %, 98.57 % | S4 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | S4 |
| Scan shift through 16 chains | no mismatch | pass, 5,577 flops | S3, `make scan_shift` |
| Four-state reset run | no unknown control output | pass, both reset orders | S3, `make fourstate` |

## What is closed and what is open

Closed: the specification and interface description, the review table,
the bit-exact reference model, the RTL (frozen at d5a4b01), the
self-checking testbench, coverage and mutants above their bars, the
functional and shift constraints, the flow from RTL to GDS with its ECO
stages, and sign-off. Run S4 passed every check of `signoff run`:
timing in both modes at SS, TT and FF, clocks, crossings, equivalence,
gate-level simulation, power, IR drop, DRC, LVS and routing.
`signoff/pending` is empty.

How the runs relate: `make signoff` run S3 on commit dc432ce passed
every check but one, whose only fault was a pending row for the tie-net
slew miss of run S2 that no longer failed. Its own scripts all passed:
scan shift, four-state reset, clock report at SS and FF, and the
floorplan, scan and SLVT targets. The row was removed and `signoff run`
was repeated alone on the same build as S4, recorded in
`runs/signoff.csv`. A `make signoff` that exits 0 from a clean
checkout has not been run yet.

Open: the hand-off views are written by `make views` but have not been
read back by a level above.

Known weaknesses:

- One mutant survives: bit 11 of the discard counter stuck at 0, which
  needs 2,048 discarded windows, about 4 million clk_core cycles, far
  beyond the bench's time. At MEM_TAPS = 2 a second one survived, the
  reset value of the antenna 1 delay bypass flag, which no port showed.
- The scan enable tree, the scan output buffers and the shift-mode hold
  buffers are added by two ECO rounds on the routed database
  (`flow/shift_eco.tcl`), because the placement and clock-tree stages
  time the functional mode only. Moving them into the scan and
  placement stages would save the two reroutes.
- The SRAM and register-file timing views are typical only, so paths
  through them carry a 10 % derate and their figures, and the power and
  IR drop that include them, are estimates.
- The scan shift simulation has no delays. It proves the chains'
  connectivity, order and polarity, not their hold timing, which the
  shift mode of `signoff run` covers.
- With MEM_TAPS = 1 the built design has no memory tap beyond the
  first, so the window-edge case of the memory taps is tested in the
  reference model only.
- Skew within clk_half is 61.1 ps (run S3) against the design target of
  60 ps (the limit is 80 ps).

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
