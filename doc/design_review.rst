Design review
=============

The plan was reviewed against the requirements before design work, and a
second round of cases arrived later. Every finding below was worked as a
concrete case. The table keeps the failing case, its severity, the fix (or the
reason for none) and the bench run or flow run that exercises it. Bench runs
are named by their ``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 1000000000000000E+1 minus 9999999999999999E+0 gives +0E+1 when S6
       shifts only on a carry-out. The exact result is 1E+0.
     - high
     - S6 shifts one digit either way, left when an effective subtraction lost
       its top digit after the other operand was shifted right.
     - bench ``directed`` (both vectors), ``random_arith``
   * - DR-2
     - Releasing younger packets when a multiply leaves the multiplier costs
       one cycle per multiply. Releasing them in its last iteration puts an
       ADD in S6 together with the product.
     - high
     - A waiting multiply starts in the cycle after the previous one's last
       iteration. Any other packet leaves S3 in that cycle and reaches S6 one
       cycle after the product.
     - bench ``mul`` (dependent and independent ADDs behind a MUL),
       ``workload`` (``mul_cycles_per_op``)
   * - DR-3
     - An ADD right behind a CONFIG rounds in S6 before the CONFIG commits,
       with the old rounding mode and trap enables.
     - high
     - CONFIG serializes in both directions.
     - bench ``config`` (rounding-mode change and trap-enable change, each
       followed at once by an inexact ADD)
   * - DR-4
     - A gating override opens the FPR and held-operand gates, so every FPR
       loads the write bus and a waiting packet is overwritten in both copies
       alike.
     - high
     - An override opens only gates of registers that are reloaded every cycle
       and qualified by a valid bit.
     - bench ``config`` (override bits changed mid-stream with a dependency
       wait and a multiply in flight)
   * - DR-5
     - The load-data valid behind the gate enabled by ``ldb_in_valid`` never
       falls after a single beat.
     - medium
     - Valid bits are never gated.
     - every bench run drives single load-data beats between idle cycles
   * - DR-6
     - With a two-flop synchronizer a packet is accepted in the first cycle of
       internal reset.
     - medium
     - Three-stage synchronizer, internal reset from the third stage,
       ``iss_ready`` and ``cpl_valid`` cleared from the second.
     - bench ``reset`` (minimum length, mid-traffic, first-cycle access)
   * - DR-7
     - An upset in a tag or status bit of the completion buffer, or in an
       opcode or FPR number in the issue queue, reaches the port unseen.
     - medium
     - SEC-DED over the whole word, (120,112) and (96,88). A double error in
       the queue is a hard error.
     - bench ``ecc`` (single and double errors in tag, status, opcode and
       check bits)
   * - DR-8
     - The drop analysis counts each SRAM at about 7.5 mW, the kit's clock-pin
       energy plus the locked 3 mW.
     - high
     - Sign-off reads a build-time Liberty view of the macro without internal
       or leakage power, so the locked 3 mW is each macro's whole power.
     - sign-off ``ir`` check (full flow run)
   * - DR-9
     - Sizing the outline on plain flip-flops puts the floorplan at 54.9%
       after the scan swap.
     - medium
     - The 52% counts every flip-flop at its scan size.
     - the floorplan check in CI, on the placed design
   * - DR-10
     - The locked cell ceiling of 100,000 lets a design of three times the
       planned size pass.
     - medium
     - Not changed: synthesis settings alone move the count by half. The size
       is set by ``MUL_DIGITS`` at the first synthesis and reported.
     - the first synthesis record in runs/

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - Flat synthesis can merge the two identical datapath copies, register by
       register, and one upset then corrupts both checked words alike while
       every planned check passes.
     - high
     - Both copies are kept as separate hierarchy through synthesis, and a
       netlist check counts both copies' registers.
     - ``make copies`` in CI (1,594 registers in each copy of the placed
       netlist), upset test (``make upset``, single-register faults inside
       each copy, on the RTL)
   * - DR-12
     - The checked word holds no valid bit, so a packet lost in one copy is
       never compared and the next packet commits in its place.
     - high
     - Each copy has its own valid bits and multiplier sequencing, and a valid
       in only one copy at S8 is a mismatch.
     - upset test (valid bits cleared and the iteration counter bumped in
       each copy), checker proof in ``formal/``
   * - DR-13
     - The effect of a trap on the destination FPR and on younger packets was
       not defined.
     - medium
     - A trapped packet writes no FPR. Younger packets are discarded until a
       CONFIG with ``resume``.
     - bench ``config`` (overflow trap with a dependent packet queued)
   * - DR-14
     - An upset in copy A's tag, destination or opcode field of the result
       register passes a check of the 71-bit word alone: a wrong tag returns
       with status done, or the checkpoint is written to the wrong FPR.
     - high
     - The check also compares opcode, one-hot destination, tag and the
       discard and poison marks of both copies (109 bits).
     - upset test (``make upset``, runs ``tag``, ``destination``, ``opcode``)

Found by the netlist upset test
-------------------------------

This case came from a test run, not from a review round. Its fix has been in
the RTL since the second freeze and in the layout of every release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Copy A's ``s3_valid`` is cleared while its multiply waits in S3. The
       issue unit reads S3 ready from copy A alone, so the next packet loads
       into both copies and overwrites the one that copy B still holds. Both
       copies drop the same packet, the checker sees no difference, and every
       later completion moves up one place.
     - high
     - In the RTL since the second freeze: the issue unit waits for the S3
       handshake of both copies (ready and empty ANDed, pending writes
       ORed). The copy that lost its packet then reaches S8 alone, which is
       a mismatch, and the checker retries.
     - ``make upset-netlist`` (run aimed at the valid, busy and iteration
       flops of each copy): failed on the netlist of the first freeze,
       passes on the synthesized netlist of the fixed RTL and on the
       final netlist of release 1.0
