==========================
Run T7: top on P7's views
==========================

Run T7 rebuilt the top from its floorplan on the hand-off views of
partition run P7 (abstract, slow, typical and fast views, GDS of the
sign-off run), with ``make -f flow/Makefile LEVEL=ldpc_top THREADS=8``.
It takes on the classes that the full sign-off run of T5 left open: the
upper-layer markers and the shorts, the clock tree depth, the port paths
and the changed abstract. Figures are at SS with placement parasitics
unless a line says otherwise.

Partition views and the floorplan
=================================

The partition's abstract and timing views are now part of the floorplan's
signature, so a changed view rebuilds the top from its floorplan and the
layout always carries the abstract that is handed off with it (the
``macros`` check of T5 compared a rewritten LEF with the one placed).

The P7 partition is 198.18 um tall, 0.27 um more than P6. The fixed
outline (core 406.89 um) did not hold two partitions and the 10.8 um
channel, and macro placement stopped on MPL-0034. The channel is now
10.26 um, because a taller outline would break the die-area goal of
216,500 um2.

Upper-layer markers and the shorts
==================================

The causes were read from T5's refilled database (``final.odb`` and
``final.def``) at the deck's marker locations.

- M6.W.2 (273) and M7.W.2 (64): the via stacks from the M5 straps to the
  1.6 um M8 straps, and from the partitions' M6 pins to the 1.6 um M9
  straps, took pads as wide as the strap they land on. The stack at
  (299.46, 253.70) had an M6 pad 1.536 um tall (``via6_7_120_1600_14_1``),
  the one at (160.76, 213.97) an M7 pad 1.6 um wide
  (``via6_7_1600_288_3_12``). Both limits are 640 nm.
- M6.S.1 (90), M6.AUX.3 (39), V2.W.1 (2) and the four shorts: P6's
  abstract obstructed M1 to M6 only from 2.137 um above its lower edge,
  while the partition's own wires use that margin. In the flipped copies
  the margin faces the channel, and T5 routed signal and clock wires on
  M2 to M6 over it. Every one of the 16 nets in the four shorts
  (``clknet_leaf_4_core_clk`` and ``clknet_2_1_1_core_clk_regs`` among
  them) has wires in those margins, and the M6 markers lie there
  (y = 197 to 200 um over ``u_partition_3``).

Fix: ``flow/pdn.tcl`` cuts those via arrays to four rows (M5 to M8) or
four columns (M6 to M9). The pads are now 0.396 um on M6 and 0.63 um on M7
(read back from ``pdn.odb``). ``flow/macros.tcl`` obstructs, on each layer
that the abstract obstructs, the part of each partition's box that the
abstract leaves open. P7's abstract leaves 2.14 um at its far edge and
2.16 um on its outer side open.

Clock tree
==========

In T5 and T6 the partitions' pins were fed by separate lines from a root
at the south edge (318 um to the north pair, 152 um to the south pair),
and the top's tree was padded up to the latest partition. Now a trunk of
three BUFx16f climbs the spine from the root to the hub's centre at
(263.0, 205.5) um, where the channel crosses it. Four equal branches
(142.5 um, three BUFx16f each) run from there to the four clock pins.
Gated branches more than 20 ps early against the partitions' registers
then get BUFx4 stages, which brings the payload's port registers back
within the port-skew limit.

::

   cts: trunk of 3 BUFx16f_ASAP7_75t_SL over 183.3 um to the hub's centre at 263.0 205.5 um
   cts: pass 1, top registers 537.5 ps, partitions' registers 758.6 757.0 758.6 756.7
   cts: pass 3, top registers 743.1 ps, partitions' registers 741.8 740.3 741.8 740.0
   cts: u_crossbar.g_slice\[1\].u_stage3_gate.u_icg padded by 2 stages (60.4 ps early)

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - T5
     - T6
     - T7
   * - top registers, mean
     - 743.7 ps
     - 800.1 ps
     - 743.1 ps
   * - partitions' registers
     - 755.0 and 733.7 ps
     - 801.8 and 796.5 ps
     - 740.0 to 741.8 ps
   * - partitions' clock pins
     - not recorded
     - 267 ps (north pair)
     - 242 ps, all four
   * - pad stages after the root, before the south pins
     - 8, 3
     - 10, 3
     - 8, 0
   * - gated branches
     - 681.5 to 782.5 ps
     - 741.1 to 836.6 ps
     - 720.0 to 794.4 ps

