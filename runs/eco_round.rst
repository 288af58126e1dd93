ECO round: hold buffers routed on the routed database
=====================================================

The repair stage after routing mends hold with threshold-voltage twins
only, which keep every wire. A path that needs more delay than a slower
twin gives cannot be mended there. The scan hop of the release 1.1 record
is such a path: its hold buffers are RVT already and its only move is a
slower launching register. New cells need wires, and release 1.1 dropped
the one try at routing them in a session of its own, because the router
read the whole design as new (598,523 violations at 30% of its first pass,
19.3 GB). This job adds a stage that edits or repairs a routed database and
routes only what changed, in one session, and lets the repair stage call it
where the twins fall short.

The round
---------

``flow/backend/eco_round.tcl`` runs through ORFS ``run`` like the other
back-end scripts. It reads a routed database and the SPEF that belongs to
it, and either sources a Tcl file of plain OpenROAD and odb commands
(``DFU_ECO_EDITS``) or repairs hold with buffers to a margin
(``DFU_ECO_HOLD_MARGIN``, with setup kept at ``DFU_ECO_SETUP_MARGIN``). In
one session it:

- reads the SPEF for each corner, the flow's SDC with the tree built, and
  the SPEF again, since the SDC takes its reference register from the clock
  arrivals. Nets that the round adds or changes are estimated from
  placement, and every other net keeps its extracted parasitics.
- removes the fill and opens an incremental global route.
- applies the edits, or runs ``repair_timing -hold`` with the HB delay
  cells freed as in the tree stage.
- legalizes with every cell that was neither added nor resized locked, and
  places the locked cells again afterwards.
- destroys the wires of each net whose pins changed or whose cells moved,
  then closes the incremental global route.
- runs the detailed router with the flow's own settings (the arguments of
  ORFS ``detail_route.tcl`` from the same variables, and its antenna loop).
  If the router stops with DRT-1231 on a net that the round did not touch,
  that net's wires go too and the router runs again, up to four runs.
- puts the fill back and connects the supplies.

It writes the database only with no router violation and no open net, and
otherwise writes ``-failed.odb`` beside it and exits with an error. It never
extracts, because extraction drops the router's patch wires in memory. With
``DFU_ECO_EXTRACT`` set the same script only reads a database and writes its
SPEF, in a session that writes no database.

Nets that keep their wires are read by the router as routed, and its first
three passes route only the other nets. Its other passes repair markers
wherever they are, so wires of untouched neighbours can change there.

``make eco-round`` runs one round on any routed database (``ECO_ODB``,
``ECO_SPEF``, ``ECO_EDITS`` or ``ECO_HOLD_MARGIN``, ``ECO_OUT``, and
``NUM_CORES`` for the threads). It extracts the result in a session of its
own and times each mode with ``flow/backend/mode_slack.tcl`` before and
after, as the repair stage does.

In the repair stage
-------------------

The stage swaps twins and applies them as before, and times each mode on
the applied database. Where hold at FF is then under
``BE_REPAIR_HOLD_TARGET`` (10 ps) in either mode and setup kept its rule,
the applied database is kept as ``5_2_route_apply.odb``, and a round repairs
hold with buffers at ``BE_REPAIR_HOLD_MARGIN`` (12 ps) with setup kept at
``BE_REPAIR_SETUP_FLOOR`` (13.2 ps). Its result is written as
``5_2_route.odb``, extracted to ``eco_round.spef`` and timed again in each
mode. The stage then fails unless hold at FF is at least 10 ps and setup at
SS at least 13.2 ps in both modes. The round's script is part of the stage's
stamp.

