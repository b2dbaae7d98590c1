=================================
Gomeisa-LDPC integration notes
=================================

Gomeisa-LDPC is delivered as one hard block, ``ldpc_top``, which contains four
placed copies of the hardened partition ``ldpc_partition`` (``u_partition_0``
to ``u_partition_3``). The chip places ``ldpc_top`` only. The partition is
delivered with it so that the chip's timing, extraction and layout checks can
read it inside the top, and the top's GDS already contains the partition's
layout. The function and the ports are given in the Gomeisa-LDPC decoder
specification and the Gomeisa-LDPC interface specification.

The partition is signed off on the current RTL (runs P17 and P19, which
give the same figures, SIGNOFF PASS). The top is not, and no layout of
the top on the current RTL has been routed. The figures below are of runs
P13 and T13, on the RTL before commits 56d5ac2 and 3859604 (reset
synchronizers, sequencer, ring node output, ``MATRIX`` fields). The top's
latest sign-off run, on run T13 (the top built on P13's hand-off views),
ends SIGNOFF FAIL with 17 checks passing, and every open item stands on the
pending list of the sign-off configuration with its figure: setup misses
by 1.9 ps at SS on two endpoints of the crossbar's stage 4, the clock-pin
slew reaches 108.8 ps at TT, and the static drop reaches 6.65% on VDD and
8.83% on VSS against the top's 2.25%.

The figures below are taken from the runs of the runs table (Runs): run
P13 for the partition's clocks, static drop, power and scan, run P7 for the
rest of the partition, run T13 for the top's outline, pins, channels, M7
use, boundary budgets, clock insertion, sign-off timing, static drop,
power, scan shift and flat timing, and run T5 for what T13 has not measured
yet. Each of these T5 figures is marked as T5's where it appears. P13 keeps P7's outline, pins and supply pins exactly
(``flow/integration_outline.tcl`` on P13's final database), and T13
contains P13's views and layout. T5 contains the partition of run P6, whose
outline and pins are those of P7 except the input ``seq_p2_last``, which P7
no longer has. A figure marked *estimate* rests on the partition's abstract
or timing view, or on the SRAMs' typical-only models and assumed power. The
tables are laid out so that a later run replaces a column of figures and
its run name.

Hand-off views
==============

``make -f flow/Makefile LEVEL=<level> VIEW_STAGE=final RUN=<run> views
handoff`` collects each level's views in ``build/<level>/handoff``, with a
manifest that names the run, the commit and a checksum of every file.
``make signoff PARTITION_RUN=<run> TOP_RUN=<run>`` builds both levels from a
clean checkout, writes their hand-off views, and runs the sign-off command
and the project's own checks on both.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout
     - ``final.gds``
     - the routed and filled database with the kit's cell layouts (and, at
       the top, the partition's GDS) merged in
   * - abstract
     - ``<level>.lef``
     - written from the routed database; every layer that the level uses is
       blocked over its whole area
   * - timing views
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - SS, TT and FF, each from the routed database with its extracted
       parasitics
   * - netlist
     - ``final.v``
     - the routed netlist, with the scan chains and the clock tree
   * - parasitics
     - ``<level>.spef``
     - extracted with the kit's rules
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - one file a mode, with the port budgets resolved against the routed
       level's clock (``set_input_delay -reference_pin``)
   * - clock arrival
     - ``<level>_slow.arrival``, ``<level>_typical.arrival``,
       ``<level>_fast.arrival``
     - the mean clock arrival (ps) at the level's registers for each clock,
       from the same extraction as the timing view of that corner; the port
       budgets count from it, and the top balances its tree on the
       partition's

The partition's timing views carry its clock insertion delay in every arc
and as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``.

A timing view holds one table an arc, for the earliest and the latest
delay alike, so hold timed through a view reads a clock-to-output that is
no earlier than the one setup reads. On T13 with P13's views, hold at SS on
the 1,618 endpoints behind the partitions' outputs read 9.8 to 28.6 ps
better on the views than in flat timing, while setup agreed within 16 ps.
The top's constraints therefore give the partition's views an early
derate of 10% in place of 5%, which put each of those endpoints at or below
its flat hold slack (run T15's record). The top's own timing views have the
same limit: hold through them should be given a like margin, or timed flat
from ``final.v`` and the parasitics.

Outlines
========

.. list-table::
   :header-rows: 1

   * - Item
     - ``ldpc_partition`` (P7)
     - ``ldpc_top`` (T13)
   * - die
     - 197.964 by 198.180 um
     - 525.960 by 411.210 um
   * - core (2.16 um margin on every side)
     - 193.644 by 193.860 um
     - 521.640 by 406.890 um
   * - signal routing layers
     - M2 to M6
     - M2 to M7
   * - supply layers
     - M1 and M2 rails, M5 and M6 straps
     - the same, and M8 and M9 straps
   * - cells placed
     - 92,325, fill and taps included
     - 113,813 without fill, taps and decap (115,525 on T5 with fill and
       taps), and the four partitions
   * - SRAMs
     - 11
     - 6, and 44 in the partitions

The copies of the partition are placed as below on T13. Origins and boxes
are in the top's coordinates. The MX and R180 copies have their origin plus
height at 24 nm modulo 48 nm, so that every partition pin of every copy lies
on an M4 track (Gomeisa-LDPC decoder specification, Floorplan and clocking).

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
     - Box (um)
   * - ``u_partition_0``
     - R0
     - 2.160, 210.672
     - 2.160, 210.672 to 200.124, 408.852
   * - ``u_partition_1``
     - MY
     - 523.800, 210.672
     - 325.836, 210.672 to 523.800, 408.852
   * - ``u_partition_2``
     - MX
     - 2.160, 200.376
     - 2.160, 2.196 to 200.124, 200.376
   * - ``u_partition_3``
     - R180
     - 523.800, 200.376
     - 325.836, 2.196 to 523.800, 200.376

Pins
====

Every signal pin of the top is on M4 (west and east edges) or M5 (north and
south edges), on a track, 0.192 by 0.024 um, and pulled half its length
inside the die. Positions are the pin centres along the edge, measured from
the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Ports of ``ldpc_top`` (T13)
     - Edge
     - Layer
     - Pins
     - Along the edge (um)
   * - ``rx_valid``, ``rx_first``, ``rx_last``, ``rx_data``
     - west
     - M4
     - 99
     - y 203.148 to 207.852
   * - ``pay_valid``, ``pay_ready``, ``pay_first``, ``pay_last``,
       ``pay_status``, ``pay_data``
     - east
     - M4
     - 134
     - y 202.332 to 208.716
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - 114
     - x 257.532 to 268.380
   * - ``core_clk``, ``core_rst_n``, ``scan_enable``, ``scan_*``
     - south
     - M5
     - 85
     - x 258.924 to 266.988

The ``rx_`` and ``pay_`` pins sit at the mouths of the west and east channels
between the partition rows. The clock and reset pins lead their edges:
``core_clk`` at x 258.924 um and ``core_rst_n`` at 259.020 um on the south
edge, ``ring_clk`` at x 257.532 um and ``ring_rst_n`` at 257.628 um on the
north edge.

All 1,104 signal pins of the partition are on M4 on the edge that faces the
spine (east in R0), two tracks (96 nm) apart, in the groups below. ``d`` is
the distance along that edge from the partition's corner at the hub, which
is the lower corner in R0.

.. list-table::
   :header-rows: 1

   * - Ports of ``ldpc_partition`` (P7)
     - Pins
     - ``d`` (um)
   * - ``xout_data``, ``xin_data``, bit by bit side by side
     - 768
     - 3.180 to 76.812
   * - ``core_clk``
     - 1
     - 77.388
   * - ``seq_*``, ``smp_*``
     - 224
     - 77.964 to 99.852
   * - ``nbr_in_*``, ``nbr_out_*``, ``stat_*``, ``cfg_*``
     - 91
     - 100.428 to 110.028
   * - ``core_rst_n``, ``part_index``, ``scan_enable``, ``scan_in``,
       ``scan_out``
     - 20
     - 110.604 to 113.388

Timing at the top's ports
-------------------------

The chip's side of every top port is given as an input or output delay,
counted from the mean clock arrival at the top's registers of the port's
clock, with a ``BUFx4`` driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay, functional mode (ps)
     - Shift mode (ps)
   * - ``rx_*``
     - ``core_clk``
     - in 450, min 0
     - as functional
   * - ``pay_ready``; ``pay_valid``, ``pay_data``, ``pay_first``,
       ``pay_last``, ``pay_status``
     - ``core_clk``
     - in 400, out 400, min 0
     - as functional
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - in 4,500, out 4,500, min 0
     - as functional
   * - ``scan_in``, ``scan_part_in``; ``scan_out``, ``scan_part_out``
     - ``core_clk``
     - in 400, out 400, min 0
     - in 5,000, out 5,000
   * - ``scan_ring_in``, ``scan_ring_out``
     - ``ring_clk``
     - in 4,500, out 4,500
     - in 5,000, out 5,000
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - bounded to 1,000 from the pin to the synchronizer, no hold check
     - as functional
   * - ``scan_enable``
     - static
     - held at 0
     - held at 1

On T13 the sign-off run meets every port at every corner: the worst
output setup slack is +68.8 ps at SS (``pay_status[1]``) and the worst
output hold +50.6 ps at FF (``ring_out_write``), and the two endpoints that
miss setup at SS lie inside the crossbar. T5 had missed setup by 245 ps at
``scan_part_in[10]`` and hold by 118 ps at the ``rx_`` inputs. Flat timing
across both levels (``tools/flat_timing.sh``, each level's netlist and
extracted parasitics, T13 with P13) misses setup by 1.9 ps in the
functional mode at SS, on the two endpoints that the top's own timing
misses, and hold by 12.2 ps at SS (``u_partition_2/xout_data[78]`` into
``u_crossbar.g_slice[2].stage3_q[78]``, -232 ps in all), where the top
timed on the partition's views reads +6.2 ps (the single table of each
arc, above). At FF it meets setup by
189.8 ps and hold by 4.8 ps. T5 with P6 had missed setup by 443.9 ps and
hold by 134.6 ps.

Channels and the chip's M7 tracks
=================================

``flow/check_final.tcl`` measures the channels, the M7 reservation and the
layers of every signal shape on a final database. On the top of run T13
(``LEVEL=ldpc_top FINAL_DB=<T13>/final.odb openroad -exit
flow/check_final.tcl``, script of commit 84092e4) it passes:

::

   SLVT 3160 of 113813 cells, 2.78% (limit 32%); cells by flavour: R 64692 L 45961 SL 3160
   utilization 55.15% (30508.7 um2 of cells, taps and SRAMs over 55320.1 um2)
   west channel between u_partition_2 and u_partition_0: 10.296 um (limit 12 um), facing over 197.964 um
   east channel between u_partition_3 and u_partition_1: 10.296 um (limit 12 um), facing over 197.964 um
   spine between the columns: x 200.124 to 325.836 um
   M7 obstruction x 57.312 to 144.972, y 0.000 to 411.210 um
   M7 obstruction x 380.988 to 468.648, y 0.000 to 411.210 um
   M7 reserved for the chip: 33.33% of the die width (at least 33.3%)
   signal wire on M2: 225646.5 um
   signal wire on M3: 448992.2 um
   signal wire on M4: 297289.0 um
   signal wire on M5: 367421.9 um
   signal wire on M6: 129632.6 um
   signal wire on M7: 102894.0 um
   signal layers allowed: M2 to M7
   M7 signal wire: 102890.5 um in the spine, 0.0 um in the reserved bands
   final check: pass

.. list-table::
   :header-rows: 1

   * - Item
     - T13
   * - west and east channels between the partition rows (plain, limit 12 um)
     - 10.296 um each
   * - spine between the partition columns
     - 125.712 um
   * - M7 bands left to the chip (route blockages over the whole height)
     - x 57.312 to 144.972 and 380.988 to 468.648 um, 87.660 um each,
       33.33% of the die width (8,218 vertical M7 tracks, pitch 64 nm)
   * - M7 signal wire of the top
     - 102,894.0 um, of which 102,890.5 um in the spine and none in the
       bands
   * - M7 track length used in the spine
     - 12.7% (102,890.5 um of 1,964 tracks of 411.21 um)

The chip may route on M7 in the two bands without regard to the block. Over
the rest of the block M7 belongs to the top. M8 and M9 carry the block's
supply mesh. The partitions route on M6 and below (P7: no signal shape above
M6), so the top routes over them on M7 outside the bands.

Partition port budgets
======================

Every partition input is registered by the first flop inside, and every
output leaves from a flop, except ``core_clk``, ``core_rst_n``,
``part_index`` and the scan ports. A boundary path therefore runs from a
register in the top's hub, over the top's wires and repeaters, to a register
just inside the partition's spine-facing edge, or the reverse. Its 1,000 ps
at SS are split into an outside part, which is the partition's input or
output delay, and an inside part, which the partition must meet from the pin
to its flop. Both parts count from the mean clock arrival at the registers
(``at_mean_arrival`` in the constraints), so they stay valid once the clock
trees are built.

Derivation
----------

The four copies are placed R0, MY, MX and R180 with their pin edges on the
spine and their crossbar corners at the hub. The flips keep every pin at the
same distance from the hub's centre line in all four copies, so one budget
serves every copy. The Manhattan distance from the hub's centre to a pin
that lies ``d`` along the edge is half the spine, half the channel and
``d``:

::

   distance = 125.7 / 2 + 10.3 / 2 + d = 68.0 + d      (up to 181 um at d = 113 um)

The budgets were set with the planned spine of 92 um (distance up to 165
um). The spine came out at 126 um, and on T13 the hub's centre (the mean
place of its 3,120 crossbar cells, at 262.0, 196.2 um) lies 9.3 um south of
the channel's centre and 1.0 um west of the spine's, so the north copies'
pins are up to 10 um farther than the formula gives, and the south copies'
up to 10 um nearer:

.. list-table::
   :header-rows: 1

   * - Distance from the hub (um), T13
     - ``u_partition_0`` R0
     - ``u_partition_1`` MY
     - ``u_partition_2`` MX
     - ``u_partition_3`` R180
   * - crossbar pins (768)
     - 79.6 to 153.2
     - 81.6 to 155.2
     - 62.0 to 134.6
     - 64.0 to 136.6
   * - sequencer and sample pins, ``core_clk`` (225)
     - 153.8 to 176.3
     - 155.8 to 178.3
     - 135.2 to 157.6
     - 137.2 to 159.6
   * - settings, neighbour, status, reset, scan (111)
     - 176.9 to 189.8
     - 178.8 to 191.8
     - 158.2 to 171.2
     - 160.2 to 173.2

Outside part for the worst pin, SS with 5% derate (estimate, from the wire
and repeater delays of the first derivation, scaled from 165 to 195 um,
the farthest pin of T5). On T13 the farthest pin is 191.8 um from the hub
(``u_partition_1``), so the estimate still covers it:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - hub flop clock to output (``DFFHQNx1``, LVT)
     - 57
   * - 195 um of M4 and M5 with repeaters (``BUFx4``)
     - 136
   * - clock arrival spread, hub flop against the mean
     - 50
   * - outside part
     - 243

Inside part, pin to the first flop in the port strip (16 um deep): an input
buffer and up to 20 um of wire (40 ps) and the flop's setup (16 ps), 56 ps
in all.

Both parts fit with room to spare, so the data ports are split 60% outside
and 40% inside. The outside share leaves the top room for detours around the
hub's 3,072 crossbar flops, and the inside share leaves room for the
partition's clock insertion delay relative to the top's mean arrival.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside, less 30 ps of uncertainty (ps)
   * - ``xin_*``, ``seq_*``, ``smp_*``, ``nbr_in_*``, ``cfg_*``
     - in
     - 600
     - 0
     - 370
   * - ``xout_*``, ``nbr_out_*``, ``stat_*``
     - out
     - 600
     - 0
     - 370
   * - ``core_rst_n``
     - in
     - 400
     - 0
     - 570
   * - ``scan_in``, ``scan_out`` (functional mode)
     - in, out
     - 600
     - 0
     - 370
   * - ``part_index``
     - in
     - 0, bounded to 1,000 from the pin
     - no hold check
     - 1,000

The reset leaves the top's synchronizer and fans out to the hub and all four
partitions, about 300 um with repeaters: 57 ps from the flop, about 210 ps
of wire and repeaters and 50 ps of clock spread, 317 ps in all. It gets 400
ps outside and 570 ps inside, because inside the partition it also enables
clock gates, whose clock pins are clocked up to 250 ps ahead of the
registers' mean arrival. With 600 ps outside, as the data ports have, those
enables missed by up to 116 ps after the clock tree of run P5.

The top ties ``part_index`` to a constant in each copy. It feeds the
re-equalizer's boundary logic and never switches, so it has no budget. It is
clocked at 0 ps, its paths are bounded by a maximum delay of one clock
period, and it has no hold check.

The minimum delays are 0 ps. A top flop may sit next to the pin, so no
outside delay is counted for hold, and the partition meets hold at its pins
alone.

In shift mode (``core_clk`` at 10,000 ps) every port keeps the same shares:
6,000 ps outside for data and scan ports, 4,000 ps for the reset, and
``part_index`` is bounded to 10,000 ps. ``scan_enable`` is held at 1 there by
case analysis, and at 0 in the functional mode.

Budgets on the built top
------------------------

``flow/integration_timing.tcl`` times the routed top with its extracted
parasitics and the partition's timing views, and reports, for each copy and
port group, the worst setup and hold slack of the paths through the
partition's pins and the outside part that the inputs use (the latest
arrival at the pin less the mean clock arrival at the top's registers, to
which the top's tree balances the partitions' registers). The slack counts
the top's path against the view's own arc at the pin, so it covers both
parts at once. On T13 the views are P13's own, whose layout T13 contains,
with the ECO stage's final extraction of the top. The figures still rest on
the views' arcs at the pins, so they are an *estimate*. The SDC's 5%
derates apply.

