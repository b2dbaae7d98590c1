===============================
ECO on the routed partition P7
===============================

These trials ran ``flow/eco.tcl`` on the routed database of run P7
(``routed.odb``, 10 passes to 0 markers), with 8 threads and the detailed
route under the shared memory lock. The command was the one that the
``route`` stage runs, with the settings in front::

   ECO_ROUNDS=1 ECO_GLOBAL=full LEVEL=ldpc_partition SDC=flow/sdc/ldpc_partition_func.sdc \
     openroad -no_init -no_splash -exit -threads 8 -log build/ldpc_partition/eco.log flow/eco.tcl

Timing is read with parasitics extracted in a session of their own
(``flow/extract.tcl``, the kit's rules) and read back with ``read_spef``
for the slow and the fast corner, as the stage does before and after each
round.

DRT-1231 at stage_q2[105]/SE
============================

The earlier trial stopped in the third pass of the detailed route (pass 2)
on ``[ERROR DRT-1231] Pin u_layer_state.stage_q2\[105\]$_DFF_P_/SE does not
have access point``. The pin access step of that run had reported
``#stdCellPinNoAp = 0``, so the pin had access points. The cell is an
``SDFHx1_ASAP7_75t_L`` at (163.512, 46.980) um, orientation R0, 3.6 um below
the minima SRAM (``u_layer_state.u_minima.u_macro``, lower edge at
y = 50.880 um, pins on its left edge at x = 146.340 um) and 11 um above the
bank register file ``u_bank.g_macro[1]``. No placement blockage lies within
3 um to either side of it or 1 um above or below. Two straps of the grid cross the cell on M5, VSS at x = 164.400
to 164.520 um and VDD at x = 164.592 to 164.712 um, each with a via stack
down to its M2 rail at the cell's lower or upper edge.

The enable pin of this cell has a bar on M2 from x = 163.723 to
164.741 um (y = 47.016 to 47.034 um) with M1 stubs at both ends, and its
preferred access point is at the left end, (163.737, 47.025) um on M1. The
straps' M3 pads lie within 20 nm of the right part of the bar, and the kept
wire of ``scan_enable_tree_463_net`` leaves the bar's right end on M2, from
x = 164.709 to 164.817 um, and goes up to M3 only there, past the straps. The
database holds that wire as two segments split at x = 164.730 um, which is
gcell line 289 (570 nm grid), a boundary of the router's workers. A
worker whose box starts on that line finds the wire's end on the pin and
adds the pin to its nets, but it keeps only the access points inside its own
box. The bar reaches 11 nm across the line, none of the pin's access points
do, and the router stops.

The placement sets the scene (a scan flop under a strap pair, so that its
pin is reached along its M2 bar), but what stops the router is a wire kept
from the first route that ends on a worker boundary over a pin. In
``routed.odb`` 63 nets have such a wire, all on the scan flops' pins with M2
shapes (71 points on SI pins, 34 on SE and 11 on D). The stage found 60 of
them after the repair of pass 1 and 63 after that of run held. No change to ``flow/place.tcl`` or ``flow/macros.tcl``
is proposed: a keep-out under every strap pair would not move the 1 um pin
bars off the 570 nm gcell grid. The other 62 pins were not looked at one by
one.

The stage now destroys the wires of those nets before the detailed route, so
that they are routed from their guides. The router's output is captured with
``tee``, so that a remaining DRT-1231 names its pin (the Tcl error carries only
``DRT-1231``, and the log was not yet written out when the old retry read
it). That net's wires are then destroyed and the route is started again, up
to three times. No DRT-1231 came up in the runs below, so the retry itself
has not run on the design. It was tried on a stand-in error only.

Global route
============

Incremental global routing was tried again in a session without a detailed
route (``global_route -end_incremental -allow_congestion``, with the grt
stage's layer adjustments). It took 1,063 s on one thread for the 3,593
changed nets and ended with 14,858 units of overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              361301         25184            6.97%             9 /  1 / 2479
   M3              453473         36355            8.02%             1 /  9 / 4210
   Total          2565004        134084            5.23%            29 / 22 / 14858

Started from the routed database, the router sees 2.57 million units of
resource against 4.35 million in the grt stage, so the changed nets are
routed into half the tracks. The stage therefore uses a full global route of
every net (``ECO_GLOBAL=full``, now the default), with the grt stage's
adjustments and ``-allow_congestion``. The detailed router keeps the wires
of untouched nets and takes the new guides for the rest.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Repair
     - Markers by pass
     - Extracted after
     - Time, memory
   * - trial 2 (before the fix)
     - ``routed.odb``
     - 216 cells, 4,218 nets
     - 11,543, 792, then DRT-1231
     - none
     - stopped in pass 2
   * - full3
     - ``routed.odb``
     - the same
     - killed in pass 0
     - none
     - killed by the kernel at 32.5 GB
   * - pass 1
     - ``routed.odb``
     - 216 cells, 4,218 nets, 60 cut nets
     - 11,947, 850, 492, 124, 10, 7, 7, 0
     - setup -99.3 ps, hold +7.9 ps
     - 40 min, 34.7 GB
   * - pass 2
     - pass 1 routed
     - 37 cells, 1,978 nets, 15 cut nets
     - 7,609, 613, 332, 76, 8, 5, 4, 4, 0
     - setup -97.7 ps, hold +8.1 ps
     - 34 min, 34.7 GB
   * - held
     - ``routed.odb``, ``ECO_ROUNDS=2``
     - round 1: 216 cells, 699 nets, 63 cut nets
     - 4,439, 214, 126, 15, 11, 11, 0
     - setup -22.9 ps, hold +8.9 ps
     - 1,847 s of route, 34.2 GB
   * - held, round 2
     - held, round 1
     - stopped on RSZ-0074
     - none
     - none
     - stopped in the repair
   * - round 2
     - held, round 1 routed
     - crashed in the repair (signal 11)
     - none
     - none
     - 3 min
   * - fixed 2, first attempt
     - held, round 1 routed
     - 66 resized (49 in place), 8 hold buffers, 43 nets, 15 cut nets
     - killed in pass 0
     - none
     - killed by the kernel at 33.6 GB
   * - fixed 2
     - held, round 1 routed
     - 8 slew buffers, 14 buffers, 29 resized, 8 hold buffers, 76 nets, 15 cut nets
     - 587, 39, 23, 0
     - setup -11.8 ps, hold +10.0 ps
     - 1,824 s of route, 37 min, 34.4 GB
   * - rounds 3 and 4, round 3
     - fixed 2 routed, ``ECO_ROUNDS=2``
     - 37 resized (27 in place), 2 hold buffers, 21 nets, 15 cut nets
     - 620, 33, 19, 2, 2, 0
     - setup -3.4 ps, hold +10.0 ps
     - 1,873 s of route, 33.6 GB
   * - rounds 3 and 4, round 4
     - round 3 routed
     - 9 resized (4 in place), 9 nets, 13 cut nets
     - 236, 23, 12, 0
     - setup -4.9 ps, hold +10.0 ps
     - 2,089 s of route, 78 min for both rounds, 35.8 GB

Run full3 was killed by the kernel's out-of-memory handler when the
incremental global-route test above (4.1 GB) and other jobs ran beside it.
The first two attempts of run held were killed the same way in pass 0 of the
detailed route, at 33 GB, while jobs outside the lock (global routes,
equivalence proofs, simulations) held about 19 GB of the machine's 47 GB.
The repair and placement of those attempts had been the same as below.

Pass 1 started at setup -66.4 ps (TNS -3.2 ns) and hold -12.1 ps. The repair
buffered 47 nets for slew, added 41 buffers and resized 116 cells for setup,
and added 129 hold buffers, and by its own timing (extracted parasitics, with
placement estimates on the changed nets) reached +1.6 ps and +10.0 ps. The
detailed placement after it moved 2,192 cells (23.8 um at most). The route
ended with 0 markers after 8 passes, in 1,985 s with pin access. With
parasitics extracted from the new wires, setup was -99.3 ps (TNS -1.9 ns) and
hold +7.9 ps. The worst paths were outputs:

::

   xout_data[339]   before                       after pass 1
   place23377/Y     14.6 fF, wire 13.3 ps        30.0 fF, wire 80.3 ps
   _106313_/Y       67.4 ps                      119.2 ps
   slack            +18.1 ps                     -99.3 ps

The port's inverter ``_106313_`` had been moved by the detailed placement
from (193.158, 65.070) to (192.726, 63.990) um, so its 75 um input net was
routed again and came out with twice its capacitance. The repair had
judged that net by its placement estimate.

Pass 2 ran the stage once more on the routed database of pass 1
(``ECO_INPUT``). It added 2 buffers for slew, 26 buffers and 64 resized cells
for setup and 9 hold buffers, and read +3.9 ps and +10.0 ps by its own timing.
The detailed placement moved 1,067 cells, and the route again ended with 0
markers, but extracted setup came out at -97.7 ps (TNS -1.1 ns), hold
+8.1 ps. The worst path was again an output, ``xout_data[365]``, whose port
inverter ``_106287_`` had been moved from (195.534, 64.530) to
(195.264, 62.100) um, 219.6 ps through that inverter.

The detailed placement of the stage now holds every cell that the repair did
not add, resize or move (placement status FIRM until it ends), so only the
repair's own cells are legalized and no untouched net is routed again. A
check on ``routed.odb`` with one cell dropped onto ``_106313_`` moved only the
dropped cell. Run held is the stage with that change and two rounds.

In round 1 of run held the repair was the same as in pass 1, but the
detailed placement moved only the repair's cells (716.8 um in all, 24.9 um at
most), and 699 nets were routed again instead of 4,218. The route ended with
0 markers after 7 passes. Its 1,847 s include about 280 s during which the
process was stopped (SIGSTOP) before pin access, until the machine had the
memory for it. With extracted parasitics setup was -22.9 ps (TNS -0.4 ns,
worst endpoint ``_113865_/D``) and hold +8.9 ps, so round 2 ran.

Round 2 in the same session stopped in its setup repair on
``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'place15923/Y' and net 'net15923' ... found route to 1 pins, expected 3``.
The session's global routes of round 1 were taken by the resizer's buffering,
and by then they miss pins. The stage now runs one round a session and stops
at once on ``ECO_ROUNDS`` above 1. A further round is the stage run again with
``ECO_INPUT=eco_round1_routed``, which run round 2 did with the routed
database of round 1 of run held.

Run round 2 crashed in its setup repair as well, now with signal 11 in
``grt::GlobalRouter::getPinGridPositions``, called from
``rsz::Resizer::makeBufferedNetGroute`` by the buffering move.

Second round
============

The crash was reproduced outside the memory lock on round 1's routed database
of run held, with the stage's settings and round 1's extracted parasitics,
under ``gdb``. The buffering move took net ``_018633_`` (driver
``_062782_/Y``, an ``OR2x2``, loads ``place22421/A`` and ``_062783_/A``) on
the path to ``_113865_/D``, the worst endpoint. The global router looked the
net up among its own nets, found none and read through the empty entry.

``repair_timing`` sets the parasitics source to detailed routing whenever
every net of the block has wires (``design_is_routed``). In that mode the
resizer builds its buffer trees from global routes and marks every net that
it changes as dirty in the global router. A session that reads a routed
database and has not run ``global_route`` holds neither. With buffering
switched off, the first threshold-voltage swap crashed the same way, in
``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``. Round 1
had escaped because ``repair_design`` added 46 buffers ahead of it, so that
the database counted as unrouted and the resizer kept placement estimates.
In round 2 ``repair_design`` found 8 slew violations and added nothing.

With a global route in the session first (6 s on the routed database), the
swaps run, but buffering still fails: ``RSZ-0075`` (makeBufferedNet failed)
on ten drivers, then ``[ERROR RSZ-0074] ... pin 'xin_q\[297\]$_DFF_P_/QN' and
net '_011082_' ... found route to 1 pins, expected 2``, as in the second
round of run held. The stage now routes globally before each repair, and on
a routed database it repairs setup by sizing and threshold-voltage swaps
only (``-skip_buffering -skip_gate_cloning``). Without a detailed route, that
repair took round 2 from -22.9 ps to +2.2 ps by the resizer's own timing
(66 cells, 15 sized up, 51 swapped), and 8 hold buffers took hold to
+10.0 ps.

Three further changes came with the second round:

- Each round runs in an openroad session of its own, started by the stage
  with ``ECO_ROUND`` set, and the stage's own session reads the last round's
  result for the fill. The detailed router of run held kept 31.5 GB to the end
  of its session, through the next round's extraction and repair, so a second
  route in that session would not have fitted beside other work.
- A cell whose master changes to one of the same outline, pins and routing
  obstructions keeps its wires and its place. That is a threshold-voltage
  swap, since the kit's L, R and SL views differ only in their implant
  layers. In the trial
  above, 49 of the 66 resized cells were such swaps, and 43 nets were left
  to route.
- Slew is checked with the extracted parasitics before the repair. Round 1's
  routed database held 27 pins over the 320 ps limit at SS (17 at FF), on 8
  signal nets and the clock input ``core_clk``, up to 457 ps at
  ``_072281_/B``. ``repair_design`` judges a net by its Steiner estimate and
  left them all. The six of them that were looked at run 50 um to 140 um from
  driver to far load (``net25028``, for example, is a ``BUFx6f`` driving
  39.4 fF of wire). Each signal net now gets a
  ``BUFx4f_ASAP7_75t_SL`` halfway from its driver to its failing loads, which
  it drives. Without its names given, ``insert_buffer`` crashed (signal 11 in
  ``odb::dbBlock::makeNewInstName``). A round now also runs for slew alone.

The first attempt of run fixed 2 had no slew step and repaired by sizing
only. It was killed by the kernel in pass 0 of the detailed route at 33.6 GB,
when jobs outside the lock held about 14 GB. Run fixed 2 then ran with the
slew step. Its 8 slew buffers left the database unrouted, so the repair used
every move with placement estimates, as in round 1.

.. list-table::
   :header-rows: 1

   * - Extracted
     - Before (held, round 1)
     - After fixed 2
     - After round 3
     - After round 4
   * - setup WNS, SS
     - -22.9 ps
     - -11.8 ps
     - -3.4 ps
     - -4.9 ps
   * - setup TNS, SS
     - -438.0 ps
     - -119.4 ps
     - -3.4 ps
     - -5.4 ps
   * - failing setup endpoints
     - 47
     - 24
     - 1
     - 2
   * - hold WNS, FF
     - +8.9 ps
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - hold WNS, SS
     - +20.8 ps
     - +20.9 ps
     - +20.9 ps
     - +20.9 ps
   * - pins over the slew limit, SS
     - 27 (457.1 ps)
     - 1 (334.0 ps)
     - 1 (334.0 ps)
     - 1 (334.0 ps)
   * - pins over the slew limit, FF
     - 17 (447.4 ps)
     - 0
     - 0
     - 0
   * - pins over the capacitance or fanout limit
     - 0
     - 0
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0
     - 0

The worst setup endpoint was ``_113865_/D`` before, then
``u_layer_state.run_q[801]$_DFF_P_/D`` and, in rounds 3 and 4,
``u_layer_state.run_q[590]$_DFF_P_/D``. The one pin left over the slew limit
is the clock input ``clkbuf_0_core_clk/A``.

The figures come from ``report_checks``, ``report_check_types`` and the
timer's violation counts in a session of their own, with the round's
extraction read for each corner. In run fixed 2 the repair read +5.1 ps by
its own timing and the route ended at -11.8 ps, so the placement estimates
of the changed nets were again about 17 ps too kind (24 ps in round 1). Its
detailed route took 5 min of pin access and 4 passes (24.6 min), and the
whole stage 37 min at 34.4 GB. Fill placed 114,505 cells, and ``check_antennas`` found 0
violations.

Run rounds 3 and 4 is the stage with ``ECO_ROUNDS=2`` on the routed result
of run fixed 2 (``ECO_INPUT``), so that both rounds and the fill ran in one
call of the stage. Round 3 found only the clock input over the slew limit,
so nothing was buffered and the database stayed routed. The setup repair
therefore ran by sizing only, the path that had crashed, and resized 37
cells (8 sized up, 29 swapped), of which 27 kept their wires. With 2 hold
buffers, 21 nets and the 15 cut nets were routed again, and the route ended
with 0 markers after 6 passes. With extracted parasitics setup was -3.4 ps
on a single endpoint (``u_layer_state.run_q[590]$_DFF_P_/D``, TNS -3.4 ps),
hold +10.0 ps at FF and +20.9 ps at SS, and only ``clkbuf_0_core_clk/A``
(334.0 ps at SS) was over the slew limit. The repair had read +5.1 ps, so
the gap between the resizer's timing and the extracted one was 8 ps on a
round of sizing alone.

Round 4 resized 9 cells (5 sized up, 4 swapped in place) and read +5.3 ps
by its own timing, but came out at -4.9 ps on the same endpoint, and
``u_layer_state.run_q[576]$_DFF_P_/D`` fell to -0.5 ps (TNS -5.4 ps). The
round lost 1.5 ps where it meant to gain 8.7 ps. On the worst path the
swap of ``place23865`` (``BUFx6f``, L to SL), whose 17.6 fF of wire was
kept, cut the cell's delay by 7.4 ps but added 9.8 ps of wire delay and took
the slew at ``_062479_/B`` from 64 ps to 89 ps, which slowed that gate by
4.3 ps. Sizing ``_062525_`` up to ``OR2x6`` gained back 6 ps. In this mode
the resizer takes a changed net's parasitics from its global route, not
from the extraction (the ``EST-0026`` warnings of missing routes come from
there), which is the likely reason that it saw a gain, but this was not
traced in the resizer. The route
waited 7 minutes, stopped before pin access, for the memory that jobs
outside the lock held. Fill placed 114,501 cells, ``check_antennas`` found
0 violations, and the whole call took 78 min at 35.8 GB.

Result and settings
===================

The stage is to run under the memory lock at ``THREADS=8``, with
``ECO_GLOBAL=full`` (the default) and as many rounds as ``ECO_ROUNDS`` allows.
The stage still only fills by default (``ECO_ROUNDS=0``). Its interface is
unchanged: the same make targets, ``ECO_ROUNDS``, ``ECO_INPUT``,
``ECO_GLOBAL`` and ``DRT_PASSES``, and the same files
(``eco_round<N>_routed.odb``, ``final.odb``, ``eco_timing.rpt``). New are one
log for each round (``eco_round<N>.log``), the slew report ``eco_slew.rpt``,
the stop ``FLW-0041`` when that report cannot be read, and ``ECO_ROUND``,
which the stage sets for its own round sessions. ``ECO_ROUNDS`` above 1 no
longer stops the stage (``FLW-0040`` is gone). A round's routed database is
named by its number within the call, so ``ECO_INPUT`` should not name the
file that the call will write.

On P7, from the routed database of run held (one round, -22.9 ps), three
more rounds took setup to -3.4 ps on one endpoint after round 3 and -4.9 ps
on two after round 4, with hold at +10.0 ps, one pin over the slew limit
(the clock input) and 0 router markers. Setup is not met. The resizer's own
timing was 8 ps to 10 ps kinder than the extraction after a round of sizing,
more than the 5 ps setup margin of the repair. A larger margin for the
rounds after the first has not been tried. Every round routed for about 30
minutes and needed 33.6 GB to 35.8 GB, so each holds the memory lock for
about 40 minutes. The filled database of the
build is that of round 4 (``final.odb``). Round 3's routed database, the
better one, is kept as ``build/ldpc_partition/eco2_round3_routed.odb``, and
the stage with ``ECO_INPUT=eco2_round3_routed ECO_ROUNDS=0`` fills it. No
sign-off run was made from any of them.

Not checked: the DRT-1231 retry on a real failure, the slew buffers on
another database than P7, ``ECO_GLOBAL=incremental`` with the new global route
before the repair, and any other database than P7. The slew check and its
buffers use the flow's extraction (``flow/extract.tcl``). Sign-off's
electrical check counted 117 pins over the limit on P7 before any ECO, and
it has not been run on these results. The clock input ``core_clk`` reaches
its root buffer ``clkbuf_0_core_clk`` 136 um from the port (42.1 fF of wire)
at 334 ps at SS, and no ECO round touches clock nets.
