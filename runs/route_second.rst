Second routed database: sign-off passes
=======================================

The back end of commit fb15b85 (a buffer of its own at each ``scan_out``
port, and repair 20% inside the slew and capacitance limits) was run from
the placement on the grid with 0.288 um M7 straps, through the tree, global
route, detailed route, fill and the GDS stream. Detailed routing ended with
no violation. The RTL is that of commit 0b79f65, and no file that the flow
reads changed between fb15b85 and the commit that records this run.

The whole sign-off run (both modes, every corner) first failed only on the
pending rows that no longer matched a miss, which were removed::

    FAIL  electrical   13 of 18 items passed
            fail pending/slew/func/SS: nothing fails under the pending row ...
            fail pending/port_buffers: nothing fails under the pending row ...

It was then run once with ``--record`` to write runs/signoff.csv, and again
without it::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       24 of 24 items passed
    SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Results
-------

==============================  ===================  ===================
Figure                          first database       this database
==============================  ===================  ===================
setup slack, func, SS           +7.6 ps              +15.0 ps
hold slack, func, FF            +5.7 ps              +7.2 ps
setup slack, shift, SS          +890 ps              +900 ps
slew pins over the limit        17 (SS), 5 (TT)      0
unbuffered scan_out ports       16                   0
clock latency, skew             242 ps, 64 ps        248 ps, 77 ps
port register skew              40.5 ps              35.1 ps
clock-pin slew                  47.7 ps              47.0 ps (limit 60)
placed cells, cell area         58,016, 7,605 um2    57,772, 7,585 um2
utilization                     57.0%                56.8%
wire length                     324,590 um           322,687 um
DRC                             0 judged markers     0 judged markers
static IR drop                  1.90%                2.01% (14.1 mV)
power (workload, TT)            22.7 mW              22.8 mW
==============================  ===================  ===================

No signal wire lies on M8 or M9. Coverage stays at 100% of lines and 98.7%
of branches, and mutants at 96.7% (all) and 95.0% (control).

Own checks on this database
---------------------------

``make power-ratios`` on the final netlist gave idle 8.6% and quarter load
41.1% of full load (5.314 of 12.941 mW), so the quarter-load miss stands.
The other own checks (scan shift, four-state reset, copies, gating, Vt mix,
clock report, floorplan) were not rerun on this database when this was
written; the whole ``make signoff`` from a clean checkout runs them.
