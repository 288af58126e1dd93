IWATE-DFU interface
===================

The unit has one clock, ``clk``, and one reset, ``rst_n``. Every port except
``rst_n`` is synchronous to the rising edge of ``clk``. Every input is
registered before it reaches any logic, except ``cpl_ready``, which only pops
the output FIFO. Every output is driven straight from a flip-flop.

Ports
-----

=====================  =====  =====  ======  ==========================================
Port                   Dir    Width  Edge    Function
=====================  =====  =====  ======  ==========================================
``clk``                in     1      south   core clock, 800 MHz (1.25 ns)
``rst_n``              in     1      south   reset, active low, asynchronous assertion
``iss_valid``          in     1      west    issue packet valid
``iss_data``           in     112    west    issue packet
``iss_ready``          out    1      west    the unit accepts a packet in this cycle
``cpl_valid``          out    1      east    completion word valid
``cpl_data``           out    88     east    completion word
``cpl_ready``          in     1      east    the receiver takes the completion word
``ras_hard_error``     out    1      east    hard error, held until reset
``ras_retry``          out    1      east    one-cycle pulse for each retry
``ras_ecc_corrected``  out    1      east    one-cycle pulse for each corrected word
``ldb_in_valid``       in     1      north   load-data beat valid
``ldb_in_data``        in     288    north   load-data beat (256 data, 32 ECC)
``ldb_out_valid``      out    1      south   load-data beat valid, one cycle later
``ldb_out_data``       out    288    south   load-data beat, one cycle later
``scan_en``            in     1      south   scan shift enable, 0 in functional mode
``scan_in``            in     16     south   scan chain inputs
``scan_out``           out    16     south   scan chain outputs
=====================  =====  =====  ======  ==========================================

Handshakes
----------

A transfer happens on a rising edge of ``clk`` at which both valid and ready
are high. ``iss_ready`` does not depend on ``iss_valid`` in the same cycle, and
``cpl_valid`` does not depend on ``cpl_ready``. Once ``cpl_valid`` is high it
stays high, with ``cpl_data`` unchanged, until the word is taken.

At most 128 packets are outstanding, counted from their acceptance to their
return on the completion port. ``iss_ready`` is a register, so it is set from
the count at the previous edge: it is high after edge k when the packets
accepted before edge k, less the words taken before edge k, plus one if
``iss_ready`` was high before edge k, are at most 127. Packet 129 is never
admitted, exactly 128 can be outstanding, and a word taken lets one more
packet in from the second edge after it. With 127 outstanding and no
traffic, ``iss_ready`` is high in every other cycle. The sender may drop ``iss_valid`` or
change ``iss_data`` at any time.

The load-data stage is one register stage and has no back-pressure. A beat
sampled with ``ldb_in_valid`` high at edge k stands on ``ldb_out_valid`` and
``ldb_out_data`` after edge k, for one cycle. Outside internal reset,
``ldb_out_data`` holds its last value while ``ldb_out_valid`` is low, unless
the configuration's ``gate_ldb`` bit forces the stage's clock gate open.
Beats sampled in internal reset are dropped (see Reset).

Issue packet
------------

=========  =====  ============================================================
Bits       Field  Meaning
=========  =====  ============================================================
3:0        op     opcode, see below
7:4        dst    destination FPR
11:8       srca   source A FPR
15:12      srcb   source B FPR
16         bmem   1: source B is the memory operand, ``srcb`` is ignored
17         rov    1: the rounding mode in ``rmode`` overrides the default
20:18      rmode  rounding mode, see below
36:21      tag    returned unchanged in the completion word
47:37      --     reserved, ignored
111:48     mem    memory operand (a decimal64 value, or the CONFIG word)
=========  =====  ============================================================

======  ======  ==============================================================
Code    Name    Operation
======  ======  ==============================================================
0       ADD     FPR[dst] = A + B
1       SUB     FPR[dst] = A - B
2       MUL     FPR[dst] = A x B
3       CMP     quiet compare of A with B, condition code only, no FPR write
4       LOAD    FPR[dst] = mem, bit for bit; sources are ignored
5       CONFIG  set the configuration from mem, see below
6-15    --      reserved: completes with status done, result, condition code
                and flags zero, and no FPR write
======  ======  ==============================================================

A is FPR[srca]. B is FPR[srcb], or mem when ``bmem`` is 1.

======  ==========================================
Code    Rounding mode
======  ==========================================
0       to nearest, ties to even (reset default)
1       to nearest, ties away from zero
2       toward positive infinity
3       toward negative infinity
4       toward zero
5-7     reserved, rounds as code 0
======  ==========================================

Completion word
---------------

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
63:0       result  decimal64 result, LOAD value, or configuration word
79:64      tag     the packet's tag
81:80      cc      condition code
85:82      flags   bit 85 invalid, 84 overflow, 83 underflow, 82 inexact
87:86      status  0 done, 1 trapped, 2 uncorrectable, 3 hard error
=========  ======  ===========================================================

