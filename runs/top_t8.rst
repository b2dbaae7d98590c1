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
