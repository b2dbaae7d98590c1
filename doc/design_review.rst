==========================
Gomeisa-LDPC design review
==========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits and errors, and the budgets. A second reading of the
plan against the requirements added the cases R14 to R19. Each row gives the
failing case, its severity, what was changed, and the test or run that covers
it with that test's state. Bench runs are the runs of the top-level testbench
(``tb/ldpc_tb.sv``), named by their plusargs, with the model's cases that they send.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, state
   * - R1
     - Saturating the in-flight magnitude at 15 reverses the extrinsic of
       strong bits. A bit with channel LLR +25 in two layers returning +3 ends
       at 18 and its extrinsic reads -7 where +6 is right.
     - blocks the second pass
     - 4-bit magnitude code, exact up to 11 and coarser up to 31. Channel LLRs
       enter the banks clipped to +-15 and the extrinsic is taken against the
       clipped value.
     - reference model against a full-precision decoder (wrong-sign rate);
       bench ``test=review_a`` (case ``strong``) with LLRs at +-15, +-16 and +-31 before the
       clip.
       Model: no strictly opposite extrinsic at scale 8 and sigma 6 with the code, 3.5e-6 with saturation at 15. Bench: passes.
   * - R2
     - Mirrored copies cannot keep pins on both M4 and M6 tracks, whose
       offsets disagree modulo 16 nm under a flip in y.
     - blocks a clean top route
     - All partition signal pins on M4. MX and R180 copies placed with origin
       plus height of 24 nm modulo 48 nm.
     - floorplan check in CI (every pin of all four copies on a track).
       The floorplan check passes on the top's floorplan (all 4,420 pins of the four copies on M4 tracks); the top is not placed in CI yet, and no top route has run.
   * - R3
     - The load cannot read the single-port burst buffer every cycle, because
       the input takes 3 of every 16 cycles.
     - costs margin
     - Load kept off the critical path: load buffer in the hub, staging
       register in each partition, load writes in free write cycles, column
       map over the 128 bank entries.
     - cycle model with burst-buffer port use; bench ``test=workload``.
       Model: 10 load-wait cycles a codeword. Bench: passes.
   * - R4
     - Out-of-order second-pass columns share half words, so a column costs
       four sample reads instead of 3.5.
     - costs margin
     - Samples written in second-pass order, a pair of columns in seven words.
     - cycle model; bench ``test=workload``.
       Superseded: the re-equalizer takes a column every 4 cycles, so the samples are kept in natural order with 4 reads a column, which let the sample move free burst-buffer slots on arrival. Bench: passes.
   * - R5
     - Partition 0 has no first-pass decisions for the previous column's last
       two positions when columns are taken out of order.
     - blocks the second pass at two positions of every column
     - The top keeps those decisions in a 138-bit boundary table and sends
       them over ``nbr_`` with the column.
     - bench ``test=review_a`` (case ``boundary``) with strong inter-symbol interference,
       bit-exact against the model.
       Bench: passes, bit-exact.
   * - R6
     - Second-pass and phase-2 write-backs collide on the posterior write
       port.
     - a collision corrupts a column
     - One scoreboard for every access. A write reservation register places
       every load and second-pass write in a free write cycle.
     - sequencer unit test (one write a cycle asserted); bench runs bit-exact.
      
       Sequencer unit test: passes, and an injected double write is caught. Bench: passes.
   * - R7
     - Fourteen stalls an iteration is out of reach at a 12-cycle loop.
     - with R3 and R4 breaks 1,380
     - 28 stalls planned, order chosen offline, load and payload reads in
       free slots.
     - cycle model on the test matrix; ``FIGURE`` lines of
       ``test=workload``.
       Stored order: 4 stall cycles an iteration. Bench: 1,221 cycles a codeword (mean), 299 for the longest iteration; passes.
   * - R8
     - The top cannot start at 52% in the first outline; the crossbar alone is
       about 15,400 cells.
     - blocks the starting utilization
     - Spine widened and the top's size checked at the first synthesis.
     - cell report of the first synthesis; floorplan check.
       Open: the top's first synthesis gave 104,762 cells, 2.6 times its plan; the spine is 127 um wide.
   * - R9
     - Input held valid through a long burst, or a long ``pay_ready`` low,
       overflows the burst buffer with no stated outcome.
     - blocks a requirement at full input rate
     - Admissible rate stated. Overrun discards the arriving codeword (see
       R17). Backpressure stops decoding at the payload reads.
     - bench ``test=overrun`` and ``test=backpressure``.
       Bench: passes.
   * - R10
     - A layer of more than 64 circulants overflows an in-flight memory.
     - blocks a requirement for such matrices
     - Row degree at most 64, refused at commit with error code 1.
     - bench ``test=review_b`` (cases ``degree64``, which decodes, and ``degree65``, which is refused).
       Bench: passes.
   * - R11
     - Ping-pong by layer parity fails with an odd layer count.
     - minor
     - The in-flight memories swap at every layer processed.
     - bench ``test=review_b`` (case ``oddlayers``).
       Bench: passes (11 layers).
   * - R12
     - Tying the payload read to the next codeword's load leaves the last
       codeword of a burst waiting for the next burst.
     - function fault
     - Payload reads run on their own once iteration 4 has written a column.
     - bench ``test=review_c`` (case ``single``).
       Bench: passes.
   * - R13
     - A settings write between a codeword's first and second pass makes the
       second pass rebuild the wrong first-pass LLR.
     - function fault
     - Settings captured at each codeword's first sample and carried with it
       (see R15).
     - bench ``test=review_c`` (case ``settings``).
       Bench: passes.
   * - R14
     - A decision table written as the DFE runs is overwritten by the next
       codeword before the current one's second pass reads it.
     - raises the error rate silently
     - The table is filled while a codeword's samples move into the sample
       memories, which happens only after the previous second pass. Column 1
       takes the codeword's entry history.
     - bench ``test=workload`` and ``test=review_a`` (case ``boundary``) (back-to-back codewords
       with interference, bit-exact).
       Bench: passes, bit-exact.
   * - R15
     - One shadow set cannot serve the first and second pass, which work on
       different codewords.
     - raises the error rate silently
     - Each codeword carries its own copy of the settings in its descriptor,
       used by its first pass, decoding and second pass.
     - bench ``test=review_c`` (case ``settings``).
       Bench: passes.
   * - R16
     - A rotation table and scoreboard per column mix the state of two live
       codewords (payload read of one, first iteration of the next).
     - corrupts payload order
     - Rotation and pending-write state per bank entry (128).
     - bench ``test=workload`` (payload reads overlap the next codeword).
      
       Bench: passes.
   * - R17
     - The overrun rule had no place for the rest of a codeword when the
       buffer fills partway through it.
     - function fault
     - The arriving codeword is discarded: write pointer back to its start,
       its loaded columns released, counted lost, input dropped until the next
       first marker.
     - bench ``test=overrun``.
       Bench: passes, every codeword that leaves equals its expected word.
   * - R18
     - Parity taken while iteration 4 still changes posteriors can report a
       clean flag for a word that violates a check.
     - wrong status
     - Parity from the posterior signs read. A posterior sign change in
       iteration 4 marks the word unconfirmed.
     - bench ``test=review_a`` (case ``failing``) against the model's status.
       Bench: passes, statuses equal the model's (the case has correct, unconfirmed and failing words).
   * - R19
     - The payload link does not show where a burst starts, so a lost
       codeword shifts later codewords into the wrong burst.
     - function fault at the framing sublayer
     - ``pay_first`` on every beat of a burst's first codeword.
     - bench ``test=overrun`` checks ``pay_first`` after a loss.
       Bench: passes.

Checked and found sound in the first reading: the ring-to-core handshake under
either reset alone, the kit's clock-gate test enable and asynchronous-set flop
for the synchronizers, the posterior register file's two ports, the
partition's 54% at about 150 by 150 um, the crossbar stage at about 0.55 ns at
SS, edge pin capacity, and the M7 reservation over the partitions.
Superseded: the reset synchronizers assert the reset at a clock edge, with
the flops' set and reset pins tied off, so that every register of a domain
enters reset at one timed edge (Gomeisa-LDPC decoder specification, Clocks
and resets).
