IWATE-DFU retry and port models
===============================

The project model-checks the retry, replay, trap and serialization rules of the unit,
and the handshakes at its ports, with two Murphi models in ``model/murphi/``.
Both are written from the specification and the interface document and are
run by ``make model`` with rumur, outside CI. They were written before the
checker and retry RTL, and the rules they settled are listed below for the
specification.

Retry model
-----------

``dfu_retry.m`` is cycle-accurate. One rule firing is one clock edge, and
its parameters are the inputs of that cycle: the packet offered at the issue
port (or none) and the upset, if any. The pipeline is cut to the smallest
size at which requests collide: 2 FPRs, a queue of 4 entries with write,
dispatch and commit pointers, and a retry limit of 1.

=========  =====================================================================
Stage      Content in the model
=========  =====================================================================
input      the accepted packet, written into the queue at the next edge
S1         queue read from the dispatch pointer, only of an entry written at an
           earlier edge
S2         scoreboard hold, CONFIG hold, discard and poison marking, FPR read
           of the working copy with no bypass, execution
S3         S3 to S6 collapsed into one stage, one valid bit for each copy
S7         copy A writes the working FPR at the end of the stage
S8         check of both valid bits and the word, commit with checkpoint write,
           trap, retry or hard error
flush      the cycle after a retry, trap or hard error: stages emptied, working
           FPRs restored, dispatch pointer returned to the commit pointer
=========  =====================================================================

The packet kinds are LOAD (F0 = 1), ADD (F1 = F0 + F1), an inexact add ADDF
(F1 = F0 + F1 + mode, trapping when the mode bit is set), CONFIG setting the
mode bit (which stands for both the rounding mode and the trap enable), CONFIG
clearing it with ``resume``, and a packet whose queue entry holds a double
error. Values are taken modulo 2. Upsets are a mismatch of the checked word
at S8 in any cycle, as from a permanent fault, and a lost copy-A valid bit in
S3, S7 or S8, one at a time.

A sequential machine runs each packet at acceptance, in acceptance order, and
stores its expected result, status and FPR contents in the queue entry. The
model checks:

- data: every commit gives the sequential machine's result and status, and
  the checkpoint then equals the sequential FPRs. With nothing in flight and
  no flush pending, the working FPRs equal the checkpoint.
- order: every commit and hard-error completion is of the entry at the
  commit pointer, with the sequence number given at acceptance, so each
  accepted packet completes once and in order.
- ownership: a queue write never lands on an entry that has not committed,
  dispatch reads only entries written at an earlier edge, and every entry in
  flight is still owned.
