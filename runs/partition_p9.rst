=================
Partition run P9
=================

Run P9 rebuilt the partition from synthesis, since the stage signatures
had changed, with ``make -f flow/Makefile LEVEL=ldpc_partition`` (4 threads
up to the power grid, 8 from global placement on). It takes on the port
paths that ended run P8 at global route, where every failing endpoint was
a port path. Placement was run three times, and the third pass is the one
that went on. Figures are at SS with placement parasitics unless a line
says otherwise.

Output registers at their pins
==============================

P8's worst output paths were read on its ``grt.odb``. The output
registers stood among the lanes (``xout_data[260]`` at (75.5, 21.3) um,
``xout_data[338]`` at (89.7, 5.9) um), 120 um and more from their pins on
the east edge, so each output crossed the partition on one net behind a
BUFx2 and arrived at the port's INVx1 with 375 ps of slew. Of P8's 1,159
port registers 304 stood west of the strip east of the macros (x = 179.6
to 195.8 um), 143 of them output registers. Global placement had put them
beside their fan-in, and nothing held them near their pins.

Global placement (``flow/gpl.tcl``) now places a group of registers and
the cells between them and their pins (``flow/port_group.tcl``) in a
region at the east edge. OpenROAD's global and detailed placers both keep
every cell outside a group out of its region, whether the region is
inclusive or exclusive, so the group is dissolved after global placement,
its cells are held (FIRM), and the other cells are placed again around
them. Later buffers may then use the strip as well. The region is 10.8 um
deep and no less, because the global placer counts the soft pin-escape
blockages (1,331 um2, none in the strip) against a region's free area and
stops on GPL-0301 for a region of 8.1 um.

The three passes differ in what was grouped and how the rest was placed:

.. list-table::
   :header-rows: 1

   * - pass
     - group, region
     - other cells
     - global route overflow
   * - 1
     - 1,083 input and output registers and 409 cells, whole strip
     - placed once with the group
     - 1,492 (1,487 at x = 80 to 120 um, y < 60 um)
   * - 2
     - the same, east 10.8 um
     - placed again around the held group
     - 951 (the same place)
   * - 3
     - 400 output registers and 400 cells, east 10.8 um
     - placed again around the held group
     - 251 (at the same place), first global route

In pass 1 global placement left only 49 um2 of other cells in the strip,
where P8 had about 870 um2 of inner logic, and that logic went west into
the lanes. Only 117 of the 1,457 nets on pass 1's overflowing edges reach
the strip. Pass 2 brought the strip's cells back (1,373 um2 at x >= 180 um
against P8's 1,208 um2), but overflowed at the same place: where the lanes
meet the bank row and the west SRAM column, between the banks' pin edge at
x = 102.4 um and the in-flight SRAMs' at 103.1 um. There the nets of the
minima SRAM (pins at x = 146.3 um) that reach west of x = 100 um, with a
pin below y = 60 um, rose from 68 in P8 to 239 in pass 2, and the
in-flight SRAMs' read loads moved west (mean x = 66 um against P8's
96 um). With every port register held at the
east edge, the lanes stretched across the SRAM columns.

