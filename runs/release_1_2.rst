Release 1.2 work: spare cells, ECO round and metal-only rehearsal
==================================================================

Release 1.1 (commit a04ad2a) has no spare cells, and its repair stage after
routing can only swap threshold-voltage twins. This job adds spare cells
(runs/spare_cells.rst), an ECO round that routes only what it changes
(runs/eco_round.rst) and a metal-only rehearsal. Release 1.2 is not made
yet: no run of a commit with the spare cells in their final form has
reached sign-off. This record gives the runs that were made and what each
one showed. The testbench, its cases and the RTL are those of release 1.1.

Runs
----

Every run used 8 threads a stage, on a fresh clone with an empty build
folder, on this machine (15 cores, 47 GB).

- A build of release 1.1's flow (commit 25956fa, ``make gds``, started
  18:38) gave the routed database that the ECO round and the rehearsal were
  developed on. Its repair stage printed release 1.1's lines to the last
  digit (setup +14.16 ps at SS, hold at FF 11.64 to 12.23 ps, two
  registers to RVT). Its detailed route took 4,970 s.
- Commit 984b31e (``make signoff``, the first with spares) placed 53 groups
  at a reach of 13 um and stopped in the clock power step on the spare
  flops' clock pins (runs/spare_cells.rst).
- Commit d2a12e9 placed 46 groups and passed the clock tree, the clock
  power step and global routing. Its detailed route was killed by the
  kernel for memory in the second pass, 44 minutes in, while an ECO round
  trial beside it held 20 GB::

      Command terminated by signal 9
      Elapsed time: 43:44.51[h:]min:sec. ... Peak memory: 21649760KB.

- Commit bfddf24 (``make signoff`` from 20:59) placed the same 46 groups,
  built the tree (9 chains of 21 cells sized, 57 other buffers made
  smaller, one branch balance buffer, register clock spread 73.1 ps at SS)
  and routed in 5,274 s (0 violations). After it started, a run of the
  rehearsal's scripts found that each group's tie cell and tie net had the
  same name, which a Verilog netlist cannot hold (Yosys:
  ``Cannot add cell '\spare_fixture_00_tie' because a signal with the same
  name was already created``). Commit d6f168b names the net ``_low``. The
  run of bfddf24 went on, so that its database gives the figures below,
  and every check that reads its netlist failed on the clash.

The repair stage of bfddf24 needed twins only::

    post-route repair: before, setup slow 33.30 ps, setup fast 224.01 ps, hold slow 28.75 ps, hold fast 2.75 ps
    post-route repair: hold, resized 9 SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    post-route repair: hold, 0 endpoints left under 12 ps
    post-route repair: after, setup slow 33.30 ps, setup fast 224.01 ps, hold slow 30.63 ps, hold fast 12.24 ps
    post-route repair: 9 cells swapped in the routed database

Sign-off of that database (``signoff run signoff/dfu.toml`` inside
``make signoff``) gave SIGNOFF FAIL, 18 checks passed. Slack, DRC, LVS,
routing, placement, size and the die-area goal passed: setup +33.7 ps at SS,
hold +12.24 ps at FF, shift setup +894.4 ps, 56,592 placed cells, cell area
7,442.5 um2 (55.9% of the core), 339.3 mm of wire. The failures:

- ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``
  and ``ir``: Yosys stopped on the netlist,
  ``ERROR: Cannot add cell `\spare_checker_01_tie' because a signal with
  the same name was already created``. ``record`` then missed the power
  figure.
- ``parasitics``: 46 of 56,152 loaded nets read as having no or partial
  parasitics, the 46 tie nets of the spare groups. Each of them has its
  wires in the database, so the clash of names is the likely cause; this
  was not checked on a database with the renamed nets.
- ``electrical``: 60 pins over the slew limit at SS (97 at FF), all on one
  net in copy A, ``u_dp_a/net3444``, a BUFx10 with 123 loads, worst
  366 ps against 320 ps. The net had that driver and load count on the
  detailed router's database already, so neither the repair stage nor the
  leakage stage made it. Release 1.1 had no slew miss, and repair on
  global-route estimates, 20% inside the limit, did not see this one; why
  the placement with spares gave it was not traced. A slew repair after
  routing through the ECO round (``repair_design`` in place of hold
  repair) is the next step, not tried.
- ``clocks``: the clock slew at TT reached 61.093 ps at three pins, the
  worst ``u_dp_b/r_valid$_SDFF_PP0_/CLK``, against 60 ps (release 1.1:
  54.3 ps). Not yet looked into.

The own checks of ``make signoff`` on the same database:

- Passed: copies, gating (99.13% without the load-data stage; the spare
  flops left out), Vt share (SLVT 2.88% of 56,592 cells), the clock report
  (its TT line shows the same 61.1 ps at ``u_dp_b/r_valid``), and the
  floorplan check.
- Failed on the names: the views' read-back and the timing record (the
  SPEF's tie nets matched cell names: ``pin spare_issue_02_tie:120 not
  found``, ``1246 loaded drivers have no parasitics``), and the four-state,
  scan shift, power and netlist upset simulations, whose simulators refused
  the netlist (``'spare_datapath_a_04_tie' has already been declared in
  this scope``).
- Failed on its figure: ``make spares``. On the placed database the
  farthest cell lay 14.39 um from a full group; on the final database
  seven cells at the north edge, placed by the later stages, lie up to
  15.48 um away (at 121.3, 105.7 um), against the rule of 15 um. The
  farthest cell from a spare flop lies 22.72 um away (rule 30 um). The
  reach must leave room for the cells that the tree and the repairs add,
  or the edges need groups of their own; neither is done yet.

Stage times of that run (wall clock, 8 threads, with other jobs on the
machine): synthesis to placement 16 minutes, the tree stage and global
routing 11 minutes, detailed routing 88 minutes, and the whole ``make
signoff`` from 20:59 to 23:38, 2 hours 39 minutes.

Items from the review of release 1.1
------------------------------------

- The chain put-back of the clock power step is one procedure
  (``dfu_put_back_chain``). On the same tree database the old and new
  files gave byte-identical databases and the same ``clock power:`` lines,
  also with a pin tolerance of 2 ps, which makes the put-back loop run.
- The scan stitch passes each unit as a dictionary with named fields. The
  old and new scripts gave identical chain reports and identical SI
  connections of every flop on the placed, tree and pre-repair databases,
  in both orders.
- The views are written in a session for each corner and mode
  (``flow/backend/write_views.tcl``), as before.
- Not done: a clean-checkout ``make signoff`` of a release 1.2 commit, the
  selftests of the views, clock report and leakage stage on a 1.2
  database, and the rehearsal on a 1.2 database.
