==================
Partition run P10
==================

Run P10 rebuilt the partition from global placement with
``make -f flow/Makefile LEVEL=ldpc_partition`` at 8 threads, on the
synthesis, floorplan and power grid of run P9. It takes on the global-route
overflow of P9 and the clock root's slew of run P7E. Figures are at SS with
placement parasitics unless a line says otherwise.

Output registers moved after a free placement
=============================================

In P9 the output registers and their pin paths were placed as a group at
the east edge during global placement. The placer then pulled the lanes
across the SRAM columns, and the first global route overflowed by 251 where
the lanes meet the bank row. A probe on P8's placement had shown that
moving the same cells to their pins after a free placement routes globally
with no overflow (``flow/probe_output_move.tcl``, run P9's record).

``flow/gpl.tcl`` now places every cell freely and then moves each output
register, with the buffers and gates between it and its pin, to 8 um inside
the east core edge at the pin's height (``move_output_chains`` in
``flow/port_group.tcl``). The legalizer in the placement stage spreads
them. The lanes stay where the placer put them, and the paths into the
moved registers have a full cycle for their repair.

::

   gpl      1,000 cells of 400 output paths moved, by up to 164.5 um
   placed   setup +11.3 ps, hold -9.7 ps, 55% (P9 pass 3: +11.4, -9.7, 54%)
            155 of 1,083 port registers west of the strip (P9 261)

Clock entry buffer
==================

In P7E the tree's root buffer ``clkbuf_0_core_clk`` stood near the middle
of the partition and the port's driver (the SDC's BUFx4) reached it over
136 um of wire at 334 ps, over the 320 ps limit. ``flow/cts.tcl`` now puts
a BUFx12 beside the ``core_clk`` pin, after the branches are balanced, and
hangs every load of the port behind it, so every branch is delayed alike.
In P10 the root buffer stands at (105.4, 125.0) um and the entry buffer at
(194.8, 77.2) um.

Clock tree
==========

::

   leaf nets split            24, 10, 5 (over 25 um)
   port registers             1,208; 62 leaves split into port and inner
                              registers; port branches: 1 buffer moved
                              beside the strip, 5 + 3 copied there
   gated branches padded      45, 20, 1 gates in three passes
   port registers             up to 37.7, 30.5, 27.4 ps from the mean
                              arrival (474.9 ps) in three balancing passes
   setup repair               -177.1 ps (1,340 endpoints) -> +10.1 ps
   hold repair                6,382 endpoints, -51.8 -> -16.5 ps,
                              1,779 hold buffers (P9 12,197; P7 14,446),
                              RSZ-0064 (not all within the margin)
   cts_timing.rpt             setup -7.3 ps, hold -16.1 ps

Global route
============

The first global route overflowed by 12 (P9 251, P8 36), and the stage
ended in 22 minutes (P9 33):

::

   first route       overflow 12 (M4 2, M5 9, M6 1); wire 1,098,839 um
   slew repair       31 buffers on 23 nets
   setup repair      -170.4 ps (852 endpoints, u_inflight.u_inflight0
                     write data) -> +5.0 ps; 161 buffers, 1,034 cells
                     resized (771 by flavour)
   hold repair       604 endpoints, -101.0 -> -59.1 ps, 10 hold buffers,
                     RSZ-0064 (u_layer_state.stage_q0 scan inputs)
   grt_timing.rpt    setup +4.5 ps, hold -57.4 ps

The stage's report lists nine clock buffer inputs over the slew limit,
up to 387 ps on the leaves of ``u_layer_state.g_stage_gate[0]`` and 331 ps
on ``clkbuf_0_core_clk/A``. A new global route of ``grt.odb`` in a session
of its own, with ``estimate_parasitics -global_routing``, gives 116 and
140 ps on the same pins (94 ps and 75 ps at the clock tree on placement
estimates). The stage's figures come from clock nets that the incremental
route had left without a route, which the timer then estimated with the
platform's clock wire (51 ohm/um).

Detailed route and ECO
======================

