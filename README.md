# IWATE-DFU

IWATE-DFU is the decimal floating-point unit of each core of an eight-core
mainframe processor. It executes add, subtract, multiply and compare on IEEE
754-2008 decimal64 operands in the DPD encoding, in two lockstep copies of the
datapath. A checker compares the copies on every packet, and a mismatch
restores the register file from its checkpoint and replays from the issue
queue. The block is one flat hard macro, `dfu`, on ASAP7 at 800 MHz, with about
56,000 placed standard cells and four register-file macros.

![Final layout of dfu: datapath copy B (blue, north), copy A (red, south), FPR file (light green), issue (dark green, west), completion (orange, east), checker (purple), load-data stage (yellow, north edge), clock and repair buffers (grey), register-file macros (dark grey, corners)](doc/images/final.png)

**Status: signed off; release 1.1 is commit a04ad2a. Release 1.2 is not
made yet.** The work toward it is in the flow, but no run of it has reached
sign-off:

- Spare cells. 46 groups of 15 or 16 cells (inverters, buffers, two-input
  gates, AOI22, OAI22, tie cells and a scan flop in every second group) are
  placed after global placement, mirrored between the datapath copies, and
  `make spares` checks their reach (the specification's section on spare
  cells, runs/spare_cells.rst).
- An ECO round (`make eco-round`, runs/eco_round.rst) edits or repairs a
  routed database and routes only what it changed. The repair stage after
  routing calls it with buffers where threshold-voltage twins leave hold
  under 10 ps.
- A metal-only rehearsal (`make eco-rehearsal`, `signoff/dfu_eco.toml`)
  connects spare buffers into hold paths and routes the changed nets on M5
  and below with every other net held. On a fixture of release 1.1's
  database its third attempt still left five corner-spacing markers, so it
  fails there, and it has not run on a database with the flow's spares.
- A clean-checkout `make signoff` of commit bfddf24 routed the design with
  its spares (runs/release_1_2.rst), but its tie nets carried their tie
  cells' names, which a Verilog netlist cannot hold. Commit d6f168b renames
  them and has not been run through the back end.

Release 1.1 adds a Release 1.1 adds a
repair stage after routing, scan chains stitched again after the clock tree
by leaf clock net, and a cut in the clock tree's fixed power. `make signoff`
ran on a clean checkout of commit 47219ba and failed sign-off's routing, DRC
and LVS, because the repair stage wrote its database after an extraction
that drops the router's patch wires. Commit a04ad2a fixes only that stage.
The same clone was moved to a04ad2a and `make signoff` ran again: every
stage up to detailed routing kept its content stamp, and the repair stage,
fill, the GDS, the leakage stage, the views, the sign-off command and the
own checks ran on the fixed commit. Sign-off gave SIGNOFF PASS in both modes
at every corner (28 checks and the record), with the locked outline goal
met, and `signoff run --release` passed too, against runs/signoff.csv as
recorded from that database (runs/release_1_1.rst). No single run has built
a04ad2a from an empty folder, and later commits change only records and
documents. The quarter-load ratio fell from 39.6% to 38.8%, short of the
38.0% that release 1.1 aimed at (Known limits). Every own check passed on
the release database: the views read back, the timing record, copies,
gating, Vt share, four-state reset, scan shift, power ratios, netlist upsets,
clock report and floorplan.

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
fills to 51.92% at the floorplan and 55.5% once routed. The script stops when
a netlist lies more than one point from 52% in that core.

## Targets and results

Figures are from the database of release 1.1 and the `make signoff` run of
runs/release_1_1.rst (commits 47219ba and a04ad2a), equal to
runs/signoff.csv, unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 bench runs pass on RTL and netlist | sign-off `bench`, `gatesim` |
| Coverage | 90% lines and branches | 100% lines, 98.7% branches | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% | sign-off `mutants` |
| Add/subtract throughput | at least 0.97 per cycle | 1.000 | bench `workload` |
| Multiply cycles times digits | at most 16.5 | 8 x 2 = 16 | bench `workload` |
| Size | about 50,000 placed cells (ceiling 100,000) | 55,881 placed, 52,932 synthesized | sign-off `size` |
| Outline | fixed at RTL freeze, 15,958 um2 | 15,958.45 um2 | sign-off `goals` |
| Setup and hold at SS and FF, both modes | met, 5% OCV | func setup +14.1 ps (SS), hold +12.1 ps (FF); shift setup +892.8 ps | sign-off `slack`, `make timing-record` |
| Clock | skew and insertion reported per corner | insertion 275.0 ps mean at SS, 159.4 ps at FF; skew 69.2 ps at SS (release 1.0: 90.9 ps), 41.7 ps at FF; clock slew at most 61.9 ps at SS, 54.3 ps at TT | `make clock-report` |
| Slew, capacitance, port buffers | Liberty limits, a buffer at each port | no violation | sign-off `electrical` |
| Static IR drop | 3% per rail | 2.00% (14.0 mV) | sign-off `ir` |
| DRC, LVS, routing | clean, signals on M1 to M7 | pass, no wire on M8 or M9 | sign-off `drc`, `lvs`, `routing` |
| Utilization | 52% at floorplan | 51.92%, 55.5% routed | floorplan script, sign-off `size` |
| SLVT share | at most 25% of cells | 1.8% of 55,881 cells | `make vt` |
| Flops behind clock gates | at least 90% | 99.15% (6,192 of 6,245) | `make gating` |
| Scan | 16 chains, shift checked at scan_out | 16 chains of 390 to 391 flops shift | `make scan-shift` |
| Reset | no unknown control output after reset | pass, 407 edges | `make fourstate-netlist` |
| Power ratios | idle 15%, quarter load 40% of full | idle 5.6%, quarter 38.8% (aim of 38.0% missed) | `make power-ratios` |
| Upsets in either copy | retried or hard error, never silent | 5 of 5 netlist runs pass, no silent commit; the aimed run retries 118 of 127 upsets | `make upset-netlist`, runs/upset_netlist.rst |
| Views | GDS, LEF, netlist, SPEF, SDC, Liberty at SS and FF | built and read back, slack equal to sign-off's at SS and FF in both modes | `make views`, `make views-check` |