A global route of the globally placed cells alone (``global_route`` with
the grt stage's layers and adjustments, no repair) ranks placements in 10
to 20 minutes. P8's placement reported no congestion, pass 2's overflowed
by 629 and one with only the output registers grouped by 73, both at the
same place. Pass 3
groups only the output side (``port_path_cells OUTPUT``) and leaves the
input registers to the placer.

::

   placed                            P8                  pass 2              pass 3
   setup, hold                       +11.3, -9.7 ps      -1.4, -8.7 ps       +11.4, -9.7 ps
   utilization                       55%                 54%                 54%
   output register to its pin        mean 61, worst 175  mean 17.9, worst 71 mean 13.3, worst 65 um
   port registers west of the strip  304 of 1,159        0 of 1,083          261 of 1,083

The worst placed outputs are now the ``nbr_out_soft`` registers, about
52 um above their pins. West of the strip in pass 3 stand 127 ``xin_q``
(23 in P8), all 128 ``smp_data_q`` (as in P8) and 6 ``scale_q``.

Port leaves fed from beside the strip
=====================================

On the input side, ``clkbuf_leaf_20_u_xin_gate.gclk`` at (193.2, 61.6) um
hung at the far end of ``clkbuf_2_3_0_u_xin_gate.gclk``, whose buffer at
(143.2, 54.5) um fed 18 leaves between x = 182 and 195 um over one net of
42 fF. With global-route parasitics the leaf's input wire and cell took
115.9 ps at SS and 112.1 ps at FF, so that delay did not scale with the
corner: the leaf was 15 ps early at SS and about 100 ps late at FF, and
hold repair answered with ten buffers (350 ps) on ``xin_data[163]``. The
clock gate ``u_xin_gate.u_icg`` stands at (141.8, 76.1) um, and the whole
tree below it stood 40 to 50 um west of the registers that it clocks.

After the port leaves are split off, ``flow/cts.tcl`` now moves a buffer
that feeds port leaves in the strip from 20 um or more away beside them
(to their centre), or, if it also feeds other leaves, gives it a copy
there fed from its own input. The same is done once more one level up.
Each port leaf keeps its number of stages, and the long wire now carries
one input pin instead of a row of leaves.

Pass 2 was measured before its global-route repair, in sessions of their
own with one corner loaded: a global route of ``cts.odb`` with the grt
stage's settings and ``estimate_parasitics -global_routing``. Port
registers are counted there with buffers and inverters passed freely
(1,185 registers):

::

   input hold, worst     +49.4 ps at FF (xin_q[82]);  P8 before repair: -41.9 ps (xin_q[157])
   output setup, worst   +66.5 ps at SS (nbr_out_soft[11]), xout_data +175.7 ps
   port registers, SS    -52.2 to +68.9 ps from the mean (522.9 ps), 8 over 50 ps
   port registers, FF    -75.4 to +30.9 ps from the mean (350.6 ps), 403 over 50 ps

The input and output paths now have room, before any repair. The
registers off the mean are not on port leaves: the late ones at SS are
``u_sign_unit.p2_word_q`` and the early ones at FF ``op_s7[1]``,
``u_status.check_last`` and ``u_layer_state.store_layer``, which the
port paths reach only through placement's buffers. The clock tree stage's count
(1,168) stopped at three cells of any kind and so missed them, and their
leaves were neither split nor balanced. ``port_registers`` in
``flow/clock_leaves.tcl`` now passes buffers and inverters freely (1,208
registers on pass 2's ``scan.odb``), which pass 3 uses.

Pass 3 at the clock tree (8 threads, 1,208 port registers):

::

   clock tree       9 registers taken off branch nets; 29 leaf nets split
                    (18, 8, 3); port branches: 3 buffers moved beside the
                    strip, 7 + 7 copied there; scan leaf changes
                    5,748 -> 2,221; port registers 32.6 -> 26.5 ps from the
                    mean (the stage's own figure); 12,197 hold buffers;
                    setup -1.3 ps (u_sign_unit.cur_index[0] to the sign
                    SRAM), hold +8.6 ps, 58% utilization
   port registers   SS -14.0 to +26.9 ps, FF -17.6 to +21.7 ps from the
                    mean (1,185 registers, placement RC, one corner a session)

Pass 3's global placement ran with 4 threads in a scratch folder, from a
copy of the flow whose commands equal the committed ``flow/gpl.tcl`` and
``flow/port_group.tcl`` (only comments differ), and its ``gpl.odb`` was
taken into the build after the stage's signature had been brought up to
date. Its first global route overflowed by 251, and 238 of the 270 units
on the congestion report's edges lie at x = 100 to 120 um, y = 20 to
60 um. P8's placement gave 36.

Global route
============

In pass 3 the global-route stage repaired slew on the first routes (164
buffers on 110 nets) and its setup repair ended. Its hold repair on
global-route parasitics was still running 46 minutes into the stage: the
process's stack showed each hold buffer routing its nets again at once
(``updateDirtyRoutes``), each route scanning the congested grid
(``getOverflow2Dmaze``), as in P8's first pass. The stage was stopped.
``flow/grt.tcl`` was changed to repair hold on placement estimates,
which need no route per buffer. Opened only after the repair, the incremental route
crashed the next detailed placement (signal 11 in
``GlobalRouter::addDirtyNet`` from ``Opendp::updateDbInstLocations``, 20
minutes into the stage). The likely cause is that the router had not
been told of the hold buffers' nets, which were made before the
incremental route was opened. With the incremental route opened before
the hold repair, the stage was started again.

The third attempt of the stage ran to its end in 33 minutes:

::

   first route       overflow 251; slew repair 164 buffers on 110 nets
   setup repair      -305.5 ps (2,085 endpoints, pnew_q[220]) -> -142.8 ps
                     (1,179 endpoints, u_inflight.u_inflight1 write data);
                     112 buffers, 2,105 cells resized (1,789 by flavour)
   hold repair       2,488 endpoints, 3,724 hold buffers (+1.2% area), to
                     +10.0 ps on placement estimates
   last repair       slew 36 buffers on 27 nets; setup -128.6 ps (1,190
                     endpoints, u_sign_unit.u_signs write data) -> -89.7 ps
                     by the repair's own count (368 endpoints, pnew_q[220])
   grt_timing.rpt    setup -103.9 ps (TNS -5.65 ns), hold -29.1 ps on
                     global-route parasitics; 32 pins over the slew limit
                     (place45275/A 430 ps); overflow 251

Setup at global route is far from P8's (-249 ps before and +5.0 ps after
the first repair) and misses on the SRAMs' write data, so the lanes'
stretch shows in timing as well as in routing. The hold repair on
placement estimates bought its speed with many more buffers than P8's 197
on global-route parasitics (the clock tree stage had left hold at +8.6 ps
on the same estimates, and 2,488 endpoints lay under the 10 ps margin),
and still left -29.1 ps on global-route parasitics. ``flow/grt.tcl`` was
therefore put back to its hold repair on global-route parasitics, whose
slowness at this overflow remains. The database was not routed.

Clock tree hold buffers
=======================

In P8 the clock tree stage's hold repair stopped early (RSZ-0064) after
618 buffers and left -2.8 ps. In P9 it ran to its 15 ps margin, as in P7
(12,698 buffers): 9,804 buffers in pass 1 and 10,845 in pass 2, for about
4% of area. In pass 1, 3,439 of the hold buffers' loads were scan inputs.
Setup after the stage was -56.0 ps in pass 1 (``u_inflight.get_sel`` to
``pnew_q[238]``, captured 61 ps early) and -16.2 ps in pass 2.

Views
=====

``flow/views.tcl`` was read for the hand-off: the Makefile writes each
corner's view in an OpenROAD session of its own (``CORNER`` set per
target), and the script times it from a copy of the SDC with the
``set_driving_cell`` lines taken out. No view of P9 was written.

Before and after
================

P7's figures are from its routed and extracted database, P8's and P9's
from global route unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - P7
     - P8
     - P9 (pass 3)
   * - output register to its pin, placed
     - not measured
     - mean 61 um, worst 175 um
     - mean 13.3 um, worst 65 um
   * - setup and hold, placed
     - +7.3 ps, -9.5 ps
     - +11.3 ps, -9.7 ps
     - +11.4 ps, -9.7 ps
   * - port registers from the mean, clock tree, SS / FF
     - not measured
     - 16.8 ps / not measured (stage's own count)
     - -14.0 to +26.9 ps / -17.6 to +21.7 ps
   * - hold buffers at the clock tree
     - 12,698
     - 618 (3 ps short)
     - 12,197
   * - global route overflow
     - 53
     - 36
     - 251
   * - setup and hold at the end of global route
     - -111 ps, +9.6 ps
     - -92.7 ps, +10.0 ps
     - -103.9 ps, -29.1 ps (hold repaired on placement estimates)

Not done and unchecked
======================

No database of P9 was routed in this work, so the detailed route, the ECO
stage, fill, GDS, the views, the hand-off, ``flow/check_final.tcl``,
``tests/scan/run.sh``, ``tests/scan/func_false_path.tcl`` and the full
sign-off run were not run on P9, and the routed picture was not made.
Setup and hold with extracted wires, the sign-off drop, port skew at TT,
clock-pin slew and slew pins of P9 are not known.

The global-route overflow of pass 3 (251) is well above P7's and P8's,
at the same place as the first two passes. Its cause was read only as far
as the nets above: grouping the port registers at the east edge pulls the
lanes' logic across the SRAM columns, and pass 3's smaller group does so
less. A placement that keeps the output registers at their pins without
that pull was not found: a region over the rows of the output pins alone,
or a free placement after which only the output registers are moved to
their pins, were not tried.

Slew after the repairs at global route (P7 signed off 117 slew pins) was
not measured on P9. The insertion delay was not worked on: the registers'
mean clock arrival at SS on the tree is 477 to 480 ps (placement wires),
as before.

The input registers are not grouped in pass 3, and 127 ``xin_q`` stand
west of the strip. Their clock leaves are then not in the strip, so the
port-branch change does not act on them, and their skew after routing is
not known.

The hold repair at global route is slow at this overflow, and on
placement estimates it leaves hold misses on global-route parasitics. No
version of it that is both fast and accurate was found.

Probe: output registers moved after a free placement
====================================================

One of the untried ways was probed afterwards on P8's placed database
(``build_part``, detailed placement before scan stitching and the tree,
placed without any group): ``flow/probe_output_move.tcl`` moves every output
register, with the buffers and inverters between it and its pin, to 8 um
inside the east edge at its pin's height, legalizes, and runs the flow's
global route settings on the placed cells (6 threads)::

   MOVE=0 (P8 as placed)   overflow 0, wire 921,838 um
   MOVE=1                  probe: moved 1000 cells; legalizer's largest
                           move 3.7 um; overflow 0, wire 933,803 um

The same global route of a global placement with only the output registers
grouped overflowed by 73 (above). Moving the output registers after a free
placement leaves the lanes where they were, and the routes stay open at
this stage. The probe has no
clock tree or repair, and the timing of the registers' longer inputs was
not measured.

Stage run times
===============

The machine's load average stood near 30 on its 15 cores during these
runs, so the times are long. Peaks are from ``/usr/bin/time -v``.

::

   synthesis to the grid (4 threads)        about 3 min
   pass 1: global placement                 8.2 min, 1.7 GB
   pass 1: placement, scan, clock tree      16.5 min, 2.1 GB
   pass 1: global route                     stopped in its repair
   pass 2: global placement to clock tree   33.1 min, 2.1 GB (two placements 19 min)
   pass 2: global route                     stopped in hold repair after 36 min, 3.5 GB
   pass 3: global placement (4 threads)     15.7 min
   pass 3: placement, scan, clock tree      17.8 min, 2.1 GB
   pass 3: global route, first attempt      stopped in hold repair after 46 min, 3.4 GB
   pass 3: global route, second attempt     crashed after 20 min (signal 11), 3.4 GB
   pass 3: global route, third attempt      33.5 min, 3.4 GB
