==================
Partition run P12
==================

Run P12 repeats the ECO stage of run P11 on P11's routed database, with
``make -f flow/Makefile LEVEL=ldpc_partition THREADS=8 route`` and two
rounds, and then builds the views and signs off. Everything up to the
detailed route is P11's (its stage signatures are unchanged). Figures are
at SS with the parasitics that each round extracts, unless a line says
otherwise.

What P11's extraction shows
===========================

A timing session on P11's routed database, with the extraction that its
first ECO round read, grouped the 448 failing setup endpoints by clock leaf
and compared each register's slack on the way in and on the way out:

::

   worst setup                  -46.2 ps (TNS -8.1 ns), run_q[246]
   failing endpoints            212 u_layer_state.run_q, the in-flight
                                SRAMs' write data, pnew_q and others
   launching registers          140 xin_q of the 448 worst paths
   xin_q branch (383 registers) +30 to +53 ps after the mean arrival
                                (514.6 ps), outgoing slack down to -46 ps
   run_clk branch (960 regs)    -5 to +15 ps of the mean, incoming slack
                                down to -46 ps, outgoing at least +335.9 ps

Every xin_q leaf hangs below one ICGx1 (``u_xin_gate.u_icg``) at
(141.8, 76.1) um, which drives the branch's two roots, one of them 50 um
away in the east port strip:

::

   clkbuf_entry_core_clk    in    3.6 ps  out  34.5 ps
   clkbuf_0_core_clk        in   92.7     out 150.4
   ...
   u_xin_gate.u_icg         in  294.2     out 385.4   ICGx1, 91 ps
   clkbuf_0_..._gclk_strip  in  399.4     out 464.8   fan-out 5
   clkbuf_2_3_0_..._gclk    in  470.2     out 518.1   fan-out 20
   clkbuf_leaf_26_..._gclk  in  527.3     out 567.2

So the input registers are late, not early, and they launch the paths that
fail. P11's ECO rounds padded the early port leaves, which raised the mean
and left the xin_q leaves where they were, and its sign-off failed the port
check on xin_q[263].

Trials in a timing session on the same extraction:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup (TNS)
     - Hold
     - Port registers from the mean
   * - none
     - -46.2 ps (-8.1 ns)
     - -9.8 ps
     - -46.3 to +53.5 ps
   * - xin_q gate ICGx2
     - -29.2 ps (-1.0 ns)
     - -6.1 ps
     - -44.8 to +15.8 ps
   * - xin_q gate ICGx3, ICGx4 or ICGx5
     - -1,193 ps (-3.5 ns), not explained
     - -6.1 to -8.9 ps
     - -36.1 to +28.0 ps (port mean)
   * - ICGx2 and one BUFx4 ahead of the run and pnew gates
     - -29.2 ps (-0.26 ns)
     - -16.8 ps
     - -48.0 to +12.6 ps

The worst remaining setup endpoints are then the scan enables of three
``g_stage_gate`` clock gates (-29.2 ps, timed in the flow only; sign-off
holds scan_enable at 0 in the functional mode), the in-flight SRAMs' write
data (-24.0 ps) and the xin_q inputs (-21.1 ps). The xin_q input paths
carry five hold buffers each (about 250 ps at SS), added for the late
clock.

First attempt: the xin_q gate one size up
=========================================

The ECO rounds now take the gate of a branch with port registers one size
up (ICGx1 to ICGx2) when its latest port register is more than 25 ps after
the mean, and pad early port leaves only beyond 45 ps (P11: 25 ps). The
first round stopped on EST-0104 right after the swap, since the
estimator needs the parasitics rebuilt after any netlist change; the round
now estimates and reads its extraction again after a swap too (99ba992).

::

   extracted before round 1   setup -46.2 ps (TNS -8.1 ns), hold -9.8 ps
   round 1                    u_xin_gate.u_icg to ICGx2; port registers
                              -44.8 to +15.8 ps, none padded; 35 slew
                              buffers, 19 of 25 far-load nets buffered;
                              setup repair on 180 endpoints, 112 resized,
                              22 buffers (+5.0 ps by its own count); 69
                              hold buffers; 352 nets routed again, 0 markers
   extracted before round 2   setup -88.8 ps (TNS -2.2 ns), hold +8.2 ps;
                              port registers -44.9 to +15.3 ps
   round 2                    1 far-load net buffered; 56 resized, 10
                              buffers (+5.0 ps by its own count); 5 hold
                              buffers; 54 nets routed again, 0 markers
   extracted, final           setup -145.7 ps (TNS -2.3 ns), hold +9.9 ps

TNS fell from -8.1 to -2.3 ns, but a few paths grew much worse. The worst
final path runs from ``_113435_`` (a rold_clk register at 549.4 ps) to
``u_layer_state.run_q[121]``; the flop's QN drives 13.3 fF at a slew of
138 ps (118.5 ps) into ``rebuffer40660`` and ``rebuffer40561``, which the
rounds added. Once a slew buffer has been added the database no longer
counts as routed, and the setup repair then buffered on placement
estimates, which the routed and extracted nets did not keep. P11's rounds
did the same (its record put the fall to -149.2 ps down to the padding of
early port leaves, but the xin_q leaves were late, not early, before its
rounds). The setup repair in every round is now sizing and
threshold-voltage swaps only (dc25902).

Second attempt: useful skew on gated branches, sizing only
==========================================================

