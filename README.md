# IWATE-DFU

IWATE-DFU is the decimal floating-point unit of each core of an eight-core
mainframe processor. It executes add, subtract, multiply and compare on IEEE
754-2008 decimal64 operands in the DPD encoding, in two lockstep copies of the
datapath. A checker compares the copies on every packet, and a mismatch
restores the register file from its checkpoint and replays from the issue
queue. The block is one flat hard macro, `dfu`, on ASAP7 at 800 MHz, with about
57,000 placed standard cells and four register-file macros.

![Final layout of dfu: datapath copy B (blue, north), copy A (red, south), FPR file (light green), issue (dark green, west), completion (orange, east), checker (purple), load-data stage (yellow, north edge), clock and repair buffers and spare cells (grey), register-file macros (dark grey, corners)](doc/images/final.png)

**Status: release 1.2 is commit 2b66883; releases 1.1 (a04ad2a) and 1.0
(0ecd84a) stay as they were.** A `make signoff` on a fresh clone of 2b66883
with an empty build folder gave SIGNOFF PASS (29 checks, the die-area goal
met) and passed every own check; `signoff run signoff/dfu.toml --record`
and `--release` then passed on its database (runs/release_1_2.rst). On a
second machine, `make signoff` of a fresh clone of ca53ad1, whose
`make signoff` inputs are those of 2b66883, gave the same figures to the
last digit. Commits after 2b66883 change the rehearsal's scripts and the
records, and two change the flow that `make signoff` runs: 6942ac2 (the
repair stage's setup target, below) and f6ebad0 (stage stamps that hash
content without paths). No clean-checkout `make signoff` of those has run.
Release 1.2 adds:

- Spare cells: 48 groups of 15 or 16 cells (inverters, buffers, two-input
  gates, AOI22, OAI22, tie cells and a scan flop in 25 of them), 745 cells
  or 1.32% of the placed cells, placed after global placement and mirrored
  between the datapath copies. Every cell lies within 14.41 um of a full
  group (rule 15 um) and 22.49 um of a spare flop (rule 30 um) on the final
  database (`make spares`, the specification's section on spare cells).
- An ECO round (`make eco-round`, runs/eco_round.rst) that edits or repairs
  a routed database and routes only what it changed. The repair stage after
  routing calls it with buffers where threshold-voltage twins leave hold
  under 10 ps; on the release run the twins sufficed.
- A metal-only rehearsal (`make eco-rehearsal`, `signoff/dfu_eco.toml`,
  runs/eco_rehearsal.rst) that connects spare buffers into hold paths and
  routes only the changed nets on M5 and below, with M6 and above held. On
  release 1.2's database it moved 18 hold endpoints to 16 ps or more with
  23 spares and changed no mask above M5. `signoff run signoff/dfu_eco.toml`
  on that result gives SIGNOFF PASS (30 checks), the frozen table's 14
  items and the configuration's record among them, on the rebuilt release
  database of the second machine.

Two targets of the release 1.2 job are missed (runs/release_1_2.rst):
setup at SS is +1.30 ps against the +13.2 ps that the repair stage should
leave (register to register +24.5 ps; the worst path runs from the
`cpl_ready` port), and the idle power ratio is 5.91% against release 1.1's
5.60%, 0.31 points more than the 0.2 allowed. Since 6942ac2 the repair
stage's setup step aims at 15 ps: rerun from that stage on a copy of the
rebuilt release build, it gave SIGNOFF PASS with setup +15.48 ps at SS and
hold +12.54 ps at FF, and every own check, at an idle ratio of 5.95%
(runs/after_release_1_2.rst). That is not a release. The idle rise lies
in the tree above the gates, where the clock power step left 34 BUFx12f
against release 1.1's 23 (read from the step's logs; no run has tested
it yet); the far-load buffers' own power, as the BUFx2 that the step
makes them, is not its cause. It stays open.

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
fills to 51.92% at the floorplan and 56.1% once routed (release 1.2). The script stops when
a netlist lies more than one point from 52% in that core.

## Targets and results

