Integration notes
=================

IWATE-DFU is delivered as one hard block, ``dfu``, for each core of the
processor. These notes list what the core's integrator needs beyond
doc/interface.rst.

Block views
-----------

``make views`` writes the hand-off views from the final database into
``build/views/``:

=================  ===========================================================
View               Content
=================  ===========================================================
``dfu.gds``        layout, with the register-file macros as the kit's abstracts
``dfu.lef``        abstract for placement and routing at the core level
``dfu_ss.lib``     timing model at the slow corner, written with one corner loaded
``dfu_ff.lib``     timing model at the fast corner, written with one corner loaded
``dfu.v``          final netlist, scan chains stitched
``dfu.spef``       parasitics of the final layout
``dfu_func.sdc``   functional mode, 1.25 ns
``dfu_shift.sdc``  scan shift mode, 10 ns
=================  ===========================================================

Figures that rest on the register-file macro's timing rest on its typical-only
Liberty view with a 10% derate, and are estimates.

Placement and pins
------------------

The outline is a rectangle of 1.4 to 1 at 52% starting utilization. Issue pins
are on the west edge, completion and RAS pins on the east edge, each on M4 and
M6. Every ``ldb_in_data`` bit enters on the north edge at the same x as its
``ldb_out_data`` bit on the south edge, on M5 and M7, so the core can route the
load-data bus straight through. ``clk``, ``rst_n`` and the scan pins are at the
centre of the south edge. The block uses M1 to M7 for signals. M8 and M9 carry
power, and the supply pins ``VDD`` and ``VSS`` are straps on M9. The core
level must feed each rail on M9 at least on a 50 um pitch, as the drop
analysis assumes.

Clock and reset
---------------

``clk`` is the only clock. The block's port budgets count from the mean clock
arrival at its registers, so the core's clock tree must deliver ``clk`` to the
port with the insertion delay that the block's Liberty view gives. ``rst_n``
may be driven from any clock domain: it is synchronized inside the block and
must stay low for at least 4 cycles of ``clk``.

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

The block has 16 scan chains of at most 400 flip-flops each, from
``scan_in[i]`` to ``scan_out[i]``. The scan flip-flops have only an inverting
output, so a chain may invert its data. ``scan_en`` also opens every clock
gate. The chain order is written in the final netlist; the test tool must read
it from there.

Power
-----

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Standard-cell
power falls with the issue rate, because every register group sits behind a
clock gate. The register-file macros are counted at 3 mW each, an estimate,
in the drop analysis.
