First routed database and sign-off run
======================================

The tree of run 4 (runs/cts_hold.rst) and the global route with the
adjusted layers (runs/grt_layers.rst) went through detailed routing, fill,
the final report and the GDS stream, on the placement of commit a5ffdd7
(placed database c3ea6522). Detailed routing took 74 minutes on 8 threads,
on a machine shared with other jobs::

    [INFO DRT-0199]   Number of violations = 1929.
    [INFO DRT-0199]   Number of violations = 1550.
    [INFO DRT-0199]   Number of violations = 42.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The kit has no antenna rules and no diode cell, so antenna repair had
nothing to do. No signal wire lies on M8 or M9.

The database was saved in its own results folder and judged whole with
``signoff run signoff/dfu.toml -D results=...`` (both modes, every
corner). It failed two checks and passed the other 27::

    FAIL  electrical   8 of 13 items passed
            fail slew/func/SS: 17 pins over; worst _20188_/A 0.3595 ns (at most 0.32)
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    ERROR record       runs/signoff.csv has no row for dfu
    SIGNOFF FAIL dfu (not signed off): 27 passed; failed: electrical, record

Results
-------

==============================  =====================  =======================
Figure                          flow (global route)    sign-off (extracted)
==============================  =====================  =======================
setup slack, func, SS           +0.5 ps                +7.6 ps
hold slack, func, FF            +15 ps (margin)        +5.7 ps
setup slack, shift, SS          not timed              +890 ps
clock insertion, SS             295 ps (placement)     242 ps
clock skew                      89 ps at SS            64 ps
clock-pin slew, TT              52.6 ps                47.7 ps (limit 60)
port register skew              +27 ps at SS           40.5 ps
router violations               0                      0
DRC markers                     not run                0 (26,318 in stock rules)
wire length                     423,790 um (global)    324,590 um
placed cells, cell area         57,849                 58,016, 7,605 um2
utilization                     not read               57.0%
power (workload, TT)            not run                22.7 mW (12.0 mW macros)
static IR drop                  not run                1.90% (13.3 mV)
==============================  =====================  =======================

Equivalence with the synthesized netlist took 150 s, and the RTL check
1,265 s, with 438 of 19,755 points (macro write data) resting on random
cycles.

Cause and fix of the misses
---------------------------

- Slew: the global-route stage repaired slew on its own estimates, and
  extraction put 17 inputs on one high-fanout net (_06949_) at up to
  360 ps. Repair now works 20% inside the slew and capacitance limits
  (SLEW_MARGIN, CAP_MARGIN).
- Port buffers: each chain ends on a flop whose QN also drives logic, and
  stitching tied that net straight to scan_out. A BUFx4f beside each port
  now drives it alone, added before the tree.
- Record: the figures are to be recorded from the first database that
  passes.

Both fixes ran through the tree and global route on the placement with the
corrected M7 straps (no overflow, +1.3 ps of setup at global route); that
database was still being routed when this was written, so the fixes are
not yet judged by sign-off.

A scripted ECO on a copy of this database (scan output buffers by odb,
repair_design 20% inside the limits, incremental global and detailed route)
was tried and stopped in detailed routing with ``DRT-1231`` (a pin without an
access point), the trap that the kit's notes describe for ECO routing. It was
not kept: the same two fixes now stand in the flow before the clock tree,
which removes the need for the ECO once the back end is rerun.

The project's own checks on this database: scan shift passes on all 16
chains (390 to 391 flops each); gating 99.15% of flops behind a gate; SLVT
16.25% of 58,016 cells; both copies hold 1,594 registers; power ratios give
idle 8.2% and quarter load 40.7% of full load, a miss listed in
signoff/pending.
