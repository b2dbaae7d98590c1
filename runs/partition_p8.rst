=================
Partition run P8
=================

Run P8 took the partition from its floorplan, which now reads the outline
fixed at the RTL freeze (die 197.964 x 198.180 um, 39,232.5 um2 against the
goal of at most 39,300 um2), through the clock tree and global routing
again, to work on what the full sign-off of run P7 left open. Synthesis was
not run again. Every stage ran with ``make -f flow/Makefile
LEVEL=ldpc_partition THREADS=8``.

Static drop at the banks
========================

In P7 each bank reached the M6 pins through the core's M5 straps alone
(0.12 um wide, a pair every 5.4 um), so a bank 8.36 um wide was fed by one
or two straps, and the drop was 0.897% of VDD and 0.858% of VSS at
``u_bank.g_macro[4]`` (limit 0.75%). The memories now get straps of their
own in their grid (``flow/pdn.tcl``): M5, 0.12 um, a pair every 2.16 um
over each memory and its halo, joined to the memories' M4 pins and to the
M6 straps.

The sign-off check cannot judge a grid before routing: it reads
``final.odb`` and takes each instance's power from the power check, whose
workload runs on the final netlist with extracted wires. The grid was
therefore compared in an OpenROAD session of its own on P7's placed
database, with the pitch as the only change: ``analyze_power_grid`` on VDD
with each bank at 2 mW and each SRAM at 3 mW (the limits' macro power) and
the cells at the typical corner's default activity.

.. list-table::
   :header-rows: 1

   * - memory straps on M5
     - worst VDD drop
     - where
   * - none (P7's grid)
     - 6.28 mV, 0.90%
     - ``u_bank.g_macro[4]`` (120.3, 19.1 um)
   * - pair every 2.16 um
     - 2.94 mV, 0.42%
     - cells at (42.9, 99.6 um)
   * - pair every 1.62 or 1.08 um
     - 2.94 mV, 0.42%
     - cells at (42.9, 99.6 um)

P7's grid gives the sign-off figure to the hundredth of a millivolt, so the
banks' share of the drop is their own power and not the workload. With the
straps the banks no longer set the worst drop, and 2.16 um was taken as the
widest pitch that does. The drop among the cells depends on the workload's
activity and is judged only by the sign-off run.

Write data of the in-flight SRAMs
=================================

P7's worst setup path (-66 ps at SS) ran from ``xin_q[297]`` in the port
strip (194.5, 59.9 um) to lane logic at (56.1, 59.9 um), west of the west
SRAM column, and from there back east to ``wd_in[196]`` of
``u_inflight.u_inflight1`` at the west column's pin edge (103.1 um): two
wires of about 190 ps, 49 fF and 39 fF. The lanes read the minima and sign
SRAMs and read and write the in-flight pair, and their logic spread to both
sides of the west column.

The in-flight pair was moved into the column beside the port strip, and the
minima and sign SRAMs into the west column, each with its pin edge still
facing the lanes. Judged at global route, this was worse on both counts:

::

   global route     P7: overflow 53, 1,080 mm;   P8 swap: overflow 1,082, 1,183 mm
   setup, GRT RC    P7: -269 -> -111 ps;         P8 swap: -331 -> -171 ps (_113886_, run_q)

The overflow gathered between x = 80 and 120 um below y = 60 um, where the
west column's lower SRAM meets the bank row (629 of the 638 tiles in the
congestion report), and the minima's read data made 1,481 of the nets
listed on them. The swap was taken back (the
database was not routed) and the run went on from the macros with P7's
floorplan and the changes below. The hold repair at global route made no
visible progress on that database in 28 minutes and was stopped; its stack
showed every hold buffer routing its nets again incrementally
(``updateDirtyRoutes`` in FastRoute). The second pass, at an overflow of
36, shows the same stack, so the overflow is not the whole cause.

A register in front of the write is not proposed yet: the floorplan with
the swap taken back has not been judged at global route in this run.

Clock tree
==========

``flow/cts.tcl`` now does the following in the partition, after the tree
and the split of wide leaves (``flow/clock_leaves.tcl``):

- A register that hangs on a branch net beside leaf buffers gets a leaf
  buffer of its own. In P7 ``u_status.differ[58]`` sat on
  ``clknet_4_2_0_core_clk_regs``, whose buffer at (52.5, 132.0 um) also
  drove five leaf buffers and two SRAM clock buffers down to (99.5, 33.7
  um), and saw 134 ps of slew at TT.
- The port registers (reached from a data input, or reaching an output,
  through at most three cells) get leaves of their own wherever their leaf
  also drove inner registers.
- After the branch padding, each port leaf whose registers are early on
  average by more than 15 ps gets BUFx4 stages in front of its buffer, and
  one late by more than 30 ps is fed from one level higher, in up to four
  passes.

Scan chains in leaf order
=========================

The chains are stitched on the placed design, before the tree, so a hop
often joins two leaves. After the tree ``flow/scan_leaves.tcl`` stitches
each chain again with the same flops, ports and synchronizer pairs, leaf by
leaf, the leaves in the order of their mean place along the old chain. It
reads every chain back from the database and rewrites
``scan_chains.txt``.

First pass of P8 (with the swapped SRAMs)
=========================================

::

   placed           setup +5.6 ps, hold -9.7 ps, 54.9% (repair cap 55.4%)
   clock tree       19 registers taken off branch nets; 1,152 port registers,
                    58 leaves split; scan leaf changes 5,685 -> 2,292;
                    port registers 38.5 -> 23.2 ps from the mean (SS,
                    placement RC); 7,905 hold buffers (P7 12,698);
                    setup +2.6 ps, hold +9.7 ps
   global route     overflow 1,082; setup -331 -> -171 ps after repair;
                    hold -24.6 ps at FF before its repair (stopped)

Second pass of P8 (P7's floorplan)
==================================

::

   placed           setup +11.3 ps, hold -9.7 ps, 54.6%
   clock tree       13 registers taken off branch nets; 1,159 port registers,
                    52 leaves split; scan leaf changes 5,843 -> 2,246;
                    port registers 38.5 -> 16.8 ps from the mean (SS,
                    placement RC); hold repair 6,527 endpoints, 618 buffers,
                    stopped 3 ps short of its 15 ps margin (RSZ-0064) at
                    u_signs wd_in[122]; setup +0.9 ps, hold -2.8 ps
   global route     overflow 36, 1,099 mm (P7 53, 1,080 mm);
                    setup -249 -> +5.0 ps after repair (P7 -269 -> -111 ps);
                    hold -41.9 ps at xin_q[157] before its repair,
                    197 hold buffers; after the last incremental route
                    setup -82 ps (TNS -1.74 ns, 87 endpoints, xout_data[324]
                    and xin_q port paths), hold +10.0 ps, slew up to 817 ps
                    (_094660_/A1) and 450 to 550 ps on scan inputs

With the in-flight SRAMs back in place, the setup repair at global route
left no miss, where P7's stopped at -111 ps on the in-flight write data.
The hold repair and the incremental route after it then detoured nets past
the slew limit, and the port paths on them missed by up to 82 ps, so the
stage did not converge. ``flow/grt.tcl`` now repairs slew and setup once
more after that route; the stage was started again with it and had not
finished when this record was written. The
floorplan is P7's, so the change came from the stages after it (grid,
placement repair cap, clock tree); which of them moved the write data was
not isolated in this run.

Before and after
================

P8 here is the second pass, up to global route. The routed figures of P7
have no counterpart in P8 yet.

.. list-table::
   :header-rows: 1

   * - figure
     - P7
     - P8
   * - setup after placement (placement RC)
     - +7.3 ps
     - +11.3 ps
   * - hold buffers at the clock tree
     - 12,698 (margin met)
     - 618 (3 ps short of the margin)
   * - port registers from the mean arrival, clock tree, SS, placement RC
     - not measured (75 ps signed off)
     - 16.8 ps
   * - global route overflow, wire
     - 53, 1,080 mm
     - 36, 1,099 mm
   * - setup at global route before and after repair
     - -269, -111 ps
     - -249, +5.0 ps
   * - setup and hold at the end of global route
     - -111 ps, +9.6 ps
     - -82 ps, +10.0 ps
   * - hold buffers at global route
     - 675
     - 197
   * - static drop, own estimate on P7's cells
     - 0.90%
     - 0.42%

Global route with the added repair
==================================

The stage was run again from the clock tree with the repair after the hold
route (43 minutes, 8 threads). The overflow stayed at 36, and the last
repair_design added 68 buffers on 41 nets, but setup ended worse than
without it, on the output ports:

::

   tns max -299.37
   wns max -92.73
   worst slack min 10.00
   xout_data[260]$_DFF_P_ -> xout_data[260] (output)   -92.73 ps
   xout_data[338]$_DFF_P_ -> xout_data[338] (output)   -60.37 ps
   slew: _106392_/A 374.82 ps, _059798_/A 367.59 ps (limit 320 ps)

Fifteen endpoints miss, all on port paths. The two worst were read
afterwards on the saved ``grt.odb`` (global-route parasitics, slow corner,
``report_checks -format full_clock_expanded``):

::

   xout_data[260]$_DFF_P_/CLK   445.4 ps   (reference register 447.8 ps)
   .../QN                       103.4 ps
   place23621/Y  BUFx2   32.3 fF, slew 216 ps      74.6 ps
   _106392_/Y    INVx1   (input slew 375 ps)      219.6 ps
   place10306/Y  BUFx2                             61.6 ps   slack -92.7 ps

   xin_data[163] -> xin_q[163]: ten hold buffers, 350 ps in all
   clkbuf_leaf_20_u_xin_gate.gclk/Y  BUFx8, 4.8 fF  115.9 ps (its input wire)
   xin_q[163]$_DFF_P_/CLK      432.8 ps                           slack -21.0 ps

The clock of the output register is on time, so the output miss is a
long net behind a BUFx2 (32 fF, 216 ps slew, 375 ps at the far end) into
the port's INVx1: the register stands far from its pin, and the slew repair
left that net over the limit. On the input side the port leaf
``clkbuf_leaf_20_u_xin_gate.gclk`` is fed over a long wire from its branch,
which makes it late at the fast corner, and hold repair answered with ten
buffers on the input, which setup then cannot afford. Both point at the
port leaves' drivers and the port registers' placement, not at the budgets.
The placed positions confirm it: ``xout_data[260]`` stands at (75.5, 21.3)
um and ``xout_data[338]`` at (89.7, 5.9) um, among the lanes, while their
pins are on the east edge at x = 197.8 um (the port's inverter at 193.0 um,
the BUFx2 at 83.8 um). The output registers follow their fan-in west,
so each output crosses the partition on one net. The port leaf's buffer
stands at (193.2, 61.6) um in the strip and its branch buffer at (143.2,
54.5) um.

Not done
========

The detailed route of P8 was not started, since timing at the end of global
route was not nearly met. No database of P8 was routed, filled or
signed off, so setup and hold with extracted wires, the sign-off drop, port
skew at every corner, clock-pin slew, slew pins, router markers and run
times of a routed P8 are not known. The routed picture was not made.
