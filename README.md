# IWATE-DFU

IWATE-DFU is the decimal floating-point unit of each core of an eight-core
mainframe processor. It executes add, subtract, multiply and compare on IEEE
754-2008 decimal64 operands in the DPD encoding, in two lockstep copies of the
datapath. A checker compares the copies on every packet, and a mismatch
restores the register file from its checkpoint and replays from the issue
queue. The block is one flat hard macro, `dfu`, on ASAP7 at 800 MHz, with about
57,000 placed standard cells and four register-file macros.

![Final layout of dfu, release 1.3: datapath copy A (red, north), copy B (blue, south), FPR file (light green, east of centre), issue (dark green, west), completion (orange, east), checker (purple), load-data stage (yellow, north edge), clock and repair buffers and spare cells (grey), register-file macros (dark grey, corners)](doc/images/final.png)

**Status: release 1.3 is commit a0cb200; releases 1.2 (2b66883), 1.1
(a04ad2a) and 1.0 (0ecd84a) stay as they were.** Every target is met. A
`make signoff` on a fresh clone of a0cb200 with an empty build folder gave
SIGNOFF PASS (29 checks, `record` and `lock` among them) and passed every
own check, and `--release` then passed on its database. Its figures
equal, to the last digit, those of the first
clean-checkout run of the same layout inputs (commit 253e942), whose
sign-off failed only `record` against release 1.2's wire length; `--record`
and `--release` on that database then passed (runs/release_1_3.rst).
Commits after a0cb200 change only documents and run records. Release 1.3
changes, from release 1.2:

- The completion buffer's error injection takes its bit numbers from the
  CONFIG that armed it. A CONFIG that committed right behind the arming one
  had its own word struck with its own bit numbers; the checker now loads
  the buffer's bit numbers with its armed flag, behind a clock gate of
  their own (15 flops). The bench's `inject` run reads the new case file
  `config_after_arm`, which fails on the RTL before the mend.
- The repair stage after routing aims at 15 ps of setup at SS (6942ac2).
  On this layout the route left +18.5 ps, so it made no setup change.
- Stage stamps hash their inputs' content without paths (f6ebad0).

