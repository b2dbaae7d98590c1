===========
Top run T13
===========

Run T13 builds the top on the hand-off views, GDS and netlist of partition
run P13 (signed off), with the output-stage placement of run T13x, from the
floorplan on (``make -f flow/Makefile LEVEL=ldpc_top THREADS=6``, one stage
at a time under ``/usr/bin/time -v``). Synthesis is T13x's, whose signature
matches main's. The top's floorplan signature holds the partition's views,
so every stage from the floorplan was built again on P13's.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Peak memory
     - Report
   * - floorplan to grid
     - 1.9 min
     - 1.4 GB
     -
   * - global placement
     - 25.9 min
     - 2.7 GB
     -
   * - placement
     - 6.0 min
     - 3.1 GB
     - worst setup +33.5 ps (T12 +9.8 ps), hold -8.8 ps before the tree
   * - scan
     - 3.7 min
     - 0.6 GB
     -
   * - clock tree
     - started 07:05, still running at 09:18 (2 h 13 min; T12 52.6 min),
       then ended by the session's stop
     - 3.2 GB at 08:44
     -

The machine was shared with the partition's rebuild (P13R, 8 threads) and,
for 21 minutes, a CI run, so the stage times are longer than T12's at the
same thread count.

The bare tree
=============

A timing session on each run's ``cts_tree.odb`` (the tree before the
stage's repairs, placement parasitics, clock wires estimated on M5,
functional constraints) groups the failing setup endpoints by start and
end:

.. list-table::
   :header-rows: 1

   * - Bare tree, SS
     - T12 (P11's views)
     - T13 (P13's views)
   * - worst setup, TNS, failing endpoints
     - -176.9 ps, -54.8 ns, 984
     - -172.0 ps, -50.4 ns, 899
   * - crossbar stage 3 to stage 4
     - -176.9 ps, 575
     - -144.7 ps, 665
   * - ``pay_ready`` to ``pay_data``
     - -86.5 ps, 128
     - none failing
   * - ``pay_data`` outputs
     - -14.5 ps, 2
     - -103.1 ps, 1
   * - ``pay_ready`` to ``cw_fail`` / ``cw_done``
     - -4.0 / -38.4 ps
     - -50.5 / -19.9 ps
   * - worst hold, FF
     - -103.3 ps
     - -128.3 ps

The output stage's move clears the ``pay_ready`` fan-out, and the
``pay_data`` output path now carries the wire from the spine end to the
east pins (one endpoint at -103.1 ps before the stage's electrical repair
buffers the long wires). The codeword counters' pulse registers stayed
west of the box, as T13x found at placement.

Not done
========

The clock tree stage had not ended after 2 h 13 min, and its log is
buffered (last line at the SRAM taps, 07:18), so where it spends its time
is not known; at 08:44 it ran at 600% CPU. No
figure after the stage's repairs exists, and the global route, the
detailed route, the ECO stage, the views and the sign-off run were not
run.