========  ==================  ==================================
cc        ADD, SUB, MUL       CMP
========  ==================  ==================================
0         result is zero      A equals B
1         result below zero   A less than B
2         result above zero   A greater than B
3         result is a NaN     unordered
========  ==================  ==================================

LOAD, CONFIG and reserved opcodes return condition code 0 and no flags. CMP
returns result zero. An infinity counts as below or above zero by its sign.

Arithmetic follows IEEE 754-2008 for decimal64 in the DPD encoding: results
are correctly rounded, the exponent is the preferred one where the result is
exact, a result with an exponent above 369 is folded down (clamped) when its
coefficient allows, NaN operands give a quiet NaN that carries the first
signaling NaN's payload, else the first quiet NaN's (A before B), and payloads
of 15 digits are kept. Non-canonical declets and infinities are accepted and
read as the standard prescribes. Results are always canonical. The flags are
raised as the standard's default exception handling raises them, with
underflow signaled only for a tiny result that is also inexact. The reference
model in ``model/`` defines every result bit for bit.

Status
------

===========  ===================================================================
Status       Meaning
===========  ===================================================================
done         the packet executed and, if it writes an FPR, wrote it
trapped      an enabled exception was raised (``flags`` has the cause), or the
             packet was discarded after such a trap (``flags`` is zero)
uncorrectable a double-bit error was found in this completion word as it left
             the completion buffer; the other fields are as read, uncorrected
hard error   the retry limit was exceeded, or the issue queue entry held a
             double-bit error; the unit stops
===========  ===================================================================

Traps
-----

A packet traps when it matches at its check and any flag that it raises has its trap enabled in the
configuration. A trapped packet returns the standard's default result and its
flags with status trapped, and it does not write its FPR, so the destination
keeps its old value. Every packet accepted after the trapped one is then
discarded until a CONFIG packet with the ``resume`` bit set: a discarded packet
executes nothing, writes no FPR, and completes in order with status trapped,
result, condition code and flags zero. The resume CONFIG itself executes.
A CONFIG without ``resume`` is discarded too while the unit discards. This
lets the core's trap handler read the trapping packet's operands, and then
reissue the younger packets after the resume CONFIG.

Configuration word
------------------

A CONFIG packet carries the word in ``mem``. It takes effect at the packet's
commit and its completion returns bits 43:0 of ``mem`` with bits 63:44 zero.

=======  ==========  ==============================================================
Bits     Field       Meaning (reset value)
=======  ==========  ==============================================================
2:0      rmode       default rounding mode (0)
6:3      trap        trap enables: 6 invalid, 5 overflow, 4 underflow, 3 inexact (0)
10:7     limit       retry limit, 0 to 15 (3)
11       gate_a      force open the per-cycle clock gates of datapath copy A (0)
12       gate_b      force open the per-cycle clock gates of datapath copy B (0)
13       gate_ldb    force open the load-data stage's data clock gate (0)
14       --          reserved, write 0
15       resume      leave the discard state that follows a trap
22:16    cbit        compare injection: bit of copy B's checked word to invert
26:23    ccount      compare injection: number of checks to corrupt, 15 = every one
28:27    mtarget     memory injection: 0 none, 1 issue queue, 2 completion buffer, 3 none
35:29    mbit0       memory injection: first codeword bit to invert
42:36    mbit1       memory injection: second codeword bit to invert
43       mdouble     memory injection: invert mbit1 too
63:44    --          reserved, ignored
=======  ==========  ==============================================================