.. list-table::
   :header-rows: 1

   * - T13, P13 views
     - ``u_partition_0`` R0
     - ``u_partition_1`` MY
     - ``u_partition_2`` MX
     - ``u_partition_3`` R180
   * - ``xin_data``: outside part used at SS (budget 600 ps)
     - 455.6
     - 365.0
     - 282.3
     - 285.2
   * - ``seq_*``, ``smp_*``: outside part used at SS (600)
     - 291.2
     - 383.0
     - 449.5
     - 481.3
   * - ``cfg_*``, ``nbr_in_*``: outside part used at SS (600)
     - 381.9
     - 405.1
     - 451.1
     - 496.6
   * - ``core_rst_n``: outside part used at SS (400)
     - 365.3
     - 363.4
     - 266.4
     - 274.8
   * - worst setup slack at SS, all inputs and outputs but scan (ps)
     - 111.8 (reset)
     - 108.7 (reset)
     - 209.3 (reset)
     - 202.7 (reset)
   * - worst hold slack at SS, all inputs and outputs but scan (ps)
     - 17.0 (``xout_data``)
     - 30.3 (``xout_data``)
     - 12.3 (``xout_data``)
     - 10.8 (``xout_data``)
   * - worst hold slack at FF, all inputs and outputs but scan (ps)
     - 28.3 (``cfg_``, ``nbr_in_``)
     - 22.8 (``seq_``, ``smp_``)
     - 29.2 (``xout_data``)
     - 31.0 (``xout_data``)

