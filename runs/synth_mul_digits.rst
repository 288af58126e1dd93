Trial synthesis: choice of MUL_DIGITS
=====================================

The whole unit was synthesized with the flow's own synthesis settings
(flow/config.mk, hierarchy kept on both datapath copies, ABC delay mapping
at 1250 ps, LVT, RVT and SLVT allowed) once for each multiplier width,
overriding the top parameter with ``VERILOG_TOP_PARAMS``. The RTL was that
of commit ede8bae; the datapath did not change between that commit and
a71732c. The target is about 50,000 placed standard cells.

==========  ===========  ==========  ==========  ===========  ==================
MUL_DIGITS  top (cells)  copy A      copy B      total        placed (3_place)
==========  ===========  ==========  ==========  ===========  ==================
1           14,222       15,455      15,062      44,739       not placed
2           14,237       19,285      19,143      52,665       51,010
4           13,993       24,287      24,978      63,258       not placed
==========  ===========  ==========  ==========  ===========  ==================

Cell counts are from ``synth_stat.txt`` of each run. The placed count at
MUL_DIGITS 2 is of the flow's placed database, taps excluded. The flow's
own synthesis of the same RTL gave 52,936 cells, and the floorplan step
removed 3,979 of synthesis's buffers before repair inserted about 1,100. At MUL_DIGITS 1 the placed count would land near 43,000, and at 4
near 61,000, so the planned MUL_DIGITS of 2 stays, which is also the only
width whose multiplier iteration, P1 and S5 all fit the stage budget with
room (890 ps worst stage at synthesis, against 955 ps at MUL_DIGITS 4).

The datapath copy alone, synthesized flat with LVT cells only
(``make dp-synth``), gave 15,423, 18,366 and 23,358 cells and worst stage
delays of 721, 890 and 955 ps at SS for MUL_DIGITS 1, 2 and 4. The plan's
estimate was 16,000 cells per copy at MUL_DIGITS 2. The multiplier's
digit-product tables are most of the difference. A binary digit-product
variant was tried and came to 9,541 cells for the multiplier alone, so the
tables were kept.

The throughput goal holds at the chosen width: the workload run gives
``mul_cycles_per_op`` 8 and ``mul_digits_per_cycle`` 2, a product of 16
against the specification's ceiling of 16.5.