Release 1.2 added spare cells (48 groups then, 46 on this layout), an ECO
round (`make eco-round`, runs/eco_round.rst) that edits or repairs a routed
database and routes only what it changed, and a metal-only rehearsal
(`make eco-rehearsal`, `signoff/dfu_eco.toml`, runs/eco_rehearsal.rst). The
rehearsal and its sign-off configuration stay in the tree outside the build
and CI. They ran on release 1.2's database, commit 2b66883, where `signoff
run signoff/dfu_eco.toml` gave SIGNOFF PASS (30 checks, the frozen table's
14 items among them); the dfu_eco rows of runs/signoff.csv are that run's.
They have not run on release 1.3's database. Release 1.2 missed setup at SS
(+1.30 ps) and the idle ratio (5.91%); release 1.3 meets both
(runs/release_1_2.rst, runs/after_release_1_2.rst).

Release 1.1 adds a repair stage after routing, scan chains stitched again
after the clock tree by leaf clock net, and a cut in the clock tree's fixed
power. Its database was built from a clone of commit 47219ba moved to
a04ad2a, which reran only the stages that changed; it gave SIGNOFF PASS in
both modes at every corner and passed `--release` (runs/release_1_1.rst).

Release 1.0 is commit 0ecd84a (runs/release_1_0.rst); its clean-checkout
run gave SIGNOFF PASS with every own check.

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
fills to 52.28% at the floorplan and 56.0% once routed (release 1.3). The
script stops when a netlist lies more than one point from 52% in that core.

## Targets and results

Figures are from the database of release 1.3, built by the clean-checkout
`make signoff` runs of commits 253e942 and a0cb200 (runs/release_1_3.rst),
which gave the same figures, and recorded in runs/signoff.csv at a0cb200,
unless the row names another run.
runs/release_1_3.rst sets them against release 1.2's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 bench runs pass on RTL and netlist | sign-off `bench`, `gatesim` |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% (three survivors proved equivalent, one of them under an assumption that a bench watch tests) | sign-off `mutants`, `make formal-mutants`, `make serial-watch` |
| Add/subtract throughput | at least 0.97 per cycle | 1.000 | bench `workload` |
| Multiply cycles times digits | at most 16.5 | 8 x 2 = 16 | bench `workload` |
| Size | about 50,000 placed cells (ceiling 100,000) | 56,742 placed (714 of them spare cells), 53,261 synthesized | sign-off `size`, `make spares` |
| Outline | fixed at RTL freeze, 15,958 um2 | 15,958.45 um2 | sign-off `goals` |
| Setup and hold at SS and FF, both modes | met, 5% OCV | func setup +18.0 ps (SS; register to register +32.3 ps), hold +11.9 ps (FF); shift setup +911.3 ps | sign-off `slack`, `make timing-record` |
| Clock | skew and insertion reported per corner | insertion 269.4 ps mean at SS, 156.1 ps at FF; skew 72.0 ps at SS (release 1.2: 66.2 ps), 39.6 ps at FF; clock pin slew at most 48.1 ps at SS, 35.9 ps at TT (sign-off's limit 60 ps) | `make clock-report` |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | no violation | sign-off `electrical` |
| Static IR drop | 3% per rail | 2.06% (14.4 mV) | sign-off `ir` |
| DRC, LVS, routing | clean, signals on M1 to M7 | pass, no wire on M8 or M9 | sign-off `drc`, `lvs`, `routing` |
| Utilization | 52% at floorplan | 52.28%, 56.0% routed | floorplan script, sign-off `placement` |
| SLVT share | at most 25% of cells | 2.94% of 56,742 cells | `make vt` |
| Flops behind clock gates | at least 90% | 99.15% (6,207 of 6,260; the 24 spare flops left out) | `make gating` |
| Scan | 16 chains, shift checked at scan_out | 16 chains of 391 to 392 flops shift (spare flops on no chain) | `make scan-shift` |
| Reset | no unknown control output after reset | pass, 407 edges | `make fourstate-netlist` |
| Power ratios | idle 15%, quarter load 40% of full | idle 5.6%, quarter 39.3% (release 1.2: 5.9%, 39.0%) | `make power-ratios` |
| Upsets in either copy | retried or hard error, never silent | 5 of 5 netlist runs pass, no silent commit; the aimed run retries 118 of 127 upsets | `make upset-netlist`, runs/upset_netlist.rst |
| Spare cells | about 1%, every cell within 15 um of a full group and 30 um of a spare flop | 714 cells in 46 groups (1.27%); 14.49 um and 22.97 um at most | `make spares` |
| Views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | built and read back, slack equal to sign-off's at SS and FF in both modes | `make views`, `make views-check` |

Standard-cell power at the typical corner, from the testbench's activity on
the final netlist with its parasitics (`make power-ratios`; the split by group
and each run's operation mix are in doc/integration.rst):

| Run | Window | Counted power | Load-data stage, not counted |
|---|---|---|---|
| idle | 2,000 cycles, no packet | 0.674 mW | 0.789 mW |
| one operation in four | 3,252 cycles, 813 packets | 4.726 mW | 0.818 mW |
| full load | 1,501 cycles, one add, subtract or compare a cycle | 12.040 mW | 0.704 mW |

The four register-file macros add 3 mW each, an estimate. Flat timing across
a hierarchy does not apply: the block is one level.

## Known limits

- Hold at FF is +11.93 ps on release 1.3 (release 1.2: +12.82 ps), and the
  spare reach 14.49 um against 15 um: both pass with little room.
- The idle ratio came back to 5.60% on release 1.3 (release 1.2: 5.91%,
  release 1.1: 5.60%), with 0.510 mW in the tree above the gates against
  0.580 mW. On this placement one load needed a far-load buffer (six on
  release 1.2), and the clock power step left 19 BUFx12f above the gates
  (34 on release 1.2). That fits the reading of release 1.2's logs, but it
  is one placement against another, not a trial of the cause. The quarter
  ratio rose from 38.96% to 39.25%, under the specification's 40%, since
  full load fell more than quarter load. The rest of the fixed power is the
  tree above the gates, of which the four macros' clock buffers draw about
  a fifth on the placed estimate, and the 53 registers behind no gate with
  their chain of delay buffers; a larger cut needs those behind a clock gate
  in the RTL (runs/release_1_1.rst).
- The shared issue side, the FPR file and the checker's and completion
  unit's own registers have no check, since the requirements duplicate only
  the datapaths. A single upset there can pass unseen; the specification's
  Pipeline section lists what each check covers.
- The ECO round routed 136 hold buffers into release 1.1's flow database
  with no violation in 48 minutes (hold at FF 12.23 to 14.31 ps, setup at SS
  14.16 to 13.90 ps), but its router passes cover the whole die at about
  23 GB however few nets changed, half the time of the whole route
  (runs/eco_round.rst). Its result was not signed off, and the repair
  stage's path through the round has not run, since the twins sufficed on
  every routed database so far.
- The metal-only rehearsal's router does not apply the corner-spacing rule
  against held wires; boxes kept clear work round that one attempt at a
  time, and four of five attempts were needed on release 1.2's database
  (runs/eco_rehearsal.rst). The rehearsal has not run on release 1.3's
  database.
- The chains follow the leaf clock nets, so the scan hops add up to 26.4 mm
  on the placed estimate, against 11.0 mm when they followed placement
  alone; global routing reads 13.6 mm more wire than release 1.0.
- The repair stage's own setup check allows 1 ps under its figure before
  repair, for the timer's rounding between sessions; sign-off's own slack
  check is exact.
- The full-load window holds no multiply, while the quarter-load run does.
- The func timing models cut the scan ports; `scan_en` has no arc in any
  model, since both modes hold it by case analysis.
- Three sampled mutants survive the bench because they change no port in any
  cycle, which SymbiYosys proves on edited copies (`make formal-mutants`,
  formal/mutants.rst): bit 5 of the multiply plan's largest shift held at 0,
  the issue queue's SEC-DED correction term of the `bmem` bit, and the
  checker's gate for the completion buffer's injection bit numbers opened in
  every cycle but the one after a CONFIG's commit. The last proof assumes
  that no completion word is written in the second cycle after a CONFIG's
  commit; `make serial-watch` tests that in every bench run, which is not a
  proof. The retry limit's reset value is not observable at the ports.
- The leakage stage's guard times with the flow's SDC, whose free `scan_en`
  makes a scan path the starting worst slack; it was seen to trip only with
  no swapped cell sent back (`make leakage-selftest`).
- The load-data registers sit by the north pins, not on the centre line.

## Building and testing

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, SymbiYosys,
KLayout and Python 3. The Murphi models need the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run signoff/dfu.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, `signoff run --early` on the placed database, the own checks (four-state reset, both copies present, gating and Vt shares, the serialization watch) and their self-tests (`make checks-selftest`: each check on a damaged copy of the RTL or of the synthesized netlist must fail) |
| `make bench` | the twelve bench runs on the RTL |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement |
| `make gds` | the clock tree (with the scan chains stitched again by leaf clock net, the clock power step and the branch balance), routing, the repair after routing, fill and GDS |
| `make hold-buffers` | hold buffers of a database (`HOLD_ODB`) by the kind of path, scan hop or functional |
| `make leakage` | the leakage recovery ECO on the routed database, with its own final report and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty for both modes at SS and FF, netlist, SPEF and the SDC of each mode at SS and FF |
| `make views-check` | each view read back by the tool that uses it (`views-check-selftest` damages each once) |
| `make timing-record` | the final layout's worst paths by interface group, both modes at SS and FF |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run, the views read back against it, the timing record and the own checks (scan shift, four-state reset, copies, gating, Vt share, spare cells, power ratios, netlist upsets, clock report, floorplan); outside CI. On this 15-core, 47 GB machine, with 8 threads a stage, the release 1.3 runs took 2 hours 18 and 2 hours 15 minutes, 60 and 57 of them in detailed routing (release 1.2's run: 3 hours 46 minutes, 115 in detailed routing, on a machine of the same kind; on another machine a clean run of release 1.1 took 330 minutes). Two detailed routes at once do not fit in 47 GB (about 20 GB each) |
| `make spares` | spare cells of a database (`NETLIST`) by kind and region, and the largest distance from any cell to a full group and to a spare flop |
| `make eco-round` | one ECO round on a routed database (`ECO_ODB`, `ECO_SPEF`, `ECO_EDITS` or `ECO_HOLD_MARGIN`, `ECO_OUT`), each mode timed before and after |
| `make eco-rehearsal` | the metal-only rehearsal on the final database, with its own final report and GDS, for `signoff run signoff/dfu_eco.toml` |
| `make model` | the Murphi retry and port models (outside CI) |
| `make formal` | SEC-DED and checker proofs |
| `make formal-mutants` | proofs that the three surviving mutants change no port |
| `make serial-watch` | every bench run with a watch for a completion-buffer write in the second cycle after a CONFIG's commit, which the proof of one surviving mutant assumes |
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
| `scripts/` | the project's own checks, and the trial scripts that records in runs/ name |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, retry model |
| `runs/` | the run table and a record of each run that decided something |
