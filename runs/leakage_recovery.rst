Quarter-load power ratio and leakage recovery
=============================================

On the second routed database (runs/route_second.rst) ``make power-ratios``
gave idle 8.6% and quarter load 41.1% of full load, against 15% and 40%::

    power ratios: PASS idle/workload 8.6% (at most 15%)
    power ratios: FAIL quarter/workload 41.1% (at most 40%)

Cause
-----

The table below splits the counted standard-cell power of each run by
group. It was first made with an exploratory script; it is now rebuilt with
the project's own check, ``make power-ratios`` on the second routed
database (the flow's base variant, from the same commit's flow rebuilt in
the working build on 2026-12-25, ODB, SPEF and netlist of ``6_final``). That
check already leaves out the load-data stage's clock buffers (the first fix
below), so its quarter-load ratio is the corrected 40.3%::

    power ratios: PASS idle/workload 7.6% (at most 15%)
    power ratios: FAIL quarter/workload 40.3% (at most 40%)

===========================================  ========  =========  ==========
Group (typical corner, mW)                   idle      quarter    workload
===========================================  ========  =========  ==========
clock tree above the gates                   0.711     0.711      0.711
clock gates and their branches               0.021     0.995      3.146
flops                                        0.053     1.424      4.277
logic                                        0.025     1.892      4.529
leakage of the counted cells                 0.160     0.139      0.146
counted total                                0.970     5.161      12.810
load-data stage, excluded                    0.243     0.252      0.217
its clock buffers, excluded                  0.148     0.153      0.131
its port buffers, excluded                   0.409     0.424      0.364
===========================================  ========  =========  ==========

The windows and mixes are those of the final runs: idle 2,000 cycles with
no packet; quarter load 3,252 cycles with 284 ADD, 272 SUB, 122 MUL and
135 CMP; full load 1,501 cycles with 485 ADD, 516 SUB and 500 CMP.

Four things push the quarter-load figure up:

- The clock tree above the gates runs every cycle (0.711 mW in every run).
  40 of its 89 BUFx12f buffers are delay buffers that the tree builder
  adds to balance the free registers and the short gated branches against the long ones.
- The buffers below the load-data stage's own gates were first counted,
  though the stage's flops, logic and gates were left out. They are the
  stage's cells.
- Leakage, mostly of SLVT logic cells, is 0.14 to 0.16 mW in every run.
- The quarter-load run mixes one multiply in seven, and the full-load window
  holds add, subtract and compare only. Each multiply keeps the multiplier
  busy for 8 cycles.

Fixes
-----

- The power check now leaves out the clock buffers below the load-data
  stage's gates with the stage (65 buffers). On the second routed database
  idle fell to 7.6% and quarter load to 40.3%.
- A leakage recovery stage (``make leakage``) swaps SLVT logic cells with
  setup slack to spare to their LVT twins on the routed database, in rounds
  at 300, 150, 80 and 40 ps. The twins share footprint and pins, so no wire
  moves, and only the final report and the GDS are redone. Its log::

      leakage recovery: 9217 SLVT logic cells
      leakage recovery: over 300 ps, 2912 to LVT, 0 back, setup -1.94 ps, hold 7.24 ps
      leakage recovery: over 150 ps, 4881 to LVT, 0 back, setup -1.94 ps, hold 7.24 ps
      leakage recovery: over 80 ps, 1179 to LVT, 599 back, setup -1.94 ps, hold 7.24 ps
      leakage recovery: over 40 ps, 770 to LVT, 596 back, setup -1.94 ps, hold 7.24 ps
      leakage recovery: 8547 cells to LVT, setup -1.94 ps, hold 7.24 ps

  The flow's own timing (flow SPEF, no OCV derate) reads -1.94 ps before
  and after, where sign-off reads +15.0 ps on the unswapped database.

The test inputs, the windows and the limits are unchanged.

Results
-------

The database after the stage, judged whole by the sign-off command in both
modes at every corner, and by the own checks of ``make signoff``:

==============================  ========================  ====================
Figure                          second routed database    after the stage
==============================  ========================  ====================
setup slack, func, SS           +15.0 ps                  +11.7 ps
hold slack, func, FF            +7.2 ps                   +7.2 ps
leakage (sign-off, TT)          0.145 mW                  0.053 mW
power (workload, TT)            22.79 mW                  22.58 mW
SLVT share of cells             16.30%                    1.51%
static IR drop                  2.01%                     2.01%
idle / full load                8.6% (7.6% corrected)     6.9%
quarter / full load             41.1% (40.3% corrected)   39.7%
sign-off                        SIGNOFF PASS              SIGNOFF PASS
==============================  ========================  ====================

"Corrected" is the same database measured with the stage's clock buffers
left out. The own checks on the result::

    power ratios: PASS idle/workload 6.9% (at most 15%)
    power ratios: PASS quarter/workload 39.7% (at most 40%)
    vt: PASS SLVT in 1.51% of 57772 cells
    scan chains: PASS, 16 chains hold all 6245 flops, longest 391 (limit 400)

The first sign-off run on the result stopped in size, equiv and gatesim,
because the configuration took the synthesized netlist from the results
folder of the variant, which has none. It now reads it from the base
folder, since the stage changes cell flavours only.

The quarter-load ratio passes by 0.3 points, so a change that adds fixed
power can break it again.

Not done
--------

- The 40 delay buffers of the tree are full BUFx12f cells. Smaller cells of
  the same delay would cut the fixed clock power further; the tree builder
  offers no separate cell for them, and a post-tree swap was not tried.
- The multiplier's step logic was not changed, since the RTL is frozen.

Guard seen to trip
------------------

``make leakage-selftest`` runs the stage on the routed base database with
``DFU_ECO_RESTORE_MARGIN=-1000``, so that no swapped cell is sent back. The
flow's setup slack falls from -1.94 to -67.97 ps, the stage prints
``leakage recovery: FAIL the swaps cost slack``, exits non-zero and writes no
database. With the default margin of 10 ps the stage's log and database are
byte-identical to the run above. Neither a lower threshold nor a damaged SDC
or SPEF trips the guard, since the send-back step restores every cell on a
path that ends below the starting slack. The hold side of the guard has not
been seen to trip.

The stage times with the flow's SDC, which leaves ``scan_en`` free, so its
starting worst slack (-1.94 ps) is a scan path at the functional period.
Functional paths may therefore fall to that figure plus the margin: register
to register went from 87.7 to 11.7 ps and the check path from 253.2 to
144.7 ps (``make timing-record`` on both databases), while sign-off's worst
went from 15.0 to 11.7 ps.
