# IWATE-DFU

IWATE-DFU is the decimal floating-point unit of each core of an eight-core
mainframe processor. It executes add, subtract, multiply and compare on IEEE
754-2008 decimal64 operands in the DPD encoding, in two lockstep copies of the
datapath. A checker compares the copies on every packet, and a mismatch
restores the register file from its checkpoint and replays from the issue
queue. The block is one flat hard macro, `dfu`, on ASAP7 at 800 MHz, with about
58,000 placed standard cells and four register-file macros.

![Final layout of dfu: datapath copy B (blue, north), copy A (red, south), FPR file (light green), issue (dark green, west), completion (orange, east), checker (purple), load-data stage (yellow, north edge), clock and repair buffers (grey), register-file macros (dark grey, corners)](doc/images/final.png)

**Status: signed off, with every target met.** The final database is the
leakage variant of commit 40439ba. Its whole sign-off run passes in both
modes at every corner (SIGNOFF PASS, 29 checks), and so do all the own
checks, with the quarter-load power ratio at 39.7% against 40%
(runs/leakage_recovery.rst). `make signoff` from a clean checkout of the
previous commit 2cf2baf reached GDS in 108 minutes with SIGNOFF PASS and
failed only the quarter-load ratio (41.1%), which the leakage stage and a
corrected exclusion of the load-data stage's clock buffers then fixed. A
clean-checkout run of 40439ba itself was not made (runs/make_signoff_clean.rst).
signoff/pending is empty.

**RTL freeze** is declared at commit 0b79f65, the RTL of every database
above. The outline is a die of 149.256 x 106.92 um (15,958 um2) and a core of
147.096 x 104.76 um (15,410 um2), which gives 52.0% utilization at the
floorplan and 56.8% once routed. From here on an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in
runs/.

## Targets and results

Figures are from the final database (the leakage variant of commit
40439ba) and its whole sign-off run, recorded in runs/signoff.csv and
runs/leakage_recovery.rst, unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 bench runs pass on RTL and netlist | sign-off `bench`, `gatesim` |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | sign-off `mutants` |
| Add/subtract throughput | at least 0.97 per cycle | 1.000 | bench `workload` |
| Multiply cycles times digits | at most 16.5 | 8 x 2 = 16 | bench `workload` |
| Size | about 50,000 placed cells (ceiling 100,000) | 57,772 placed, 52,932 synthesized | sign-off `size` |
| Setup and hold at SS and FF, both modes | met, 5% OCV | setup +11.7 ps, hold +7.2 ps (func); shift setup +900 ps | sign-off `slack` |
| Clock | skew and insertion reported per corner | insertion 269 ps mean at SS, skew 87 ps at SS, 49 ps at FF | `make clock-report` |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | no violation | sign-off `electrical` |
| Static IR drop | 3% per rail | 2.01% (14.0 mV) | sign-off `ir` |
| DRC, LVS, routing | clean, signals on M1 to M7 | pass, no wire on M8 or M9 | sign-off `drc`, `lvs`, `routing` |
| Utilization | 52% at floorplan | 52.0%, 56.8% routed | runs/place_first.rst, sign-off `size` |
| SLVT share | at most 25% of cells | 1.5% of 57,772 cells | `make vt` |
| Flops behind clock gates | at least 90% | 99.15% (6,192 of 6,245) | `make gating` |
| Scan | 16 chains, shift checked at scan_out | 16 chains of 390 to 391 flops shift | `make scan-shift` |
| Reset | no unknown control output after reset | pass, 407 edges | `make fourstate-netlist` |
| Power ratios | idle 15%, quarter load 40% of full | idle 6.9%, quarter 39.7% | `make power-ratios`, runs/leakage_recovery.rst |

Flat timing across a hierarchy does not apply: the block is one level.

## Known limits

- The quarter-load power ratio passes by 0.3 points, so added fixed power
  can break it. The clock tree's 40 delay buffers are full BUFx12f cells,
  which is most of the fixed power that remains.
- The upset test runs on the RTL of each copy, not on the final netlist.
- Two sampled mutants survive the bench: bit 5 of the multiply plan's
  largest shift held at 0 (its compare against 34), and the issue queue's
  SEC-DED decoder with its parity error held at 1 in the correction term. No
  test kills them yet. The retry limit's reset value is not observable at
  the ports.
- The load-data registers sit by the north pins, not on the centre line.
- The leakage stage's guard (it stops if the swaps cost setup or hold slack)
  has not been seen to trip.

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
| `make gds` | the clock tree, routing, fill and GDS |
| `make leakage` | the leakage recovery ECO on the routed database, with its own final report and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC by mode |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run and the own checks (scan shift, four-state reset, copies, gating, Vt share, power ratios, clock report, floorplan); outside CI, about two hours |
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