Every port group keeps its outside budget in all four copies at SS. The
data ports have at least 103 ps to spare (496.6 ps into ``u_partition_3``'s
``cfg_`` and ``nbr_in_`` pins), and ``core_rst_n`` at least 35 ps (365.3 ps
into ``u_partition_0``), where T5's north copies had used 410 and 456 ps.
No boundary path misses setup or hold at SS or FF. The smallest hold margins
are 10.8 ps at SS, from ``u_partition_3``'s ``xout_data`` into the
crossbar's input registers, and 22.8 ps at FF, into ``u_partition_1``'s
``seq_`` and ``smp_`` pins. The figures at TT lie in the run record
Integration figures.

The scan ports are left out of the table. In the functional mode they run
from the top's ports straight to the partitions' pins and back, and they are
timed in the shift mode. With the ports' delays counted from the top
registers' mean arrival, the functional hold slack at the partitions'
``scan_in`` pins is +86.9 to +173.0 ps at SS and +24.5 to +101.0 ps at FF,
and from their ``scan_out`` pins to the top's ports +224.4 to +432.5 ps at
SS and +162.9 to +291.9 ps at FF. The script prints no setup path there,
since the functional constraints exclude it.

Clocks
======

``core_clk`` (1.0 GHz, 100 MHz in shift mode) enters at the top's south
edge. On T13 a trunk of two ``BUFx16f`` over 105.8 um carries it from the
root (260.9, 101.8 um) to the hub's centre (263.0, 205.5 um), and from the
hub one line of three ``BUFx16f`` over 142.5 um feeds each partition's
``core_clk`` pin (clock tree stage of T13). The top's tree is balanced so
that the partitions' registers (pin arrival plus the partition's mean
register arrival at SS, from the ``.arrival`` file beside its slow view)
arrive with the top's registers, since the partition's port budgets count
from that mean. Up to run T13's first clock tree the balance
used the view's latest register (``max_clock_tree_path``), which on P13's
views stands 138 ps after the mean, and the partition-to-top paths then
needed 11,699 hold buffers and still missed hold by 49.9 ps at FF.
``ring_clk`` (100 MHz, asynchronous to ``core_clk``) enters at the north
edge and clocks only the ring node and the ring side of the register
bridge. There are no generated clocks.