- credits: outstanding packets never exceed the queue size.
- deadlock: no state exists in which every input leaves the state unchanged
  (rumur's stuttering check). Reset is allowed only after a hard error, which
  is the one legal way to stop.

Cover properties show that a retry with a younger speculative write in
flight, a trap followed by discards, a hard error, and a CONFIG committing
behind a held packet are all reached.

Port model
----------

``dfu_ports.m`` is also clocked, at the level of the messages on the two
ports. The sender offers a packet in any cycle, the receiver takes a
completion in any cycle, the pipeline commits its oldest packet or stops with
a hard error in any cycle, and ``rst_n`` falls in any state and stays low for
at least 4 cycles. It has 4 credits, a completion buffer, a macro read of one
cycle into a 3-entry output FIFO, the registered ``iss_ready`` and
``cpl_valid``, and the three-stage reset synchronizer. A message that its
receiver does not expect is an error: an issue transfer without a credit or
during internal reset, a completion the receiver is not owed, out of order or
during internal reset, a completion word withdrawn before it was taken, and a
read into a full FIFO. Credits are checked for conservation against the
packets held, and every accepted packet must be able to return without a
further reset unless a hard error stopped the unit.

Results
-------

================================  ==========  =======  ==================================
Run                               States      Time     Result
================================  ==========  =======  ==================================
``dfu_retry``                     15,489,768  85 s     no error, every cover reached
``dfu_ports``                     5,064       < 1 s    no error, every cover reached
================================  ==========  =======  ==================================

Both runs use 4 threads. ``make model`` then runs each rule switch below
inverted, and requires the named counterexample, so every check is seen to
fail once.

Rules found by the models
-------------------------

Each rule closes a case that the specification left open, with a
counterexample found by the model under the other reading. The switch names
are those of the models.

#. The flush empties S1, S2 and the datapath stages, never the input
   register or its queue write (``FLUSH_KEEPS_INPUT_REGISTER``). Read as part
   of the "issue side", a packet accepted at the edge that starts a flush is
   lost: its credit is taken and it never completes.
#. In the flush cycle the restore of the working FPRs takes priority over
   the write of the packet in S7 (``RESTORE_BEATS_S7_WRITE``). Otherwise a
   younger packet's speculative result survives the retry, and the working
   FPRs differ from the checkpoint once the pipeline is empty.
#. The check is disabled in the flush cycle. The packet in S8 then neither
   commits, retries, traps nor counts toward the retry limit, and compare
   injection does not count that check (``CHECK_OFF_IN_FLUSH_CYCLE``). With a
   permanent fault, the younger packet in S8 mismatches in the flush cycle
   too. Counted as a retry, it spends the budget twice per retry and, at a
   limit of 1, raises a hard error for a packet that is not the oldest
  .
#. A CONFIG holds every younger packet in S2 up to and including the cycle
   in which the CONFIG is in S8 (``CONFIG_HOLD_INCLUDES_S8``). If the hold
   ends when the CONFIG reaches S8, the next packet leaves S2 at the CONFIG's
   commit edge and chooses its rounding mode, and its discard marking, from
   the old configuration.
#. A hard error caused by a valid-bit mismatch completes with the tag and
   side information of the copy whose valid bit is set, and with result,
   condition code and flags zero (``HARD_ERROR_TAG_FROM_VALID``). The
   interface document gives copy A's fields, which are stale when copy A's
   valid bit is the one lost.
#. ``iss_ready`` loads from the credit count after this edge's return, with
   one acceptance counted at this edge whenever ``iss_ready`` is high
   (``READY_FROM_NEXT_COUNT``). Loaded from the count before the
   edge, it stays high for one cycle at the limit and admits packet 129
  .
#. ``iss_ready`` and ``cpl_valid`` are cleared while the second or the third
   synchronizer stage holds reset (``READY_LOW_UNTIL_STAGE_3``). Cleared from
   the second stage alone, they rise at the edge that ends internal reset,
   one cycle before the interface document allows.
#. The completion buffer read is launched only while the FIFO count plus the
   word in flight is below the FIFO depth (``FIFO_READ_COUNTS_FLIGHT``).
   Counting the FIFO alone overflows it when ``cpl_ready`` is low
  .

Directed tests
--------------

These cases turn the counterexamples into tests for the testbench and the
reference model. Rule 5 cannot be reached from the ports, since a valid bit
can only be lost inside the unit, so it is a property for a formal check of
``dfu_checker``.

==============================  ================================================================
Test                            Case and expected outcome
==============================  ================================================================
``retry_with_input_pending``    Compare injection on one ADD, with a new packet accepted in the
                                cycle in which the mismatch is checked and the next one in the
                                flush cycle. Every packet completes once, in order, with its
                                sequential result.
``trap_with_s7_write``          An ADD that traps (inexact, trap enabled), then two cycles later an
                                independent LOAD into F2. The LOAD is discarded, and after the
                                resume CONFIG a packet reading F2 sees its value from before the
                                trap.
``permanent_fault_limit``       Limit 1, ``ccount`` 15, two independent ADDs back to back. The
                                first ADD completes with status hard error and its own tag after
                                exactly one retry. A second case with ``ccount`` 2 expects the same
                                hard error, because the flush-cycle check is not counted.
``config_then_inexact_add``     CONFIG setting rounding toward positive infinity, then at once an
                                inexact ADD with no override, and the same with a trap enable
                                instead. The ADD rounds upward, or traps.
``resume_then_add``             Trap, discarded packets, CONFIG with ``resume``, then at once an
                                ADD. The ADD executes and writes its FPR.
``hard_error_valid_lost``       Formal property of ``dfu_checker``: at a hard error whose valid
                                bits differ, the completion carries the valid copy's tag.
``credit_limit``                ``cpl_ready`` low, ``iss_valid`` high: exactly 128 packets are
                                accepted. One completion taken lets exactly one more in.
``ready_after_reset``           ``iss_valid`` high through a reset of 4 cycles: ``iss_ready`` and
                                ``cpl_valid`` are low in the first cycle after internal reset,
                                and a packet offered in the cycle after that is accepted.
``completion_backpressure``     A burst of completions with ``cpl_ready`` low, then toggling. No
                                word is lost, repeated or reordered.
==============================  ================================================================

The bench covers these cases as follows:

- ``retry_with_input_pending``: a segment of the ``inject`` run, which counts
  retries that find packets accepted in both the check and the flush cycle
  and fails if there are none.
- ``trap_with_s7_write``: younger writes one to three packets behind a
  trapping add in the ``config`` run, read back after the resume.
- ``permanent_fault_limit``: two ``inject`` segments at limit 1, with
  ``ccount`` 15 and 2, each ending in a hard error after exactly one retry.
- ``config_then_inexact_add`` and ``resume_then_add``: sections of the
  ``config`` run.
- ``credit_limit``: both ``backpressure`` runs fill all 128 credits and check
  the ``iss_ready`` rule in every cycle.
- ``ready_after_reset``: the ``reset`` run holds ``iss_valid`` high through
  its resets.
- ``completion_backpressure``: every run without steady traffic.
- ``hard_error_valid_lost``: the checker proof in ``formal/``.

Decisions where the specification is silent
-------------------------------------------

- A packet whose queue entry held a double error becomes ``poison`` even
  while the unit discards, so its commit is a hard error. Its tag may itself
  be wrong, so a discard completion cannot be trusted.
- A CONFIG waits in S2 for every older commit even when it will be
  discarded. A discarded CONFIG is a no-operation and holds nothing behind it.
- A trapping packet's copy A still writes the working FPR in S7, and the
  flush that follows the trap restores it.
- The trap is decided at S8 from the configuration registers. Serialization
  makes this the same configuration that the packet saw in S2.
- The discard state is set at the trapping packet's commit edge and read in
  S2. Packets that left S2 before it are emptied by the flush, so the rule
  in time gives the rule in acceptance order that the interface document
  states.
- The scoreboard and the CONFIG hold use copy A's valid bits. A lost copy-A
  bit can release a younger packet early, which is safe because the lost bit
  is a mismatch at S8 before the younger packet can commit.
- A hard-error completion writes no checkpoint FPR. The FPRs are undefined
  after the reset that ends a hard error in any case.
- S2 reads the checker's configuration, discard state and commit pointer as
  they were before the edge. A commit in the same cycle is seen one cycle
  later.

What the models leave out
-------------------------

- Multiply, its hold in S3 and the P1 and P2 stages. S3 to S6 are one stage,
  so dependency waits are shorter than in the unit.
- Rounding modes, flags and trap enables beyond one mode bit, and data values
  beyond one bit.
- The retry limit is fixed at 1, and CONFIG does not change it. Compare
  injection counts, memory injection and ECC are not modelled, apart from
  the poison packet.
- The retry model returns completions at commit. The completion buffer,
  the output FIFO and ``cpl_ready`` are in the port model, which in turn
  abstracts the pipeline to an in-order list that commits at any time.
- Reset is in the port model only. The retry model starts from reset with
  FPRs of 0.
- A new lost valid bit waits until the previous one has been checked. Copy B
  loses no valid bit before S8, because that is seen only as a mismatch at
  S8.
- The first full retry model, with 15 packet kinds, values modulo 3 and
  back-pressure on the completion port, passed 38 million states without
  finishing in five minutes. It was cut to the size above.

Running
-------

``make model`` needs the rumur package and a C compiler, installs nothing,
and fails if either is missing. It generates each verifier into
``build/murphi/``, compiles it with ``cc -O2 -mcx16 -pthread``, runs it on 4
threads, and fails on any error, on a cover not reached, on a missing verdict
or on a run over five minutes.
