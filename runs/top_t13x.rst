============
Top run T13x
============

Run T13x built the top on the hand-off views, GDS and netlist of partition
run P12 from synthesis on, with ``make -f flow/Makefile LEVEL=ldpc_top
THREADS=4`` one stage at a time under ``/usr/bin/time -v``. Its clock tree
stage was still running when this record was written.
It changed one thing, in the placement stage: the payload link's output
stage is moved to the spine end of the east channel at the height of its
pins. Figures are at SS and hold is at FF. Timing sessions outside the flow
read each database with the stage's own constraints and parasitics, and
they choose their own reference register for the port budgets, so their
figures can differ from the stage reports. On T12's ``cts.odb`` such a
session reads -19.7 ps into ``pay_data[67]``, where the stage reported
+7.8 ps.

pay_ready into pay_data
=======================

Cause
-----

A timing session on T12's ``grt.odb``, with a fresh global route and
global-route parasitics, reads the path at -22.1 ps (the stage's own report
had -15.0 ps on ``pay_data[81]``):

.. list-table::
   :header-rows: 1

   * - Part of the path (T12, ``pay_data[19]``)
     - ps
   * - reference register's late clock less the capture register's early clock
     - 146.6
   * - port driver into the channel's wire
     - 61.9
   * - pin to the ``out_load`` gate, 212 um over two buffers
     - 136.3
   * - ``out_load`` (OR2x6)
     - 26.8
   * - fan-out to the output registers, four buffers
     - 136.9
   * - load multiplexer, three cells
     - 59.4
   * - uncertainty and setup
     - 54.2

The ``pay_`` pins sit at x = 525.8 um, y = 202 to 209 um, at the east end
of the channel between partitions 1 and 3 (x = 320.4 to 518.4 um, y = 200.4
to 210.7 um). Global placement had left the 128 ``pay_data`` registers
beside the payload SRAM, at x = 312 to 318 um and y = 80 to 115 um, and
``pay_valid`` and ``pay_last`` in the hub at x = 267 to 272 um. The
``out_load`` gate stood at the spine end of the channel (314.1, 201.2) um,
so every pin-to-register path ran 200 um along the channel and then 86 um
south (``place22820`` at y = 200.6 um to ``place22819`` at y = 114.2 um)
before it fanned out. The payload gate (``u_pay_gate``) stood at (275.7,
152.8) um, and its branch came 19 ps before the ungated registers after
two pad stages (796.4 against 815.3 ps at the tree).

Fix
---

``flow/place.tcl`` now moves the link's output stage at the top before the
placement repair (``flow/output_stage.tcl``). The stage is every register
that drives a ``pay_`` output through at most five cells, the gates that
feed each register's D pin alone (up to three levels), the first gates
after ``pay_ready`` and the payload gate, which clocks only these
registers. The buffers that global placement had put on these nets are
removed (304), because they would hold the nets at their old places. Each
register and its data gates take a slot in a 24 by 20.8 um box west of the
channel's spine end, centred on the pins' mean height, whose area is five
times the cells' own. ``out_load`` then gets a tree by location
(``buffer_fanout_tree``, 16 loads a buffer, 21 BUFx6f in two levels), and
the stage's repair buffers the remaining nets. The legalizer moved no cell
of the stage by more than 1.8 um in a trial on T12's global placement.

The change applies at the top only. It sits in the ``else`` branch of a
level test in ``flow/place.tcl`` and in a script that only the top's
placement signature lists (``PLACE_TOP_SCRIPTS``), so the partition's
placement, clock tree and global route signatures are those of main (checked
with ``make -s -f flow/Makefile LEVEL=ldpc_partition`` against main).

Result
------

The same timing session was run on T12's and T13x's databases of each
stage. At placement the clocks are ideal:

.. list-table::
   :header-rows: 1

   * - Placement, ideal clocks (ps)
     - T12 (``pay_data[62]``)
     - T13x (``pay_data[58]``)
   * - port driver
     - 49.7
     - 7.7
   * - pin to the ``out_load`` gate
     - 118.5
     - 135.5
   * - ``out_load`` (OR2x2)
     - 48.7
     - 84.7
   * - fan-out
     - 162.6
     - 96.2
   * - load multiplexer
     - 118.4
     - 92.9
   * - pin to D, in all
     - 497.8
     - 417.0
   * - slack, ``pay_ready`` to ``pay_data``
     - 43.2
     - 122.4

The port driver now sees a BUFx16f at the pin instead of the 92 um of wire
to ``wire25864``, and the fan-out tree spans the box instead of running
86 um south. ``out_load`` is still the OR2x2 of the synthesized netlist here,
and later stages size it up. The worst path from ``pay_ready`` at placement
is now into ``cw_fail`` (33.6 ps), whose register stays at (231.6,
309.2) um while its gates moved into the box. The ``pay_`` outputs went from
9.8 ps (``pay_data[63]``, the top's worst) to 158.8 ps (``pay_valid``). The
stage's setup repair started from 321 endpoints under its 10 ps margin
instead of 542, and the stage report's worst setup is 33.5 ps (crossbar
stage-4 registers) where T12 had 9.8 ps.

The payload gate, now in the box, needs no padding. Its branch stands at
839.3 ps against 834.9 ps for the ungated registers (T12: 796.4 against
815.3 ps, after two pad stages). On ``cts_tree.odb``, after the padding and
before the stage's repairs, the path reads:

.. list-table::
   :header-rows: 1

   * - Clock tree, before its repairs (ps)
     - T12 (``pay_data[36]``)
     - T13x (``pay_data[58]``)
   * - reference register's late clock less the capture's early clock
     - 146.8
     - 113.5
   * - pin to D
     - 494.7
     - 419.0
   * - slack
     - -96.3
     - +11.5

The clock tree stage was still running when this record was written, 101
minutes after its start at 04:33 (T12: 52.6 minutes at 6 threads). Its log
was last written at 04:44, after the tree, the port leaves, the padding and
the electrical repair (536 slew and 60 capacitance violations, 1,490
buffers; T12: 458, 59 and 1,261), and its last line is the first of the
SRAM taps, so how far its setup and hold repairs have got is not known. The global route stage waits
for it.

Not done or not checked
=======================

- The clock tree stage had not ended when this record was written, and
  the global route stage had not started, so T13x has no figure after the
  clock tree's repairs and none at global route. Why the clock tree stage
  runs twice as long as T12's is not known yet.
- ``pay_ready`` into ``cw_done``, ``cw_fail`` and ``cw_unconf`` now has
  the least slack of the port's paths at placement (33.6 ps). Those
  registers were not moved with the stage.
- The unit benches, the top's tests and the scan and gate-level benches
  were not run, since the RTL did not change.
- Detailed route, extraction and sign-off were not run on T13x.

Run time
========

Stage times at 4 threads, measured with ``/usr/bin/time -v``:

.. list-table::
   :header-rows: 1

   * - Stage
     - T12 (6 threads)
     - T13x
     - T13x peak memory
   * - synthesis
     - 1.5 min
     - 2.2 min
     - 0.8 GB
   * - floorplan to grid
     - 1.5 min
     - 1.8 min
     - 1.5 GB
   * - global placement
     - 17.5 min
     - 22.7 min
     - 2.7 GB
   * - placement
     - 4.0 min
     - 5.7 min
     - 3.1 GB
   * - scan
     - 2.3 min
     - 3.0 min
     - 0.6 GB
   * - clock tree
     - 52.6 min
     - still running at 101 min
     - 3.2 GB so far
   * - global route
     - 39.1 min
     - not started
     -
