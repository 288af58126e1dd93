Whole sign-off of the RTL with the S3 fix, from a clean checkout
================================================================

``make signoff`` ran on a fresh clone of commit 5fd84e1 (the RTL change of
design review DR-15, the issue unit waiting for the S3 handshake of both
copies), with an empty build folder and 8 threads for each flow stage, from
22:08 on 2026-12-24 to 00:51. From 23:08 a second clean run (the clock power
step, runs/clock_power.rst) shared the machine, and its detailed route was
held until this one's had ended. The run's own summary::

    SIGNOFF FAIL dfu (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL views-check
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
    failed: signoff views-check

Figures
-------

=================================  ============================  =====================
Figure                             first freeze (40439ba)        this run (5fd84e1)
=================================  ============================  =====================
setup slack, func, SS              +11.686 ps                    +19.230 ps
hold slack, func and shift, FF     +7.241 ps                     +0.556 ps
power (sign-off workload, TT)      22.575 mW                     22.526 mW
cell area                          7,584.5 um2                   7,589.9 um2
placed cells                       57,772                        57,963
utilization in the fixed core      52.01%                        51.92%
SLVT share                         1.51%                         1.06%
power ratios, idle / quarter       6.9% / 39.7%                  6.8% / 39.5%
netlist upset runs                 4 of 5 (1 silent commit)      5 of 5, none silent
=================================  ============================  =====================

The upset run aimed at the valid, busy and iteration flops, which found the
silent drop, now gives::

    PASS netlist +match=valid|busy|iteration +seed=5: 127 upsets placed, 118 retried, 0 hard errors, 9 masked, 0 not placed, 118 retries, 0 silent commits, 1680 completions checked

Misses
------

Clock slew at TT. Sign-off's clocks check::

    fail slew/func/TT: 65.966 ps (at most 60), u_dp_b/s4_valid$_SDFF_PP0_/CLK; 3 of 6245 pins over

The three pins are copy B's ``r_valid``, ``s4_valid`` and ``s5_valid``. They
sit on the leaf net of the free registers' tree that the tree builder made
for 14 registers spread from x = 36 to 91 um and y = 32 to 67 um, with its
buffer ``clkbuf_2_2_0_clk_regs`` at one end (x = 91 um), 60 um from the
three. The net's wire capacitance is 18.9 fF; the buffer's output slew is
24.5 ps and the far registers see 66 ps. The flow's placement estimate gave
58.0 ps at TT for that net, and 59.2 ps for another leaf 53 um wide. The fix
(commit 0ecd84a) moves every leaf buffer whose farthest load lies more than
40 um away to the centre of its loads' bounding box before timing repair. On
this run's placement it moved 11 buffers and the worst estimated TT clock
slew at a register fell from 59.2 to 50.1 ps.

Views at FF. ``views-check`` compared the views' slack with this run's::

    FAIL setup func FF: 239.028 ps from the views, 233.438 ps at sign-off (+5.590)
    FAIL setup shift FF: 1053.927 ps from the views, 1048.337 ps at sign-off (+5.590)

Each mode's SDC was written at SS, so its port delays counted from the
register whose clock arrival lay nearest the mean at SS
(``u_checker.inject_bit0[0]``). Sign-off chooses that register at each
corner, and at FF it chose ``u_dp_b/p1_tiny_full``. Commit 0ecd84a writes
each mode's SDC at SS and at FF. On this run's database the views then
equalled sign-off's slack at every corner and mode (within 0.001 ps), and
the eight damaged-view cases of ``views-check-selftest`` still failed.

Clock report. The own report gave a skew of 201.7 ps at SS, from a minimum
insertion of 97.8 ps. That sink was a dummy load of the tree builder
(``clkload0``, a CKINVDCx8 near the root), which the report took for a
register since it matched only ``INV*``. With dummy loads ending a branch
(commit fe4db72) the report on this database reads 6,245 registers,
insertion 222.6 / 266.2 / 299.5 ps (min, mean, max) and skew 76.9 ps at SS,
and 133.9 / 161.0 / 183.4 ps and 49.5 ps at FF. Its figures for the first
freeze's database counted 31 such loads too, but none of them set the
minimum there (87.0 ps of skew at SS).

Hold margin. The worst hold path at FF is a scan path from a load-data
register's QN to an FPR checkpoint register's SI, with no cell between::

    Startpoint: u_load_stage.g_slice[8].slice_data[6]$_DFF_P_
    Endpoint: u_fpr.g_register[8].checkpoint_value[62]$_DFF_P_
    ...
                                        0.0006   slack (MET)

The capture register's gated branch arrives 31 ps after the launching one.
The flow repairs hold with 15 ps of margin on estimated wires; detailed
routing took all but 0.6 ps of it. It is met, but leaves no room for the
4 to 6 ps that flat timing at a top can lose.
