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

![Placed layout](doc/layout.png)

The picture shows run P8 after placement: the SRAM field in the east
half, the register files between the half-band and the FIR, and the
pins on their edges.

## Targets and results

The design is not signed off. The flow is committed through detailed
routing (run P9: no overflow, no router violations), but no ECO stage,
GDS or full sign-off run exists yet. Figures are from the
runs named in the last column, at commit d5a4b01.

| Target | Limit | Result | Run |
|---|---|---|---|
| Tx tap throughput | 531.2 MS/s | 531.35 MS/s | bench `test=workload` |
| Rx throughput per antenna | 265.6 MS/s | 265.67 MS/s | bench `test=workload` |
| Tx tap to estimate at the subtractor | 40 clk_core cycles | 30 | bench `test=latency` |
| Through-bus latency | exactly 2 cycles | 2, every cycle, also in reset | bench, all runs |
| Setup WNS at placement, SS, clk_core | within 5 % (-47 ps) | +15.4 ps | P8 |
| Setup WNS at placement, SS, clk_half | within 5 % (-94 ps) | -1.8 ps | P8 |
| Setup WNS at placement, SS, clk_quarter | within 5 % (-188 ps) | +624.6 ps | P8 |
| Setup WNS at placement, SS, hclk | within 5 % (-200 ps) | +1,269.7 ps | P8 |
| Starting utilization | 52 % | 52.21 % (core 223.5 x 147.4 um) | P8 floorplan |
| SLVT share | at most 35 % | 0 % at placement | P8 |
| Placed cells | about 52,000 planned | 62,147 (MEM_TAPS = 1) | P8 |
| Coverage, lines and branches | 90 % | 99.05 %, 98.57 % | `--only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `--only mutants` |
| Insertion delay, SS | 350 ps clk_core, 420 ps divided | 328.7 ps, 330.7 ps | P9 clock tree |
| Skew within domains and at crossing pairs, SS | 80 ps | 63.0 ps, 62.9 ps | P9 clock tree |
| Setup WNS after global route, clk_half | 0 | -16.6 ps | P9 |
| Sign-off timing, IR drop, DRC, LVS | sign-off limits | not run yet | |

## What is closed and what is open

Closed: the specification and interface description, the review table,
the bit-exact reference model, the full RTL at MEM_TAPS = 1, the
self-checking testbench (11 runs, `signoff run --only lock,design,bench`
passes), coverage and mutants above their bars, the functional and
shift constraints, and the flow through placement with timing within
5 % of every period.

Open: setup closure after routing (clk_half -16.6 ps at global route),
the ECO stage, GDS and the hand-off views; clock measurements on a final
layout; the scan shift simulation; `make signoff` with the four-state
reset simulation; and a full `signoff run`. These are listed in
`signoff/pending`. The clock tree and routing figures come from run P9
on the scripts of commit 646eab0; the bench and placement figures from
commit d5a4b01.

Known weaknesses:

- One mutant survives: bit 11 of the discard counter stuck at 0, which
  needs 2,048 discarded windows, about 4 million clk_core cycles, far
  beyond the bench's time. At MEM_TAPS = 2 a second one survived, the
  reset value of the antenna 1 delay bypass flag, which no port showed.
- Hold at the FF corner misses by up to 16.5 ps at placement, with ideal
  clocks and no hold repair yet.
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
| `make place` | synthesis, floorplan, power grid, scan, placement, with a database per stage in `build/flow` |
| `make cts`, `make route` | clock tree with hold and setup repair; global and detailed routing |
| `make clock_report` | insertion delay and skew per domain and crossing class at SS and FF |
| `make fourstate` | Icarus four-state reset run of the top |
| `make targets` | holds the floorplan and placed databases to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `bash .ci/run` | the test command: bench and mutants, the flow to placement, the early check and the target check |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the macro and cell models it needs |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, scan and placement scripts |
| `scripts/` | target check and the layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
