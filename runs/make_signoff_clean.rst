Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 2cf2baf, with an empty build
folder and 8 threads for each flow stage. It went through synthesis, the
floorplan and grid, scan, placement, the tree, routing, fill, the GDS and the
hand-off views, then the sign-off command and the own checks. It took 108
minutes::

    SIGNOFF PASS dfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS copies
    PASS gating
    PASS vt
    PASS fourstate-netlist
    PASS scan-shift
    FAIL power-ratios
    PASS clock-report
    PASS check-floorplan
    failed: power-ratios

Every sign-off figure equalled that of the second routed database
(runs/route_second.rst), down to the last digit of setup slack (15.029 ps)
and power (22.786 mW), so the flow repeats exactly at this thread count.

The power ratio failed at 41.1% for the quarter load, as on that database.
Commit 40439ba added the leakage recovery stage after the GDS, and the
power check was corrected (runs/leakage_recovery.rst). ``make signoff`` at
that commit ran in the working build, where synthesis to the GDS matched
the clean run and was not redone. It ran the new stage, the views and the
own checks, which all passed. Its own sign-off run stopped on the missing
synthesized netlist in the variant's folder. After that fix, a separate
``signoff run`` on the same database passed whole. A clean-checkout run of
40439ba was not made.