The checked word of each copy is 71 bits: result (bits 63:0), condition code
(65:64), flags (69:66, in the completion word's order) and FPR write enable
(70). Compare injection inverts bit ``cbit`` of copy B's word at the check of
each ADD, SUB, MUL and CMP, counting every check including those of retried
attempts, until ``ccount`` checks have been corrupted. A ``cbit`` of 71 or more
corrupts nothing. A ``ccount`` of 15 never runs out, which models a permanent
fault. A new CONFIG replaces the count.

Memory injection inverts ``mbit0``, and ``mbit1`` when ``mdouble`` is set, in
one codeword: for the issue queue, the first packet written into the queue
after the CONFIG commits; for the completion buffer, the first completion word
written after the CONFIG's own. A bit number past the end of the codeword
inverts nothing, and naming one bit twice inverts it twice, which leaves it
unchanged. The completion buffer's injection takes the next word written
whatever packet it belongs to, so a CONFIG that commits right after the
arming one has its own word corrupted, with the arming CONFIG's bits, before
its settings take effect. A packet written into the queue at the edge at
which a CONFIG commits counts as written before that commit. The
issue queue codeword is 120 bits, the packet in bits
111:0 and the check bits in 119:112. The completion codeword is 96 bits, the
word in bits 87:0 and the check bits in 95:88. Both codes are extended Hamming
codes that correct one bit and detect two. A corrected word pulses
``ras_ecc_corrected`` for one cycle each time it is read, an error in a check
bit included. A completion word is read once. A queue entry is read once each
time dispatch reaches it, however long it then waits behind a stalled
reader, and again after each flush (retry or trap) that returns dispatch to
it. Corrections in both memories in one cycle give two consecutive
cycles high, so the number of cycles high always equals the number of
corrected reads. Every CONFIG sets the memory injection from its own
``mtarget``, so a CONFIG with ``mtarget`` 0 disarms one that has not yet
struck. A double error in the issue queue
gives a completion with status hard error, result, condition code and flags
zero, and the tag as read, also while the unit discards after a trap. A
double error in the completion buffer gives status uncorrectable, with every
other field as read, flipped bits included.

Checking and retry
------------------

Both datapath copies execute every packet. At its check the unit compares the
copies' valid bits, their checked words, and the opcode, destination and tag
that each copy carries. On a mismatch the packet does not
commit: ``ras_retry`` pulses, the pipeline is emptied, the FPRs return to
their state after the last commit, and the packet and every younger one are
read again from the issue queue. Retries are invisible in the completion
words. The retry counter counts consecutive retries of the oldest packet and
clears at each commit. A mismatch while the counter equals the retry limit is
a hard error instead of a retry: that packet completes with status hard
error, with copy A's result, condition code and flags when both copies hold
it, or with those fields zero and the tag of the copy that holds it when
only one does, ``ras_hard_error`` rises and
stays high until reset, no further packet executes or completes, and the
completions already committed still drain. ``iss_ready`` is low from the
second cycle of ``ras_hard_error`` until reset, so a packet can still be
accepted at the edge that ends its first cycle, and that packet never
completes.

Ordering and timing
-------------------

Completions return in acceptance order, one for every accepted packet. At an
empty unit, the completion of an ADD, SUB, CMP, LOAD or CONFIG accepted at
edge k is valid after edge k+13, and that of a MUL after edge
k+13+16/``MUL_DIGITS`` (k+21 at ``MUL_DIGITS`` 2, k+17 at 4, k+29 at 1).
ADD, SUB, CMP, LOAD and CONFIG take one cycle in each stage. A MUL occupies the multiplier for 16/``MUL_DIGITS`` cycles (8 at the
shipped ``MUL_DIGITS`` of 2), and independent multiplies start every
16/``MUL_DIGITS`` cycles. Independent ADD, SUB and CMP packets complete one
per cycle with ``cpl_ready`` held high.

Where requests meet
-------------------

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
A queue entry written and read in one      Never happens. An entry is read for dispatch only
cycle                                      from the cycle after its write.
An FPR written by an older packet while    The younger packet waits until the older one has
a younger one reads it                     written the FPR, and then reads the new value. There
                                           is no bypass.
Two packets in flight write one FPR        They write in order, and a reader sees the value of
                                           the last older writer.
CONFIG against older packets               The CONFIG starts only when every older packet has
                                           committed. Older packets use the old configuration.
CONFIG against younger packets             No younger packet starts before the CONFIG commits.
                                           Younger packets use the new configuration, its
                                           rounding mode and trap enables included.
Retry against a commit                     A commit and a retry never happen in one cycle: the
                                           oldest packet either commits or starts the retry.
                                           Nothing younger commits before the retry completes.
Trap against younger packets               Every younger packet is discarded, see Traps.
Issue against a full unit                  ``iss_ready`` is low with 128 packets outstanding,
                                           counted up to their return on the completion port.
Reset against a transfer                   See Reset.
=========================================  ====================================================

Reset
-----

``rst_n`` may fall and rise at any time, and must stay low for at least 4
cycles of ``clk``. It passes a three-stage synchronizer. Counting the first
edge at which the synchronizer samples ``rst_n`` low as edge 1, the unit is in
internal reset after edge 3, and every register that reset clears takes its
reset value at edge 4. Internal reset ends at the third edge after the
synchronizer samples ``rst_n`` high. ``iss_ready`` and ``cpl_valid`` are
cleared from the second stage, so both are low after edge 3, in every cycle
of internal reset and in the cycle after it. No transfer completes on the
issue or completion port in any cycle of internal reset. A packet accepted at
edge 3 or earlier but not yet returned is discarded with the rest of the
unit's state, and its completion is never returned. ``ras_hard_error``,
``ras_retry``, ``ras_ecc_corrected`` and ``ldb_out_valid`` are low after
edge 4 and for the rest of internal reset. A load-data beat sampled at edge 4
or later, up to and including the edge that ends internal reset, is dropped.
The port has no back-pressure, so the sender must not send beats then.

Reset clears the configuration to its reset values, the retry counter, the
queue and buffer pointers, the credit count, the pipeline valid bits and the
discard and hard-error states. It does not clear the FPRs, which are
undefined until written, the memories, or data registers. Software must write
an FPR (with LOAD or an arithmetic result) before it reads it after a reset.

Scan
----

``scan_en`` high shifts the 16 scan chains from ``scan_in`` to ``scan_out``
and opens every clock gate. Scan flip-flops have an inverting output, so a
chain may present its data inverted at ``scan_out``. In functional mode
``scan_en`` must be 0, and ``scan_out`` is undefined.
