==================
Partition run P11
==================

Run P11 rebuilt the partition from its power grid with
``make -f flow/Makefile LEVEL=ldpc_partition`` at 8 threads, on the
synthesis, floorplan and pins of run P10. It takes on the three classes
that P10's sign-off left open: static drop, slack and the port registers'
clock skew. Figures are at SS with placement parasitics unless a line says
otherwise.

Power grid beside the SRAMs
===========================

In P10 the SRAM grid kept the core's M5 straps 2.16 um from every SRAM
edge. In the 6.5 um channel between the minima and sign SRAMs the straps
then stopped short of the channel's lowest rail (y = 99.9 um), and the
worst VSS drop (1.62%) lay on that rail. ``flow/pdn.tcl`` now keeps the
2.16 um halo at an SRAM's pin edge only (west when unflipped, east when
mirrored in y) and 0.27 um at the other three edges, with one SRAM grid for
each orientation pair. pdngen still trims each strap to its last via, so
the straps reach only the rails that the rows leave:

::

   strap at x = 148.2 um, channel          P10 99.912 to 101.543 um
                                           P11 99.729 to 101.543 um
   strap at x = 180.6 um, beside the sign  P10 cut at the SRAM (2.5 to 99.9
   SRAM's back edge                        and from 153.3 um)
                                           P11 2.5 to 196.0 um, unbroken

Branch buffers out of the SRAM zones
====================================

P10's remaining spots over the limit stood under clock branch buffers: a
BUFx12 in the channel, two beside the sign SRAM's corner and the root
buffer ``clkbuf_0_core_clk_regs`` in front of the west column's pin edge,
5.3 mV of VSS drop against a limit of 5.25 mV. ``clear_macro_zones``
(``flow/clock_leaves.tcl``) now moves every clock buffer that drives other
buffers out of 8 um around each macro, to the nearest point outside, right
after the tree is built.

The first tree of P11 moved 134 buffers, some by 25 um out of the channel,
and the branch wires then doubled back. On M3 estimates 27 of 1,838 leaves
stood more than 40 ps from the mean arrival, up to 89 ps late, and the
hold repair gave up at -47.4 ps. The move is now limited to 10 um. A buffer
with no place outside within that distance stays (21 in the channels).

Clock tree on M3 estimates
==========================

On P10's final database, register by register, the clock arrival at SS
with the ECO stage's extracted parasitics was compared with placement
estimates for several clock wire models (``flow/probe_clock_rc.tcl``):

::

   clock wires estimated as      extracted later by   standard deviation
   M5 (the tree stage's model)        96.9 ps              19.6 ps
   M4                                 81.2 ps              18.3 ps
   M3                                 61.5 ps              14.3 ps
   M2                                 -0.6 ps              15.5 ps

   east port strip (x > 180 um), M5   81.3 ps              33.1 ps
   the rest, M5                       99.4 ps              15.0 ps

The tree builder still works on M5. From the moves on, ``flow/cts.tcl``
estimates the clock on M3, and every leaf is balanced on the mean arrival
of all registers (pad buffers in front of early leaves, late leaves fed
one level higher) before the port leaves are balanced within 15 ps. The
global-route stage estimates clock nets without a global route on M3 too,
which removes the report's 331 to 387 ps clock slews of P10.

::

   branch buffers moved          113 (6.3 um on average), 21 left
   gated branches padded         40, 28, 0 gates in three passes
   all leaves                    up to 91.3 ps from the mean (489.8 ps),
                                 57, 14, 6, 1 leaves moved in four passes
   port registers                up to 37.5, 32.1, 29.9, 29.7 ps from the
                                 mean (491.1 ps) in four passes
   leaves beyond 40 ps           7 of 1,838, all below one branch buffer
                                 of u_layer_state.run_clk at (60.5, 150.1) um
                                 that feeds leaves near (117, 87) um
   setup repair                  -> +10.0 ps, 355 buffers, 1,865 resized
   hold repair                   6,897 endpoints, -86.0 -> -52.1 ps,
                                 704 hold buffers (P10 1,779), RSZ-0064
   cts_timing.rpt                setup +0.1 ps, hold -52.3 ps
                                 (u_reequalizer.post_hold[72] to the scan
                                 input of u_layer_state.run_q[344], a late
                                 leaf of run_clk)

Global route
============

::

   first route       overflow 2 (M5) (P10 12); wire 1,109,625 um
   slew repair       53 buffers on 33 nets
   setup repair      969 endpoints -> +5.1 ps; 170 buffers, 1,242 resized
   hold repair       194 endpoints, -47.0 -> +10.0 ps, 315 hold buffers
   grt_timing.rpt    setup +4.2 ps, hold +10.2 ps, no slew pin over
   stage time        27.7 min (P10 22)

Detailed route
==============

The detailed route ended with no marker after 42.7 min (peak 32.1 GB),
with 964,011 um of wire and 1,024,196 vias. Markers by pass: 28,713,
4,886, 3,492, 147, 16, 4, 4, 0 (P10: 27,930, 4,961, 3,334, 119, 9, 2, 2,
0).

ECO stage
=========

Each ECO round now balances the clock leaves on the extracted arrivals
before it repairs: port leaves more than 25 ps early get BUFx4 stages in
front of their leaf buffer and those more than 40 ps late are fed from one
level higher, and the other leaves are treated alike beyond 40 and 50 ps.
Three faults of the new code stopped the first attempts, each after the
round's extraction:

- ``slow_loads`` looked up the nets of the slew violators by the timer's
  name, and a bus-bit net (``u_layer_state.final_state[332]``) is kept with
  its escapes in the database, so the lookup gave nothing. The script now
  tries the escaped name and stops with FLW-42 if neither is found.
- After the balancing the estimator stopped on EST-0104 (inconsistent
  parasitics state), since the extraction knew none of the new clock nets.
  The round now estimates from placement and reads its extraction again.
- The detailed route stopped on DRT-0222 at four branch buffers
  (``clkbuf_2_3_0_u_xin_gate.gclk`` among them) whose every leaf had been
  fed from one level higher, which left their nets without a load. Late
  leaves were then taken latest first, at most half of a branch net's
  loads, and every net that the balancing changes is routed again, since a
  net that loses one leaf and gains another keeps its pin count.

With that, the first round padded 16 early leaves and fed 16 late ones from
one level higher, and its route ended with no marker. The second round's
extraction then read setup -160.9 ps (TNS -37.0 ns), hold -60.5 ps and port
registers up to 114.3 ps from the mean (before the round: -46.2 ps, -9.8 ps
and 53.5 ps). A leaf fed from one level higher keeps its wire to a driver
that can stand far away, and it loads the net above, which delays the
other branches on that net. The stage was stopped there, and the rounds now
pad early leaves only and leave late ones alone.
