IWATE-DFU specification
=======================

IWATE-DFU executes decimal64 add, subtract, multiply and compare for one core
of the mainframe processor. Two copies of the datapath run in lockstep, a
checker compares them on every packet, and a mismatch restores the register
file from its checkpoint and replays from the issue queue. The unit is one
flat block, ``dfu``, on ASAP7 at 800 MHz (1.25 ns). doc/interface.rst gives
what is seen at the ports. This document gives the structure behind them.

Units
-----

==========================  ==================================================================
Module                      Content
==========================  ==================================================================
``dfu``                     top level: instances and the wiring between units
``dfu_issue``               input register, queue write with SEC-DED, credit count, dispatch,
                            S1 correction and decode, S2 hold (scoreboard and serialization)
``dfu_fpr``                 16 x 64 working FPRs and 16 x 64 checkpoint FPRs in flip-flops
``dfu_datapath``            one copy of the datapath, S3 to S7, multiplier, P1 and P2
                            (instantiated twice, ``u_dp_a`` and ``u_dp_b``)
``dfu_checker``             S8 compare, commit, retry, trap and discard state, hard error,
                            configuration registers, injection, RAS outputs
``dfu_completion``          completion write stage with SEC-DED, buffer pointers, reads and
                            the three-entry output FIFO
``dfu_load_stage``          the 288-bit load-data register stage
``dfu_secded_*``            (120,112) and (96,88) encoders and decoders
``dfu_reset_sync``          three-stage reset synchronizer
``dfu_clock_gate``          wrapper around the kit's integrated clock gate
``dfu_sram_128x64``         wrapper around the ``fakeregfile_128x64`` macro
==========================  ==================================================================

Pipeline
--------

A packet is accepted into the input register, written into the issue queue in
the next cycle, and read for dispatch from the cycle after that. From the
queue read it passes eight stages to its commit.

=====  ==============================================================================
Stage  Work
=====  ==============================================================================
S1     queue macro output, SEC-DED correction, field decode, into the S2 register
S2     FPR read, memory operand select, scoreboard and serialization hold, into the
       operand registers of both copies
S3     DPD decode of both operands, special classes, leading-zero counts
S4     exponent difference, left shift of the larger-exponent operand into its leading
       zeros, right shift of the other with guard, round and sticky
S5     BCD add or subtract with digit carry lookahead, sign
S6     one-digit normalization either way, round decision, 16-digit increment,
       fold-down amount
S7     exponent adjust, overflow, clamp, DPD encode, flags, condition code; the result
       register loads and copy A's result writes the working FPR
S8     compare the copies' checked words and valid bits, then commit or retry
=====  ==============================================================================

Each copy has its own valid bit in every stage, its own multiplier sequencing
and its own copy of the packet's side information (tag and status hints).
The issue side up to the S2 register is shared by both copies. The issue
unit takes S3 ready and the empty signal as the AND of both copies' and the
pending writes as their OR. An upset that
empties one copy's S3 early therefore holds the next packet back until the
other copy's waiting packet has moved on, and the copy that lost its packet
reaches S8 alone, which the checker retries (design review DR-15; with S3
ready from copy A alone, as in the first freeze, both copies dropped the
packet unseen).

The requirements duplicate only the datapaths, so much of the shared state
has no check. A single upset there can pass unseen, and the core's error
budget must count these flops as unprotected. For example, a LOAD whose
memory-operand bit 3 flips in the S2 register, or bit 51 of the input
register between acceptance and the queue write, completes with status done
and the flipped value and no RAS output. A set S2 valid bit on an idle unit
returns a second completion with the last tag, and the credit count then
underflows and holds ``iss_ready`` low.