Where the twins suffice the round does not run. On the database of the run
below the stage was run again from its own copy of the build
(``make route`` with the detailed router's database held old, 4 threads):
it printed the same lines as the flow and wrote ``5_2_route.odb`` and
``5_route.odb`` byte for byte equal to the flow's (``cmp``).

Run
---

The database is that of the current flow: ``make gds`` on a clone of commit
25956fa, started at 18:38 on 2026-12-25, whose detailed route ended clean
in 4,930 s on 8 threads. Its ``6_final.odb`` and ``6_final.spef`` were copied
to a folder of this job, and the round ran from a clone of the same commit
with this job's ``mk/backend.mk`` and ``flow/backend/eco_round.tcl``::

    make eco-round NUM_CORES=4 ECO_HOLD_MARGIN=15 ECO_ODB=.../6_final.odb ECO_SPEF=.../6_final.spef

The hold margin of 15 ps put 138 endpoints under it at FF on the extracted
parasitics (none under 12 ps, 1,478 under 18 ps): 112 scan inputs (SI),
23 data inputs (D) and 3 write-data pins of the register-file macros.

The round's own lines::

    eco round: 62512 fill cells removed
    eco round: hold fast 12.23 ps, setup slow 14.16 ps, 138 endpoints under 15 ps at fast before repair
    eco round: hold fast 15.00 ps, setup slow 14.16 ps after repair, estimated on the new nets
    eco round: 136 cells added, 0 resized, 0 moved, 0 removed
    eco round: added 136 HB4xp67_ASAP7_75t_R
    eco round: 272 nets changed, 0 wires destroyed, 274 nets to route

None of the 272 changed nets still had wires when the round came to
destroy them, since the buffer insertion had already taken them off. The
136 buffers were legalized with every other cell locked (largest move
1.7 um, no failure). Pin access took 4.9 minutes. The run was then ended
at 21:41, 60 minutes in, while the router was 80% through its second pass:
a guard of the release run beside it stopped the largest other job when
less than 5 GB of memory was left (``Terminated``, make ``Error 143``). It
wrote no database, and the extraction and the timing after the round did
not run. A second run on 8 threads, from the committed target, ended the
same way at 23:18 in its second pass; its first pass took 12.9 minutes to
the same 522 violations, at a peak of 22.0 GB.

The router's passes beside those of the flow's whole route of the same
database:

=====  ========================  ========================
Pass   round, 4 threads          whole route, 8 threads
=====  ========================  ========================
0      522 (28.3 min, 20.0 GB)   17,176 (17.7 min)
1      388 at 80% (23.5 min)     2,497 (22.1 min)
2      not reached               1,788
3                                41
4                                5
5                                1
6                                1
7                                0 (whole route 82 min,
                                 21.1 GB)
=====  ========================  ========================

The router did not read the design as new: its first pass ended with 522
violations against the whole route's 17,176, and 195 at 30% against the
598,523 of the try in release 1.1. Its time and memory did not shrink with
the work, though. The first pass took 110 minutes of CPU against the whole
route's 124, and both peaked at about 20 GB, so a pass costs nearly what a
pass of the whole route costs however few nets it routes. In the first
three passes the kept wires are fixed, so violations against them can only
be repaired from the fourth pass on. On 4 threads the round would have
needed more than the 82 minutes of the flow's whole route on 8.

A third run, from the committed target on 8 threads at 23:19, on the same
database and margin, went through with nothing else large beside it::

    make eco-round NUM_CORES=8 ECO_HOLD_MARGIN=15 ECO_ODB=.../6_final.odb ECO_SPEF=.../6_final.spef ECO_OUT=...

    eco round: 136 cells added, 0 resized, 0 moved, 0 removed
    eco round: 272 nets changed, 0 wires destroyed, 274 nets to route
    eco round: router run 1, violations after each pass: 522, 350, 349, 2, 0
    eco round: 62510 fill cells placed
    eco round: 0 route violations, peak memory 23.8 GB, 48.2 minutes

=====  ==========================  ========================
Pass   round, 8 threads            whole route, 8 threads
=====  ==========================  ========================
0      522 (12.9 min)              17,176 (17.7 min)
1      350 (13.8 min)              2,497 (22.1 min)
2      349 (6.5 min)               1,788
3      2                           41
4      0 (router 42.1 min,         5, 1, 1, 0 (82 min,
       23.8 GB peak)               21.1 GB)
=====  ==========================  ========================

The detailed route of the round took half the whole route's time, at the
same memory, and the round 48 minutes in all. Two fewer fill cells went
back than came out, where the buffers took their sites. The result was
extracted in a session of its own and each mode timed with its sign-off
SDC by ``flow/backend/mode_slack.tcl``::

    post-route repair: func before, setup slow 14.16 ps, setup fast 240.65 ps, hold slow 37.54 ps, hold fast 12.23 ps
    post-route repair: func after, setup slow 13.90 ps, setup fast 240.79 ps, hold slow 38.27 ps, hold fast 14.31 ps
    post-route repair: shift before, setup slow 870.75 ps, setup fast 1038.20 ps, hold slow 42.15 ps, hold fast 15.54 ps
    post-route repair: shift after, setup slow 869.86 ps, setup fast 1037.53 ps, hold slow 42.15 ps, hold fast 15.54 ps

Hold at FF rose from 12.23 to 14.31 ps in the functional mode (the resizer
aimed at 15 ps on estimated wires for the new nets), and setup at SS fell by
0.26 ps to 13.90 ps, above the 13.2 ps floor. The sign-off command was not
run on the result, so its DRC, LVS and antenna state after the round are
not known.

Not run or not checked
----------------------

- The round's result was not signed off (DRC, LVS, electrical).
- The round's path through the repair stage (twins short of the target,
  round, extraction, timing) has not run. The path where the twins suffice
  has, and gave the flow's databases byte for byte.
- The retry after DRT-1231 has not met that error. A second detailed route
  in one session, after more wires were destroyed, routed them on the
  flow's small ``gcd`` example. The same example ran a whole round with
  three buffers and a resized inverter (0 violations after four passes),
  and failed as it should with the router stopped after its first pass
  (4 violations, exit 1, ``-failed.odb`` written).
- The edits mode has run only on that example.
