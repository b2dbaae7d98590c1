==================================
Release 1.0 run (P14 and T14)
==================================

The release is built once from a clean checkout of main with an empty build
folder, by the command of the README's release section::

   make signoff PARTITION_RUN=P14 TOP_RUN=T14 PARTITION_THREADS=8 TOP_THREADS=6 \
       BIG_JOB="<the machine's memory lock>" SIGNOFF_FLAGS="-j 8 --record"

It rebuilds the partition (run P14) and then the top on P14's views (run
T14), each to GDS and hand-off views, then runs ``signoff run`` on each
level and the project's own checks. At about 12 hours of machine time, with
each detailed route, ECO stage and sign-off run holding the memory lock, it
spans more than one working session. A session's stop ends every run, so
the same command is started again on the same checkout and build folder,
and the stages whose signatures are unchanged are kept.

Progress
========

Started at 16:51 on a clean clone of f1afb59, with the build folder empty.
While the partition's stages ran, the checkout was moved forward three
times to later commits of main. Each move changed only files that no stage
built so far had read, and the stages' signatures were unchanged by it:

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - Changed for the flow
     - Stage running
   * - 17:32
     - 4512532
     - ``flow/eco.tcl`` (the clock balancing of each ECO round at the top)
     - partition global route
   * - 18:34
     - 54d4e4f
     - ``flow/Makefile``, the top's ECO rounds (4)
     - partition waiting for the lock before its detailed route
   * - 18:44
     - 32bb6ac
     - ``flow/views.tcl`` (the ``.arrival`` file of a level with two clocks)
     - partition detailed route

.. list-table::
   :header-rows: 1

   * - Stage of P14
     - Ended
     - Result
   * - synthesis to scan stitching
     - 17:07
     - every database the same, byte for byte, as the clean rebuild P13R
       (commit c7f24ce), which gave P11's
   * - clock tree
     - 17:15
     - log the same as P13R's, database not (935 bytes differ, same size)
   * - global route
     - 17:37
     - setup -67.9 ps (TNS -0.12 ns), hold -3.8 ps; P13R +4.2 ps and
       +10.2 ps
   * - detailed route
     - 19:31
     - 1 marker after 20 passes (29,951 after the first), 966,068 um of
       wire, 1,026,763 vias, 46.5 minutes, peak 31.7 GB; P11 and P13R 0
       markers after 8 passes

The run was stopped at 19:31, when the partition's detailed route had
ended, before its ECO stage took the memory lock: the four ECO rounds (about
2.3 hours) could not end before the session's stop, and the lock was needed
for the top's sign-off run of T13. ``make signoff`` with the same settings
resumes it at the partition's ECO stage.

The partition does not repeat P13R from the clock tree on. The clock tree
stage reads the same scan database and prints the same log, line for line
but for times, yet its database differs. The global route on it then makes
one more pin via (603,742 against 603,741) and ends without the congestion
warning that P13R's gives, and its setup repair starts from -277.2 ps
where P13R's started from -146.6 ps (1,361 endpoints against 969). The
stage ends at -67.9 ps after the hold repair's 1,347 buffers (P13R: 315).
The clock tree stage's text for the partition changed between c7f24ce and
f1afb59 only in comments and in lines that run at the top alone, and its
thread count (8) is P13R's, so the cause of the difference has not been
found. P13 (signed off) resumed from P11's routed database, so the
partition of release 1.0 is a new result that needs its own sign-off run.

Resumed at the partition's ECO stage
====================================

The run was started again at 21:10 with the same command, on the clone
moved to 447bf57 (the top's integration timing script, the top's sign-off
configuration and records). It went on at the partition's ECO stage, every
earlier stage being kept. During the stage the clone moved twice more,
each time by changes that no partition stage reads (the texts of the
partition's stages, as the stage signatures take them, stayed the same):

.. list-table::
   :header-rows: 1

   * - Time
     - Commit
     - Changed for the flow
   * - 21:50
     - bc1fba2
     - the top's power grid and its leaf buffer move, inside the top's
       branches of ``flow/pdn.tcl`` and ``flow/cts.tcl``
   * - 22:23
     - 2840fe6
     - the top's constraints (an early derate on the partition's views)