The partitions set the depth. Their registers lie 499 ps (P7's slow view)
behind their clock pins, which the trunk and branches reach at 242 ps over
325 um. A tree balanced across both levels therefore stays near 740 ps
unless the partition's own insertion delay drops. The 450 ps aim is not met. The top's own tree
reaches its registers at 537.5 ps before padding.

Ports
=====

Every switching port gets its own buffer (187 ports in this run). The
functional constraints no longer time setup from the scan inputs or to the
scan outputs. The scan enable is held low in that mode, so those ports
reach only the flops' SI pins and no functional logic reads the outputs.
Their setup is timed in the shift mode, and hold stays checked in both
modes. The 245 ps setup miss of ``scan_part_in[10]`` in T5 was such a path.

Port registers, read from ``cts_tree.odb`` and ``cts.odb`` with a script
of this run (not the sign-off check): 12 of 424 lie more than 30 ps from
the mean arrival at SS, the worst +37.3 ps. At FF, though, the ``rx_``
registers' branch of the ungated tree is 97 ps later than the reference
register (``u_input.rx_data_q[81]`` CLK at 579.8 ps, the reference at
482.4 ps). Its wires are long, and long wires speed up less than cells at
FF. Hold on ``rx_data`` was -67.5 ps at FF before repair and -40.4 ps after
the clock-tree stage's hold repair (7,380 hold buffers in all), which put
two buffers on each such input and stopped (RSZ-0064). The global-route
stage's repair closed it: worst hold +7.3 ps at FF with global-route
parasitics. Re-hanging the west edge's port registers on a leaf of their
own, fed from an earlier tap, would take the cause away. It is designed
but not run.

Placement runtime
=================

T6's placement stage took 66 minutes of wall time, from the end of global
placement to ``placed.odb``. Its log shows a first run of the stage that was
stopped (``Terminated``) after the tie repair, and a rerun that wrote the
database four minutes after it started. The stage itself is short. On T6's
global placement, with the script's steps timed at 4 threads: repair_design
25 s, the first setup repair 92 s, the four Vt passes 66 s, the second
repair 9 s, the power-grid checks 82 s, 5 minutes in all. In T7 it took 4.4
minutes at 8 threads. Nothing was cut.

Stage runtimes of T7 (8 threads): floorplan to grid 1.5 min, global
placement 19.3 min, placement 4.4 min, scan 2.8 min, clock tree 42 min
(the tree 4.4 min, setup and hold repair the rest).

Global route
============

The first global route left 2,016 units of overflow after its ten
congestion passes (T5: 219), on M2 604, M4 604, M6 491, M3 139, M5 98 and
M7 80. Nearly all of it lies where the east channel meets the spine
(x = 325 to 345 um, y = 175 to 225 um). There the crossbar nets of
``u_partition_1`` and ``u_partition_3`` (``u_crossbar.xout1``), clock
leaves and the cells placed in the channel's mouth share a channel now
10.26 um tall, with nothing open on either side. T5 had routed over the
partitions' margins there.

After the first route, electrical repair with a 20% slew and 15% capacitance
margin (top only) fixed 204 slew violations (168 buffers, 57 cells
resized). Setup repair with global-route parasitics went from -95.9 ps
(1,225 endpoints, ``u_crossbar.g_slice[2].stage4_q``) to -22.2 ps on three
endpoints, the worst the enable of ``u_payload.u_pay_gate``. That repair
took 35 minutes. Hold repair then took -59.7 ps at FF (768 endpoints,
``u_sample_mover.smp_data0[12]``) to +10.0 ps with 1,600 hold buffers, in
about 45 minutes. The stage ran 153 minutes in all, where the partition's
whole stage took 25 minutes in run P7. The setup and hold repairs at
global-route parasitics are the slow steps at the top.

::

   grt_timing.rpt  wns max -22.42, worst slack min 7.31 (SS setup, FF hold)
   max slew        67 pins over 320 ps, worst _100814_/B 428.85 ps
   max capacitance none

Where the run stands
====================

The detailed route started at 03:08 UTC under the memory lock and was
still running when this record was written: its first pass ended with
60,249 markers (T5: 54,663), and at 03:52 UTC the second pass was at 60%
with 37,282, at 40 GB. T7 therefore has no routed
database, fill, GDS, views, sign-off run or flat timing yet. A script
outside the repository runs these steps in order: the detailed route and
the fill under the memory lock, then the GDS, then the views
(``VIEW_STAGE=final``) with hand-off, ``flow/check_final.tcl`` and
``tests/scan/run.sh`` beside the full sign-off run under the lock
(``--record --out build/signoff/t7_full``), and last
``tools/flat_timing.sh`` against P7's sign-off output. None of the routed figures that the fixes
above aim at (markers, shorts, slew pins, IR drop) are measured yet.

Not done or not checked:

- the west edge's port registers on a leaf of their own (designed only);
- the clock-pin slew limit of 60 ps at TT (171 pins in T5), not examined;
- the overflow at the east channel's mouth, which may leave markers after
  the detailed route;
- the cell count (87,222 cells other than buffers and ties at the clock
  tree stage, by this run's own count, against the limit of 92,000) is
  not the sign-off figure.
