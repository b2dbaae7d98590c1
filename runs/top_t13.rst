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
   * - clock tree, first try (committed scripts of c7f24ce)
     - started 07:05, still running at 09:18 (2 h 13 min; T12 52.6 min),
       then ended by the session's stop
     - 3.2 GB at 08:44
     -
   * - clock tree, second try (bulk flavour swap)
     - 24 min
     -
     - setup +22.7 ps; hold -45.7 ps at FF after 11,699 hold buffers
   * - clock tree, third try (balanced on the partition's mean)
     - 20.7 min
     - 3.4 GB
     - setup +24.4 ps, hold +11.0 ps at FF (7,679 hold buffers)
   * - global route (second try, the stage of c7f24ce)
     - 33.7 min
     - 5.6 GB
     - setup +5.4 ps, hold +9.9 ps at FF; no overflow
   * - detailed route
     - 1 h 57 min (alone on the machine)
     - 41.9 GB
     - 0 markers after 8 passes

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

Why the first clock tree stage did not end
==========================================

The stage's output, read after the stop, shows where its time went: the
tree and the electrical repair were done by 07:18, and the setup repair
(``repair_timing -setup``, bounded at 2,000 iterations) printed its
1,600th iteration at 09:02 and had not ended at 09:18. A probe
(``cts_tree.odb`` through the stage's later steps with time stamps and a
verbose repair, 6 threads) read:

- the steps before the repair (constraints, port buffers, electrical
  repair, SRAM taps) take 12 minutes;
- the repair takes about 2 s an iteration; its worst endpoint stayed at
  -28.5 ps for the first 170 iterations, and at iteration 200 WNS was
  -52.7 ps and TNS -7.3 ns, worse than at its start (-50.5 ps, -4.2 ns);
- the worst path, crossbar stage 3 to stage 4, has 11 AO22 levels; its
  launch clock arrives at 849.0 ps (late, SS) and its capture clock at
  758.1 ps (early), with 50.7 ps given back for the common path. The
  registers' arrivals differ little (crossbar 812.6 to 879.2 ps): the
  shortfall is the derates on an 850 ps tree.

The same probe, with every RVT cell whose output slack was under 20 ps
swapped to LVT at once and the timer updated once, read WNS -18.4 ps and
TNS -18.4 ps (9,044 cells), and after 7 cells LVT to SLVT +16.7 ps and TNS
0, in about three minutes; ``repair_timing`` then found no endpoint to
repair. ``flow/vt_swap.tcl`` (placement) swaps one cell at a time and
updates the timer after each, which took over 20 minutes for 1,330 cells
here, so the bulk swap is a procedure of its own
(``flow/vt_swap_bulk.tcl``), run at the top's clock tree stage before the
setup repair.

Hold after the tree
===================

With the bulk swap the stage took 24 minutes, and its setup repair found
nothing to repair (+20.8 ps), but its hold repair stopped at -49.9 ps
(RSZ-0064) after 11,699 buffers (T12: 7,980 buffers, +15.0 ps). A timing
session on that database found 413 failing hold endpoints at FF, all
from a partition's ``xout_data`` to the crossbar's stage 3 registers:

.. list-table::
   :header-rows: 1

   * - From
     - Endpoints
     - Worst hold, FF
   * - ``u_partition_2``
     - 251
     - -45.7 ps
   * - ``u_partition_3``
     - 110
     - -21.9 ps
   * - ``u_partition_0``
     - 50
     - -17.9 ps
   * - ``u_partition_1``
     - 2
     - -2.1 ps

The top's tree was balanced so that each partition's latest register
(the view's ``max_clock_tree_path``, 616.3 ps on P13's views, 591.4 ps on
P11's) arrived with the top's mean. The partition's registers then sit,
on average, about 138 ps before the top's at SS, and every path from a
partition's output register to a top register needs that much more hold
delay than the partition's budget assumes. The partition's port budgets
count from its mean register arrival, so the top is now balanced on that
mean: ``flow/views.tcl`` writes it beside each view (``.arrival``: 478.0,
370.2 and 307.7 ps at SS, TT and FF on P13, from the views' own
extraction; sign-off measured 485.6, 375.0 and 311.1 ps), and the
clock tree stage reads the slow one. The views of P13 written again by the
new script are byte-identical to the ones handed off.

The third try took 20.7 minutes. The top's tree needed 8 pad stages after
the root instead of 13, and the top's registers came to 716.1 ps against
the partitions' 707.7 to 708.9 ps at SS. Before the hold repair the worst
hold was -68.8 ps (``u_input.rx_data_q[16]``, 7,240 endpoints, TNS
-4.46 ns; the second try: -128.3 ps, TNS -103.9 ns); 7,679 buffers took it
to +15.0 ps. The stage's report reads setup +24.4 ps and hold +11.0 ps.

Global route
============

The first global route ran the bulk swap as well (287 cells RVT to LVT
and 23 LVT to SLVT under 10 ps, WNS +10.2 ps), and its hold repair then
stopped on EST-0104 (inconsistent parasitics), so the swap was taken out of
the global route stage again. Its congestion: no overflow, M2 41.6%, M3
47.2%, M5 43.9%, 34.0% in all.

The second global route is the stage as it stood before T13. Its first
route had no overflow (the same usage as above), its electrical repair
(slew margin 20%) buffered 249 nets, and its setup repair took the 57
failing endpoints (worst -29.1 ps, crossbar stage 4 from
``u_crossbar.delta_d4[0]``) to +5.4 ps in 74 iterations, with 17 cells
swapped in flavour and 4 buffers. The hold repair found 371 endpoints
(worst -9.8 ps, ``u_input.rx_data_q[6]``). The stage's report reads setup
+5.38 ps (``u_crossbar.delta_d4[0]`` to ``g_slice[1].stage4_q[179]``),
hold +9.91 ps at FF, and no slew or capacitance pin over its limit.

Detailed route
==============

The detailed route (``make routed``, 6 threads, alone on the machine)
ran from 12:31 to 14:29 and ended with no marker: the top's first routed
database on current scripts. Markers after each pass: 47,150, 8,928,
7,030, 248, 5, 2, 2 and 0 (T12, stopped in its third pass: 48,303, 8,880,
then 7,614 at 60% of the third). The passes took 31.9, 36.5, 25.2 and
10.7 minutes and then about a minute each, after 8.3 minutes of pin
access. The routed wire is 1,571,092 um with 1,423,326 vias; the
antenna check finds nothing, as the kit's technology LEF has no antenna
rules.

Extracted, before the ECO stage
===============================

A timing session on ``routed.odb`` with the wires extracted by
``flow/extract.tcl`` (the ECO stage's extraction, 1 minute at 8 threads;
functional constraints, slow and fast corners, partitions through their
views) reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - T13, routed, before the ECO stage
   * - setup, SS
     - -61.9 ps (322 endpoints, TNS -5.09 ns), crossbar stage 4 from
       ``u_crossbar.delta_d4[2]``, whose fan-out tree spends 112.3 ps in
       its last buffer and 184.1 ps in the first AO22 it drives
   * - hold, FF
     - -12.4 ps (202 endpoints, TNS -0.66 ns), ``u_loader.ld_data``
   * - slew over 320 ps at SS
     - 143 pins, worst 373.9 ps (the scan input of
       ``u_loader.ld_data[1028]``), most of them ``A2`` inputs of cells
       ``_134924_`` to ``_135155_`` at 350 to 368 ps

Setup fell from +5.4 ps at global route, hold from +9.9 ps. These are the
figures that the ECO stage (``make route``, two rounds at the top) starts
from; it was not run in this session, nor fill, GDS, views or sign-off.

The picture ``runs/ldpc_top_routed.png`` was drawn from this database:
``write_def`` on ``routed.odb`` in an OpenROAD session, then
``klayout -b -r flow/picture.py -rd def_file=<that DEF> -rd lefs="<kit
LEFs, the SRAMs' LEFs and P13's abstract>" -rd width=1200 -rd routed=1``.

ECO stage
=========

The ECO stage (``make route``, two rounds at the top, 6 threads) was
started at 14:42 on ``routed.odb``. Its first round read the same
extracted figures (setup -61.9 ps, TNS -5.1 ns, hold -12.4 ps), buffered 3
of 14 nets with far loads over the slew limit (18 buffers from the
electrical repair), took the 389 setup endpoints under its 5 ps margin to
+5.4 ps by sizing and flavour swaps (49 cells), and the 974 hold endpoints
under its 10 ps margin to +10.0 ps with 1,155 hold buffers: 1,176 cells
added, 44 swapped in place and 2,359 nets to route again. Its detailed
route was at 60% of its first pass (1,340 markers, 43.5 GB) at 15:04; the
first pass ended with 2,926 markers and the second was at 30% (2,216) at
15:18, and the stage was ended by the session's stop before the round's
database was written.

The router in that session held 43.5 to 45.1 GB of the machine's 47 GB,
where the route stage alone peaked at 41.9 GB: the round's session also
held the timer with the extracted parasitics of both corners (7.2 GB before
the router started, against 2.2 GB in the route stage). Each round's
detailed route now runs in a session of its own (``ECO_ROUTE``), which the
rounds' loop starts after the round's repair session has ended and which
reads the round's database with its global routes (commit a7415c9). A
first try started the route session from inside the repair session, which
would have held both; it was stopped in its extraction and replaced before
any route ran.

ECO stage, rounds 1 and 2
=========================

Started again at 15:33 on ``routed.odb`` (``make route``, two rounds, 6
threads, commit a7415c9 on this run's branch), it ended at 17:30:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair (its session)
     - Detailed route (its session)
     - Extracted after the round
   * - 1
     - 3 of 14 slow nets buffered; setup to +5.4 ps and hold to +10.0 ps
       on estimates; 1,176 cells added, 44 swapped, 2,359 nets (67 more
       cut over a pin) to route again; 6 minutes
     - 44.0 minutes, 0 markers after 8 passes (2,926 after the first),
       peak 41.3 GB
     - setup -51.3 ps (TNS -3.5 ns), hold +5.8 ps, no slow net
   * - 2
     - 277 cells swapped in place, 14 added, 95 nets (18 more cut over a
       pin) to route again
     - 49.7 minutes, 0 markers (7,143 after the first pass)
     - setup -5.9 ps (TNS -0.0 ns), hold +10.0 ps, 2 nets with far loads
       over the slew limit

The stage keeps the round whose database reads best, with no far load
over the slew limit ranked first, so it took round 1's database (setup
-51.3 ps) over round 2's (-5.9 ps, 2 slow nets). The first round's repair
gives the same counts as in the session before (1,176 added, 2,359
nets).

Why the crossbar's stage 4 fails when extracted
===============================================

Round 1 sized the stage 4 cones to +5.4 ps on estimates, and the
extraction read -51.3 ps. A timing session on round 1's database with the
extraction that round 2 made (``report_checks`` with the clock paths in
full) shows the worst path from ``u_crossbar.delta_d4[0]`` (ungated, on
the tree of the top's own registers) to ``g_slice[1].stage4_q[311]`` (on
the gated stage 4 branch of slice 1):

- launch clock 739.8 ps, data 923.4 ps (11 AO22 levels behind the
  ``delta_d4`` fan-out tree, whose last buffer drives 129 loads);
- capture clock, early, 630.8 ps. The two clock paths share only the
  root and its pad stages (to 287 ps); the capture runs through the gated
  branch's own tree from ``clkbuf_0_core_clk``, the launch through the
  register tree from ``delaybuf_31_core_clk``, so about 450 ps of each is
  derated, and 30.9 ps come back as reconvergence pessimism.

The mean late arrivals per branch (same session) are close: the ungated
registers 744.1 ps, slice 1's stage 4 branch 725.6 ps (702.8 to 741.5), so
the branches are balanced and the miss is the derates on the unshared
clock path. The stage 4 registers keep 287 to 430 ps of outgoing slack in
every slice, which is what the partition's ECO rounds use: a gated branch
that fails on the way in and has ample slack on the way out is delayed as
a whole by BUFx4 stages ahead of its gate. The stage's clock balancing
(late port gates, slow gated branches, early leaves) ran at the partition
only; it now runs at the top too, on core_clk's registers (commit
4512532; the ring_clk registers stand at about 120 ps on a tree of their
own). A dry run of that code on round 1's database, nothing written, pads
the stage 4 gates of slices 0, 1, 2 and 3 by 2, 2, 2 and 1 stages and 15
early leaves (none of the 236 port registers is beyond 45 ps of the mean,
751.7 ps), and reads setup -10.9 ps (on the ungated branch) and hold
-10.6 ps before the round's repairs.

ECO stage, round 3
==================

Round 3 starts from round 2's database (``make route ECO_FIRST_ROUND=3
ECO_ROUNDS=3 ECO_INPUT=eco_round2_routed``, commit ba3b3bc on this run's
branch, which carries 4512532), at 17:37.