The ECO rounds, each read from parasitics extracted after the round
before:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS (ps)
     - Hold (ps)
     - Nets with far loads over the slew limit
   * - routed
     - -60.2
     - -5.5
     - 22
   * - round 1
     - -57.0
     - +5.7
     - 2
   * - round 2
     - -48.0
     - +4.8
     - 0
   * - round 3
     - -25.5
     - +4.1
     - 0
   * - round 4
     - -321.7 (TNS -7.9 ns)
     - +1.6
     - 3

The stage kept round 3, which reads best, as the partition's final
database (setup -25.5 ps at SS, hold +4.1 ps). Round 4 padded 27 inner
leaves, one port leaf and the run gate's branch, routed with no marker,
and then read -321.7 ps with three nets over the slew limit. Its database,
extracted again and timed as the stage times it, shows why: the round's
hold repair put BUFx2 buffers at the driving end of long nets from
``xin_q`` to the in-flight SRAMs' write data, where the placement estimate
had seen short ones. Once routed, ``hold41953`` drove 18.0 fF in 261.0 ps
and ``hold41952`` 18.8 fF in 155.1 ps, and ``xin_q[304]`` reached
``wd_in[200]`` 321.7 ps late. Round 2's worst path (above) had the same
shape on a smaller scale. The rounds' hold repair has no guard against
this yet. The run was stopped at 23:16, when the stage had
ended, before the partition's views: with the port-branch pass made
deterministic (below), the partition is to be built again from its clock
tree.

Before the rounds, the worst path ran from ``xin_q[9]``, whose scan flop
drove 26.1 fF at 328 ps of slew, into ``u_layer_state.run_q``. After round
2 it ran from ``xin_q[196]`` into the in-flight SRAM's ``wd_in[128]``
through three hold buffers, one of them a BUFx2 driving 16.2 fF with
181.6 ps of delay. The rounds' setup repair sizes and swaps flavours only,
and it read the failing paths as met on estimates (+5.2 ps at the end of
round 3's setup repair), while the extraction after that round's route read
-25.5 ps.

Why P14 left P13R
=================

The clock tree databases (``cts_tree.odb``) of P13R and P14 were dumped,
instance by instance (name, master, location, orientation) and net by net
(its pins). Sorted, the two dumps are the same; unsorted, five buffers and
five nets stand in another order, all of them copies made by the clock
tree stage's port-branch pass (``*_strip``). The pass took its buffers
from a list sorted as handles, that is, by the memory addresses of the
objects, which differ from one session to the next, and it created its
copies in that order. Every later step reads the database in its order, and
the runs diverged from there (global route setup -67.9 ps against +4.2 ps).
The pass and the top's output stage, which sorted handles the same way,
now take instances in the order of their names (f0cac5e). Run twice from
P14's scan database on a later commit (11c010c), at 8 threads, the stage up
to its tree database (``CTS_TREE_ONLY``) gave two databases equal byte for
byte. The partition's
clock tree stage, and all after it, will therefore be run again when the
release run is next started on a later commit.

Resumed from the partition's clock tree
=======================================

The release clone was moved from 2840fe6 to 46ea942 at 03:23 on the next
day, with the run stopped. The changes for the flow since 2840fe6 are the
clock tree stage's ordering by name (read by the partition, so its flow
runs again from the clock tree), the top's port lines and a comment in
the top's constraints. Only the partition's clock tree signature changed.
The first step of ``make levels``, the partition's flow to its global
route at 8 threads, was then run by itself (03:23 to 03:57), and the
clone was left there so that the top's run T16 could take the memory lock
for its detailed route.

The partition's global route report (``grt_timing.rpt``) is now the same,
byte for byte, as P13R's: setup +4.20 ps and hold +10.15 ps on estimates.
The databases themselves differ in their bytes from P13R's, whose clock
tree stage still ordered its copies by address.

The hold-buffer move on P14's fourth round
==========================================