Figures are from the database of release 1.2 and the clean-checkout `make
signoff` run of commit 2b66883 (runs/release_1_2.rst), as recorded in
runs/signoff.csv, unless the row names another run; the rebuild of ca53ad1
on the second machine gave the same figures. runs/release_1_2.rst
sets them against release 1.1's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 bench runs pass on RTL and netlist | sign-off `bench`, `gatesim` |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | sign-off `mutants` |
| Add/subtract throughput | at least 0.97 per cycle | 1.000 | bench `workload` |
| Multiply cycles times digits | at most 16.5 | 8 x 2 = 16 | bench `workload` |
| Size | about 50,000 placed cells (ceiling 100,000) | 56,872 placed (745 of them spare cells), 52,932 synthesized | sign-off `size`, `make spares` |
| Outline | fixed at RTL freeze, 15,958 um2 | 15,958.45 um2 | sign-off `goals` |
| Setup and hold at SS and FF, both modes | met, 5% OCV | func setup +1.3 ps (SS; register to register +24.5 ps; the job's +13.2 ps missed), hold +12.8 ps (FF); shift setup +895.6 ps. Rerun of 6942ac2 from the repair stage, not a release: setup +15.48 ps (SS), hold +12.54 ps (FF) | sign-off `slack`, `make timing-record`; runs/after_release_1_2.rst |
| Clock | skew and insertion reported per corner | insertion 286.0 ps mean at SS, 166.8 ps at FF; skew 66.2 ps at SS (release 1.1: 69.2 ps), 37.2 ps at FF; clock slew at most 66.6 ps at SS, 59.0 ps at TT (sign-off's limit 60 ps) | `make clock-report` |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | no violation | sign-off `electrical` |
| Static IR drop | 3% per rail | 2.00% (14.0 mV) | sign-off `ir` |
| DRC, LVS, routing | clean, signals on M1 to M7 | pass, no wire on M8 or M9 | sign-off `drc`, `lvs`, `routing` |
| Utilization | 52% at floorplan | 51.92%, 56.1% routed | floorplan script, sign-off `placement` |
| SLVT share | at most 25% of cells | 1.64% of 56,872 cells | `make vt` |
| Flops behind clock gates | at least 90% | 99.15% (6,192 of 6,245; the 25 spare flops left out) | `make gating` |
| Scan | 16 chains, shift checked at scan_out | 16 chains of 390 to 391 flops shift (spare flops on no chain) | `make scan-shift` |
| Reset | no unknown control output after reset | pass, 407 edges | `make fourstate-netlist` |
| Power ratios | idle 15%, quarter load 40% of full | idle 5.9%, quarter 39.0% (release 1.1: 5.6%, 38.8%; the job's 0.2 points missed at idle) | `make power-ratios` |
| Upsets in either copy | retried or hard error, never silent | 5 of 5 netlist runs pass, no silent commit; the aimed run retries 118 of 127 upsets | `make upset-netlist`, runs/upset_netlist.rst |
| Spare cells | about 1%, every cell within 15 um of a full group and 30 um of a spare flop | 745 cells in 48 groups (1.32%); 14.41 um and 22.49 um at most | `make spares` |
| Views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | built and read back, slack equal to sign-off's at SS and FF in both modes | `make views`, `make views-check` |

Standard-cell power at the typical corner, from the testbench's activity on
the final netlist with its parasitics (`make power-ratios`; the split by group
and each run's operation mix are in doc/integration.rst):

| Run | Window | Counted power | Load-data stage, not counted |
|---|---|---|---|
| idle | 2,000 cycles, no packet | 0.739 mW | 0.796 mW |
| one operation in four | 3,252 cycles, 813 packets | 4.871 mW | 0.826 mW |
| full load | 1,501 cycles, one add, subtract or compare a cycle | 12.502 mW | 0.710 mW |

The four register-file macros add 3 mW each, an estimate. Flat timing across
a hierarchy does not apply: the block is one level.

## Known limits

- Setup at SS is +1.3 ps on release 1.2 against the +13.2 ps that the job
  asks of the repair stage (release 1.1: +14.1 ps). The worst path runs
  from the `cpl_ready` port through a hold buffer to the completion FIFO's
  shift enables; it lost 25 ps to the fanout limit of 64, which deepened
  that enable tree, and 7 ps to a later mean clock arrival, from which the
  port budgets count, after the branch balance added 52 buffers below the
  gates to follow the far-load clock buffers. Release 1.2's repair stage
  swapped twins for setup only on paths under the slack that it started
  with. Register to register is +24.5 ps (runs/release_1_2.rst). Since
  6942ac2 that step aims at 15 ps; a rerun from the repair stage reached
  +15.48 ps in sign-off (runs/after_release_1_2.rst), but no clean-checkout
  `make signoff` carries it yet.
- The idle power ratio is 5.91% on release 1.2 against 5.60% on release
  1.1, 0.31 points up where the job allows 0.2: the tree above the gates
  rose from 0.538 to 0.580 mW. Its clock power step made 39 buffers smaller
  where release 1.1's made 50, and left 34 BUFx12f above the gates against
  23; on release 1.2's tree it started from 103.3 ps of skew at SS (release
  1.1: 93.2 ps) under its 6 ps and 2 ps tolerances. The six far-load buffers
  end as BUFx2, and larger ones read more power in a trial
  (runs/after_release_1_2.rst). The setup target of 6942ac2 adds 0.04
  points through 23 SLVT flops. The quarter ratio, 38.96% against 38.79%, stays
  within 0.2 points; it still misses the 38.0% that release 1.1 aimed at.
  The rest of the fixed power is the tree above the gates, of which the
  four macros' clock buffers draw about a fifth on the placed estimate, and
  the 53 registers behind no gate with their chain of 11 delay buffers; a
  larger cut needs those behind a clock gate in the RTL (runs/release_1_1.rst).
- The TT clock slew reads 59.0 ps against sign-off's 60 ps, and the spare
  reach 14.41 um against 15 um: both pass with little room.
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
  (runs/eco_rehearsal.rst).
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
| `make signoff` | everything above from a clean checkout, then the whole sign-off run, the views read back against it, the timing record and the own checks (scan shift, four-state reset, copies, gating, Vt share, spare cells, power ratios, netlist upsets, clock report, floorplan); outside CI. On this 15-core, 47 GB machine, with 8 threads a stage, the release 1.2 run took 3 hours 57 minutes, 111 of them in detailed routing, with a 4-thread job beside it (release 1.1's run: 2 hours 20 minutes, 77 in detailed routing); on the machine that replaced it (also 15 cores and 47 GB) the same run took 3 hours 46 minutes, 115 of them in detailed routing alone on the machine and about 10 lost to one stop and restart; on another machine a clean run of release 1.1 took 330 minutes, about three hours of them in detailed routing. Two detailed routes at once do not fit in 47 GB (about 22 GB each) |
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