Standard-cell power at the typical corner, from the testbench's activity on
the final netlist with its parasitics (`make power-ratios`; the split by group
and each run's operation mix are in doc/integration.rst):

| Run | Window | Counted power | Load-data stage, not counted |
|---|---|---|---|
| idle | 2,000 cycles, no packet | 0.697 mW | 0.795 mW |
| one operation in four | 3,252 cycles, 813 packets | 4.830 mW | 0.825 mW |
| full load | 1,501 cycles, one add, subtract or compare a cycle | 12.451 mW | 0.709 mW |

The four register-file macros add 3 mW each, an estimate. Flat timing across
a hierarchy does not apply: the block is one level.

## Known limits

- The quarter-load power ratio misses the two points of margin that release
  1.1 aimed at (38.0%); it reads 38.8% (release 1.0: 39.6%). The fixed power left is the tree
  above the gates (0.538 mW, from 0.703 mW), of which the four macros' clock buffers draw
  about a fifth on the placed estimate, mostly in switching the macros'
  clock pins, and the 53 registers behind no gate with their chain of 11
  delay buffers. A larger cut needs those behind a clock gate in the RTL,
  which this release does not change (runs/release_1_1.rst).
- Release 1.2 is open. The clean run of commit bfddf24 failed sign-off and
  the own checks that read its netlist, because each spare group's tie net
  had its tie cell's name (renamed in d6f168b, not yet run through the back
  end). It also failed on three figures that the rename will not change:
  one net in copy A, a BUFx10 with 123 loads, 46 ps over the slew limit
  after routing; the clock slew at TT, 61.1 ps at three registers against
  60 ps; and the spare reach, 15.48 um at seven cells of the north edge
  against 15 um (runs/release_1_2.rst, runs/spare_cells.rst).
- The ECO round routed 136 hold buffers into release 1.1's flow database
  with no violation in 48 minutes (hold at FF 12.23 to 14.31 ps, setup at SS
  14.16 to 13.90 ps), but its router passes cover the whole die at about
  23 GB however few nets changed, half the time of the whole route
  (runs/eco_round.rst). Its result was not signed off, and the repair
  stage's path through the round has not run, since the twins sufficed on
  every routed database so far.
- The metal-only rehearsal holds M6 and above, but its router does not see
  the corner-spacing rule against the held wires, and on a fixture of
  release 1.1's database its third attempt still left five markers on
  rerouted nets. It has not passed, and `signoff/dfu_eco.toml` has not run
  on its result.
- The chains follow the leaf clock nets, so the scan hops add up to 26.4 mm
  on the placed estimate, against 11.0 mm when they followed placement
  alone; global routing reads 13.6 mm more wire than release 1.0.
- The repair stage's own setup check allows 1 ps under its figure before
  repair, for the timer's rounding between sessions; sign-off's own slack
  check is exact.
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
| `make gds` | the clock tree (with the scan chains stitched again by leaf clock net, the clock power step and the branch balance), routing, the repair after routing, fill and GDS |
| `make hold-buffers` | hold buffers of a database (`HOLD_ODB`) by the kind of path, scan hop or functional |
| `make leakage` | the leakage recovery ECO on the routed database, with its own final report and GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty for both modes at SS and FF, netlist, SPEF and the SDC of each mode at SS and FF |
| `make views-check` | each view read back by the tool that uses it (`views-check-selftest` damages each once) |
| `make timing-record` | the final layout's worst paths by interface group, both modes at SS and FF |
| `make signoff` | everything above from a clean checkout, then the whole sign-off run, the views read back against it, the timing record and the own checks (scan shift, four-state reset, copies, gating, Vt share, spare cells, power ratios, netlist upsets, clock report, floorplan); outside CI. On the 15-core machine of the release 1.1 run, with 8 threads a stage, it took 2 hours 20 minutes, 77 of them in detailed routing; on another machine a clean run of release 1.1 took 330 minutes, about three hours of them in detailed routing |
| `make spares` | spare cells of a database (`NETLIST`) by kind and region, and the largest distance from any cell to a full group and to a spare flop |
| `make eco-round` | one ECO round on a routed database (`ECO_ODB`, `ECO_SPEF`, `ECO_EDITS` or `ECO_HOLD_MARGIN`, `ECO_OUT`), each mode timed before and after |
| `make eco-rehearsal` | the metal-only rehearsal on the final database, with its own final report and GDS, for `signoff run signoff/dfu_eco.toml` |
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
