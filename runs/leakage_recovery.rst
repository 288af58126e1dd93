Quarter-load power ratio and leakage recovery
=============================================

On the second routed database (runs/route_second.rst) ``make power-ratios``
gave idle 8.6% and quarter load 41.1% of full load, against 15% and 40%::

    power ratios: PASS idle/workload 8.6% (at most 15%)
    power ratios: FAIL quarter/workload 41.1% (at most 40%)

Cause
-----

The counted standard-cell power of each run by cell group with an
exploratory OpenROAD script on the same database, SPEF and traces. That
script is not kept in the repository, so the figures below are not rebuilt
by make.

===========================================  ========  =========  ==========
Group (typical corner, mW)                   idle      quarter    workload
===========================================  ========  =========  ==========
counted, all                                 1.117     5.314      12.941
clock buffers above the 80 gates (89 cells)  0.711     0.711      not read
clock buffers below the load-data gates      0.148     0.154      0.132
SLVT leakage                                 0.125     0.108      not read
multiplier step logic, both copies           0.071     0.510      0.071
===========================================  ========  =========  ==========

Three things push the quarter-load figure up:

- The clock tree above the gates runs every cycle. 40 of its 89 BUFx12f
  buffers are delay buffers that the tree builder adds to balance the free
  registers and the short gated branches against the long ones.
- The buffers below the load-data stage's own gates were counted, though
  the stage's flops, logic and gates were left out. They are the stage's
  cells.
- The quarter-load run mixes one multiply in six, and the full-load window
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