The ECO rounds now move a new hold buffer whose farthest load stands more
than 20 um away to the centre of its loads (``flow/eco.tcl``, 1b1b3fc). It
was tried on P14's third-round database: the fourth round's session at 8
threads, then its detailed route, then the next round's extraction of the
result, in a scratch build folder.

- The session added the same 157 instances as P14's own fourth round, and
  the move took 8 of its 127 hold buffers to their loads. ``hold41953``,
  69 um from its driver and 72 um from its one load before, stands 0.3 um
  from that load and 141 um from its driver after.
- The route ended with 0 markers in 25 minutes. Its session's memory
  reached 31 GB.
- Extracted at SS: setup -209.4 ps (TNS -4.6 ns), hold +1.6 ps, against
  -321.7 ps for P14's own round.
- The next round's log reads every one of the sign unit's 16 slot gates
  -133.5 to -149.3 ps on the way in, and the layer state's run gate
  -100.0 ps (-7.9 ps before the round). So the round fails for a further
  reason, which has not been traced. The stage keeps the round that reads
  best when extracted, so such a round costs time, not the result.

Restarted on the corrected RTL (P15 and T17)
============================================

The RTL changed for four defects (commits 56d5ac2, 3859604 and b5e6f5c):
the sequencer's switch pointer past abandoned codewords, reset
synchronizers that assert at a clock edge, ``ring_out_valid`` from its
register and the ``MATRIX`` fields. P14 and T14 are therefore not the
release. The build machine was replaced at the same time and every build
folder was lost, P14's with it, so the release run starts again from an
empty build folder as runs P15 and T17::

   make signoff PARTITION_RUN=P15 TOP_RUN=T17 PARTITION_THREADS=8 TOP_THREADS=6 \
       BIG_JOB="<the machine's memory lock>" SIGNOFF_FLAGS="-j 8 --record"

The partition's steps of ``make levels`` and its sign-off run were run by
themselves first, on a clean clone with an empty build folder, so that the
partition could be signed off while the top waits for its views. The
partition's synthesis reads ``rtl/common``, so it was started twice more
within 15 minutes as the synchronizer's file and a comment of the scan
swap script changed (at 56d5ac2, 33b69f6 and b5e6f5c). It then ran
through at b5e6f5c:

.. list-table::
   :header-rows: 1

   * - Stage of P15
     - Ended
     - Result
   * - synthesis to global route
     - 20:58
     - global route report (``grt_timing.rpt``) the same, byte for byte,
       as P13R's: setup +4.20 ps and hold +10.15 ps on estimates
   * - detailed route
     - 22:10
     - 0 markers after 5 passes (28,601 after the first), 967,052 um of
       wire, 1,032,994 vias, 72 minutes on a machine also running
       continuous integration
   * - routed database, extracted at SS (ECO stage)
     - 22:16
     - setup -48.8 ps, hold -9.1 ps, 27 nets over the slew limit (P13
       before its rounds: -46.2 ps and -9.8 ps)
   * - ECO rounds 1 to 4, extracted at SS
     - 00:06
     - round 1 -12.1 ps and +8.5 ps, round 2 -28.0 ps and +10.0 ps,
       round 3 -58.3 ps and +4.9 ps; the stage kept round 1
   * - GDS, views, hand-off (``RUN=P15``), picture
     - 00:20
     - ended without an error
   * - sign-off run (``-j 8 --record``)
     - 00:49
     - SIGNOFF FAIL, 27 passed, slack failed: setup -12.1 ps at SS on 2
       of 27,126 endpoints (``u_inflight.u_inflight0.u_macro/wd_in[88]``),
       hold +6.8 ps; drc, lvs, gatesim (24 of 24), ir, clocks and
       electrical pass

Round 1 read -12.1 ps. Round 2 padded two port leaves with four buffers,
resized 12 cells and rerouted 31 nets (9 kept wires cut over a pin), and
the next extraction read -28.0 ps, on the sign unit's path from
``p2_edge_q[7]`` to ``u_sign_unit.p2_data[119]`` (+0.1 ps after round 1).

