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
   * - detailed route
     - 05:47
     - 0 markers after 8 passes (48,441 after the first; T15 49,249),
       1,563,965 um of wire, 1,446,377 vias, 1 h 33 min, peak 43.2 GB

ECO stage
=========

The stage started at 05:47 with four rounds at 6 threads. Extracted
before its first round, the routed database reads setup -57.0 ps (TNS
-2.2 ns) and hold -9.9 ps at SS (T15: -66.1 ps and -6.9 ps). The 236
ungated port registers stand -8.1 to +31.6 ps from the mean arrival at SS
(T15's routed database: up to +89.8 ps; limit 50 ps), so the port line
fix holds after the route.

Round 1 took the payload gate one size up, padded the four crossbar
stage 4 gates by two stages each (on the way in -32.8 to -57.0 ps, on the
way out 303.1 to 450.5 ps) and 17 inner leaves by one buffer each,
buffered 5 of 15 nets whose far loads were over the slew limit, moved 6
of its hold buffers to their loads, and added 2,242 instances in all.

Round 1's detailed route took 43 minutes and left no marker. Extracted,
its database reads setup -9.0 ps (TNS -0.01 ns) and hold +7.3 ps at SS,
with 2 nets over the slew limit at far loads; the port registers stand
-8.0 to +29.5 ps from the mean. The latest endpoints are now
``u_sequencer.q_head_x[3]`` and its neighbours (5 endpoints), where the
crossbar's stage 4 had led in T13 and T15. Round 2 swapped 4 cells to a
faster flavour (+5.5 ps on estimates), padded 2 inner leaves, buffered 1
of the 2 slow nets and added 38 hold buffers, 41 instances in all.

Round 2's detailed route took 40 minutes and left no marker. Extracted,
its database reads setup +5.5 ps and hold +9.9 ps at SS, with one net over
the slew limit at a far load; the port registers stand -8.1 to +29.5 ps
from the mean. It is the first top database to meet setup and hold at SS
when extracted. Round 3 padded one inner leaf and buffered the slow net.

Round 3's detailed route took 39 minutes and left no marker. The chain
was stopped at 08:11, when round 4's session had started its extraction of
round 3's database, so that the session could land. Round 3's database has
not been read extracted. The stage is to be resumed at round 4 with
``ECO_FIRST_ROUND=4 ECO_ROUNDS=4 ECO_INPUT=eco_round3_routed`` on every
make call; it then keeps the records of rounds 1 to 3 for its final
choice. Views, GDS, the sign-off run, flat timing and the scan test have
not been run.

The build machine was then replaced and T16's build folder was lost, so
the stage was never resumed. T16 is built on the RTL before the fixes of
commits 56d5ac2 and 3859604 (reset synchronizers, sequencer, ring node and
``MATRIX`` register), and the top is to be built again on the current RTL
rather than resumed. Its figures stand as a measurement of the flow at
7222b9d.
