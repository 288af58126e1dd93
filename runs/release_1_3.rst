Release 1.3: the completion buffer's injection bits, and the repair stage's setup target
========================================================================================

Release 1.2 (commit 2b66883) missed setup at SS (+1.30 ps against the
+13.2 ps that its repair stage should leave) and its idle ratio (5.91%
against at most 5.80%). After it, a CONFIG that committed right behind a
CONFIG arming the completion buffer's injection had its own word struck
with its own bit numbers, where the interface gives the arming CONFIG's.
Release 1.3 carries the mend of that fault and the repair stage's setup
target. Its ``make signoff`` inputs differ from release 1.2's by three
commits:

- 6942ac2: the repair stage's setup step aims at 15 ps at SS
  (runs/after_release_1_2.rst).
- f6ebad0: stage stamps hash their inputs' content without paths.
- 253e942: the checker loads the completion buffer's bit numbers in their
  own registers with the buffer's armed flag, one cycle after each CONFIG's
  commit, behind a clock gate of their own (15 flops). The issue queue's
  injection arms and reads its bit numbers at the same edge, so it had no
  such split.

The testbench's ``inject`` run now also reads ``config_after_arm``, which
fails on the RTL before 253e942 (``completion 1 of segment 14 differs``,
result ...180 tag 0200 status done where ...184 tag 0204 status
uncorrectable is expected) and passes after it.

Release run
-----------

``make signoff`` ran on a fresh clone of commit 253e942 with an empty build
folder, 8 threads a stage, from 16:11 to 18:29 (2 hours 18 minutes). The
stages ended at: synthesis 16:14, placement 16:23, tree 16:25, clock power
step 16:31, global route 16:34, detailed route 17:35 (60 minutes), GDS
17:42, leakage stage 17:45, views 17:50, sign-off 18:06, own checks 18:29.
A 14-minute CI run and the mutant proofs (3 threads) ran beside it.

