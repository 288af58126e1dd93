# IWATE-DFU

IWATE-DFU is the decimal floating-point unit of each core of an eight-core
mainframe processor. It executes add, subtract, multiply and compare on IEEE
754-2008 decimal64 operands in the DPD encoding, in two lockstep copies of the
datapath. A checker compares the copies on every packet, and a mismatch
restores the register file from its checkpoint and replays from the issue
queue. The block is one flat hard macro, `dfu`, on ASAP7 at 800 MHz, with about
58,000 placed standard cells and four register-file macros.

![Final layout of dfu: datapath copy B (blue, north), copy A (red, south), FPR file (light green), issue (dark green, west), completion (orange, east), checker (purple), load-data stage (yellow, north edge), clock and repair buffers (grey), register-file macros (dark grey, corners)](doc/images/final.png)

**Status: signed off; release 1.0 is commit 0ecd84a.** `make signoff`
from a clean checkout of that commit, with an empty build folder, built the
block from RTL to GDS and the views, and gave SIGNOFF PASS in both modes at
every corner (29 checks), with the locked outline goal on the die area met;
every own check passed (runs/release_1_0.rst). `signoff run --release` on
its database passed too, against runs/signoff.csv as recorded from that
database. Later commits hold run records, documents and one fix to the own
clock report (it counted the tree builder's dummy loads as registers); no
file that builds the design or its views changed.

The RTL changed after its first freeze to fix design review DR-15: the
netlist upset run aimed at the valid and busy flops found a packet dropped
unseen in both copies after copy A's `s3_valid` is cleared, because the issue
unit read the S3 handshake from copy A alone (runs/upset_netlist.rst). It
now waits for both copies, and all five netlist upset runs pass on the
released layout. The first clean run of that RTL failed sign-off's clock
slew at TT at three registers and the views' FF check
(runs/make_signoff_s3_fix.rst); release 1.0 adds the fixes of both.

The outline is a fixed figure of the floorplan script: a die of 149.256 x
106.92 um (15,958 um2) and a core of 147.096 x 104.76 um, which the netlist
fills to 51.92% at the floorplan and 56.8% once routed. The script stops when
a netlist lies more than one point from 52% in that core.

## Targets and results

Figures are from the database of release 1.0 and the clean-checkout `make
signoff` run of runs/release_1_0.rst (commit 0ecd84a), equal to
runs/signoff.csv, unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 bench runs pass on RTL and netlist | sign-off `bench`, `gatesim` |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | sign-off `mutants` |
| Add/subtract throughput | at least 0.97 per cycle | 1.000 | bench `workload` |
| Multiply cycles times digits | at most 16.5 | 8 x 2 = 16 | bench `workload` |
| Size | about 50,000 placed cells (ceiling 100,000) | 57,956 placed, 52,932 synthesized | sign-off `size` |
| Outline | fixed at RTL freeze, 15,958 um2 | 15,958.45 um2 | sign-off `goals` |
| Setup and hold at SS and FF, both modes | met, 5% OCV | func setup +13.2 ps (SS), hold +11.3 ps (FF); shift setup +901.5 ps | sign-off `slack`, `make timing-record` |
| Clock | skew and insertion reported per corner | insertion 265.3 ps mean at SS, 159.5 ps at FF; skew 90.9 ps at SS, 52.2 ps at FF; clock slew at most 52.0 ps (SS) | `make clock-report` (commit fe4db72) |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | no violation | sign-off `electrical` |
| Static IR drop | 3% per rail | 2.01% (14.1 mV) | sign-off `ir` |
| DRC, LVS, routing | clean, signals on M1 to M7 | pass, no wire on M8 or M9 | sign-off `drc`, `lvs`, `routing` |
| Utilization | 52% at floorplan | 51.92%, 56.8% routed | floorplan script, sign-off `size` |
| SLVT share | at most 25% of cells | 1.1% of 57,956 cells | `make vt` |
| Flops behind clock gates | at least 90% | 99.15% (6,192 of 6,245) | `make gating` |
| Scan | 16 chains, shift checked at scan_out | 16 chains of 390 to 391 flops shift | `make scan-shift` |
| Reset | no unknown control output after reset | pass, 407 edges | `make fourstate-netlist` |
| Power ratios | idle 15%, quarter load 40% of full | idle 6.8%, quarter 39.6% | `make power-ratios` |
| Upsets in either copy | retried or hard error, never silent | 5 of 5 netlist runs pass, no silent commit; the aimed run retries 118 of 127 upsets | `make upset-netlist`, runs/upset_netlist.rst |
| Views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | built and read back, slack equal to sign-off's at SS and FF in both modes | `make views`, `make views-check` |

Standard-cell power at the typical corner, from the testbench's activity on
the final netlist with its parasitics (`make power-ratios`; the split by group
and each run's operation mix are in doc/integration.rst):

| Run | Window | Counted power | Load-data stage, not counted |
|---|---|---|---|
| idle | 2,000 cycles, no packet | 0.858 mW | 0.789 mW |
| one operation in four | 3,252 cycles, 813 packets | 4.991 mW | 0.818 mW |
| full load | 1,501 cycles, one add, subtract or compare a cycle | 12.617 mW | 0.703 mW |

The four register-file macros add 3 mW each, an estimate. Flat timing across
a hierarchy does not apply: the block is one level.

## Known limits

- The quarter-load power ratio passes by 0.4 points. The tree above the
  clock gates draws 0.703 mW in every run, and two points of margin need
  about half of it. A step that sizes the tree's delay buffers down at equal
  arrival, routed from a clean checkout, cut it to 0.563 mW (quarter ratio
  38.9%) but missed hold at FF by 0.045 ps, so it is not in the flow
  (runs/clock_power.rst).
- Hold at FF has 11.3 ps of margin in the block; flat timing at the core
  level can read a few ps less. The flow repairs hold with 15 ps of margin on
  estimated wires, which detailed routing does not always keep: the first
  clean run of the S3 fix ended at +0.6 ps and the routed clock power run at
  -0.045 ps on a scan path. There is no hold step after routing.
- The full-load window holds no multiply, while the quarter-load run does.
- The func timing models cut the scan ports; `scan_en` has no arc in any
  model, since both modes hold it by case analysis.
- Two sampled mutants survive the bench because they change no port in any
  cycle, which SymbiYosys proves on edited copies (`make formal-mutants`,
  formal/mutants.rst): bit 5 of the multiply plan's largest shift held at 0,
  and the issue queue's SEC-DED correction term of the `bmem` bit. The retry
  limit's reset value is not observable at the ports.
- The leakage stage's guard times with the flow's SDC, whose free `scan_en`
  makes a scan path the starting worst slack; it was seen to trip only with
  no swapped cell sent back (`make leakage-selftest`).
- The load-data registers sit by the north pins, not on the centre line.
- The own clock report at release 1.0 counted the tree builder's dummy
  loads as registers, which put one CKINVDCx8 near the root into its skew
  figure; the clock figures above come from the fixed report (commit
  fe4db72) on the release database.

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
| `make views` | the hand-off views: GDS, LEF, Liberty for both modes at SS and FF, netlist, SPEF and the SDC of each mode at SS and FF |
| `make views-check` | each view read back by the tool that uses it (`views-check-selftest` damages each once) |
| `make timing-record` | the final layout's worst paths by interface group, both modes at SS and FF |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run, the views read back against it, the timing record and the own checks (scan shift, four-state reset, copies, gating, Vt share, power ratios, netlist upsets, clock report, floorplan); outside CI, two to three hours |
| `make model` | the Murphi retry and port models (outside CI) |
| `make formal` | SEC-DED and checker proofs |
| `make formal-mutants` | proofs that the two surviving mutants change no port |
| `make upset` | single-register upsets inside each datapath copy, on the RTL |
| `make upset-netlist` | single-flop upsets inside each copy of the final netlist |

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
