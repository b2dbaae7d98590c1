=========================================
Schedule runs: cycle model and sequencer
=========================================

The first schedule kept one second-pass column in flight, wrote each load and
second-pass result in the first free write cycle, and needed a free write
window for a whole phase-2 run before a layer's last read could issue.

Cycle model on the test matrix, first schedule::

   cycles per codeword: mean 1748, max 1751 (limit 1380)
   longest iterations: 414, 287, 792, 258
   second-pass wait 564 (535 in iteration 3), load wait 154, layer rules 6

The RTL of the first sequencer gave 2,705 cycles a codeword on a random
12 by 69 matrix in its unit bench (at least 9 cycles a second-pass column, so
621 cycles for the second pass alone).

Fixes, each justified by the stall counts above:

- second-pass and load writes at a fixed time (I+14 and I+5), reserved when
  the read or the load slot issues, so that a new second-pass column can start
  every 4 cycles;
- loads of the decoding codeword ahead of iteration reads, and two load
  buffers;
- phase-2 runs that skip reserved write cycles instead of waiting for a free
  window.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Cycles a codeword
     - Longest iteration
   * - cycle model
     - first schedule
     - 1,748
     - 792
   * - cycle model
     - fixed-time writes, load priority, two load buffers
     - 1,457
     - 602
   * - top bench ``test=workload``, commit 0b50291
     - the same in RTL
     - 1,523 (mean)
     - 541
   * - cycle model
     - and phase-2 runs with gaps
     - 1,378
     - 269 (second-pass wait left out)
   * - top bench ``test=workload``, commit cde146b
     - the same in RTL
     - 1,221 mean, 1,334 max
     - 299

In the last model run the layer last-edge waits fell from 283 to 12 cycles a
codeword. Iteration 3 is now limited by the second pass itself (317 cycles of
waiting for second-pass columns), which the specification budgets apart from
the iterations. The model is pessimistic against the RTL, whose sequencer
keeps up to four second-pass columns in flight.