Besides the gate swap, each round now delays a gated branch whose
registers fail setup on the way in and keep more than 100 ps on the way
out, by BUFx4 stages ahead of its gate (at most three, about 30 ps each
at SS), and the setup repair sizes and swaps threshold voltages only. The
rounds, from P11's routed database again (dc25902):

::

   extracted before round 1   setup -46.2 ps (TNS -8.1 ns), hold -9.8 ps
   round 1                    xin_q gate to ICGx2; one stage ahead of the
                              run gate (960 registers, in -26.4 ps, out
                              +335.9 ps) and of the pnew gate (448
                              registers, in -9.2 ps, out +132.8 ps); port
                              registers -48.0 to +12.6 ps, 8 early port
                              leaves padded with 16 buffers, 12 inner
                              leaves with 12; 35 slew buffers, 19 of 25
                              far-load nets buffered; setup repair on 31
                              endpoints, 28 resized (10 up, 18 threshold
                              voltage); 81 hold buffers; 371 nets routed
                              again in 1,688 s, 0 markers
   extracted before round 2   setup -19.0 ps (TNS -0.1 ns), hold +6.6 ps;
                              port registers -46.8 to +13.9 ps
   round 2                    2 port leaves padded with 4 buffers, 2 inner
                              leaves with 2; no far-load net; 9 resized,
                              9 hold buffers; 31 nets routed again in
                              1,358 s, 0 markers
   extracted after round 2    setup -1.5 ps (TNS -1.5 ps), hold +10.0 ps

In the functional mode alone one endpoint failed after round 2
(``u_reequalizer.b2_level_q[99]``, -1.5 ps). A third round was resumed from
round 2's database with ``ECO_INPUT=eco_round2_routed ECO_FIRST_ROUND=3``
(cd348b5), which makes three rounds the partition's default. A clean build
runs the same three rounds in one stage; that has not been run.

Third round
===========

::

   extracted before round 3   setup -1.5 ps (TNS -1.5 ps), hold +10.0 ps;
                              port registers -36.3 to +13.8 ps
   round 3                    2 inner leaves padded with 2 buffers; 3
                              resized (2 up, 1 threshold voltage) to +5.2
                              ps by the resizer's count; 8 nets routed
                              again in 1,328 s, 0 markers
   extracted, final           setup -6.4 ps (TNS -6.4 ps), hold +10.0 ps

The third round mended ``b2_level_q[99]`` (+5.3 ps) but left
``pnew_q[328]`` at -6.4 ps (+3.7 ps before the round), from
``u_inflight.get_sel``, a port register on a leaf of its own that stood
45.6 ps early on P11's extraction with 17.0 ps to spare on its outgoing
paths. The first round padded that leaf for the port check, and the path
then lived on the few picoseconds that the third round's sizing took
away. The early-leaf padding checks no outgoing slack, and a sizing round
on extracted parasitics still moves paths by several picoseconds that it
does not see. Neither has been changed yet.

Sign-off
========

``signoff run signoff/ldpc_partition.toml -j 8 --record`` on P12's final
database, with no pending row for the partition, ends SIGNOFF FAIL with 27
checks passing and slack failing on one endpoint:

.. list-table::
   :header-rows: 1

   * - Class
     - P11
     - P12
   * - setup at SS, functional mode
     - -121.9 ps, 488 endpoints (TNS -20.48 ns)
     - -6.4 ps, 1 of 27,126 endpoints (u_inflight.get_sel to pnew_q[328])
   * - hold (worst over corners)
     - +10.2 ps
     - +9.2 ps at FF (scan_in[7] to an SI pin)
   * - slew and capacitance
     - 2 pins over (381 ps at SS)
     - none over (worst 319.9 ps at SS)
   * - port registers from the mean arrival
     - 53.3 ps at SS (27 of 1,199 over)
     - 32.6 ps at SS, 32.5 ps at TT, 32.2 ps at FF (none over)
   * - clock-pin slew at TT
     - pass
     - 47.0 ps
   * - static drop VDD / VSS
     - 0.747% / 0.655%
     - 0.731% / 0.641% (limit 0.75%), both at clkbuf_entry_core_clk
   * - power on the workload at TT
     - 85.8 mW
     - 85.76 mW
   * - routing, drc, lvs, gatesim, bench, coverage, mutants, macros, grid
     - pass
     - pass

The clocks and electrical checks pass, and setup in the shift mode is
+3.61 ns at SS. The views' clock insertion at SS is 433.1 ps earliest and
616.3 ps latest (P11: 433.9 and 591.4 ps), 330.6 and 494.7 ps at TT and
267.2 and 422.7 ps at FF. The latest grew by 24.9 ps with the stage ahead
of the run gate.

The project's own checks on P12's final database and netlist:
``flow/check_final.tcl`` passes (SLVT 6.13% of 91,992 cells, utilization
58.70%, signal wires on M1 to M6), ``tests/scan/func_false_path.tcl`` finds
no failure on its 16 scan ports, and ``tests/scan/run.sh`` shifts all 8
chains (1,790 shift cycles). The scan test first stopped because its
clock gate models covered ICGx1 only; it now makes ICGx2 copies as well.

Left open: the one setup endpoint (-6.4 ps). The early-leaf padding for
the port check should take the outgoing slack of the leaf's registers into
account, and a fourth round of sizing was not run in the time left. The
static drop on VDD keeps 0.019% of margin at the clock entry buffer.
