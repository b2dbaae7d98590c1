========================================
Run T16: the top with its port line fix
========================================

Run T16 builds the top again on P13's views, from its floorplan, at commit
46ea942 (6 threads), with the port lines of the clock tree stage built
again where no earlier net stands near their start (record of run T15,
"Port registers late at the west strip"). Synthesis and the partition's
views, GDS and netlist were copied from T15's build folder, which had
them from T13's. The comment in the top's constraints changed between T15
and T16, so every stage from the floorplan ran again. The checkout was
moved forward while the stages ran, to 1b1b3fc during the clock tree stage
and to 352678b and then 7222b9d during the detailed route. Those commits
change, for the flow, only the ECO script (hold buffers moved to their
loads, and a resumed stage keeping the records of its earlier rounds), which
no stage before the ECO stage reads, so the stages up to the detailed route
are those of 46ea942.

Repeatability
=============

The floorplan, grid, global placement, placement and scan databases are
the same, byte for byte, as T15's, made at f0cac5e. The clock tree
database (``cts_tree.odb``, the tree before the stage's repairs) is the same,
byte for byte, as the one that the trial of the port line fix made from
T15's scan database at 4 threads (``CTS_TREE_ONLY``).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - floorplan to scan stitching
     - 03:29
     - as T15
   * - clock tree
     - 03:45
     - 35 leaf buffers moved to their registers; the west strip's port
       line built again from ``delaynet_15_core_clk`` over 4 BUFx16f, its
       leaf at 473.4 ps against a mean of 460.6 ps, the 108 port registers
       within 25.4 ps of the mean (T15: 93.7 ps); 6,582 hold buffers for
       7,213 endpoints; setup +25.0 ps and hold +10.5 ps on estimates
   * - global route
     - 04:06
     - no overflow (33.8% in all, M3 47.3%); 265 hold buffers; setup
       +5.4 ps and hold +10.0 ps on estimates
