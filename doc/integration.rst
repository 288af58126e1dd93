Integration notes
=================

IWATE-DFU is delivered as one hard block, ``dfu``, for each core of the
processor. These notes give what the core's integrator needs and cannot read
from the views. The ports and their protocols are in doc/interface.rst.

Block views
-----------

``make views`` writes the hand-off views from the final database into
``build/views/``, and ``make views-check`` reads each one back:

=====================  ========================================================
View                   Content
=====================  ========================================================
``dfu.gds``            layout; the four register-file macros are empty cells
``dfu.lef``            abstract for placement and routing at the core level
``dfu.v``              final netlist, scan chains stitched
``dfu.spef``           parasitics of the final layout
``dfu_func_ss.sdc``    functional mode, 1.25 ns, port budgets at SS
``dfu_func_ff.sdc``    functional mode, 1.25 ns, port budgets at FF
``dfu_shift_ss.sdc``   scan shift mode, 10 ns, port budgets at SS
``dfu_shift_ff.sdc``   scan shift mode, 10 ns, port budgets at FF
``dfu_func_ss.lib``    functional model at SS, scan ports cut
``dfu_func_ff.lib``    functional model at FF, scan ports cut
``dfu_shift_ss.lib``   scan shift model at SS, with the scan_in and scan_out arcs
``dfu_shift_ff.lib``   scan shift model at FF, with the scan_in and scan_out arcs
=====================  ========================================================

Each model is written in a session with its corner alone, from the mode's
SDC without ``set_driving_cell``. Each mode's SDC is written at both
corners: its port delays count from a reference register whose clock arrival
lies nearest the mean arrival at that corner, as in sign-off, and the
register chosen at FF is not the one chosen at SS. Use the SDC of the corner
being timed. The macros' layout is not in the GDS. The
kit gives the register file as an abstract only, so the macros must be
merged at the core level.

Pins
----

Positions are pin centres in um from the die's lower-left corner. The die is
149.256 by 106.92 um.

=================================  =====  ======  ==============================
Pins                               Edge   Layers  Position
=================================  =====  ======  ==============================
``iss_data[111:0]``                west   M4, M6  y 42.300 to 70.160
``iss_valid``, ``iss_ready``       west   M4, M6  y 58.236, 58.448
``cpl_data[87:0]``                 east   M4, M6  y 43.404 to 68.748
``cpl_valid``, ``cpl_ready``       east   M4, M6  y 60.780, 61.648
``ras_hard_error``, ``ras_retry``  east   M4, M6  y 61.884, 62.160
``ras_ecc_corrected``              east   M4      y 62.412
``ldb_in_data[287:0]``             north  M5, M7  x 24.156 to 133.712
``ldb_in_valid``                   north  M5      x 73.260
``ldb_out_data[287:0]``            south  M5, M7  x 24.156 to 133.712, each at its
                                                  ``ldb_in_data`` bit's x
``ldb_out_valid``                  south  M5      x 73.260
``rst_n``, ``clk``, ``scan_en``    south  M7      x 79.056, 79.376, 79.696
``scan_in[15:0]``                  south  M5, M7  x 73.616 to 84.780
``scan_out[15:0]``                 south  M5, M7  x 73.932 to 85.136
``VDD``, ``VSS``                   top    M9      13 and 14 straps, 1.6 um wide
=================================  =====  ======  ==============================

The block uses M1 to M7 for signals. M8 and M9 carry power, and the
supply pins are the M9 straps.

Clock
-----

``clk`` is the only clock. The port budgets count from the clock arrival at
the block's reference register, so the core's tree must deliver ``clk`` to
the port with the insertion delay that the models assume:

==============================================  ========  ========
Figure (release database)                       SS        FF
==============================================  ========  ========
reference latency, clock pin to register        231.4 ps  135.7 ps
mean insertion at the 6,260 register pins       269.4 ps  156.1 ps
skew over those pins                            72.0 ps   39.6 ps
==============================================  ========  ========

The reference latency comes from ``make views-check``, and the insertion and
skew from ``make clock-report``, both on the database of release 1.3
(runs/release_1_3.rst; release 1.2: 247.1 and 145.6 ps of reference latency).
The 24 spare flops have their clock pins tied low and are no clock sinks.