The detailed route started from the stage's guides at 8 threads and
ended with 0 markers after 50 minutes (27,930 after the first pass, peak
33.2 GB). The ECO stage then ran its two rounds (``ECO_ROUNDS``, now 2 by
default) and the fill:

::

   routed, extracted      setup -55.6 ps (TNS -3.3 ns), hold -18.5 ps
   round 1                20 slow nets (13 with far loads buffered),
                          107 cells added, 49 swapped, 233 nets routed
                          again; route 1,372 s, 0 markers
   after round 1          setup -31.5 ps (TNS -1.0 ns), hold +9.8 ps
   round 2                sizing only: 3 cells added, 55 swapped, 27 nets
                          routed again; route 1,208 s, 0 markers
   final, extracted       setup -12.4 ps (TNS -0.1 ns), hold +10.0 ps

Each round's resizer ended at +5.1 ps by its own count, against -31.5
and -12.4 ps extracted. In round 1 the gap is 36 ps, where the resizer
also buffered on global routes. The worst final path runs from
``_113436_``, clocked at 573 ps, to ``u_layer_state.run_q[121]``,
clocked at 506 ps, so 67 ps of the cycle go to skew between a late gated
branch and the register tree. Before round 2 the worst path was of the
same kind (``op_s5[1]`` at 495 ps to ``_113462_`` on the ``rold_clk``
branch), with three hold buffers on a path that also misses setup.

Views
=====

Views were written one corner a session from the routed, filled database
(6 minutes for all three). The clock insertion of the view at SS grew
from P7's:

::

   insertion at SS (rise)     P7 views          P10 views
   min_clock_tree_path        357.0 ps          441.1 ps
   max_clock_tree_path        499.2 ps          625.5 ps

Part of the growth is the entry buffer's wire. In the extracted timing
the entry buffer's output to the root buffer's output takes 143.5 ps
(entry buffer 30.6 ps), where the views of P7 counted the same 136 um
from an ideal port. A root nearer the pin, or the entry net on M6 with a
wide rule, has not been tried.

Sign-off
========

The first sign-off run of P10 ended SIGNOFF FAIL with 24 checks passing,
since nothing failed under the pending row for ``electrical`` any more and
the command asks for such a row to go. With the row removed, the second run
(``signoff run signoff/ldpc_partition.toml -j 8 --record``, 23 minutes)
ended SIGNOFF OPEN with 25 passing and ir, slack and clocks open:

.. list-table::
   :header-rows: 1

   * - Class
     - P7E (P7 after four ECO rounds)
     - P10
   * - setup at SS
     - -4.9 ps, 2 endpoints
     - -12.4 ps, 16 endpoints (TNS -0.094 ns)
   * - hold at FF
     - +10.0 ps
     - +7.0 ps
   * - slew and capacitance
     - 1 pin (clock root, 334 ps)
     - none (worst 319.2 ps at SS, a scan input)
   * - port registers from the mean arrival
     - 78.7 ps (167 of 1,199)
     - 68.7 ps at SS, 69.9 ps at TT (257 and 265 of 1,199)
   * - clock-pin slew at TT
     - 132 ps (5 pins)
     - 55.0 ps, passes
   * - static drop VDD / VSS
     - 0.897% / 0.858%
     - 0.901% / 1.620%
   * - routing, drc, lvs, gatesim, power, bench, mutants
     - pass
     - pass (power 85.5 mW at TT on the workload)

Port skew. The clock tree stage balanced the port registers within
27.4 ps of its mean arrival (474.9 ps) on placement wires. Extracted, the
mean is 527.7 ps at SS and the early port registers (``offset_q[2]`` at
459 ps) are those whose leaves stand near the strip on short wires: the
inner tree's longer wires come out about 50 ps slower than estimated,
and the short port leaves do not. The balance is judged on estimates that
miss exactly the difference that it is meant to remove.

