=================================================
Run T15: the top's grid, leaf buffers and views
=================================================

Run T15 builds the top on P13's views, as T13 did, with three changes
that T13's sign-off run called for. Each was tried on T13's databases
before the run started; the figures below are from those trials, not from
T15.

Static drop: M5-to-M8 via stacks left out
=========================================

T13's ``ir`` check read 6.65% on VDD and 8.83% on VSS (limit 2.25%). In
25 um bins the drop rose steadily along the channel between the north and
south partitions, from 2.7% at the spine to 6.7% at its west end, and the
spine read 1.4% to 4.4%. Counting the grid's vias on T13's ``pdn.odb``
showed why:

.. list-table::
   :header-rows: 1

   * - Vias of each net (VDD / VSS)
     - Channel
     - Spine
   * - M5 to M6
     - 194 / 194
     - 1,702 / 1,702
   * - M5 to M8 stacks (via6 and via7)
     - 0 / 0
     - 230 / 207
   * - M8 to M9
     - 21 / 21
     - 80 / 80

The channel's M8 pair joined the M9 straps but nothing below it, so the
channel's cells reached the bumps only along their M1/M2 rails and the
M5/M6 straps to the spine. A stack from M5 to M8 takes an M6 pad as wide as
the M8 strap, and ``pdngen`` leaves the stack out, without a message, where
that pad would meet the other net's M6 strap. The channel's VSS strap
(202.92 to 204.52 um) lay over a VDD M6 strap (202.71 to 203.00 um), and
its VDD strap (206.52 to 208.12 um) over a VSS one (207.73 to 208.02 um).
With M8 at a 25 um pitch against the 5.4 um of M6, each strap in the spine
met M6 at another offset, and those over the other net's M6 straps lost
their stacks.

Trials at the grid stage, on T13's ``pins.odb`` (own probes, counts of
vias from the database):

.. list-table::
   :header-rows: 1

   * - Trial
     - M5-to-M8 stacks, spine (VDD)
     - Channel
     - Result
   * - T13's grid
     - 230
     - 0
     -
   * - no ``-max_rows`` on the stacks
     - 230
     - 0
     - the row limit is not the cause
   * - M8 at 10.8 um, pair 3.6 um apart, placed clear of M6
     - 828
     - 23 (VDD) / 65 (VSS)
     - the VDD strap, 0.5 um from a partition's edge, dropped with the VDD
       M9 straps that only it joined; ``check_power_grid`` failed
   * - the same and M6-to-M9 stacks in the core grid
     - not read
     - not read
     - ``pdngen`` stopped (PDN-0179)
   * - M8 at 10.8 um, pair 2.8 um apart (1.2 um spacing, above the kit's
       1 um for wide M8), 2.5 um inside the channel
     - 828
     - 65 / 65
     - kept (``flow/pdn.tcl``)
   * - the same and M5 straps at 2.16 um over the top's SRAMs
     - 582 (1,142 with their own M5-to-M8 stacks)
     - 65 / 65
     - no better (below)

The drop of each trial was first estimated with an own probe (the grid
put in place of T13's on its routed database, with T13's instance powers
and feed points). It read 6.63% on T13's own grid (sign-off: 6.65%),
0.90% / 1.33% with the kept grid, 1.34% / 1.68% with the SRAM straps alone
and 0.93% / 1.33% with the SRAM straps and their stacks, so the SRAM straps
were left out. On the kept grid, ``signoff run --only ir`` on the same
database reads:

::

   Percentage drop  : 1.30 %     (VDD)
   Percentage drop  : 1.56 %     (VSS)
   FAIL  ir  2 of 3 items passed
         fail pending/*: nothing fails under the pending row ldpc_top:ir: remove the row

The failing item is the pending row itself, which stays until a whole run
of a top built with the grid reads it. The grid's signal wires were left as
T13 routed them, so this run judged the drop only.

Clock-pin slew: leaf buffers far from their registers
=====================================================

T13's worst clock pin (108.8 ps at TT, limit 60 ps) sits on a leaf of the
cloned gate ``clone_1_u_sample_mover.u_smp_low_gate``, whose registers
stand in two groups at the spine's east and west edges. On T13's tree
stage database 15 leaf buffers stood more than 30 um from the centre of
their registers, up to 93.8 um, most of them below the cloned sample mover
gates, for example ``clkbuf_4_11_0_clonenet_1_u_sample_mover.smp_low_clk``
at (266.4, 88.6) um for 13 registers at (320, 45 to 60) um.

The clock tree stage now moves a leaf buffer that stands more than 20 um
from its registers' centre to that centre, ahead of the port leaves. On
T13's scan database (``CTS_TREE_ONLY``, 4 minutes) it moved 25 leaf
buffers. With placement parasitics at TT:

.. list-table::
   :header-rows: 1

   * - Tree stage database
     - Worst register clock-pin slew
     - Clock pins over 30 ps
     - Moved buffers' inputs
   * - T13
     - 113.3 ps (``u_sample_mover.smp_data3[35]``)
     - 191
     - 17.6 to 18.7 ps
   * - with the move
     - 48.5 ps (``u_input.rx_data_q[9]``)
     - 72
     - 39.0 to 40.5 ps

Hold behind the partitions: one table an arc
============================================

T13 with P13 met hold at SS on its own timing (views) and missed it by
12.2 ps in flat timing, both on partition outputs into the crossbar's stage
3. Both were compared endpoint by endpoint at SS (own probes: the top's
final database with T13's sign-off SPEF and P13's slow view, against the
flat netlists with each level's sign-off SPEF), over the 1,618 endpoints
reached through the partitions' outputs:

.. list-table::
   :header-rows: 1

   * - Views minus flat, SS
     - Mean
     - Least
     - Most
   * - hold slack
     - +16.1 ps
     - +9.8 ps
     - +28.6 ps
   * - setup slack
     - +0.7 ps
     - -15.6 ps
     - +8.1 ps
   * - hold slack, views' early delays at 10%
     - -14.9 ps
     - -26.6 ps
     - -1.2 ps

On ``xout_data[78]`` the view's arc reads 554.9 ps with the top's 5% early
derate, and the same stretch of the flat netlist 533.7 ps. A timing view
holds one table an arc (``cell_rise`` and ``cell_fall``, no separate
earliest delay), so the top's hold reads the partition's clock-to-output
no earlier than its setup does, while flat timing reads the earliest path.
Written in one session of P13 with and without the partition's derates,
the two views differ only in the library's name, so the derates play no
part. The top's constraints now give the views' early delays 10% rather
than 5%, which puts every one of those endpoints at or below its flat hold
slack, while setup, which reads the late side, is unchanged. Flat timing
links the partition's netlist and reads no view, so the derate does not
reach it.
``signoff run --only sdc,exceptions,constrained`` passes with it on T13.

Stages
======

T15 started at 22:25 in a worktree of main at 2840fe6 with an empty build
folder, P13's views and hand-off files copied from T13's build folder,
and T13's synthesis copied with its signature (the RTL and the synthesis
script are unchanged since, so the stage was not run again). The worktree
moved to f0cac5e during global placement, before the detailed placement and
clock tree stages that the move changed (the order of instances in the
output stage and the port-branch pass; see the record of the release 1.0
run).

.. list-table::
   :header-rows: 1

   * - Stage of T15
     - Ended
     - Result
   * - floorplan to scan stitching
     - 22:45
     - the grid stage placed the channel's M8 pair at 203.965 um (free
       from 203.897 to 204.032 um); ``check_power_grid`` passed
   * - clock tree
     - 22:59
     - 35 leaf buffers moved to their registers (up to 62.2 um); setup
       +25.0 ps, hold +11.1 ps on estimates after 6,750 hold buffers
       (T13: 7,679)
   * - global route
     - 23:19
     - setup +5.3 ps, hold +9.6 ps on estimates, no overflow (T13: +5.4
       and +9.9 ps)
   * - detailed route
     - 01:19
     - 0 markers after 8 passes (49,249 after the first; T13 47,150),
       1,563,840 um of wire (T13 1,571,092), 1,441,465 vias (T13
       1,423,326), 1 h 36 min, peak 42.3 GB

The clock tree stage's hold buffers (6,750) are fewer than T13's (7,679
in T13's record, which gives its stage's worst hold before the repair as
-68.8 ps on 7,240 endpoints). This record first compared them with 385, a
figure that no log or record of T13 bears out; T13's own stage log has
since been overwritten by a later probe, so the record is the source. An
own probe timed both tree databases (before the stage's repairs) at SS and
FF on placement estimates: within the repair's 15 ps margin at FF were
7,521 endpoints on T15's and 7,779 on T13's, in the same groups (the
loader's and the crossbar's own registers), which agrees with the two
counts.

The chain was stopped after the detailed route, before the ECO stage,
whose four rounds would not have ended before the session's stop. The
stage was then started by itself at 01:46. Extracted after the route, T15
reads setup -66.1 ps (TNS -3.6 ns) and hold -6.9 ps at SS, with 9 nets
whose far loads are over the slew limit (T13: -61.9 and -12.4 ps). The
first round padded the four crossbar stage 4 gates by 2 to 3 stages each
and added 3,197 instances; its detailed route was stopped at 02:35 after
its first pass (4,205 markers), for the session's landing, and its result
was not kept. Since the west strip's port leaf (below) needs the clock tree
stage changed, T15 is to be built again from its clock tree.

Port registers late at the west strip
=====================================

The first ECO round's log reads, on the routed database extracted at SS,
16 of the 236 ungated ``core_clk`` port registers more than 45 ps after the
mean arrival, up to +89.8 ps (the ``clocks`` limit is 50 ps; T13's routed
database read -21.1 to +34.0 ps). The rounds pad early port leaves only.
The clock tree stage's log gives the cause:

::

   clock_ports: clkbuf_port_7 for 16 registers, 165.8 um from clkbuf_leaf_13_core_clk_regs, over 2 BUFx16f_ASAP7_75t_SL
   clock_ports: clkbuf_port_7 at 557.4 ps against a mean of 460.3 ps, no earlier net near its line

The 16 ``rx_data_q`` registers at the west strip hang on a repeater line
from the nearest leaf of the register tree, and no earlier net of the
ungated tree stood within 40 um of the line's start, so the line stayed on
a late net. On T13 the same leaf's line started from ``clkbuf_leaf_0_core_clk``
near the root. An own probe of both tree databases (placement estimates,
SS) reads the west strip's leaf at +47.7 ps from the port registers' mean
on T15 and the latest port register at +17.5 ps on T13. Where the line
starts depends on where placement left the tree's leaves, and the stage
has no way out when no early net is near; finding one further away, and
building the line from there, is the next change to the stage. T15 is
likely to fail the port check as built.

The stage now builds such a line again from a net further up the ungated
tree (``rebuild_port_line`` in the port-register script, commit 65cbace). It
reads, on the line as built, the delay per um from the output of the
feeding net's driver to the leaf's input and the leaf's own delay to its
registers, and takes the net whose arrival, with that delay over the
distance from its driver to the leaf, brings the leaf closest to the mean
without passing it. The clock tree stage up to its tree database, run on
T15's scan database at 4 threads with the change (log lines, placement
estimates at SS):

::

   clock_ports: clkbuf_port_7 at 557.4 ps against a mean of 460.3 ps, no earlier net near its line
   clock_ports: clkbuf_port_7 at 557.4 ps, line 1 built from delaynet_15_core_clk at 287.9 ps over 4 buffers, 458.9 ps expected, 473.4 ps read
   clock_leaves: clkpad_port, pass 1, mean arrival 460.6 ps, 108 registers up to 25.4 ps from it

T15's own stage had read the 108 port registers up to 93.7 ps from the mean
after its balance. The lines before the rebuild equal T15's log, which
also shows that the stage repeats on the same scan database. The new line
has four BUFx16f from ``delaynet_15_core_clk`` and ends 14.5 ps later than
predicted; the rest of the stage was not run on this test database. The
top is built again with it as run T16.