Round 3's repair session read its input as round 2 had left it (setup
-5.9 ps, TNS -0.0 ns, hold +10.0 ps, 2 nets over the slew limit) and:

- padded the stage 4 gates of slices 0, 1 and 2 by one BUFx4 stage each
  (setup in -5.9, -5.1 and -3.0 ps; outgoing 287.4, 364.0 and 411.2 ps);
  slice 3's branch did not fail on the way in;
- padded 4 early leaves; none of the 236 port registers lay beyond 45 ps
  of the mean (749.7 ps; the port registers from -18.3 to +36.9 ps of it);
- its electrical repair buffered the two slow nets (``net22727`` and
  ``net24556``, a BUFx10 each driving 154 crossbar AO22 inputs, 354.7 ps
  at SS when extracted), so the stage's own split of far loads found
  nothing left to split ("0 of 2");
- sized 2 cells for setup (+6.4 ps on estimates) and added 7 hold
  buffers (+10.0 ps): 16 cells added, 2 swapped, 28 nets (10 more cut
  over a pin) routed again.

Its detailed route took 38.5 minutes (peak 41.2 GB) and ended with 0
markers (221 after the first pass). Extracted, the round's database reads
setup -1.9 ps (TNS -3.0 ps, 2 endpoints: ``g_slice[3].stage4_q[289]``
from ``delta_d4[1]``, and one more at -1.1 ps), hold +4.8 ps at FF, and no
net with far loads over the slew limit, so the stage kept it and filled
it (18:27). The stage 4 branch of slice 3, which the repair had read at
+2.8 ps on estimates, is the one that now misses; a fourth round would
pad it (it keeps 429 ps of outgoing slack). The default is now four rounds
at the top (commit 54d4e4f).