The cause was traced on the kept databases with ``flow/probe_eco_clock.tcl``
(clock arrival at SS at every clock pin of round 1's and round 2's routed
databases, each with the extraction that the next round made of it) and a
report of the path on both:

- Clock: of the 12,713 registers, 12,703 moved by less than 1 ps and the
  10 on the two padded port leaves by +51.6 to +52.0 ps, as the padding
  meant. No clock wire became longer. The figures of round 3's log that
  read as growth ("the other registers from -42.8 to +166.1 ps of it, 1,140
  beyond 40 ps") are printed after that round's own padding of the layer
  state's run gate (960 registers) and the sign unit's phase-2 gate (256
  registers) by one stage each, so they describe the round's plan, not
  its input. The earlier note that a clock wire grew in round 2 was wrong.
- Data: round 2 resized ``place19376``, the driver of a 59-pin net of the
  sign unit's select tree, from BUFx5 (SLVT) to BUFx6f (LVT) on estimates.
  A new outline loses the net's wires, and its new route reached
  ``place19375`` 31 ps later (100.3 ps to 131.5 ps for that stage, with
  the same 29.9 fF), so the path went from +0.1 to -28.0 ps. Round 1 had
  likewise resized ``place19374`` (39 pins) and round 3 ``place19375`` (37
  pins) and ``place22660`` (46 pins).

The ECO rounds now hold every signal net of more than 16 pins and its
driver during the repairs (85d10f6). A driver on a path below the setup
margin may take the SLVT cell of its own size, whose outline and pins are
the same, so that its wires stay. On round 1's database, round 2's
session with this change held 1,458 nets, swapped three drivers to SLVT
(``place19378``, ``place25219``, ``place22667``) and resized 10 other cells
(5 up, 5 to another threshold voltage), with 27 nets to reroute. That
session was not routed; the ECO stage was run again from P15's routed
database instead (run P16, below).

Run P16: P15's route with the ECO stage again
=============================================

The release clone was moved to each ECO change in turn. Only the ECO
stage's signature changed (``flow/eco.tcl``), so ``make`` kept P15's
databases through the detailed route, which a clean build at the same
commit makes again byte for byte (their signatures do not read the ECO
script). The partition's flow was taken from the ECO stage on as run P16.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Result
   * - 04:06
     - 85d10f6 (large nets and their drivers held in the setup and hold
       repairs)
     - stopped at 04:13 in round 1: the hold repair ended on RSZ-3009
       (``insert_buffer failed``, no loads) on ``offset_s[7][0]``'s held
       net; the nets are now held in the setup repair only (a7a0099)
   * - 04:17
     - a7a0099
     - round 1 extracted -11.5 ps and +8.5 ps, round 2 -11.8 ps and +10.0
       ps; stopped at 05:51 in round 3 (below)
   * - 05:51
     - 6ab8a8d (threshold-voltage swaps first, then sizing with the cells
       of large and long nets held)
     - round 1 extracted +0.9 ps and +8.5 ps, no net over the slew limit

In the second start, round 2 fixed the in-flight path (-11.5 to -3.0 ps)
and lost ``u_layer_state.run_q[260]`` (+1.9 to -11.8 ps). The repair had
resized ``_068325_`` (INVx3 to INVx5), one of four loads of
``place24959``'s net. The new outline made that net (25.2 fF) be routed
again, at 28.9 fF, and the net's other load ``_068334_`` was then reached
105.6 ps after ``place24959``, which put the path through it at -11.8 ps.
So a resize harms the other loads of any net that is routed again, not
only of large ones. The round's setup repair now runs in two passes:

- threshold-voltage swaps alone (``repair_timing -sequence vt_swap``), on
  every cell, to a setup margin of 15 ps. A swap keeps outline and pins,
  so no wire is routed again. The SLVT share stays far below its 32%
  limit (6.13% at P13);
- then sizing to 5 ps, with the driver of every net of more than 16 pins
  and every cell of a net whose pins span more than 40 um held
  (``set_dont_touch``).

On the second start's round 1 database, a round 2 session with this
change (in a scratch build folder, not routed) swapped 94 cells, left no
setup violation for the sizing pass (18,011 cells held: 1,458 nets of
more than 16 pins, 6,055 nets longer than 40 um) and had 19 nets to route
again, against 27. The run was then stopped and started again on it.

The third start's rounds, each extracted at SS after its detailed route:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Extracted after its route
   * - 1
     - 100 threshold-voltage swaps (127 endpoints within 15 ps), no
       sizing left; 19 of 27 far-load nets buffered; 6 port and 7 inner
       leaves padded, the run gate padded one stage; 173 instances added,
       302 nets routed again, route 28 minutes, 0 markers
     - setup +0.9 ps, hold +8.5 ps, no net over the slew limit
   * - 2
     - 2 port leaves padded with 4 buffers, 7 hold buffers; 12 instances
       added, 21 nets routed again, 0 markers
     - setup +0.9 ps, hold +10.0 ps
   * - 3
     - nothing to repair (no port leaf beyond 45 ps, no inner leaf beyond
       40 ps that could take a stage); the rounds ended
     -

The stage kept round 1, whose setup slack is a little larger than round
2's; the stage ranks the databases by the smaller of their setup and hold
slack. GDS, views and hand-off (``RUN=P16``) and the picture followed,
ending at 07:11.

The sign-off run (``-j 8 --record``, 07:11 to 07:34) passed every check
but one: ``slack`` failed only on its rule that a pending row with nothing
failing under it be removed. Its figures: setup +0.948 ps and hold +6.452
ps (``setup_slack_ns=0.000948``, ``hold_slack_ns=0.006452``), 55,068
endpoints timed, 85.74 mW, cell area 12,585 um2, 964,050 um of wire. The
row was removed (c1229a9) and the sign-off run started again at 09:01 on
the same databases. It ended at 09:25 with SIGNOFF PASS, 28 checks
passing, the same figures (``runs/signoff.csv``, ``runs/ldpc_partition_routed.png``).

Top T17
=======

The top's flow started at 07:11 on P16's views, at 6 threads, beside the
partition's sign-off run: synthesis 93,168 cells (SLVT 6.4%), the clock
tree stage ended at 08:37, and the global route stage was running when the
session's runs were stopped. The clock tree stage's report
(``cts_timing.rpt``, estimates) reads a worst setup slack of -308.9 ps
(TNS -27.7 ns) and hold +10.1 ps, against +25.0 ps and +10.5 ps for T16
at the same stage on the earlier RTL and P13's views. The failing paths
have not been read yet. The stages so far are kept by their content
signatures, so the flow resumes at the global route.

Rebuilt on a replaced machine (P17 and T18)
===========================================

The build machine was replaced after T17's clock tree stage, and every
build folder was lost with it. The release run was started again from an
empty build folder on a clean clone of b106f2c, with the partition's flow
at 8 threads as before, and the top waiting for the partition's views. The
partition's stages make P15's route and P16's ECO rounds again:

.. list-table::
   :header-rows: 1

   * - Stage of P17
     - Ended
     - Result
   * - synthesis to global route
     - 18:12
     - global route report the same figures as P15's: setup +4.20 ps,
       hold +10.15 ps on estimates
   * - detailed route
     - 19:13
     - after the first pass 28,601 markers, 967,052 um of wire and
       1,032,994 vias, as P15; 0 markers after the ninth pass, 964,152 um,
       61 minutes, peak 31.9 GB
   * - ECO rounds, extracted at SS
     - 20:31
     - before the rounds -48.83 ps and -9.08 ps (27 nets over the slew
       limit); round 1 +0.948 ps and +8.46 ps, round 2 +0.945 ps and
       +10.04 ps, round 3 nothing to repair; the stage kept round 1, as in
       P16
   * - GDS, views, hand-off (``RUN=P17``), picture
     - 20:40
     - mean register arrival at SS 476.8 ps (FF 307.0 ps, TT 369.3 ps)
   * - sign-off run (``-j 8 --record``)
     - 21:10
     - SIGNOFF PASS, 28 checks; every recorded figure equal to P16's
       (``runs/signoff.csv`` unchanged: setup +0.948 ps, hold +6.452 ps,
       85.74 mW, 964,048 um of wire)

So the partition of release 1.0 rebuilds from the committed files, at 8
threads, to the same signed-off result.

The top's flow (T18, 6 threads) started at 20:40 on P17's views, beside
the partition's sign-off run. Its clock tree stage ended at 22:51 and reads
what T17's read: setup -308.85 ps (TNS -27.7 ns) and hold +10.09 ps on
estimates. The stage balanced the top's tree 7 and then 1 BUFx8 stages
later against the partitions' registers (700.9 ps against 706.5 ps at
SS), then swapped 3,242 cells RVT to LVT and 7,185 LVT to SLVT (-670.5 to
-350.3 ps) before the setup repair. The latest paths run from
``u_crossbar.delta_d4[0]`` to the stage 4 registers of every slice
(``g_slice[2].stage4_q[27]`` -308.85 ps): launch at 616.8 ps, capture at
576.8 ps, and 1,238 ps of data through 12 AO22 stages, two of which take
124 and 144 ps behind wire buffers. A trial of the same stage in a
scratch build folder, on views of P17's clock tree stage (mean register
arrival 416.6 ps in place of 476.8 ps), read -65.8 ps on the same paths
with 1,024 ps of data. The cause lies in the placement of the crossbar's
cells; it has not been traced further. The global route stage was stopped
at the session's end.

