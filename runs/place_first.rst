First placement of the full design
==================================

This is the first run of the flow from the full RTL to detailed placement
(``make place``), at commit a5ffdd7, with MUL_DIGITS 2. Synthesis gave
52,936 cells (6,245 flops, 80 clock gates, 23.5% SLVT) with both datapath
copies kept whole, 1,594 registers each. The outline came out at 147.10 by
104.76 um of core (1.404 to 1), 52.01% utilized with every flop counted at
SDFHx1 size and the four macros in. The whole run took 14.5 minutes on 8
threads.

Results
-------

Timing is from ``make place-timing``: functional mode, setup at the slow
corner and hold at the fast one, scan flops and clock gates in, 5% derates
(10% on the macros), 35 and 10 ps of uncertainty, placement parasitics and
ideal clocks.

==========================  ==================================
Figure                      Value
==========================  ==================================
setup WNS, TNS (slow)       +118.5 ps, 0 ps
hold WNS (fast)             -11.8 ps, before any hold repair
placed cells                51,420 (taps and macros aside)
standard-cell area          6,774 um2
utilization                 51.6% with taps, buffers and macros
SLVT share                  17.9% of placed cells
routing overflow            161 tiles (0.33%), global placer's estimate
scan                        16 chains of 390 or 391 flops
==========================  ==================================

The worst paths, by the unit of their endpoint:

==============  ========  ==================================================================
Endpoint unit   Slack     Path
==============  ========  ==================================================================
completion      118.5 ps  cpl_ready (650 ps budget) through the FIFO pop to next_word[75]
datapath B      168.6 ps  multiplier_q[3] to high_sum[49], 20 stages
datapath A      179.8 ps  multiplier_q[3] to high_carry[36], 19 stages
issue           203.7 ps  copy A's s7_packet[35] to s1_fresh
clock gates     277.3 ps  copy A's s7_packet[35] to the dispatch pointer gate's enable
FPR file        296.5 ps  copy A's s7_fold to a working register
checker         326.5 ps  issue queue read data to ecc_backlog[0]
load stage      348.7 ps  ldb_in_valid to a slice gate's enable
==============  ========  ==================================================================

The check path from copy A's result register through the 71-bit compare
to the checker's registers has 347.8 ps. Its first two cells, an inverter
and a buffer, take 185 ps to drive the wire from the result register, so
the result registers do not yet sit against the checker. No RTL path is
long at this stage, and nothing was reported back to the RTL.

The global placer put datapath B in the north half and A in the south,
the mirror of the plan, with the FPR file as a band between them, the
issue logic at west-centre and the completion logic at east-centre. It
put the load-data flops against their north pins rather than on the centre
line. The bus crosses the block either way, so both were left as placed.

What failed on the way
----------------------

The partial blockages in front of the macro pins were first made as hard
blockages with a density of 50%. The global placer honours the density,
but the detailed placer takes any hard blockage as full and stops on the
end caps that the tap step had already put inside them (reproduced on this
run's 3_4_place_resized.odb):

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (500).
   [ERROR DPL-0033] detailed placement checks failed.

The blockages are now soft as well. The global placer still holds them to
their density, and the detailed placer legalizes into them.

During this work a second make run in the same checkout rebuilt synthesis
and the floorplan while ours ran, and the two wrote one database. Each
flow step now takes a lock on build/flow. The run above was repeated from
a clean build folder and gave the same figures as the mixed one (setup
+118.5 ps, 51,420 cells, 6,774.4 um2).

Checks
------

``make ci-flow`` passes on the globally placed database: all three SDCs
read without a warning, check_setup finds no unconstrained endpoint (in
scan shift the gated registers are left to sign-off, since OpenSTA passes
no edge through a gate whose SE is held high), the macros are fixed, in
the core, on grid and apart, every supply pin is on its net, and the grid
reaches every macro and tap. ``make check-floorplan`` passes on both the
globally and the detailed placed database. ``make check-floorplan-selftest``
shows it failing on a configuration with MAX_ROUTING_LAYER M8 and on a
database with iss_data[5] moved to the north edge.

Not checked: hold, which is repaired after the clock tree; routing, DRC
and the drop; the gating check of the clock gates with a built tree, where
the gate's clock arrives ahead of its registers'.
