====================================
Synthesis runs: size of the partition
====================================

Yosys with ABC on the ASAP7 SS libraries, macros as black boxes.

.. list-table::
   :header-rows: 1

   * - Unit
     - First RTL (cells)
     - Time-multiplexed second pass (cells)
   * - 64 min-sum lanes
     - 21,440
     - 17,984
   * - re-equalizer
     - 36,542
     - 25,899
   * - layer state
     - 8,970
     - 11,017
   * - sign unit
     - 6,476
     - 6,477
   * - sample store, in-flight, status, own logic
     - 8,188
     - 8,206
   * - partition, hierarchical mapping
     - 81,616
     - 69,583
   * - partition, flat mapping
     - 67,479
     - 61,401

The first re-equalizer had one unit for every two rows, with four multiplies
a row. The second pass only needs a column every 4 cycles, so the
re-equalizer now has 16 row slots that take a column in two passes of four
cycles and share their multiplies by the LLR scale. The min-sum offset moved
from the lanes to the layer state.

The plan's estimate of 24,000 cells is not reached. The lane parameter is 64,
the only value the RTL supports. At 32 lanes a partition would take two cycles
a circulant and the cycle limits would double, and the lanes are less than a
third of the partition, so halving them would still leave about 52,000
cells. The flow's flat synthesis of the current RTL gives 66,917 cells
(SLVT 6.9%), which is over the sign-off setting of 48,000 cells but within
its 1.5 ratio.
