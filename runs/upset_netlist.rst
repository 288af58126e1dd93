Upset test on the final netlist
===============================

``make upset-netlist`` forces single-flop faults inside datapath copy A and
copy B of a gate-level netlist under Icarus, on the cell models of the scan
check with 10 ps on every flop output. The flops of each copy are found by
instance name (1,594 in each). A fault inverts a flop's output just after one
of its own clock edges and holds it until the next. Each fault ends as
retried, hard error, masked or silent, and a completion that differs from the
case file fails the run. The fifth run aims at the 13 valid, busy and
iteration flops of each copy, which a uniform choice seldom hits.

Results on the final netlist
----------------------------

Final netlist of the leakage variant (commit 40439ba's database, rebuilt
byte-identical today):

=====================================  ============  =======  ====  ======  ======  =======
Run                                    placed A / B  retried  hard  masked  silent  verdict
=====================================  ============  =======  ====  ======  ======  =======
random_arith, seed 1                   45 / 44       53       0     36      0       pass
random_arith, seed 2                   44 / 43       49       0     38      0       pass
mul, seed 3                            67 / 68       73       0     62      0       pass
retry limit 0, 8 restarts, seed 4      6 / 6         0        8     4       0       pass
valid, busy and iteration, seed 5      24 / 23       41       0     5       1       fail
=====================================  ============  =======  ====  ======  ======  =======

The failing line::

    completion 628 is 0159eae4..., expected 000ae500..., committed without a retry,
      upset u_dp_a/s3_valid 1 to 0 at cycle 2702

With copy B's result register made to follow copy A's, the bench fails with
10 silent commits and no false retry (``make upset-netlist-selftest``).

Cause
-----

The issue unit takes S3 ready, the pending writes and the empty signal from
copy A alone. With copy A's ``s3_valid`` cleared while its multiply waits,
the issue unit sees S3 free and loads the next packet into both copies. That
overwrites the packet still waiting in copy B's S3, so both copies drop the
same packet, the checker sees no difference, and every later completion
moves up one place. The RTL does the same with that fault. The RTL upset
bench never upsets ``s3_valid``, so it did not show this.

Fix
---

The fix makes the issue unit wait for both copies: S3 ready and empty are
ANDed, the pending writes ORed. In fault-free operation the two copies
agree, so nothing changes. The copy that lost its packet then reaches S8
alone, which the checker takes as a mismatch. It was first kept as a patch
beside the frozen RTL; on the patched RTL:

- the twelve bench runs pass, and the five RTL upset runs pass;
- all five netlist upset runs pass on the patched RTL's synthesized netlist,
  the aimed run with 127 faults placed, 118 retried, 9 masked and none
  silent;
- the outline check gives 51.92% in the fixed core.

A clean-checkout ``make signoff`` of the patched RTL then stopped in the
clock power step (runs/clock_power.rst), which has since left the flow. The
failing run above is the reason for the RTL change that took the fix into
rtl/dfu.sv (the second RTL freeze); the upset runs on its final netlist are
part of ``make signoff``. All five pass on the final netlist of the first
clean run of that RTL (runs/make_signoff_s3_fix.rst) and of release 1.0
(runs/release_1_0.rst), the aimed run with 127 faults placed, 118 retried
and none silent.

Weaknesses
----------

- The bench judges only by outcome; it has no compare of its own at S8.
- The output is forced, not the flop's stored state, and the force is
  released after at most 400 cycles.
- Faults are placed only inside the two copies, not in the checker, issue,
  FPR or completion logic.
- Hard errors are exercised only with a retry limit of 0.
- A warm-up pass without faults loads every flop of both copies before the
  faulted pass, since unloaded flops are unknown in simulation.