Every own check passed: views-check, timing-record, copies, gating, vt,
spares, fourstate-netlist, scan-shift, power-ratios, upset-netlist,
clock-report and check-floorplan. The sign-off run failed on its record
alone::

    FAIL  record       23 of 24 items passed, 0 s
            fail wire_length_um: 3.2534e+05, recorded as 3.4144e+05 (within 6.83e+03)
    SIGNOFF FAIL dfu (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The recorded figures were release 1.2's, and the new layout has 4.7% less
wire. The clone lay outside the project's own folder, so ``lock`` found no
limits to compare and did not apply.

Record and release
------------------

On the same database, from a clone of commit fc5ed9b beside the locked
limits (its testbench adds ``config_after_arm``):
``signoff run signoff/dfu.toml --record`` gave ``SIGNOFF PASS dfu: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
and wrote the dfu rows of runs/signoff.csv (commit a0cb200). Then
``signoff run signoff/dfu.toml --release``, from a clone of a0cb200, gave
``SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with ``record`` 24 of 24 and ``lock`` among them.

The release run again, with the record
--------------------------------------

``make signoff`` ran again on a fresh clone of a0cb200 beside the locked
limits, with an empty build folder, 8 threads a stage, from 18:21 to 20:36
(2 hours 15 minutes; detailed route 57 minutes, with the record and release
runs and the layout self-tests of the first database beside it). Between
253e942 and a0cb200 the RTL, the flow and its settings did not change; the
testbench added ``config_after_arm``, and runs/signoff.csv holds the new
record. It gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed (views-check, timing-record, copies, gating, vt,
spares, fourstate-netlist, scan-shift, power-ratios, upset-netlist,
clock-report, check-floorplan). Of the sign-off report's 106 figures, only
the RTL simulation time differs from the first run; the clock power step's,
the repair stage's and the leakage stage's lines, and the power groups, are
the same to the last digit. ``signoff run signoff/dfu.toml --release`` on
this database, from the same clone, gave ``SIGNOFF PASS dfu: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``.

A clean clone of commit 2509dc0 passed ``.ci/run`` with an empty HOME in
15 minutes (``7 passed, 0 failed``), beside that release run.

Before and after
----------------

Release 1.2's figures are from runs/release_1_2.rst; release 1.3's from
the run above (the sign-off report, ``make power-ratios``, ``make
clock-report``, ``make spares``, the timing record and ``make
hold-buffers`` on the final database).

===================================  ================  ================
Figure                               release 1.2       release 1.3
===================================  ================  ================
synthesized cells                    52,932            53,261
placed cells (sign-off's count)      56,872            56,742
registers                            6,245             6,260
spare cells                          745 in 48 groups  714 in 46 groups
                                                       (1.27%)
spare reach, group / flop            14.41 / 22.49 um  14.49 / 22.97 um
cell area                            7,464.3 um2       7,452.1 um2
wire length                          341.4 mm          325.3 mm
far-load clock buffers               6                 1
clock power step: buffers made       39                55
smaller
BUFx12f above the gates              34 of 77          19 of 75
tree above the gates                 0.580 mW          0.510 mW
gates and branches, idle / quarter   0.021 / 0.991 /   0.022 / 0.937 /
/ full                               3.124 mW          2.881 mW
flops, idle / quarter / full         0.053 / 1.439 /   0.053 / 1.437 /
                                     4.336 mW          4.307 mW
logic, idle / quarter / full         0.026 / 1.808 /   0.021 / 1.780 /
                                     4.409 mW          4.280 mW
leakage, spares apart, idle /        0.059 / 0.053 /   0.068 / 0.062 /
quarter / full                       0.053 mW          0.062 mW
counted idle                         0.739 mW          0.674 mW
counted quarter load                 4.871 mW          4.726 mW
counted full load                    12.502 mW         12.040 mW
idle / full                          5.91%             5.60%
quarter / full                       38.96%            39.25%
hold buffers, scan hop / functional  1,501 / 1,187     1,492 / 1,022
setup slack, func, SS                +1.30 ps          +18.04 ps
register to register, func, SS       +24.5 ps          +32.3 ps
hold slack, func and shift, FF       +12.82 ps         +11.93 ps
setup slack, shift, SS               +895.6 ps         +911.3 ps
skew at SS / FF (own clock report)   66.2 / 37.2 ps    72.0 / 39.6 ps
mean insertion at SS / FF            286.0 / 166.8 ps  269.4 / 156.1 ps
reference latency at SS / FF         247.1 / 145.6 ps  231.4 / 135.7 ps
clock pin slew at TT, worst          59.0 ps           35.9 ps
SLVT share                           1.64%             2.94%
flops behind clock gates             99.15%            99.15%
static IR drop                       2.00%             2.06%
power (sign-off workload, TT)        22.433 mW         22.198 mW
===================================  ================  ================

Both targets that release 1.2 missed are met: setup at SS is +18.04 ps
against +13.2 ps, and idle is 5.60% against at most 5.80%. The quarter
ratio rose by 0.29 points to 39.25%, since full load fell more than the
quarter load; it stays under the specification's 40%. Hold at FF is
+11.93 ps, 0.89 ps less than on release 1.2.

The repair stage's lines::

    post-route repair: before, setup slow 18.51 ps, setup fast 221.62 ps, hold slow 25.53 ps, hold fast 7.31 ps
    post-route repair: hold, 0 cells added, 12 resized, 0 removed
    post-route repair: hold, resized 1 AO22x1_ASAP7_75t_SL to AO22x1_ASAP7_75t_L
    post-route repair: hold, resized 1 AOI21x1_ASAP7_75t_SL to AOI21x1_ASAP7_75t_L
    post-route repair: hold, resized 10 SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    post-route repair: hold, 0 endpoints left under 12 ps
    post-route repair: setup target 18.51 ps
    post-route repair: setup, 0 cells added, 0 resized, 0 removed
    post-route repair: after, setup slow 18.51 ps, setup fast 221.62 ps, hold slow 31.30 ps, hold fast 12.02 ps

The route left +18.51 ps, above the 15 ps target, so the setup step had
nothing to do, and the twins sufficed for hold: the stage's path through
the ECO round did not run in this release either. The leakage stage made
7,718 SLVT cells LVT (``leakage recovery: 7718 cells to LVT, setup 22.90
ps, hold 11.93 ps``).

The clock power step's lines::

    clock power: largest clock pin move 11.3 {u_issue.dispatch_pointer[4]$_SDFF_PP0_/CLK}, skew 100.3 ps slow (was 95.9), 51.7 ps fast (was 55.4), 0 buffers put back
    clock power: 7 chains of 17 cells, 0 cells taken out, 55 other buffers made smaller; 75 buffers above the gates: BUFx4f 14 BUFx6f 21 BUFx2 2 BUFx12f 19 BUFx3 19

On this placement one load lay more than 40 um from its centred leaf
buffer (six on release 1.2), the step started from 95.9 ps of SS skew
(103.3 ps on release 1.2) and left 19 BUFx12f above the gates, and the
tree above the gates draws 0.510 mW. That fits the reading of release 1.2's
logs in runs/after_release_1_2.rst, but it is one placement against
another, not a controlled trial of its cause.

The clock report's lines at SS and TT::

    CLOCK func slow registers 6260 insertion_ps min 246.3 mean 269.4 max 318.2 skew_ps 72.0 early_mean_ps 226.9
    CLOCK func typical clock_pin_slew_max_ps 35.9 at u_dp_b/s7_valid$_SDFF_PP0_/CLK

The netlist upset runs::

    PASS netlist +seed=1: 89 upsets placed, 53 retried, 0 hard errors, 36 masked, 0 not placed, 53 retries, 0 silent commits, 1680 completions checked
    PASS netlist +match=valid|busy|iteration +seed=5: 127 upsets placed, 118 retried, 0 hard errors, 9 masked, 0 not placed, 118 retries, 0 silent commits, 1680 completions checked

Self-tests
----------

Each own check was run on a damaged input that it must fail on. The RTL
and synthesized-netlist self-tests (``make checks-selftest``: four-state,
upset, copies, gating, Vt share, serialization watch) ran in CI on commit
fc5ed9b and passed. On the release database, from the clone of a0cb200:

- ``make clock-report-selftest``: ``CHECK FAIL slow func: clock slew 71.4 ps
  at clkbuf_0_clk/A over the limit of 5 ps``.
- ``make timing-record-selftest``: ``TIMING FAIL func slow: setup group
  'register to load-data output': no path found``.
- ``make views-check-selftest``: all eight damaged views failed their check
  (lef-pin, gds-pin, spef-cut, netlist-cut, sdc-period, liberty-arc,
  liberty-scan-arc, liberty-scan-cut).
- ``make scan-shift-selftest``: ``SCAN FAIL chain 5 after edge 392`` on the
  broken chain, for the trace and the shift.
- ``make power-ratios-selftest``: with the datapath gates held open,
  ``power ratios: FAIL idle/workload 36.5% (at most 15%)``.
- ``make power-groups-selftest`` and ``make power-clock-selftest``: the
  unbalanced groups and the cut clock tree each fail.
- ``make upset-netlist-selftest``: with the compare blinded, ``UPSET FAIL
  ... committed without a retry``.
- ``make check-floorplan-selftest``: ``CHECK FAIL settings:
  MAX_ROUTING_LAYER is M8, not M7`` and ``CHECK FAIL pins: iss_data[5] is
  on the north edge, not west``. Make first placed the front flow again in
  the clone's build folder, since that flow is dated by file times and the
  clone was newer; the back-end database was not touched.
- ``make leakage-selftest``: with no cell sent back, ``leakage recovery:
  9043 cells to LVT, setup -74.97 ps``, then ``leakage recovery: FAIL the
  swaps cost slack``.

Not run
-------

- The metal-only rehearsal (``make eco-rehearsal``, ``signoff/dfu_eco.toml``)
  has not run on this database. Its record and its sign-off are those of
  release 1.2's database (commit 2b66883, runs/eco_rehearsal.rst), and the
  dfu_eco rows of runs/signoff.csv are that run's.
