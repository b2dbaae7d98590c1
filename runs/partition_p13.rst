==================
Partition run P13
==================

Run P13 runs the ECO stage again on P11's routed database, with the stage
as now committed (``make -f flow/Makefile LEVEL=ldpc_partition THREADS=8
route``, four rounds in one stage), and then builds the GDS, the views and
the hand-off and signs off. Its sign-off run ends SIGNOFF PASS with 28
checks passing. Figures are at SS with the parasitics that each round
extracts, unless a line says otherwise.

The stages up to the detailed route are P11's, built from the scripts of
P11's commit. Since then ``flow/cts.tcl``, ``flow/cts_partitions.tcl`` and
``flow/grt.tcl`` have changed only in code that runs at the top (behind a
level test, or an iteration bound that is empty for the partition), so
their content hashes differ while the partition's commands do not. A
rebuild of the partition from an empty build folder on the current scripts
(run P13R, a clean clone of commit c7f24ce at 8 threads) gives stage
reports identical to P11's byte for byte through global route
(``gpl_timing.rpt``, ``place_timing.rpt``, ``cts_timing.rpt``,
``grt_timing.rpt`` and ``grt_congestion.rpt``; the synthesized netlist has
the same checksum). Its detailed route (``make routed``, 8 threads, resumed
in a later session from P13R's own global route, 62 min wall, 32.5 GB peak)
ends with 0 markers after 8 passes, as P11's did, but not byte for byte:
the markers after each pass were 28,760, 4,966, 3,682, 181, 7, 6, 6 and 0
(P11: 28,713, 4,886, 3,492, 147, 16, 4, 4, 0), and the routed wire is
964,128 um with 1,024,002 vias (P11: 964,011 um, 1,024,196 vias). P13R's
``grt.odb`` differs from P11's in its bytes although every global route
report matches, and its global route ran a later text of ``flow/grt.tcl``
whose partition branch runs the same commands, so where the two routes part
is not known. P13R's ECO stage was not run, since the top's detailed route
needs the machine's memory; so the rebuild is not yet signed off.

Cause
=====

P12's sign-off missed setup by 6.4 ps on one endpoint, ``pnew_q[328]``,
launched by ``u_inflight.get_sel``. That register is a port register and
sits alone on its leaf (``clknet_lone_4``), 45.6 ps before the mean arrival
on P11's extraction, with 17.0 ps of outgoing setup slack. P12's first
round padded every port leaf more than 45 ps early by ``round(-offset /
30 ps)`` BUFx4 stages, and gave that leaf two, which delayed every path that
get_sel launches by about 60 ps. The later rounds' sizing won most of it
back, and the third round's route left -6.4 ps.

Fix
===

Three changes to ``flow/eco.tcl``:

- A padded leaf gets no more stages than keep 30 ps of its registers'
  worst outgoing setup slack, and none where that leaves no stage. The
  leaf is then left where it is and logged.
- Each round records how its input reads when extracted (setup, hold and
  the nets with far loads over the slew limit). After the rounds, the
  database that reads best is kept: no far loads first, then the larger of
  the worst setup and hold slack, the later one on a tie. If an earlier
  round's database wins, the stage starts again on it with no rounds and
  fills it.
- The partition gets four rounds at most (``ECO_ROUNDS``).

Rounds
======

::

   eco: eco1_port, mean arrival 516.3 ps, 1208 port registers from -48.0 to +12.6 ps of it, 19 beyond 45 ps
   eco: eco1_port, clknet_lone_4 left -47.3 ps early, its registers keep 42.0 ps outgoing
   eco: eco1_port, 7 leaves padded with 13 buffers

.. list-table::
   :header-rows: 1

   * - Round
     - Input, extracted: setup / hold (ps)
     - Port leaves padded
     - Inner leaves padded
     - Nets routed again
     - Detailed route (s)
   * - 1
     - -46.2 / -9.8 (P11's routed database)
     - 7, 13 buffers (P12: 8, 16)
     - 12
     - 367, and 45 cut over a pin
     - 1,858
   * - 2
     - -16.8 / +6.6 (P12: -19.0 / +6.6)
     - 2, 3 buffers
     - 2
     - 34, and 10
     - 1,427
   * - 3
     - +1.2 / +10.0 (P12: -1.5 / +10.0)
     - 0
     - 2
     - 4, and 9
     - 1,607
   * - 4
     - +1.2 / +10.0
     - 0
     - 1
     - 2, and 9
     - 1,791

Round 1 also took the xin_q gate from ICGx1 to ICGx2 and put one BUFx4
ahead of the run and pnew gates, as in P12. From round 3 on setup was met
and only the inner leaves were padded, which did not move the extracted
figures:

::

   eco: final, eco_round4_routed: setup 1.2 ps, hold 10.0 ps, 0 nets with far loads over the slew limit
   eco: final, eco_round3_routed: setup 1.2 ps, hold 10.0 ps, 0 nets with far loads over the slew limit
   eco: final, eco_round2_routed: setup 1.2 ps, hold 10.0 ps, 0 nets with far loads over the slew limit
   eco: final, eco_round1_routed: setup -16.8 ps, hold 6.6 ps, 0 nets with far loads over the slew limit
   eco: final, routed: setup -46.2 ps, hold -9.8 ps, 25 nets with far loads over the slew limit
   eco: final, eco_round4_routed is kept

The ECO stage took 2 h 20 min (03:51 to 06:11), of which rounds 3 and 4
took 65 minutes for three inner pad buffers.

Sign-off
========

``signoff run signoff/ldpc_partition.toml -j 8 --record --out
build/signoff/p13`` (30.9 min):

::

   PASS  slack        36 of 36 items passed, 368 s
   PASS  clocks       10 of 10 items passed, 1193 s
   PASS  electrical   13 of 13 items passed, 365 s
   PASS  ir           2 of 2 items passed, 1621 s
   SIGNOFF PASS ldpc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P12
     - P13
   * - setup, functional mode, SS
     - -6.4 ps (get_sel to ``pnew_q[328]``)
     - +1.2 ps (``u_reequalizer.b1_z_q[77]`` to ``b2_level_q[99]``)
   * - setup, shift mode, SS
     - +3.61 ns
     - +3.61 ns
   * - hold (worst corner)
     - +9.2 ps, TT
     - +9.2 ps, TT (``scan_in[7]`` to an SI pin)
   * - port registers from the mean, SS / TT / FF
     - 32.6 / 32.5 / 32.2 ps
     - 42.2 / 41.9 / 40.1 ps (get_sel, limit 50 ps)
   * - clock-pin slew, TT
     - 47.0 ps
     - 47.0 ps
   * - worst slew, SS
     - 319.9 ps
     - 319.9 ps (``u_layer_state.run_q[164]`` SI, limit 320 ps)
   * - static drop, VDD / VSS
     - 0.731% / 0.641%
     - 0.731% / 0.642% (``clkbuf_entry_core_clk``, limit 0.75%)
   * - power, TT
     - 85.76 mW
     - 85.76 mW
   * - cell area
     - 12,589 um2
     - 12,589 um2

The routed picture is ``runs/ldpc_partition_routed.png``. The views at SS give a clock tree path of 432.3 and 616.3 ps (rising edge),
325.6 and 494.7 ps at TT and 265.5 and 422.6 ps at FF.

Integration figures
===================

Run with the commands of the integration notes (Measuring the figures) on
P13's final database, netlist and ECO extraction (``eco_final.spef``):

::

   clock SS core_clk registers min 446.9 mean 491.9 max 624.3 ps over 12724
   clock TT core_clk registers min 335.7 mean 379.5 max 499.8 ps over 12724
   clock FF core_clk registers min 273.0 mean 314.5 max 426.2 ps over 12724
   die (0.000, 0.000) to (197.964, 198.180), 197.964 by 198.180 um

The outline, the 1,104 signal pins and the 36 + 36 M6 supply pins read as
in P7.

Own checks on the final database and netlist
============================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flow/check_final.tcl``
     - final check: pass; SLVT 6.13% (limit 32%), utilization 58.70%
   * - ``tests/scan/func_false_path.tcl``
     - 16 scan ports, 8 flops reached from scan inputs, 0 failures
   * - ``tests/scan/run.sh`` on ``final.v`` (with the ICGx2 model)
     - SCAN PASS, 8 chains, 1,790 shift cycles

Margins and what was not done
=============================

- Several sign-off figures pass with little margin: setup by 1.2 ps, the
  worst slew by 0.1 ps, the VDD drop by 0.019% and get_sel's clock by
  7.8 ps of the 50 ps port limit. get_sel's leaf stays early because its
  own paths need the time.
- Rounds 3 and 4 padded inner leaves only and changed no extracted figure.
  A round that finds setup, hold and slew met still runs its detailed route
  when an inner leaf is padded, at about 30 minutes a round.
- The flat timing of a top built on P13's views has not been run, and no
  top has been built on them to the end yet.
- P13's routed database is P11's. The rebuild from an empty folder (P13R)
  matches P11 through global route; its detailed route also ends with 0
  markers but differs slightly (wire +0.01%), and its ECO stage was not run.

Signed off again on the current RTL (P13S)
==========================================

The top's payload RTL, which the partition's bench also reads, changed
after P13's sign-off run, so the top's ``levels`` check found no partition
run on the current RTL. P13's build folder was signed off again, unchanged,
from a worktree of commit 2840fe6 (``signoff run signoff/ldpc_partition.toml
-j 6 --record``, 23:16 to 23:43):

::

   figures: bench_cycles_per_codeword=1221 bench_cycles_per_iteration=299 synth_cells=66864
            die_area_um2=39233 core_area_um2=37540 cell_area_um2=12589 wire_length_um=9.6401e+05
            power_mw=85.756 period_ns=1 setup_slack_ns=0.001189 hold_slack_ns=0.009221
            timed_endpoints=55068 exceptions=6 excepted_endpoints=148 max_delays_ns=11
   SIGNOFF PASS ldpc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it recorded equals P13's, so the runs table's figures
(``signoff.csv``) are unchanged.
