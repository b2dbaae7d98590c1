==================================
Input path runs: DFE loop and overrun
==================================

**DFE loop.** The first-pass DFE resolves 16 decisions a cycle. A chain of
sixteen 4:1 selects in the decision loop measured 1,763 ps after synthesis at
SS. The loop was rebuilt as a two-stage prefix combine of the per-sample
transition tables, bit-exact to the specification, which leaves a 2-bit state,
a restart select and one 4:1 select in the loop: 393 ps after synthesis, 437
ps after placement with ``repair_timing``.

**Overrun.** With the sample memory in second-pass order, the sample mover
had to wait for late columns before it could free burst-buffer slots, and
the unit bench of the input path saw overruns on a two-codeword burst at 70%
valid. With the natural layout the mover frees each slot as its column
arrives:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - 3 and 8 codewords at 78% valid
     - no overrun, at most 33 of 85 slots
   * - bursts of 3, 4 and 5 codewords at 100% valid
     - no overrun (57, 68 and 73 slots at most)
   * - 6 codewords at 100% valid
     - overrun in the 6th codeword
   * - 12 codewords at 87% / 88% valid
     - no overrun / overrun in the 12th codeword

The consumer in these runs is the unit bench's simple model of the sequencer
(one codeword decoded every 1,332 cycles), not the RTL sequencer.