=====================================================  ================================
State                                                  Check
=====================================================  ================================
issue queue macros                                     SEC-DED (120,112), corrected in S1
completion buffer macros                               SEC-DED (96,88), corrected on read
datapath copies, S3 to the result register             compare at S8, valid bits included
input register                                         none (before the queue's encoder)
S2 register                                            none (after the queue's decoder)
credit count, queue pointers, S1 and S2 valid bits     none
FPR file and checkpoint                                none
checker's configuration, retry and hard-error state    none
completion write stage, pointers and output FIFO       none
=====================================================  ================================

Datapath formats
----------------

=========  =====================================================================
Register   Content
=========  =====================================================================
S3 input   both operands as DPD words, opcode, rounding mode, destination, side
S4 input   both 16-digit coefficients, swapped so that X has the larger exponent
           (X is also the multiplicand), biased exponents, exponent difference,
           leading-zero count of X, signs, effective operation, special class
S5 input   X shifted left into its leading zeros, Y as 18 digits (16, guard and
           round) shifted right and nines'-complemented for a subtraction,
           sticky, and a flag that a one-digit left normalization may follow
S6 input   18-digit sum, carry-out and sticky; the product from P2 joins here
           in the same format
S7 input   rounded coefficient, final exponent, fold-down amount and flags
=========  =====================================================================

The S5 adder is a compound BCD adder, giving the sum and the sum plus one,
over a Kogge-Stone digit prefix. An inexact subtraction takes carry-in as the
inverse of sticky, and the nines' complement of the sum is chosen when Y is
the larger. S6 shifts one digit left, bringing the guard digit in, when an
effective subtraction lost its top digit after Y was shifted right
(design review DR-1).

Multiply
--------

A multiply leaves the add path after S3. It holds the multiplier for
16/``MUL_DIGITS`` cycles, retiring ``MUL_DIGITS`` digits of B in each cycle
into a decimal carry-save accumulator. P1 adds the accumulator and counts the
product's digits, and P2 shifts the product right to 16 digits with guard,
round and sticky, also below the subnormal threshold. The product then enters
S6. The multiplier forms each cycle's partial products from digit-product
tables, and each of the 32 columns keeps one digit and a small carry. The
shift amount of P2, max(na + nb - 16, Etiny - q, 0) for operand digit counts
na and nb, and the tiny and fold-down checks are worked out from the
operands during the iterations. When the product has one digit fewer than
anticipated, the S6 left shift of DR-1 corrects it. Two rules keep the order
and the rate:

- A multiply waiting in S3 starts its first iteration in the cycle after the
  previous multiply's last iteration, so independent multiplies start every
  16/``MUL_DIGITS`` cycles.
- Any other packet waiting in S3 leaves S3 only in the cycle after the
  multiply's last iteration. It reaches S6 one cycle after the product.

Scoreboard
----------

An FPR is pending while a packet that writes it is between the S3 register
and the end of S7. A packet waits in S2 while either source it reads is
pending. Copy A's stage registers give the pending set. A packet never
overtakes another, so two writers of one FPR write in order.

Commit, retry and traps
-----------------------

S8 compares the two copies' valid bits and, where both are valid, their
71-bit checked words together with the fields that the commit takes from
copy A: opcode, one-hot destination, tag and the discard and poison marks
(109 bits in all). A match commits the packet: the checkpoint FPR takes
copy A's result if the packet writes an FPR, the completion write stage takes
the completion word, and the commit pointer advances. A mismatch registers
the retry flag. In the next cycle, the flush cycle, every stage of both
copies and of the issue side is emptied, the working FPRs take the checkpoint,
the dispatch pointer returns to the commit pointer and the packet in S8 does
not commit. Dispatch resumes in the cycle after.

A packet whose raised flags meet an enabled trap commits with status trapped
but writes no checkpoint FPR, and it starts a flush exactly as a retry does,
without counting a retry. The unit then discards: every packet that leaves S2
becomes a no-operation marked ``discard``, until a CONFIG with ``resume``
commits. Discarding at S2 keeps discarded packets out of the working FPRs.

The retry counter counts consecutive retries of the oldest packet and clears
at a commit. A mismatch with the counter at the retry limit is a hard error:
the packet commits with status hard error, dispatch stops for good, and the
packets behind it are flushed and never complete. A packet whose queue entry
held a double-bit error becomes a no-operation marked ``poison`` at S2, and
its commit is a hard error.

The retry and port models (doc/retry_model.rst) settled these rules, each
with a counterexample under the other reading:

- The flush empties S1, S2 and both datapath copies, but never the input
  register or its queue write, so a packet accepted at the edge that starts
  the flush is kept.
- In the flush cycle the restore of the working FPRs wins over the S7 write.
- The check is off in the flush cycle. The packet in S8 then neither commits,
  retries, traps nor counts toward the retry limit or the compare injection.
- A hard error found by a valid-bit mismatch completes with the tag of the
  copy that holds the packet, and with result, condition code and flags zero.
- ``iss_ready`` loads from the credit count after this edge's return, with
  one acceptance counted at this edge whenever ``iss_ready`` is high, since
  the acceptance itself is known only a cycle later. Packet 129 is never
  admitted, and with 127 outstanding and no traffic ``iss_ready`` is high in
  every other cycle.
- The completion buffer is read only while the FIFO count plus the word in
  flight is below the FIFO depth.

Serialization
-------------

A CONFIG waits in S2 until every older packet has committed, and no packet
leaves S2 while a CONFIG is between S3 and its commit, its S8 cycle included.
A CONFIG that arrives while the unit discards, without ``resume``, is a
no-operation and holds nothing behind it. The configuration
registers load at the CONFIG's commit from copy A's result.

Configuration and injection
---------------------------

The configuration registers live in the checker. The effective rounding mode
of a packet is chosen in S2, from the packet's override or the default. The
compare injection counter decrements at each check of an ADD, SUB, MUL or CMP
while it is between 1 and 14. The issue queue's injection arms at the
CONFIG's commit and reads its bit numbers from the configuration registers.
The completion buffer's injection arms one cycle later, since the CONFIG's
own word is written in that cycle under the earlier arming, and it loads its
own copy of the bit numbers with its armed flag. Each is disarmed by the
write that it corrupts, or set again by the next CONFIG.

Clocks, reset and gating
------------------------

One clock, ``clk``. ``rst_n`` passes ``dfu_reset_sync``, three flip-flops.
The third stage gives the internal reset, which is synchronous and clears only
control state: valid bits, pointers, counters, configuration, discard and
hard-error state, RAS outputs and the load-data valid. ``iss_ready`` and
``cpl_valid`` are cleared from the second stage. The minimum reset length of
4 cycles allows two cycles for the first stage to capture an asynchronous
fall (the fall can miss the setup window of one edge, and a metastable first
stage can resolve to the old level at the next), and leaves at least two
edges of internal reset, the first to clear every control register and the
second as margin for the reset's buffer tree.

Every register group sits behind a ``dfu_clock_gate``. Registers that are
reloaded every cycle and qualified by a valid bit (S4 to S7 data, result
registers, P1, P2, load-data data) are gated by their valid bit, and the
gating override of their unit forces their gates open. Registers whose gate is
their hold (FPRs, checkpoint, configuration, pointers, multiplier state, a
packet waiting in S2 or S3) keep their functional enables whatever the
override says. Valid bits are never gated. A gate whose registers take a
synchronous reset has reset in its enable. ``scan_en`` drives every gate's
test enable.

Scan is full: flip-flops are swapped to scan flip-flops after the floorplan
and stitched into 16 chains by location after global placement. The RTL
carries the scan ports, with ``scan_out`` tied low until stitching.

Memories
--------

The issue queue is two ``fakeregfile_128x64`` macros side by side: the
120-bit codeword's bits 63:0 in the first and bits 119:64 in the second, whose
upper 8 bits are not written. The completion buffer is two macros: the result
in the first, and tag, condition code, flags, status and check bits (codeword
bits 95:64) in the low 32 bits of the second. Each macro is reached only
through ``dfu_sram_128x64``. The macro reads on the rising edge with ``ren``
high and holds its output while ``ren`` is low. A read of the entry being
written in the same cycle returns X and never happens by design.

Size
----

The plan counted about 50,000 placed standard cells, all figures estimates.
Synthesis gives 53,261 cells. The database of release 1.3 places 56,742
cells by sign-off's count, 714 of them spare cells and 2,514 hold buffers
(runs/release_1_3.rst). The database of release 1.1 placed 55,881 standard
cells besides its tap, fill and decap cells and four macros:

=====================================  ======
Cells in release 1.1's database        Count
=====================================  ======
logic and flip-flops                   50,065
clock tree buffers and dummy loads     1,434
hold buffers                           2,565
port and repair buffers                1,817
=====================================  ======

The hold buffers are counted by name, the clock cells as the buffers and
inverters on clock nets. Cell area is 7,370 um2, 55.5% of the core.

Floorplan
---------

The floorplan follows the data flow from west to east. The outline was sized
at RTL freeze from the synthesized netlist, and is a fixed figure of
``flow/scripts/floorplan.py`` since then:

- Standard-cell area counts every flip-flop at the size of its scan twin
  (SDFHx1, since the scan swap comes after the floorplan) and leaves out
  taps: 6,890 um2 for 6,245 flip-flops and the rest of the logic.
- The four macros add 1,124 um2.
- At 52% utilization the core is (6,890 + 1,124) / 0.52 = 15,411 um2, cut at
  1.4 to 1 into whole rows: 147.096 by 104.76 um, which gives 52.0%. The die
  adds four rows of margin on each side, 149.256 by 106.92 um.
- The script reports the utilization that each netlist gives in that core,
  and stops when it lies more than one point from 52%.

Placement of the macros and pins:

- The issue queue macros sit in the north-west and south-west corners with
  their pins facing east, and the completion buffer macros in the north-east
  and south-east corners with their pins facing west. The script tells the
  macros apart by tracing the ports to the nearest macro through the netlist.
  The southern macro of each pair mirrors its northern twin.
- A soft blockage at 50% density, 3 um deep, lies in front of each macro's
  pins, to leave routing room for its 143 inputs and 64 outputs.
- Issue pins are on the west edge between the queue macros, completion and
  RAS pins on the east edge between the completion macros, on M4 and M6.
- Each ``ldb_in_data`` bit on the north edge has its ``ldb_out_data`` bit at
  the same x on the south edge, on M5 and M7, spread over the middle of the
  width. ``clk``, ``rst_n`` and the scan pins sit at the centre of the south
  edge.
- The placer puts one datapath copy in each half (copy A north and copy B
  south on release 1.3, the other way round on release 1.2), the checker
  between them, the issue logic at the west and the completion logic at the
  east. On release 1.3 the FPR file lies east of the centre, beside the
  completion logic, where on release 1.2 it lay between the copies. The
  load-data registers settle against the north pins, since their paths to the
  south pins have the slack.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M6 stripes run at a 5.4 um pitch.
M8 and M9 straps, 1.6 um wide at a 10.8 um pitch, carry the supply pins on
M9. M6 and M8 both run east to west on this kit, so vertical M7 straps,
0.288 um wide at 10.8 um, join them (runs/pdn_plan_grid.rst). The M6 to M7
connection uses the kit's wide via, and the M8 to M9 via array a cut pitch of
0.114 um, which the rule deck needs. The macros' supply pins are M4 bars, joined to the M5 stripes
that cross them. No signal is routed above M7.

For the drop analysis each rail is fed at points on M9 on a 50 um pitch, as
from the core's bumps. The register-file macros count at 3 mW each, through a
Liberty view of the macro with the kit's timing arcs and no internal or
leakage power (design review DR-8), made at build time by
``scripts/macro_view.py``.

Clock tree
----------

The tree is built on M5 wires with BUFx12f buffers. Clock gates are
clustered within 20 um of their registers. The macros' clock pins are taken
off the clock net before the tree is built and hung afterwards on the nearest
branch that drives gates or free registers, each through its own buffer
beside its pins, so that the macros are clocked with the registers rather
than on a tree of their own. The constraints are read again after the tree,
so that port budgets count from the mean clock arrival at the registers.
runs/cts_hold.rst gives the figures. After the tree, a leaf buffer whose
farthest load lies more than 40 um away moves to the centre of its loads'
bounding box before timing repair, so that no register's clock slew passes
sign-off's 60 ps at TT (runs/make_signoff_s3_fix.rst). Loads that still lie
more than 40 um from the moved buffer then get a BUFx12f of their own at
their centre, one for each quarter around the leaf buffer, which the clock
power step below makes a BUFx2: in the first routed run with spare cells,
three valid bits of one copy 44 um from their centred leaf buffer saw
61.1 ps (runs/release_1_2.rst).

Timing repair keeps every signal net to 64 loads (the flow's constraints;
sign-off sets no fanout limit). In the same run a select line of one copy
kept 123 loads behind a BUFx10 over an 18 x 9 um box, and reached 366 ps of
slew once extracted, against the library's 320 ps, where the flow's estimate
had given 144 ps.

Every buffer above the clock gates toggles in every cycle, so its power is
fixed. The tree builder uses BUFx12f everywhere, delay buffers included.
Since release 1.1 a clock power step after the tree rebuilds the delay
chains from smaller buffers and sizes every other buffer above the gates
down, keeping a change only while every register and macro clock pin stays
within 6 ps of its arrival at SS and FF and the spread of the arrivals grows
by at most 2 ps (runs/clock_power.rst, runs/release_1_1.rst). On release
1.3 it left 19 BUFx12f of 75 buffers above the gates, against 34 of 77 on
release 1.2 and 23 of 74 on release 1.1 (runs/release_1_3.rst).

Spare cells
-----------

Groups of spare cells are spread over the core for late fixes that change
metal only. Each group holds an INVx1, INVx2, BUFx2 and BUFx4, a NAND2x1,
NOR2x1, AND2x2, OR2x2, XOR2x1 and XNOR2x1, an AOI22x1 and OAI22x1, a TIEHIx1
and a TIELOx1, all RVT, and at least every second group an SDFHx1. Each group
has its own TIELOx1 that ties every spare input, clock pins included. The
gates, that tie and its net are dont_touch. The flops are not, because the
tree builder stops on a dont_touch flop. They draw no clock power, and they
join no scan chain and no gating figure.

The groups are created after global placement by
``flow/scripts/spare_cells.tcl`` and legalized with the rest of the cells:

- A staggered lattice covers the core, with rows 1.5 reach (20.8 um) apart
  about the line between the two datapath copies, and points at most
  sqrt(3) reach apart along a row (21 um across this core). The line lies
  midway between the centres of the copies' boxes, each box holding the
  middle 96% of a copy's cells, so a group in one copy has its mirror image
  in the other. Points over a macro are dropped.
- Further groups go where they reach the most cells still out of reach, one
  inside a copy with its mirror image in the other. Every free point of the
  core on a 1 um grid (off the macros) counts as a cell here, so that the
  cells that later stages add, such as hold buffers beside the pins and the
  macros, land within reach too. Without those points, the first routed run
  had seven cells on the north edge up to 15.48 um from a group
  (runs/spare_cells.rst).
- Each group is named after its copy when it lies in that copy's box, or
  else after the unit (issue, FPR, checker, completion or load-data stage)
  with the largest share of its named registers within 28 um.
- The design reach is 13.85 um, 1.15 um inside the rule below, for the
  spread of a group once legalized (up to 0.9 um).

The rule is that every function cell lies within 15 um of a group that holds
every kind of gate, each gate of that group counted, and within 30 um of a
spare flop, both as straight-line distances between cell centres.
``make spares`` reports the count by kind and region and both distances, and
fails when a rule is broken.

Leakage recovery
----------------

Most workloads leave the unit idle, so its fixed power decides the ratio at
a quarter of full load. After routing, every SLVT logic cell off the clock
network whose setup slack at SS exceeds a threshold becomes its LVT twin,
in rounds at 300, 150, 80 and 40 ps. The twins share footprint and pins, so
no wire moves. Within a round all slacks are read before any swap, and cells
of the round that end within 10 ps of the starting worst slack are swapped
back. Hold only gains, because the clock network keeps its cells. The stage
is an ECO on the routed database (``make leakage``), and the views and
sign-off read its result (runs/leakage_recovery.rst).