The GDS step after the stage (``make gds`` without the round's
``ECO_FIRST_ROUND``, ``ECO_ROUNDS`` and ``ECO_INPUT``) found the ECO
stage's signature changed, since those settings are part of it, and
started the stage again from round 1 with the defaults. It was stopped
after 8 minutes, in round 1's detailed route; round 1's database of that
restart was lost (rounds 2 and 3 and the final database were not touched).
The signature was written again with round 3's settings and given its
earlier date, every signature of the level was checked unchanged, and
every later step names the same settings.

GDS, views and sign-off
=======================

GDS, views (one corner a session) and the hand-off followed at 18:44
(``make gds``, ``make views handoff VIEW_STAGE=final RUN=T13``, with round
3's ECO settings); the first views step stopped on STA-2204 in
``flow/views.tcl``, whose ``.arrival`` file took ``get_full_name`` of both
of the top's clocks at once (fixed in 32bb6ac). The hand-off manifest
names commit 84092e4. The routed picture in the README is this final
database.

``signoff run signoff/ldpc_top.toml -j 8 --record`` (18:52 to 20:27; it
waited for the memory lock until 19:31 while the release run's partition
was routed) ends SIGNOFF FAIL with 17 checks passing:

.. list-table::
   :header-rows: 1

   * - Check
     - T13
   * - slack
     - open: setup -1.93 ps at SS on 2 of 45,057 endpoints
       (``delta_d4[1]`` to ``g_slice[3].stage4_q[289]``); hold +6.2 ps at
       SS, +10.1 ps at TT, +4.8 ps at FF; every TT and FF setup met
   * - clocks
     - open: clock-pin slew 108.78 ps at TT on
       ``u_sample_mover.smp_data3[35]`` (37 of 20,469 pins over 60 ps);
       port registers within 32.8 ps of the mean at SS (limit 50 ps)
   * - ir
     - open: 6.65% on VDD and 8.83% on VSS (limit 2.25%), worst at
       ``clkbuf_port_7`` (6.6, 203.9 um)
   * - levels
     - open: P13's sign-off run predates a change of
       ``rtl/top/ldpc_payload.v``
   * - crossings
     - fail: the 32 ``scan_part_in`` bits into the partitions' scan
       inputs had no entry (now listed as static, with the reason; a
       ``--only crossings`` run on T13 then passes, 8 of 8)
   * - electrical
     - passes (worst slew 319.9 ps against 320 ps, no capacitance pin
       over, every port buffered); failed only on its stale pending row
   * - power
     - passes, 73.81 mW at TT on the workload; stale pending row
   * - routing, drc, lvs, gatesim, macros
     - pass; each failed only on its stale pending row (drc: the deck on
       446 of 2,226 windows)
   * - lock, placement, size, grid, structure, design, equiv, bench,
       coverage, parasitics, corners, constrained, exceptions, sdc, rtl,
       mutants, goals
     - pass

The static drop, binned by 50 um, reads 1.4% to 3.2% in the spine, 4.2%
to 6.7% in the west channel and 1.7% in the east channel, so the top's
grid is too weak over the spine as well as in the west channel, where the
port clock buffers stand. The levels check was run again with P13's
sign-off folder linked under ``build/signoff`` (the same GDS, byte for
byte) and still stays open, since P13's run read an older
``rtl/top/ldpc_payload.v``.

The project's own checks on T13's final database and netlists:

- ``flow/check_final.tcl``: pass (SLVT 2.78%, utilization 55.15%,
  channels 10.296 um, M7 33.33% with no signal wire in the bands);
- ``tests/scan/func_false_path.tcl``: 80 scan ports, 0 failures;
- ``tests/scan/run.sh`` on T13's and P13's final netlists: 41 chains
  shift (2,736 cycles), once P13's chain list was copied beside its
  netlist (the first try stopped on the missing file);
- ``tools/flat_timing.sh`` with P13's sign-off folder for the partition
  (``PARTITION_OUT``): see below.

Flat timing (``PARTITION_OUT=<P13's sign-off folder> TOP_OUT=<T13's>
tools/flat_timing.sh``, both netlists and each level's extracted
parasitics, the four partitions by path, 4 to 4.5 minutes a session; the
first try stopped because the script looks for the partition's sign-off
folder in the top's build folder):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - **-1.9** (TNS -3.0)
     - **-12.2** (TNS -232.2)
   * - func FF
     - +189.8
     - +4.8
   * - shift SS
     - +191.3
     - **-12.2** (TNS -232.2)
   * - shift FF
     - +577.5
     - +4.8

The setup miss is the top's own. The hold miss at SS is
``u_partition_2/xout_data[78]`` into ``u_crossbar.g_slice[2].stage3_q[78]``,
where the top timed on P13's views reads +6.2 ps at SS, so the views and
the flat netlist disagree by about 18 ps on the partition's outputs into
the crossbar. T5 with P6 read -443.9 and -134.6 ps.

Left open on T13: setup at SS (a fourth ECO round), the clock-pin slew at
TT, the top's grid (static drop), the levels check (a partition sign-off
run on the current RTL) and the flat hold at SS. The release run (P14 and
T14) builds the top from the current scripts, with the ECO stage's clock
balancing from its first round and four rounds.

The worst clock pin over the slew limit, ``u_sample_mover.smp_data3[35]``,
is one of 13 registers within 2 by 15 um at (320, 45 to 60) um on the leaf
net ``clknet_4_11_0_clonenet_1_u_sample_mover.smp_low_clk`` below the
cloned gate ``clone_1_u_sample_mover.u_smp_low_gate``. The leaf's BUFx12
stands at (266.4, 88.6) um, about 85 to 97 um from its registers, already
on the clock tree database (``cts_tree.odb``). The stage's split of wide
leaves (``split_wide_leaves``, 26, 14 and 6 leaves cut in its three
passes on T13) measures the registers' spread only, so it leaves such a
leaf alone, and no step moves a leaf buffer to its registers. On the same
database ``hang_lone_registers`` of the partition finds no register on a
branch net, so it would not help here. The other 36 pins have not been
looked at.
