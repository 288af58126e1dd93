# IWATE-DFU

IWATE-DFU is the decimal floating-point unit of each core of an eight-core
mainframe processor. It executes add, subtract, multiply and compare on IEEE
754-2008 decimal64 operands in the DPD encoding, in two lockstep copies of the
datapath. A checker compares the copies on every packet, and a mismatch
restores the register file from its checkpoint and replays from the issue
queue. The block is one flat hard macro, `dfu`, on ASAP7 at 800 MHz, with about
51,000 placed standard cells and four register-file macros.

![Placed dfu: datapath copy B (blue, north), copy A (red, south), FPR file (light green), issue (dark green, west), completion (orange, east), checker (purple), load-data stage (yellow, north edge), register-file macros (dark grey, corners)](doc/images/placed.png)

**Status: not signed off.** The whole sign-off run on the first routed
database (runs/route_first.rst, commit 4950bb3) passed 27 checks and failed
two: electrical (17 slew pins, scan_out port buffers) and record. Both
electrical fixes are in the flow but not yet routed. The quarter-load power
ratio (40.7%) misses its 40% target. signoff/pending lists every open item
with its figure. RTL freeze is not declared yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 bench runs pass | sign-off `bench`, c1cc8df |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off `coverage`, c1cc8df |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | sign-off `mutants`, c1cc8df |
| Add/subtract throughput | at least 0.97 per cycle | 1.000 | bench `workload`, c1cc8df |
| Multiply cycles times digits | at most 16.5 | 8 x 2 = 16 | bench `workload`, c1cc8df |
| Size | about 50,000 placed cells (ceiling 100,000) | 51,420 | runs/place_first.rst, a5ffdd7 |
| Setup at SS, placed, ideal clock | no worse than -62 ps | +118.5 ps | runs/place_first.rst, a5ffdd7 |
| Utilization at floorplan | 52% | 52.0% | runs/place_first.rst, a5ffdd7 |
| SLVT share | at most 25% of cells | 17.9% | runs/place_first.rst, a5ffdd7 |
| Flops behind clock gates | at least 90% | 99.1% (synthesized netlist) | `make gating`, 9322f89 |
| Setup and hold at SS and FF, routed | met in both modes | setup +7.6 ps, hold +5.7 ps | runs/route_first.rst, 4950bb3 |
| Static IR drop | 3% per rail | 1.90% | runs/route_first.rst, 4950bb3 |
| DRC, LVS, routing | clean | pass | runs/route_first.rst, 4950bb3 |
| Slew, port buffers | Liberty limits, a buffer at each port | 17 pins over, 16 scan_out ports unbuffered | signoff/pending |
| Power ratios | idle 15%, quarter load 40% of full | idle 8.2%, quarter 40.7% (miss) | runs/route_first.rst, 4950bb3 |

Flat timing across a hierarchy does not apply: the block is one level.

## Building and testing

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, SymbiYosys,
KLayout and Python 3. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed database, and the own checks (four-state reset, both copies present, gating and Vt shares) |
| `make bench` | the twelve bench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement |
| `make model` | the Murphi retry and port models (outside CI) |
| `make formal` | SEC-DED and checker proofs |
| `make upset` | single-register upsets inside each datapath copy |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the simulation models of the macro and clock gate |
| `model/` | the Python reference model, the case generator, and the Murphi models |
| `tests/` | generated cases, the upset, four-state and scan benches |
| `formal/` | SymbiYosys proofs |
| `flow/` | ORFS configuration, constraints by mode, floorplan, grid, scan and back-end scripts |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, retry model |
| `runs/` | the run table and a record of each run that decided something |