Top T19: the crossbar's cells pulled to the hub
===============================================

T18's clock tree stage was read first. Its latest paths ran through
rotator cells that stood far outside the hub: on the path to
``g_slice[2].stage4_q[27]`` the level 5 select ``_140424_`` stood at
y = 343.7 um, over the north burst-buffer SRAMs' gap, and the level 6
select ``_141576_`` at y = 4.3 um, at the south edge of the spine, with
wire buffers between them; the hub's centre is at y = 205.5 um. Global
placement leaves part of the rotator's cone spread along the spine north
and south of the hub, over the burst-buffer SRAMs, and the legalizer puts
those cells in the gaps between the SRAMs. The scratch trial's latest path
(-65.8 ps) ran through the same kind of cells, at y = 37.3, 89.1 and
307.5 um.

``flow/hub_pull.tcl`` (commit b4f0e2d) now moves, after global placement
and before the repairs, every cone cell that stands more than 30 um from
the mean of the other pins on its nets of at most 16 pins to that mean, in
up to six passes. ``flow/probe_crossbar_spread.tcl`` counts the cone cells
outside the band from y = 110 to 290 um:

.. list-table::
   :header-rows: 1

   * - Database
     - Cone cells
     - Outside the band
     - Worst setup
   * - global placement (T18 and T19 alike)
     - 19,985
     - 213 (up to 112.7 um beyond it)
     - not read
   * - T18's placement, made again at 5c373a0 in a build folder of its
       own from T18's global placement
     - 20,391
     - 315
     - -325.3 ps placed (ideal clocks)
   * - T19's placement (1,340 cells moved, by up to 237.7 um)
     - 20,004
     - 53 (up to 59.6 um)
     - -11.5 ps placed (ideal clocks)
   * - T19's clock tree stage
     - 20,704
     - 70
     - +6.54 ps, hold +12.70 ps (T18: -308.85 ps)