Reset
-----

``rst_n`` may be driven from any clock domain. It passes a three-stage
synchronizer and must stay low for at least 4 cycles of ``clk``. The
load-data stage drops every beat sampled in internal reset and has no
back-pressure, so the data cache must not send beats then (IWATE-DFU
interface, Reset).

Timing budgets
--------------

==================================  ===========  ===========
Ports                               Input        Output
==================================  ===========  ===========
``iss_*``                           500 ps       500 ps
``cpl_*``, ``ras_*``                650 ps       650 ps
``ldb_*``                           550 ps       550 ps
``clk``, ``rst_n``, ``scan_*``      625 ps       625 ps
every port in scan shift            4 ns         4 ns
==================================  ===========  ===========

Each figure is the external delay that the core may spend outside the block.
Drivers are BUFx4 cells of the LVT library. Loads are 4 fF, or 10 fF on the
``cpl_`` and ``ras_`` ports, which cross the core.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The
scan flip-flops have only an inverting output, so a chain with an odd number
of flops inverts its data. ``scan_en`` also opens every clock gate, and scan
shift runs at 100 MHz.

=========================  =====  =========
Chains                     Flops  Polarity
=========================  =====  =========
0, 3, 6, 9, 12             391    inverted
all others                 390    true
=========================  =====  =========

The chain order is in the final netlist, and the test tool must read it from
there. ``make scan-shift`` shifts a pattern through every chain of the final
netlist.

Spare cells
-----------

From release 1.2 on, groups of spare cells lie over the core for fixes that
change metal only: inverters and buffers of two drives, two-input NAND,
NOR, AND, OR, XOR and XNOR gates, AOI22 and OAI22, tie cells, and a scan
flop in at least every second group, all RVT and named ``spare_*``. Every
input, the flops' clock pins included, is tied low by the group's own tie
cell, and the outputs are open. The flops are on no scan chain, draw no
clock power and are left out of the gating figure. The specification's
section on spare cells gives the groups' places and the reach rule. A fix
must take the dont_touch mark off a gate and its tie net before it
reconnects them.

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``.
Standard-cell power at the typical corner, from the testbench's activity on
the netlist of release 1.3 with its extracted parasitics (``make power-ratios``
in runs/release_1_3.rst, commit 253e942):

======================================  =========  ===========  ===========
Figure (mW)                             idle       quarter      full load
======================================  =========  ===========  ===========
window, cycles                          2,000      3,252        1,501
packets (add / sub / mul / compare)     none       284 / 272 /  485 / 516 /
                                                   122 / 135    0 / 500
clock tree above the gates              0.510      0.510        0.510
clock gates and their branches          0.022      0.937        2.881
flops                                   0.053      1.437        4.307
logic                                   0.021      1.780        4.280
leakage, spare cells apart              0.068      0.062        0.062
spare cells (leakage only)              0.000      0.000        0.000
counted standard-cell power             0.674      4.726        12.040
load-data stage, not counted            0.789      0.818        0.704
each register-file macro, estimate      3          3            3
======================================  =========  ===========  ===========

The load-data line holds the stage's own cells, its clock buffers and its port
buffers. The spare cells' line holds their leakage alone, since nothing
switches them; it rounds to 0.000 mW (under 0.5 uW) and is counted. Idle is
5.6% and the quarter load 39.3% of full load, against the specification's
15% and 40% (release 1.2: 5.9% and 39.0%).

The static drop analysis feeds each rail on the M9 straps at points 50 um
apart in rows 50 um apart, the two rails' points 25 um apart along a row, as
from the core's bumps. The core level must feed the straps at least that
densely. The analysis counts each register-file macro at 3 mW, an estimate
(design review DR-8), and gives a worst drop of 2.06% (14.4 mV) on release 1.3.

Estimates
---------

The register-file macro has a typical Liberty view only, read at every corner
with a 10% derate, and an estimated 3 mW of power. Every figure that rests on
it is an estimate: the macro paths' slack, the drop analysis, and the power of
the block with its macros.
