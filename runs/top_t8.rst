===========================
Run T8: top through routing
===========================

Run T8 rebuilt the top from synthesis on the hand-off views of partition
run P7 (the same views, GDS and netlist as run T7), with
``make -f flow/Makefile LEVEL=ldpc_top THREADS=8``. Its aim was a routed
and filled top with bus ports and a full sign-off run on it. The one
change of layout against T7 is in the channels between the north and
south partitions. Figures are at SS unless a line says otherwise.

Cause of T7's overflow
======================

T7's first global route ended with 2,016 units of overflow. Its congestion
report (``grt_congestion.rpt``) holds 1,742 overflowing gcell edges, almost
all horizontal, in two places, not one:

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Overflow in the report
     - Nets named most
   * - east channel's mouth, x 320 to 345, y 190 to 220
     - 2,069
     - ``u_crossbar.xout1``, crossbar stage registers, clock leaves
   * - west channel at the die edge, x 0 to 20, y 190 to 220
     - 1,987
     - ``rx_data``, port buffer nets, ``u_input.rx_data_q``

On T7's clock-tree database the channels held the cells that used those
tracks (counted in y 198 to 213 um):

.. list-table::
   :header-rows: 1

   * - Cells in the channel's mouth (T7)
     - West, x < 30 um
     - East, x 310 to 350 um
   * - crossbar ``AO22x1`` and ``INVx1``
     - none
     - 805
   * - crossbar stage registers
     - none
     - 166
   * - hold buffers
     - 266
     - 109
   * - ``u_input.rx_data_q`` and ``feed_data`` registers
     - 135
     - none
   * - port buffers
     - 96
     - none

The channel is 10.3 um tall, of which 6.0 um carry rows. Every cell placed
there needs its pin access on M1 to M3 and sends its nets out sideways on
M2 and M4, in a channel whose sides are now obstructed on M1 to M6. The
``rx_`` registers sat at the die edge, where the top's tree reaches them
late (97 ps at FF in T7), and drew 266 hold buffers into the same spot.

Fix
===

``flow/macros.tcl`` puts a hard placement blockage over each channel,
from a 5.4 um strip at the die edge (kept for the port buffers) to 5.4 um
into the spine. A soft blockage would not do: run P7's global placement
put 435 cells into one of the partition's soft blockages of 5.4 by 104 um,
and its legalizer 535.

Global placement still left cells in the blockages, and the legalizer
cannot reach a row 100 um away (DPL-0036 on 196 cells in the first try of
this run, 194 in the second, once repair buffers joined them). The
placement stage (``flow/place.tcl``) therefore moves every cell that global
placement left in a channel or its port strip to the spine end of that
channel, 319 cells in this run, and then makes the blockages soft. Repair
and hold buffers may then go into the channel where long nets need them.

.. list-table::
   :header-rows: 1

   * - Cells in the channel band, y 200.4 to 210.7 um (taps left out)
     - T7, clock tree
     - T8, placed
   * - west port strip, x < 7.6 um
     - 227
     - 0
   * - west channel
     - 3,718
     - 280
   * - west mouth, 5.4 um into the spine
     - 213
     - 145
   * - east mouth, 5.4 um into the spine
     - 226
     - 20
   * - east channel
     - 2,115
     - 133
   * - east port strip
     - 10
     - 0

The cells left in the channels are repair buffers on the nets that cross
them. The port buffers (92 in this run) join the strips at the clock tree
stage.

The ``rx_`` registers now sit in the spine beside the hub, 200 um from their
pins, with the port buffer at the pin. The input budget (450 ps outside)
leaves 520 ps for that wire.

