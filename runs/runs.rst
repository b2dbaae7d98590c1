====
Runs
====

Each row is one flow run of a level. Timing is at SS (0.63 V, 100 C) with
placement parasitics, ideal clocks, 5% derates and the SDC's uncertainty.
Hold is the worst hold slack before the clock tree. Overflow is the global
placer's final overflow. Area is the standard-cell area from the placer's
report. Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - partition
     - first partition RTL
     - detailed placement
     - -834
     - -557.3
     - -16
     - not kept
     - not routed
     - 19,098 (cells), 53.8%
   * - P2
     - partition
     - time-multiplexed second pass
     - detailed placement
     - -71
     - -10.6
     - -18
     - not kept
     - not routed
     - 53.0%, floorplan check failed
   * - P3
     - partition
     - commit 7469ef4
     - detailed placement
     - -116
     - -17.3
     - -20
     - 0.0995
     - not routed
     - 19,316 (cells and macros), 54.24%
   * - P4
     - partition
     - commit fa37e53, timing repair in placement
     - detailed placement
     - +6.5
     - 0
     - -20
     - 0.0995
     - not routed
     - 54.26%, SLVT 3.0% of cells
   * - P5
     - partition
     - commit e8a57a9, scan flops from the floorplan, own scan-enable tree, flavour by slack
     - detailed placement
     - +4.3
     - 0
     - -10
     - 0.0986
     - not routed
     - 54.59%, SLVT 3.8% of cells
   * - P5R
     - partition
     - P5 after scan stitching, clock tree (reset budget 600 ps) and global route
     - detailed route, fill and GDS
     - -301
     - -82.4
     - -176
     - 1,576 (global route)
     - 6,213 router markers after 2 passes (1,985 after 4 in a run whose fill failed)
     - 58.68% routed, SLVT 4.2%
   * - T1
     - top
     - 01:59 RTL
     - global placement
     - void
     - void
     - void
     - void
     - not routed
     - 50.1%, partition pins unconnected in the view
   * - T2
     - top
     - commit 7469ef4, crossbar on AO22
     - detailed placement
     - -234
     - -3.04
     - -16
     - 0.195
     - not routed
     - 176,540 (with the partitions), 51.87%
   * - T3
     - top
     - commit 7a5bc68, timing repair in placement
     - detailed placement
     - +9.2
     - 0
     - -16
     - 0.197
     - not routed
     - 176,313 (with the partitions), 51.78% at global placement, SLVT 3.1% of cells
   * - T4
     - top
     - commit 229bdd3, scan flops, registered issue inputs
     - detailed placement
     - +24.5
     - 0
     - -9
     - 0.163
     - not routed
     - 51.87%, SLVT 4.0% of cells
   * - P6
     - partition
     - commit 870a44a, pin-escape room, chains by clock gate, 400 ps reset budget
     - routed, filled, GDS and views
     - -259 (extracted, sign-off)
     - -70.3
     - -86 (FF, extracted)
     - 64 (global route)
     - 0 router markers; sign-off: see Runs P6 and T5
     - 58.31% (final check), SLVT 6.05%
   * - T5
     - top
     - commit 870a44a, VDD straps restored, partition clock lines
     - routed, filled, GDS and views
     - -220 (extracted, flow)
     - -115.1
     - -295 (FF, extracted)
     - 219 (global route)
     - 0 router markers; sign-off: see Runs P6 and T5
     - 54.62% (final check), SLVT 5.62%
   * - P7
     - partition
     - commit 0c3c952, port buffers, wide clock leaves cut, repair at global route
     - routed, filled, GDS, views, full sign-off
     - -66 (extracted, sign-off)
     - -3.1
     - -12 (FF, extracted, sign-off)
     - 53 (global route)
     - 0 router markers; sign-off: see Runs P6 and T5
     - 58.68% (final check), SLVT 7.61%
   * - P8
     - partition
     - commit 0c3c952, memory straps, port leaves, chains by clock leaf
     - global route (detailed route not started)
     - -93 (global route)
     - -0.30
     - +10.0 (FF, global route)
     - 36 (global route)
     - not routed
     - not measured
   * - T7
     - top
     - commit 0c3c952, partition views of P7, clock trunk, obstructed partition edges
     - detailed route stopped in its second pass
     - -22.4 (global route)
     - not recorded
     - +7.3 (FF, global route)
     - 2,016 (global route)
     - not routed (60,249 markers after the first pass)
     - not measured
   * - P7E
     - partition
     - P7's routed database after four rounds of the ECO stage (commit f28ffc2)
     - sign-off run (SIGNOFF OPEN, 24 passed)
     - -4.9
     - -0.005
     - +10.0 (sign-off)
     - not applicable
     - 0 router markers, drc passed
     - 12,605 (cell area, sign-off)
   * - T8
     - top
     - commit 9ef0300, partition views of P7, channels kept clear of cells
     - global route, stopped in its hold repair
     - -52.5 (global route)
     - -0.22
     - -52.6 (FF, before the hold repair)
     - 0 (global route)
     - not routed
     - 52.34% (floorplan check, placed)
   * - P9
     - partition
     - commit 4f3f7c4, output registers grouped at their pins, port leaves fed beside the strip
     - global route (detailed route not started)
     - -103.9 (global route)
     - not recorded
     - -29.1 (FF, global route)
     - 251 (global route)
     - not routed
     - not measured
   * - T9
     - top
     - commit a899909, partition views of P7, payload gate enable without pay_ready, SRAM clock taps
     - clock tree
     - -41.3 (clock tree, after repair)
     - -5.58
     - -59.3 (FF, after 8,128 hold buffers)
     - not measured
     - not routed
     - not measured
   * - P10
     - partition
     - commit 2fe43b4, output registers moved to their pins after a free placement, clock entry buffer, two ECO rounds
     - sign-off run (SIGNOFF OPEN, 25 passed)
     - -12.4
     - -0.094
     - +7.0 (sign-off, FF)
     - 12 (first global route)
     - 0 router markers, drc passed
     - 12,465 (cell area, sign-off)
   * - P11
     - partition
     - commit c00c8b0, SRAM grid halo at pin edges only, branch buffers out of the macro zones, tree balanced leaf by leaf on M3 estimates, early leaves padded in the ECO rounds
     - sign-off run (SIGNOFF FAIL, electrical; ir passes)
     - -121.9
     - -20.48
     - +10.2 (sign-off, FF)
     - 2 (first global route)
     - 0 router markers, drc passed
     - 12,619 (cell area, sign-off)
   * - P12
     - partition
     - commit cd348b5, P11's routed database; ECO rounds with the xin_q gate one size up, buffers ahead of the run and pnew gates, sizing-only setup repair, three rounds
     - sign-off run (SIGNOFF FAIL, slack on 1 endpoint; clocks, electrical, ir pass)
     - -6.4
     - -0.006
     - +9.2 (sign-off, FF)
     - 2 (P11's first global route)
     - 0 router markers, drc passed
     - 12,589 (cell area, sign-off)
   * - P13
     - partition
     - commit 79be265, P11's routed database; early leaves padded only as far as their outgoing slack allows, the best round kept, four rounds
     - sign-off run (SIGNOFF PASS, 28 checks)
     - +1.2
     - 0
     - +9.2 (sign-off, TT)
     - 2 (P11's first global route)
     - 0 router markers, drc passed
     - 12,589 (cell area, sign-off)
   * - T10
     - top
     - commit 2fe43b4, partition views of P10
     - clock tree
     - -63.7 (clock tree, after repair)
     - -12.6
     - -34.9 (FF, after 1,001 hold buffers)
     - not measured
     - not routed
     - not measured
   * - T11
     - top
     - commit 8b363e8, partition views of P10, payload skid register, SRAM taps after the electrical repair, late gates moved (dropped)
     - clock tree
     - -19.4 (clock tree, after repair)
     - -0.56
     - -99.3 (FF, after 9,187 hold buffers)
     - not measured
     - not routed
     - not measured
   * - T12
     - top
     - commit 6e1ec00, partition views of P11, port registers on leaves of their own, setup repair bounded
     - global route (detailed route stopped in its third pass, 7,614 markers)
     - -15.0 (global route, after repair)
     - -0.40
     - +6.4 (FF, global route; +12.35 at the clock tree after 7,980 hold buffers)
     - 0 (first global route)
     - not routed
     - not measured
   * - T13
     - top
     - commit 84092e4 (merged in 040c96b), partition views of P13, output stage at the east spine end, bulk flavour swap after the tree, tree balanced on the partition's mean, three ECO rounds (the clock balancing of the rounds from the third)
     - sign-off run (SIGNOFF FAIL, 17 checks pass; open slack, clocks, ir, levels)
     - -1.9 (sign-off, SS; 2 endpoints)
     - -0.003
     - +4.8 (sign-off, FF)
     - 0 (first global route)
     - 0 router markers, drc passed
     - 17,198 (cell area, sign-off)
   * - P14
     - partition
     - release run, clean clone of f1afb59 moved to 2840fe6 before the stages that the moves changed
     - ECO stage (round 3 of 4 kept; stopped before its views)
     - -25.5 (ECO round 3, extracted; -67.9 at global route)
     - -0.1
     - +4.1 (ECO round 3, extracted)
     - not read
     - 1 router marker after 20 passes in the detailed route; 0 after round 4's
     - not measured
   * - T15
     - top
     - commit f0cac5e, partition views of P13, M8 at 10.8 um clear of M6, far leaf buffers moved to their registers, the partition's views derated 10% early, instances taken in the order of their names
     - detailed route (ECO stage stopped in its first round; to be rebuilt from the clock tree)
     - +5.3 (global route, after repair; +25.0 at the clock tree)
     - 0
     - +9.6 (global route; +11.1 at the clock tree after 6,750 hold buffers)
     - 0 (first global route)
     - 0 router markers after 8 passes (49,249 after the first)
     - not measured
   * - T16
     - top
     - commit 46ea942 (ECO stage at 7222b9d), as T15 with the port line built again from an earlier net where none stands near its start, hold buffers moved to their loads in the ECO rounds
     - ECO stage (rounds 1 to 3 routed; stopped before round 4 for the landing)
     - +5.5 (ECO round 2, extracted; -57.0 after the detailed route)
     - 0.0
     - +9.9 (ECO round 2, extracted)
     - 0 (first global route)
     - 0 router markers after 8 passes (48,441 after the first), and after each ECO round
     - not measured
   * - P15
     - partition
     - release run on the current RTL, clean clone of b5e6f5c moved to 7aa3438 during the detailed route (no flow file changed)
     - sign-off run (SIGNOFF FAIL, slack)
     - -12.1 (sign-off, SS; ECO round 1 kept)
     - -0.015 (sign-off)
     - +6.8 (sign-off)
     - not read
     - 0 router markers after 5 passes, drc passed
     - 12,585 (cell area, sign-off)
   * - P16
     - partition
     - release run: P15's route, ECO stage again at 6ab8a8d (threshold-voltage swaps first, sizing only on short nets of at most 16 pins)
     - sign-off run (SIGNOFF PASS, 28 checks, at c1229a9)
     - +0.9 (sign-off, SS; ECO round 1 kept)
     - 0
     - +6.5 (sign-off)
     - not read
     - 0 router markers (P15's route), 0 after each ECO round, drc passed
     - 12,585 (cell area, sign-off)
   * - P17
     - partition
     - release run rebuilt from an empty build folder on a replaced machine, clean clone of b106f2c, 8 threads
     - sign-off run (SIGNOFF PASS, 28 checks, at b106f2c)
     - +0.9 (sign-off, SS; ECO round 1 kept, as P16)
     - 0
     - +6.5 (sign-off)
     - not read
     - 0 router markers, 0 after each ECO round, drc passed; every sign-off figure equal to P16's
     - 12,585 (cell area, sign-off)
   * - T18
     - top
     - release run on P17's views, clean clone of b106f2c, 6 threads
     - clock tree stage (global route stopped at the session's end)
     - -308.85 (clock tree stage; crossbar stage 4 through rotator cells placed north and south of the hub)
     - -27.7
     - +10.09 (clock tree stage)
     - not read
     - not routed
     - not measured
   * - T19
     - top
     - T18's global placement, flow of b4f0e2d (crossbar cells pulled to their neighbours), 6 threads
     - global route (stopped by its gate)
     - -180.78 (global route, after repair; +6.54 at the clock tree)
     - -24.0
     - +2.49 (global route)
     - 0 (global route)
     - not routed
     - not measured
   * - T20
     - top
     - T18's global placement, flow of 43328b2 (as T19, with the select trees built by location), 6 threads
     - global route (lost with its build machine during the detailed route)
     - +2.47 (global route, after repair; +5.71 at the clock tree, -1.64 placed)
     - 0
     - +4.78 (global route)
     - 0 (global route)
     - not routed
     - not measured
   * - P18
     - partition
     - release run rebuilt from an empty build folder on a replaced machine, clean clone of 311665e, 8 threads, one ECO round
     - hand-off views (sign-off run not made; build folder lost with its machine)
     - +0.9 (extracted, after ECO round 1, as P17; -48.83 before it, +4.20 at global route)
     - 0
     - +8.5 (extracted, after ECO round 1, as P17; -9.08 before it)
     - not read
     - 0 router markers (28,601 after the first pass, as P17), 964,152 um
     - not measured
   * - T21
     - top
     - release run on P18's views, clean clone of 311665e, 6 threads, synthesized (93,168 kit cells, SLVT 6.4%)
     - global placement (stopped with the session's runs; build folder lost with its machine)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not measured
   * - P19
     - partition
     - release run rebuilt from an empty build folder on a replaced machine, clean clone of f96d3b4 (flow of 311665e), 8 threads, one ECO round
     - sign-off run (SIGNOFF PASS, 28 checks)
     - +0.948 (sign-off, as P16 and P17; -48.83 extracted before the ECO round, +4.20 at global route)
     - 0
     - +6.452 (sign-off, as P16 and P17; +8.5 extracted after the ECO round, -9.08 before it)
     - not read
     - 0 router markers (28,601 after the first pass, as P17), 964,152 um
     - 12,585 (cell area, sign-off)
   * - T22
     - top
     - release run on P19's views, clean clone of f96d3b4 (flow of 311665e), 6 threads, synthesized (93,168 kit cells, SLVT 6.4%)
     - global route (detailed route started, stopped with the session's runs)
     - +5.21 (global route, after repair; +5.71 at the clock tree, -1.64 placed, as T20)
     - 0
     - +8.37 (global route)
     - 0 (global route)
     - not routed
     - not measured

Every run is at SS with placement parasitics and ideal clocks, before the
clock tree, so the hold figures are only indicative, except row P5R,
which is at global route with propagated clocks and global-route parasitics
(hold at FF); its overflow is the global router's, except rows P6, T5
and P7, whose timing is from parasitics extracted from the routed layout,
and except rows P8, T7, T8 and P9, whose timing and overflow are from the global
route with propagated clocks, rows T9, T10 and T11, whose timing is from their clock
tree stages, and row T12, whose timing and overflow are from its global route. Rows P7E, P10, P11, P12 and P13 are the sign-off runs' own figures. Rows T18 to T22, P18 and P19 name the stage of each figure in the cell.

Records
=======

- Schedule runs: cycle model and sequencer (from 2,705 to 1,221 cycles a
  codeword).
- Model runs: the check-message cap (with the R1 wrong-sign figures).
- Synthesis runs: size of the partition (the time-multiplexed re-equalizer).
- Bench runs: bringing up the decoder.
- Input path runs: DFE loop and overrun.
- Placement runs P3, P4 and T2, and then P5 and T4 with scan flops, with
  their report excerpts and the layout pictures of both levels beside them.
- Clock tree trials: how the SRAM clock pins and the gated branches are
  balanced.
- Clock tree and routing of P5 and T4.
- Runs P6 and T5: routing, the ECO trial and the sign-off runs of both
  levels (``routing.rst``).
- Integration figures of P7 and T5: outlines, pins, channels, insertion
  delays and the partition's port budgets on the built top
  (``integration_figures.rst``).
- Run P8: the partition's memory straps, the in-flight SRAM swap that was
  taken back, port leaves and chains stitched by clock leaf, up to global
  route (``partition_p8.rst``).
- Run T7: the top on P7's views, the causes of T5's upper-layer markers and
  shorts, the clock trunk and the port buffers, up to the detailed route
  (``top_t7.rst``).
- Run P9: output registers at their pins, port leaves fed from beside the
  strip, and the global-route overflow that followed (``partition_p9.rst``).
- Run T8: the top's channels kept clear of cells, up to global route
  (``top_t8.rst``).
- ECO runs on P7: the post-route repair and its detailed route, rounds
  after the first, and the sign-off run P7E (``eco.rst``).
- Run T9: the payload clock gate's enable, the SRAM clock taps and the
  top's chains stitched again by clock leaf, up to the clock tree
  (``top_t9.rst``).
- Run P10: output registers moved to their pins after a free placement,
  the clock entry buffer, the ECO stage and the sign-off run
  (``partition_p10.rst``).
- Run T10: the top on P10's views through the clock tree
  (``top_t10.rst``).
- Run P12: the ECO rounds on P11's routed database, with the xin_q gate one
  size up, useful skew ahead of the run and pnew gates and sizing-only
  setup repair, and the sign-off run (``partition_p12.rst``).
- Run P13: the early-leaf padding bounded by outgoing slack, the round
  that reads best kept, and the partition's first SIGNOFF PASS
  (``partition_p13.rst``).
- Run T13x: the payload link's output stage placed at the east channel's
  spine end, on P12's views (``top_t13x.rst``).
- Run T13: the top on P13's views with the output stage at the east
  channel's spine end, its bare tree against T12's, why its first clock
  tree stage did not end (the bulk flavour swap), the tree balanced on
  the partition's mean register arrival, the ECO rounds with their route
  in a session of their own, why crossbar stage 4 fails when extracted,
  and the first sign-off run of a top since T5 (``top_t13.rst``).
- Run P14: the release run's partition, which matches P13R through scan
  stitching and differs from its clock tree on, its ECO rounds, and why it
  left P13R: the port-branch pass created its copies in the order of their
  handles (``release_1_0.rst``).
- Runs P15 to P19 and T17 to T22: the release run on the current RTL, the
  partition's sign-off, and the crossbar's cell spread and select trees at
  the top (``release_1_0.rst``).
- Run T15: the top's grid (M5-to-M8 stacks that the grid generator left
  out), leaf buffers far from their registers and the early derate on the
  partition's views, each tried on T13's databases first
  (``top_t15.rst``).
- Run P11: the SRAM grid beside the channels, the clock tree balanced on
  M3 estimates, the ECO rounds' leaf balancing on extracted wires and what
  it did to setup, and the sign-off run (``partition_p11.rst``).
- Run T11: the payload link's skid register, the SRAM taps after the
  electrical repair, late gated branches fed higher up the tree (dropped),
  and where the clock tree stage spends its time (``top_t11.rst``).
- Run T12: the top's port registers on leaves of their own (the rx_data_q
  leaf), the bounded setup repairs, and the top routed globally on P11's
  views (``top_t12.rst``).
- Mutation runs: the survivors, the cases and proofs that settle them
  (``mutants.rst``).