T19 ran at 6 threads from T18's global placement (the stages before it
did not change), with the flow of b4f0e2d. Its placement took 17 minutes
and its clock tree stage 24 minutes. The global route stage then read
setup -180.78 ps and hold +2.49 ps after its repairs, with no overflow,
and the chain stopped there (its gate asks for -25 ps or better before
the detailed route). Within the stage, the first global route put the
crossbar's stage 4 at -252.2 ps on 1,531 endpoints; the setup repair
brought it to -20.7 ps on 81 endpoints (1,178 resizes, 105 buffers, 26
clones) and the hold repair added 13 buffers; the incremental route and
legalization that follow took it to -180.78 ps. A separate session on
T19's clock tree database, with the stage's first global route and no
repair, read -188.4 ps; its latest path spent 452 ps from
``delta_d4[3]``'s output to its first AO22, the last buffer a BUFx6f
driving 89 loads and 73.8 fF, where placement estimates had put 287 ps
on the latest path (from ``delta_d4[1]``). After the stage's repairs the
latest path (``delta_d4[3]`` to ``g_slice[1].stage4_q[76]``) still spends
471 ps from the register's output to its first AO22, two BUFx2 on long
wires take 171 and 155 ps, and the capture clock is 52.7 ps earlier than
the launch.

The select nets were buffered by synthesis, without positions, into nets
of up to 106 loads spread over the hub, and the later repairs kept those
trees. ``flow/select_trees.tcl`` (commit 43328b2) now takes those
buffers out after the pull and groups each polarity's 1,536 AO22 inputs by
location, 16 to a BUFx6f, level by level, the complement's inverter
staying on the register's net: 16 nets, 534 buffers taken out, 1,728
added in two levels. T20 is T19 with it.