Insertion delays from each clock port to the clock pins of registers and
SRAMs, with extracted parasitics and without derates
(``flow/integration_timing.tcl``, rising edge at the sink):

.. list-table::
   :header-rows: 1

   * - Insertion delay (ps), min / mean / max
     - SS
     - TT
     - FF
   * - ``ldpc_partition`` ``core_clk``, 12,724 sinks (P13)
     - 446.9 / 491.9 / 624.3
     - 335.7 / 379.5 / 499.8
     - 273.0 / 314.5 / 426.2
   * - ``ldpc_top`` ``core_clk``, top's own 20,292 sinks (T13)
     - 576.5 / 713.9 / 783.8
     - 427.3 / 531.2 / 584.9
     - 343.9 / 429.2 / 476.6
   * - ``ldpc_top`` ``ring_clk``, 183 sinks (T13)
     - 106.9 / 114.0 / 129.6
     - 77.5 / 83.5 / 97.1
     - 61.2 / 66.8 / 79.3
   * - ``ldpc_top`` ``core_clk`` to the partition pins, north
       (``u_partition_0``, ``u_partition_1``) / south (``u_partition_2``,
       ``u_partition_3``), T13
     - 239.2, 233.8 / 226.6, 228.0
     - 190.5, 185.2 / 178.8, 180.0
     - 166.2, 161.1 / 155.2, 156.2

