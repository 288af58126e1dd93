Release 1.0: whole sign-off from a clean checkout of commit 0ecd84a
===================================================================

``make signoff`` ran on a fresh clone of commit 0ecd84a, with an empty
build folder and 8 threads for each flow stage, from 00:53 on 2026-12-25 to
03:39 (166 minutes). It went through synthesis, the floorplan and grid, scan, placement, the
tree (with the leaf buffers moved, 11 of them), routing, fill, the GDS, the
leakage recovery stage, the hand-off views, the sign-off command, the views
read back against it, the timing record and the own checks. Until 01:16 a
second clean run shared the machine (runs/clock_power.rst); this run's
detailed route started after that one's had ended. The run's own summary::

    SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS views-check
    PASS timing-record
    PASS copies
    PASS gating
    PASS vt
    PASS fourstate-netlist
    PASS scan-shift
    PASS power-ratios
    PASS upset-netlist
    PASS clock-report
    PASS check-floorplan

Two more sign-off runs read the same database from the same checkout:
``signoff run signoff/dfu.toml --record``, which wrote runs/signoff.csv
(SIGNOFF PASS, 28 checks; ``record`` is not applicable in a recording run),
and then ``signoff run signoff/dfu.toml --release``, which compares the
figures with that record and allows nothing open::

    SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run read runs/signoff.csv as the recording run left it in the
clone, before it was committed.

Figures
-------

=================================  =======================  ======================
Figure                             S3 fix, first clean run  release 1.0
                                   (5fd84e1)                (0ecd84a)
=================================  =======================  ======================
setup slack, func, SS              +19.230 ps               +13.220 ps
hold slack, func and shift, FF     +0.556 ps                +11.267 ps
setup slack, shift, SS             +901.872 ps              +901.466 ps
worst register clock slew, TT      66.0 ps (over 60)        43.4 ps
power (sign-off workload, TT)      22.526 mW                22.539 mW
cell area                          7,589.9 um2              7,588.8 um2
placed standard cells              57,963                   57,956
wire length                        326,149 um               326,216 um
static IR drop                     2.01%                    2.01% (14.1 mV)
SLVT share                         1.06%                    1.14%
power ratios, idle / quarter       6.8% / 39.5%             6.8% / 39.6%
netlist upset runs                 5 of 5                   5 of 5, none silent
=================================  =======================  ======================

The worst setup path at SS is ``cpl_ready`` into the completion registers
(13.2 ps); register to register has 25.9 ps. The worst hold at FF is into
the macros (11.3 ps), then register to register (12.2 ps). The scan path
that left 0.6 ps of hold in the first clean run is no longer the worst; why
it gained was not traced.

Timing record
-------------

``make timing-record`` during the run, slack in ps by group (the tool's
lines)::

    TIMING func slow setup issue input to register              414.9 ps
    TIMING func slow setup load-data input to register          306.3 ps
    TIMING func slow setup completion ready to register          13.2 ps
    TIMING func slow setup register to issue ready              543.4 ps
    TIMING func slow setup register to completion output        258.3 ps
    TIMING func slow setup register to load-data output         379.5 ps
    TIMING func slow setup register to RAS output               269.9 ps
    TIMING func slow setup register to register                  25.9 ps
    TIMING func slow setup through the checker                  159.5 ps
    TIMING func slow setup copy results into the checker         74.0 ps
    TIMING func slow setup into the macros                       48.7 ps
    TIMING func slow setup out of the macros                    240.1 ps
    TIMING func fast hold issue input to register               33.1 ps
    TIMING func fast hold load-data input to register           16.6 ps
    TIMING func fast hold completion ready to register          31.8 ps
    TIMING func fast hold register to issue ready               68.2 ps
    TIMING func fast hold register to completion output         71.9 ps
    TIMING func fast hold register to load-data output          64.0 ps
    TIMING func fast hold register to RAS output                73.9 ps
    TIMING func fast hold register to register                  12.2 ps
    TIMING func fast hold through the checker                   13.0 ps
    TIMING func fast hold copy results into the checker         15.4 ps
    TIMING func fast hold into the macros                       11.3 ps
    TIMING func fast hold out of the macros                    153.7 ps
    TIMING shift slow setup reset input                          901.5 ps
    TIMING shift fast hold scan input to register                16.4 ps
    TIMING shift fast hold register to scan output               39.2 ps
    TIMING shift fast hold register to register                  12.2 ps

runs/timing_final.rst holds the same record for the database of the first
freeze.

Views
-----

``views-check`` against this run's slack, with each mode's SDC written at SS
and at FF::

    match setup func SS: 13.220 ps from the views, 13.220 ps at sign-off (+0.000)
    match setup func FF: 239.675 ps from the views, 239.675 ps at sign-off (+0.000)
    match hold func FF: 11.267 ps from the views, 11.267 ps at sign-off (+0.000)
    match setup shift SS: 901.466 ps from the views, 901.466 ps at sign-off (+0.000)
    TIMING PASS: 4 sessions, 10 figures compared within 3.0 ps, 0 failures

The reference latency is 224.9 ps at SS and 136.9 ps at FF.

Clock
-----

The run's own clock report still counted the tree builder's dummy loads as
registers. ``make clock-report`` with that fixed (commit fe4db72) on the
same database::

    CLOCK func slow registers 6245 insertion_ps min 221.8 mean 265.3 max 312.7 skew_ps 90.9 early_mean_ps 223.5
    CLOCK func slow clock_pin_slew_max_ps 52.0 at u_completion.buffer_write$_SDFF_PP0_/CLK
    CLOCK func fast registers 6245 insertion_ps min 135.3 mean 159.5 max 187.5 skew_ps 52.2 early_mean_ps 136.3
    CLOCK func typical clock_pin_slew_max_ps 43.4 at u_completion.buffer_write$_SDFF_PP0_/CLK

Skew at SS is 90.9 ps, against 87.0 ps on the database of the first freeze
and 76.9 ps on the first clean run of the S3 fix. Skew was not reduced, and
how much of the change the leaf moves caused was not separated.

Not run
-------

- The clock power step is not in this flow (runs/clock_power.rst).
- ``views-check-selftest`` and the other selftests were not run on this
  database; the views' damaged cases ran on the first clean run's database
  with the per-corner SDCs.