Top T20: select trees by location
=================================

T20 is T19 with ``flow/select_trees.tcl``, at commit 43328b2 and 6
threads, from T18's global placement. Its placement has 54 of 20,011 cone
cells outside the band (as T19). The select trees took out 534 buffers and
added 1,728 BUFx6f in two levels on the 16 select nets.

.. list-table::
   :header-rows: 1

   * - Stage of T20
     - Ended
     - Result
   * - placement
     - 02:54
     - setup -1.64 ps placed (T19 -11.47 ps), hold +21.44 ps
   * - clock tree
     - 03:15
     - top tree delayed 7 and then 1 BUFx8 stages against the partitions'
       registers (top 699.5 ps, partitions 705.1 to 706.5 ps at SS);
       2,413 cells RVT to LVT and 6,811 LVT to SLVT; 5,301 hold buffers;
       setup +5.71 ps and hold +12.81 ps on estimates
   * - global route
     - 03:55
     - first route setup -50.6 ps on 66 endpoints (T19 -252.2 ps on
       1,531), +2.5 ps after the setup repair (50 resizes, 3 buffers);
       1,166 hold buffers; after the incremental route and legalization
       setup +2.47 ps and hold +4.78 ps, no overflow; 41 pins over the
       slew limit of 320 ps (worst 398.0 ps)

After the global route the latest ``core_clk`` paths still run from
``u_crossbar.delta_d4[0]`` to the crossbar's stage 4
(``g_slice[2].stage4_q[174]``, +2.47 ps). The gate before the detailed route passed, and the
detailed route started at 03:55 with ``ECO_ROUNDS=2``.

The build machine was replaced during T20's detailed route, and T20's
build folder was lost with it. T20 did not finish.

P18 and T21: the release run on a replaced machine
=================================================

The release run was started again at 19:50 from an empty build folder on
a clean clone of 311665e, by the README's release command with
``PARTITION_RUN=P18 TOP_RUN=T21 PARTITION_ECO_ROUNDS=1``. The partition's
ECO stage now stops after one round: P16 and P17 both kept their first
round (the second read +0.945 ps against the first's +0.948 ps, and the
third found nothing to repair). The top's synthesis ran beside the
partition's stages (93,168 kit cells, SLVT 6.4%); the top's floorplan
waits for the partition's final views.

.. list-table::
   :header-rows: 1

   * - Stage of P18
     - Ended
     - Result
   * - synthesis to global route
     - 21:43
     - global route report with P17's figures: setup +4.20 ps, hold
       +10.15 ps on estimates
   * - detailed route
     - 23:45
     - 28,601 markers after the first pass, as P17; 0 at the end,
       964,152 um of wire, as P17; the router took 1 hour 51 minutes
       (P17: 61 minutes on the earlier machine), peak 32.2 GB
   * - ECO round 1, extracted at SS
     - 01:03
     - before the round -48.83 ps and -9.08 ps with 27 nets over the slew
       limit, as P17; the round added 173 instances, swapped 100 in place
       and routed 302 nets again; after it setup +0.9 ps and hold +8.5 ps
       with no net over the slew limit (P17's round 1: +0.948 and
       +8.46 ps), and it was kept
   * - GDS, views, hand-off (``RUN=P18``)
     - 01:17
     - mean register arrival at SS 476.8 ps, as P17