A global route of the placed database in a session of its own (the grt
stage's layers and adjustments, no clock tree yet) ended with no overflow
after 3 minutes of routing.

Clock tree and timing before routing
====================================

The tree is built as in T7, with a trunk of 189.5 um (T7: 183.3 um) and
nine pad stages after the root (T7: eight), and the partitions' registers
again set the depth.

::

   cts: pass 1, top registers 514.0 ps, partitions' registers 757.1 755.5 757.1 755.2
   cts: pass 3, top registers 745.2 ps, partitions' registers 740.6 739.1 740.6 738.8
   cts: branch core_clk   (ungated)                                          747.9 ps

The ``rx_`` registers, now in the spine, are clocked at 795.8 to 827.7 ps
at SS with placement parasitics, on ordinary leaves of the tree. Hold from
the ``rx_`` inputs is +15.7 ps at FF on the clock tree database (T7:
-67.5 ps before repair, -40.4 ps after), and setup +84.1 ps. These two
figures come from a timing session outside the flow on ``cts.odb``.

The clock tree stage ended worse than T7's on setup:

.. list-table::
   :header-rows: 1

   * - Stage report
     - T7
     - T8
   * - placement, setup and hold (ideal clock)
     - +30.1 and -9.6 ps
     - +25.0 and +24.4 ps
   * - clock tree, setup at SS
     - +3.2 ps
     - -57.3 ps (TNS -1.66 ns)
   * - clock tree, hold at FF
     - -40.4 ps
     - -48.8 ps
   * - hold buffers at the clock tree stage
     - 7,380
     - 7,539

The worst setup path runs from ``pay_ready`` to the enable of
``u_payload.u_pay_gate``. The gate's clock pin is reached at 531 ps, 215 ps
before the mean arrival from which the port's 400 ps budget counts, and the
pin stands 200 um from the gate across the east channel (two wire buffers,
106 ps). The next paths end at the crossbar's ``stage4_q`` registers of
slice 3 (-33.0 ps). Hold stops on the payload buffer's write data
(``u_payload.u_buffer.u_macro/wd_in``, -49.2 ps, RSZ-0064).

Global route
============

The grt stage's first global route left no overflow, where T7's left 2,016
units at the same stage, with the same layers and adjustments:

::

   M2             1090425        451608           41.42%             0 /  0 /  0
   M4             1361308        462757           33.99%             0 /  0 /  0
   M6             1099358        225537           20.52%             0 /  0 /  0
   Total          7895164       2585329           32.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1730065 um

.. list-table::
   :header-rows: 1

   * - Global route, before its repairs
     - T7
     - T8
   * - overflow after the first route
     - 2,016
     - 0
   * - wirelength
     - 1,735,665 um
     - 1,730,065 um
   * - slew violations at global-route parasitics
     - 204
     - 133
   * - setup at SS, global-route parasitics
     - -95.9 ps, 1,225 endpoints
     - -54.3 ps, 630 endpoints
   * - setup after the stage's setup repair
     - -22.2 ps, 3 endpoints (35 min)
     - -52.5 ps, 19 endpoints, TNS -0.22 ns (about 70 min)
   * - hold at FF before the hold repair
     - -59.7 ps, 768 endpoints
     - -52.6 ps, 896 endpoints

The setup repair spent its time on the ``pay_ready`` path to
``u_payload.u_pay_gate`` (-52.4 ps after 2,364 iterations), which resizing
cannot close (see below). Hold again starts at the payload buffer's write
data (``u_payload.u_buffer.u_macro/wd_in[220]``).

Stage runtimes
==============

At 8 threads, on a machine whose load stood between 10 and 31 on its 15
cores during the clock tree stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - T7
     - T8
   * - synthesis
     - not recorded
     - 2.5 min
   * - floorplan to grid
     - 1.5 min
     - 2 min
   * - global placement
     - 19.3 min
     - 17.8 min (peak 2.7 GB)
   * - placement
     - 4.4 min
     - 7.2 min
   * - scan
     - 2.8 min
     - 2.6 min
   * - clock tree
     - 42 min
     - 131 min (the tree 4.5 min, peak 3.3 GB)
   * - global route
     - 153 min
     - still running when this record was written (its hold repair
       started about 90 min in)

Where the run stands
====================

When this record was written the grt stage was still in its hold repair,
and T8 had no routed database, fill, GDS, views, hand-off, sign-off run
or flat timing. A script outside the repository continues once the stage
ends: it starts the detailed route under the memory lock if the stage's
global routes left under 200 units of overflow, then fills, writes the
GDS, the final views with the hand-off (``RUN=T8``), and runs
``flow/check_final.tcl``, ``tests/scan/func_false_path.tcl`` and
``tests/scan/run.sh`` beside the full sign-off run
(``--record --out build/signoff/t8_full``), and last
``tools/flat_timing.sh`` against P7's sign-off output, which matches the
partition GDS used here. None of the routed figures (markers, DRC, LVS,
slew pins, IR drop, power, gate-level simulation) are measured yet.

Not done or not checked:

- the ``pay_ready`` path to the payload's clock gate (-57.3 ps at the
  clock tree stage). Its cells lie spread over about 500 um of wire, from
  the east pin across the channel to the hub (y 221 to 245 um) and back
  down to the gate at (303.9, 109.1) um. Keeping that logic beside the gate
  is not done;
- the hold at the payload buffer's write data (-49.2 ps at the clock tree
  stage), left to the grt stage's repair;
- the clock-pin slew limit of 60 ps at TT and the port-register skew, not
  examined on this run;
- the partition's own soft pin-escape blockages do not keep cells out
  either (535, 430 and 210 cells in its three on P7's placed database);
  the partition is not rebuilt here.