On P10's final database, the clock arrival at each of the 12,713
registers was read twice in sessions of their own at SS: once with
placement estimates and the clock wires on M5 (as the clock tree stage
estimates them) and once with the slow SPEF of the views. The extracted
arrival is later by 96.9 ps on average, with a standard deviation of
19.6 ps and a range of 32.7 to 199.4 ps, and by 81.3 ps for the registers
east of x = 180 um against 99.4 ps for the others. A spread of that size
cannot be balanced to 50 ps on estimates. (The views' extraction gives a
mean of 561.0 ps, the sign-off run's 527.7 ps; the views and sign-off have
differed in this way since P7.)

IR drop. The 64 VSS points over the limit lie on rails in the 6.5 um
channel between the minima SRAM (y up to 97.7 um) and the sign SRAM
(from 104.2 um), at x = 105 to 174 um. The SRAM grid has a halo of
2.16 um, inside which the core grid places no M5 strap, so in the channel
only the rails between y = 100.1 and 101.8 um have vias up to the straps,
and the rail at y = 99.9 um is fed along M1 and M2 from the channel's
ends. The clock tree put its BUFx12 branch buffers
``clkbuf_4_8__f_core_clk_regs`` (24 uW), ``clkbuf_2_2_0_core_clk_regs``
and two delay buffers of the port leaves there. The VDD maximum, at
(182.6, 150.9) um beside the sign SRAM's corner, sits among the same
level's buffers ``clkbuf_4_12__f`` and ``clkbuf_4_13__f`` (27 and 21 uW).
In the bank row, P7's worst spot, the drop is now 0.32% on VDD and 0.34%
on VSS (read from the sign-off run's voltage files), with the memory
straps of run P8. The fix is the grid: straps or via stacks for every rail in the
channels, which means a new power grid and a new run from placement.

A probe (``flow/probe_grid_halo.tcl``) built P10's grid again on its final
database with the SRAM halo cut to 0.27 um above and below the SRAMs (2.16
um kept at the pin edges) and ran OpenROAD's own static analysis (TT,
input activity 0.2, the M6 pins as sources) on both grids. It reads more
drop than sign-off, whose activity comes from the bench, so only the ratio
counts:

::

   grid                      VDD worst            VSS worst
   P10 as built              12.89 mV (1.84%)     19.99 mV (2.86%), clkbuf_4_8__f
   halo 0.27 um above/below   7.81 mV (1.12%)      9.57 mV (1.37%), at (21.3, 47.5) um

The channel spot is gone with the thinner halo, and the worst point moves
west. Scaled by the ratio, sign-off's 0.90% and 1.62% would become about
0.55% and 0.78%, so the halo alone may not be enough for VSS. Vias so close
to the SRAMs' upper and lower edges have not been routed or checked
against the rules.

The project's own checks on P10's final database and netlist:
``flow/check_final.tcl`` passes (SLVT 6.03% of 90,434 cells, utilization
58.37%, signal wires on M2 to M6 only), ``tests/scan/run.sh`` shifts all 8
chains (1,790 shift cycles), and ``tests/scan/func_false_path.tcl`` finds
no failure on its 16 scan ports.

A third round as a trial
------------------------

A third ECO round was run on a copy of P10's build from the database of
round 2 (``make ... ECO_INPUT=eco_round2_routed ECO_ROUNDS=1 route``), with
the round's setup margin raised from 5 to 20 ps in a scratch copy of
``flow/eco.tcl``, to see whether a margin makes up for the resizer's
optimism. The resizer resized 305 cells and ended at +20.0 ps by its own
count. Extracted, setup stayed at -12.55 ps (TNS -0.078 ns) and hold at
+9.6 ps. The worst path then ran from ``xin_q[307]``, clocked at 571 ps,
to the in-flight SRAM ``u_inflight.u_inflight1``, clocked at 522 ps.
Sizing cannot recover skew: the failing paths of P10 start at registers
whose clocks come out 45 to 70 ps after the mean when extracted, the same
error that the port skew shows in the other direction. The trial was not
taken into the flow, and the margin stays at 5 ps.

Not done in P10: a third ECO round, the grid in the channels, the
balance of the port leaves on extracted wires, the flat timing with the
top, and the top on P10's views beyond its clock tree.