The sign-off runs measure the mean arrival at the registers (SRAMs apart) as
485.6, 375.0 and 311.1 ps for the partition (P13; its views' ``.arrival``
files, from the views' own extraction, give 478.0, 370.2 and 307.7 ps) and
706.5, 526.0 and 425.2 ps at the top (T13, ``core_clk``), with 111.5,
81.8 and 65.5 ps for ``ring_clk``, at SS, TT and FF (T5: 727.9, 551.9 and
452.4 ps). T13's views' ``.arrival`` files give 666.2, 503.4 and 410.7 ps
for ``core_clk`` and 93.1, 70.9 and 58.2 ps for ``ring_clk``. The table's
means are the timer's latest arrivals, while the sign-off measure and the
``.arrival`` files take the middle of the earliest and the latest arrival,
which the derates set apart. Part of the gap may also come from the views'
own extraction; this has not been separated.

The partition's timing views of P7 give ``min_clock_tree_path`` and
``max_clock_tree_path`` of 357.0 and 499.2 ps at SS, 271.5 and 396.2 ps at
TT, and 220.6 and 336.1 ps at FF (rising edge). A timing model written at SS
from P7's ECO extraction gives 418.1 and 561.3 ps, the same latest sink as
that extraction's own insertion delays (426.8 / 503.7 / 561.3 ps at SS). The views were written from an extraction of
their own, and the cause of the 62 ps between the two has not been found.

On P13 the latest register is 132 ps after the mean at SS; the views'
latest path (616.3 ps) and the extraction's (624.3 ps) differ by 8 ps.
The views of run P13 give 432.3 and 616.3 ps at SS, 325.6 and 494.7 ps at
TT, and 265.5 and 422.6 ps at FF (P12: 433.1 and 616.3, 330.6 and 494.7,
267.2 and 422.7 ps; P11: 433.9 and 591.4, 330.9 and 476.2,
267.4 and 408.2 ps; P10: 441.1 and 625.5 ps at SS). The latest sinks of
P12 and P13 lie behind the buffer that their ECO rounds put ahead of the
run gate.
Since P10 the tree's root is driven from a buffer at
the ``core_clk`` pin, and the wire from that buffer to the root adds to
every path, so a top built on these views is balanced against about 90 ps
more than on P7's.

The top's timing views of T13 give ``min_clock_tree_path`` and
``max_clock_tree_path`` of 528.5 and 198.8 ps at SS for ``core_clk``
(rising edge), the minimum above the maximum, and 399.1 and 168.0 ps at TT
and 325.1 and 151.9 ps at FF in the same order. T5's views gave 250.0 and
293.8 ps at SS, and a model written from T5's parasitics gave 287.2 and
319.1 ps, whose 319.1 ps equalled the arrival at ``u_partition_0``'s clock
pin, so that view's clock tree path appeared to end at the partitions'
clock pins and to leave out the top's own registers. Neither view's clock
tree path may be used for the chip's clock balance. The figures of the
table are the ones to use.

T13 was balanced against the mean register arrival of P13's slow view,
478.0 ps. Its clock tree stage delayed the top's tree by 8 stages in two
passes, which brought the top's registers to 716.1 ps against the
partitions' 707.7 to 708.9 ps at SS, and padded seven early clock gates by
one or two stages. On the final database without derates the partitions'
registers (pin arrival plus 478.0 ps) lie 9.3 ps before to 3.3 ps after the
top's mean of 713.9 ps at SS. T5 was balanced against an insertion delay of
460.7 ps for the partition (the clock-tree view of run P5). The top is
balanced again whenever it is rebuilt on new partition views.

Ring clock and the crossing
---------------------------

Register writes, reads and the base-matrix load cross from ``ring_clk`` to
``core_clk`` by a four-phase request and acknowledge handshake. The request's
address and data are held in ring registers while the request is high, and
the read data in core registers while the acknowledge is high. Each side
takes the other's request or acknowledge through a two-flop synchronizer.
The constraints bound every path between the two clocks to 1 ns, the core
period, with clock latency ignored, and check no hold there. In the
functional mode ``core_clk`` must run at least four times as fast as
``ring_clk``, and their phase is free. The crossing check of sign-off passes
on T5 (7 of 7 items). It has not run on T13 yet.

Resets
======

Each reset pin passes a two-flop synchronizer in its own domain, which
asserts and releases the reset at a rising edge of that domain's clock, and
every register behind it takes the reset synchronously. The logic of a domain
therefore enters reset at the third rising edge of its clock after the pin
falls and leaves it at the third after the pin rises, or one edge later when
the pin changes close to an edge. A reset needs its clock running. The
partitions get the synchronized core reset from the top and have no
synchronizer of their own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Minimum assertion
     - At 1.0 GHz and 100 MHz
   * - ``core_rst_n``
     - south
     - 4 ``core_clk`` cycles, clock running
     - 4 ns (40 ns in shift mode)
   * - ``ring_rst_n``
     - north
     - 4 ``ring_clk`` cycles, clock running
     - 40 ns

A pin held low for the minimum length is sampled low at three edges at least,
so the logic takes its reset at three edges at least. The chip can assert and
release the two resets in any order, and either one alone. The handshake
between the domains needs no longer reset, because each side waits for the
other's acknowledge to fall before a new request. A bring-up runs as follows:

1. Start both clocks and assert both resets for at least their minimum
   length.
2. Release the resets. Each domain leaves reset at the third rising edge of
   its clock after its pin rises.
3. Write the base matrix (``MATRIX``), then ``CTRL.commit``, and wait for
   ``STATUS.matrix_valid``. A commit takes up to about 2,000 core cycles.
4. Write the settings, the LLR scale among them (``LLR_SCALE``, 7 for
   samples of amplitude 16; Gomeisa-LDPC decoder specification, Settings),
   and then ``CTRL.enable``.

A core reset alone loses every codeword inside the block without counting
it, and returns counters, settings and ``matrix_valid`` to their reset
values, so a commit of the kept matrix (step 3 without the writes) and step 4
follow it again. A ring reset alone does not touch
the core. The four-state simulation (``tests/reset_x/run.sh``) holds both
resets for exactly their minimum length from an unknown state and finds no
control output unknown afterwards.

Power
=====

.. list-table::
   :header-rows: 1

   * - Supply pins
     - ``ldpc_partition`` (P7)
     - ``ldpc_top`` (T13)
   * - VDD
     - 36 horizontal M6 straps, 0.288 um wide, 193.644 um long, 5.4 um
       apart
     - 21 vertical M9 straps, 1.6 um wide over the core's height, 25 um
       apart, from x 9.960 um
   * - VSS
     - 36 M6 straps as VDD's, each 0.384 um below a VDD strap
     - 21 M9 straps as VDD's, each 3.6 um west of a VDD strap

The top's M8 and M9 mesh reaches the partitions' M6 pins through via stacks
outside the M7 bands. The block is fed from the chip's bumps, which the
design assumes 50 um apart for each rail in both directions, with the VSS
bumps offset by half a pitch from the VDD bumps. Each bump is modelled as a
16 um pad centred on an M9 strap of its net and fed at five points along it
(``tools/bumps.tcl``, the feed points of the sign-off IR check). On T5 that
gives 88 VDD and 80 VSS bumps. The IR check has not run on T13 yet.

Static IR drop, limited to 3% of the supply in all, is shared between the
levels because their drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, static (estimate)
   * - ``ldpc_top``
     - 2.25%
     - **6.65%** on VDD (46.6 mV) and **8.83%** on VSS (61.8 mV) at
       ``clkbuf_port_7``, at the west end of the channel between
       ``u_partition_2`` and ``u_partition_0`` (T13). Binned by 50 um the
       spine reads 1.4% to 3.2%, the west channel 4.2% to 6.7% and the
       east channel 1.7%. The top's grid is to be strengthened
   * - ``ldpc_partition``
     - 0.75%, from its M6 pins
     - 0.731% on VDD (5.12 mV) at the clock entry buffer beside the
       ``core_clk`` pin and 0.642% on VSS (4.49 mV) (P13), within the
       limit with little margin on VDD

The SRAMs have no power model of their own. Power and IR analysis take each
SRAM at full activity at the figures below, which are estimates:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Level
     - Count
     - Power at full activity (mW, estimate)
   * - ``fakeregfile_128x64``
     - partition
     - 6 a copy
     - 2.0
   * - ``fakeram7_64x256``
     - partition, top
     - 4 a copy, 1
     - 3.0
   * - ``fakeram_256x128``
     - partition
     - 1 a copy
     - 3.5
   * - ``fakeram7_256x256``
     - top
     - 4
     - 5.0
   * - ``fakeram7_256x32``
     - top
     - 1
     - 1.0

The partition's power on the bench's sustained run is 85.8 mW at TT (P13,
sign-off power check, *estimate* because of the SRAM figures). The top's
is 73.8 mW at TT on the same run (T13, *estimate*), which counts the
partitions at what their Liberty views and the configuration state.

Scan
====

Scan runs in the ``shift`` mode of the constraints, every clock at 100 MHz
and ``scan_enable`` high. ``scan_enable`` is also the test enable of every
clock gate. The chains are stitched by location after placement, one clock
domain to a chain, so no lockup latch is needed. The two reset
synchronizers stay out of the chains. Each scan flop has an inverting output
only, so a bit leaves a chain of odd length inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Count
     - Length (flops)
     - Shift at 100 MHz
   * - top, ``core_clk`` (T5)
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8
     - 2,519
     - 25.19 us
   * - top, ``ring_clk`` (T5)
     - ``scan_ring_in``, ``scan_ring_out``
     - 1
     - 181
     - 1.81 us
   * - partitions, ``core_clk`` (P7)
     - ``scan_part_in[31:0]``, ``scan_part_out[31:0]``, partition ``p`` on
       bits ``8p`` to ``8p+7``
     - 32
     - 1,589 or 1,590
     - 15.90 us

A load or unload of every chain therefore takes 2,519 shift cycles, 25.19
us, on T5. The top's chain figures in the table are still T5's. The scan
stage of T13 reports 20,465 scan flops (20,284 on ``core_clk``, 181 on
``ring_clk``) in 9 chains of 181 to 2,536 flops, which makes a load 2,536
shift cycles, 25.36 us.
The shift test (``tests/scan/run.sh``) passes on the final netlists: 8 of 8
chains of the partition (P13) and 41 of 41 at the top (T13 with P13's
netlist). The shift mode's worst setup slack at SS with extracted
parasitics is +3.61 ns in the partition (P13) and +191.3 ps at the top
(T13, a functional path of the register ring; the scan outputs keep
+4.29 ns). Its hold slack is that of the functional mode.

The scan outputs carry data only in the ``shift`` mode, and the chip must
not capture them in the functional mode. The functional constraints of the
top therefore time no setup from the scan inputs or to the scan outputs
(hold stays checked). ``tests/scan/func_false_path.tcl`` shows on each
level's database that a scan input reaches nothing but SI pins whose SE
follows ``scan_enable`` (and the partitions' scan inputs), and that every
scan output is driven by a scan flop or a partition's scan output alone. It
passes on P7's final database (16 ports) and on T7's clock-tree database
(80 ports), and ``tools/check_selftest.sh`` shows it failing on a scan input
wired to a NAND gate and on a scan flop whose SE is taken from a scan input.

Measuring the figures
=====================

The figures of this document come from these commands, run on a level's
final database, netlist and parasitics. Each prints its figures in the order
of the tables above.

.. list-table::
   :header-rows: 1

   * - Figures
     - Command
   * - channels, M7 bands and wire, layers
     - ``LEVEL=ldpc_top FINAL_DB=... openroad -exit flow/check_final.tcl``
   * - outlines, pins, supply pins, copies and their distances to the hub
     - ``LEVEL=... FINAL_DB=... openroad -exit flow/integration_outline.tcl``
   * - insertion delays, port budgets on the built top
     - ``LEVEL=... CORNER=SS|TT|FF LIB_DIR=... NETLIST=... SPEF=...
       [PARTITION_LIB=...] sta -exit flow/integration_timing.tcl``, one
       corner a session
   * - mean clock arrival, slack, IR drop, power
     - ``signoff run`` of each level (report of the run)

The runs of this edition are recorded in the run record Integration
figures (P7 and T5, and T13), and the partition's figures of P13 in the
record of partition run P13.
