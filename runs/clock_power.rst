Clock tree power: where the delay buffers sit, and a sizing step
=================================================================

The quarter-load power ratio passed by 0.3 points (39.7% against 40%). In
the power split of ``make power-ratios`` on the final database the tree above
the 80 clock gates draws 0.711 mW in every run, 82% of the idle figure and
14% of the quarter-load one.

Where the delay buffers sit
---------------------------

The tree of the clock stage's database (``4_1_cts.odb`` before
repair) was walked from the clock pin through its buffers, with arrivals at
SS on the placement estimate. The tree builder uses BUFx12f everywhere. Of its 40
delay buffers:

- Ten, with the ungated registers' first buffer, form one chain from the
  clock pin at the south edge (x = 79 um) to the core centre, 4.6 um apart.
  They feed the tree of the 53 registers behind no gate (valid bits, the
  reset synchronizer, the handshake state), whose root then sits at 230 ps,
  level with the registers behind the gates.
- The other 30, in runs of one to three, sit on leaf branches ahead of clock
  gates whose own branch is short (the FPR gates, the load-data slices, the
  issue and completion pointer gates) and ahead of two macro clock buffers.
  They balance those gates against the ones with two or three levels below.

At the typical corner each delay buffer draws about 5.5 uW, 4.5 uW of it
internal (``report_power`` on the final database): 0.282 mW for the 40. As a
BUFx2 the same cell draws 1.15 uW, but it is 11 ps slower in a chain.

The sizing step
---------------

A step after the tree (``flow/backend/clock_power.tcl``, commit c6822dd)
rebuilt each chain from small buffers of the same delay, taking cells out
while the chain's end stayed no earlier than before, and then sized every
other buffer above the gates down. A change stood only if every register and
macro clock pin stayed within 6 ps of its arrival at SS and at FF, the spread
of the arrivals grew by at most 2 ps, and no driven pin's slew exceeded
75 ps. Setup and hold were then repaired again.

In the tree stage's own session a whole parasitic estimate put a rebuilt
chain 13 ps early where estimates of its own nets, and a fresh session on the
written database, agreed. The step therefore ran in a session of its own.

On the tree of the committed RTL (placement estimate, TT power of the
buffers above the gates)::

    clock power: chain of 11 before clkbuf_0_clk_regs left as built (rebuilt: +16.1 ps slow, -2.9 ps fast)
    clock power: largest clock pin move 5.9 {u_checker.inject_count[0]$_SDFF_PP0_/CLK},
      skew 86.7 ps slow (was 84.9), 41.1 ps fast (was 41.9), 0 buffers put back
    clock power: 8 chains of 22 cells, 0 cells taken out, 40 other buffers made smaller;
      76 buffers above the gates: BUFx4f 10 BUFx12f 33 BUFx6f 25 BUFx2 3 BUFx3 5

=================================  =============  ==============
Figure                             tree as built  after the step
=================================  =============  ==============
buffers above the gates, power     0.711 mW       0.573 mW
BUFx12f above the gates            76             33
arrival spread at SS / FF          84.9 / 41.9    86.7 / 41.1 ps
hold buffers added after the step  none           85
=================================  =============  ==============

The ungated registers' chain could not be rebuilt: small buffers slow down
more at SS than at FF, so a chain that matched at one corner missed the other
by 16 ps.

Why the tree cannot give two points
-----------------------------------

With the counted figures of the final database (quarter 5.017 mW, full load
12.626 mW), two points of margin need 0.353 mW less fixed power, half of the
tree above the gates. The step saves 0.138 mW on the placement estimate, an
estimated quarter ratio of 39.0%. What remains is mostly the switching of
the tree's nets (0.33 mW on the estimate, 0.08 mW of it into the four
macros' clock pins) and the 33 BUFx12f that carry the tree's real load. A
larger cut needs fewer always-running sinks: the macros' clock pins and the
53 free registers, which the frozen RTL fixes.

Second attempt: chains put back until the spread holds
-------------------------------------------------------

The step came back on the branch ``clock-power-v2`` (commit c574573, on the
RTL with the S3 fix):
when the rebuilt chains together move a clock pin past 6 ps or widen the
spread of the arrivals by more than 2 ps, they are put back as built, the
last first, until every pin holds, instead of stopping the flow. On that
RTL's placed tree::

    clock power: after the chains, largest clock pin move 3.1
      {u_load_stage.g_slice[0].slice_data[12]$_DFF_P_/CLK}, skew 83.1 ps slow (was 80.1), 43.6 ps fast (was 43.6)
    clock power: chain of 1 before delaybuf_23_clk put back as built, skew 81.4 ps slow (was 80.1), 43.6 ps fast (was 43.6)
    clock power: largest clock pin move -5.9 {u_dp_b/mul_packet[4]$_DFF_P_/CLK},
      skew 80.5 ps slow (was 80.1), 39.1 ps fast (was 43.6), 0 buffers put back
    clock power: 7 chains of 18 cells, 0 cells taken out, 42 other buffers made smaller;
      74 buffers above the gates: BUFx4f 9 BUFx12f 29 BUFx6f 29 BUFx10 1 BUFx2 2 BUFx3 4

The tree above the gates drew 0.700 mW before the step and 0.561 mW after
it on the placement estimate. A whole ``make signoff`` from a clean checkout
of that commit ran to the end, beside the clean run of the same RTL without
the step (runs/make_signoff_s3_fix.rst), whose detailed route went first:

=================================  =================  ==================
Figure                             without the step   with the step
=================================  =================  ==================
tree above the gates (TT, routed)  0.699 mW           0.563 mW
idle / full load                   6.8%               5.8%
quarter / full load                39.5%              38.9%
setup slack, func, SS              +19.2 ps           +24.1 ps
hold slack, func and shift, FF     +0.6 ps            -0.045 ps
sign-off                           FAIL (TT clock     FAIL (hold)
                                   slew)
=================================  =================  ==================

With the step the routed database gives 1.1 points of margin on the quarter
ratio, not two, and fails sign-off's hold at FF by 0.045 ps on the same
scan path that leaves 0.6 ps without it: a load-data register's QN straight
into an FPR checkpoint register's SI, whose capture branch arrives 31 ps
after the launching one. The step moves clock pins by up to 5.9 ps, and the
flow's hold repair, on estimated wires, left that path at its margin before
detailed routing took it. The step stays off the main flow; a hold repair
that holds after routing comes first.

First attempt's runs
--------------------

- No routed database was made with the first attempt. A clean-checkout ``make
  signoff`` of the frozen RTL passed the step and was stopped in detailed
  routing, to give memory to a second run (two detailed routes need about
  2 x 20 GB of the 47 GB). That second run, on the RTL with the S3 fix of
  design review DR-15, stopped in the step::

      clock power: after the chains, largest clock pin move 3.1
        {u_load_stage.g_slice[0].slice_data[12]$_DFF_P_/CLK}, skew 83.1 ps slow (was 80.1), 43.6 ps fast (was 43.6)
      Error: clock_power_stage.tcl, 14 clock power: the rebuilt chains move a clock pin by more than 6.0 ps

  The chains are accepted on their end's arrival alone, and together they
  widened the spread by 3.0 ps against the 2 ps that the final check allows.
- The step was then taken out of the flow again, so that the flow is the one
  of the signed-off database. The quarter ratio stays at 39.7%.
- The second attempt above did so, and routed; its hold miss keeps it off
  the flow.