The figures above are those of P17 at every stage read so far, so the
partition's flow again rebuilds the same layout from the committed files
at 8 threads. This machine runs the detailed route at about half the
speed of the one that made P17. P18's sign-off run has not been made.
T21's floorplan and power grid ended at 01:21 on P18's views, and its
global placement was running at 01:35, when the session's runs were
stopped.

P19 and T22: the release run on a second replaced machine
=========================================================

The build machine was replaced again after P18 and T21, and its build
folder was lost with it: P18's databases and views, and T21's synthesis,
floorplan and power grid. The release run was started again at 06:31 from
an empty build folder on a clean clone of f96d3b4 (whose flow is that of
311665e), as P19 and T22, by the README's release command with
``PARTITION_RUN=P19 TOP_RUN=T22``. The top's synthesis ran beside the
partition's first stages (93,168 kit cells, SLVT 6.4%, as T21). This
machine runs the partition's stages about twice as fast as the one that
made P18, and the continuous-integration run on a clean clone of f96d3b4
with an empty HOME took 18 minutes (13 passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - Stage of P19
     - Ended
     - Result
   * - synthesis to global route
     - 07:46
     - setup +4.20 ps and hold +10.15 ps on estimates, as P17 and P18
   * - detailed route
     - 08:45
     - 28,601 markers after the first pass, 0 at the end, 964,152 um of
       wire, as P17 and P18; the router took 58 minutes, peak 31.7 GB
   * - ECO round 1, extracted at SS
     - 09:24
     - before the round -48.8 ps and -9.1 ps with 27 nets over the slew
       limit; after it +0.9 ps and +8.5 ps with none, kept (as P17 and
       P18)
   * - GDS, views, hand-off (``RUN=P19``)
     - 09:34
     - mean register arrival 476.8 ps at SS, 369.3 ps at TT, 307.0 ps at
       FF, as P17
   * - sign-off run (``-j 8 --record``), beside the top's placement
     - 10:03
     - SIGNOFF PASS, 28 checks; every recorded figure equal to P16's and
       P17's (``runs/signoff.csv`` unchanged: setup +0.948 ps, hold
       +6.452 ps, 85.74 mW, 9.6405e+05 um of wire)
   * - the project's checks on the partition's final netlist and database
     - 09:38
     - scan shift 8 of 8 chains (1,790 shift cycles); the scan inputs
       reach only SI pins (16 scan ports, 0 failures); final check passes
       (SLVT 6.22%, utilization 58.69%, signal layers M1 to M6)

So the partition of release 1.0 rebuilds from the committed files, at 8
threads, to the same signed-off layout on a third machine. The top's
floorplan started at 09:33 on P19's views.

.. list-table::
   :header-rows: 1

   * - Stage of T22 (6 threads)
     - Ended
     - Result
   * - global placement
     - 09:57
     -
   * - placement
     - 10:10
     - setup -1.64 ps and hold +21.44 ps placed, as T20; 1,340 of the
       crossbar's 19,985 cone cells moved to their neighbours; select
       trees on 16 nets, 534 buffers taken out and 1,728 added
   * - clock tree
     - 10:30
     - branches of the partitions' clock pins 705.1 to 706.5 ps at SS;
       5,301 hold buffers; setup +5.71 ps and hold +12.81 ps on
       estimates, as T20
   * - global route
     - 11:24
     - no overflow; setup +5.21 ps and hold +8.37 ps on estimates after
       the stage's repairs (T20: +2.47 and +4.78 ps); the difference from
       T20, whose stages up to the clock tree give the same figures, has
       not been traced

The detailed route started at 11:25 under the memory lock (34,062
markers at 80% of its first pass, 36.4 GB) and was still running when the
session's runs were stopped at 12:10, so T22 has no routed database, ECO
round, sign-off run or flat timing. Every stage of T22 up to the global
route is in the build folder of this machine; a session that gets the
folder back resumes the release command at the top's detailed route, and
one that does not builds both levels again.
