===========
Top run T12
===========

Run T12 built the top on the hand-off views, GDS and netlist of partition
run P11, from synthesis on, with ``make -f flow/Makefile LEVEL=ldpc_top
THREADS=6`` one stage at a time under ``/usr/bin/time -v``. The partition
was not rebuilt. Figures are at SS with placement parasitics unless a line
says otherwise, and hold is at FF.

The run changed two things in the clock tree stage: the ungated port
registers are taken off the clock before the tree is built and hung on
leaves of their own afterwards (``flow/clock_ports.tcl``), and the setup
repair of the top is bounded, in the clock tree stage and at global route.
The top was routed globally with no overflow. Its detailed route was ended
from outside in its third pass, so T12 has no routed database and no
sign-off run.

The rx_data_q leaf
==================

Cause
-----

Global placement leaves part of ``u_input.rx_data_q`` in the west port
strip beside the ``rx_data`` pins (x = 3 to 18 um), while the other
receive registers sit at the spine end of the west channel, 200 um away.
After the placement of run T11, 14 of the 99 receive registers stood in the
strip and 6 more west of the spine. The tree builder served them from a
net at the spine, and its own long-wire repair (``RSZ-0047``) then put two
wire buffers on that wire (``wire25867`` at x = 114 um and ``wire25868`` at
x = 202 um). The leaf came out 202 ps after the reference register at FF,
and the hold of those registers was -216.8 ps before repair.

Fix
---

Every ungated register on a port path (``port_registers``, the same rule as
the partition's port leaves) is taken off the ``core_clk`` net before
``clock_tree_synthesis``, as the SRAM clock pins are. After the tree, the
registers in each 20 um square get a BUFx8 leaf of their own, fed from the
net that feeds the tree's nearest leaf buffer. A leaf more than 40 um from
any leaf of the tree is fed over a line of BUFx16f from there, and the line
then starts on the tree net near that point whose arrival brings the leaf
closest to the mean without passing it. The port leaves are then balanced
on the mean with a 15 ps window (``balance_leaves``), before the
partitions' trunk and the padding of the root, which delay every branch
below the root alike. In T12:

::

   clock_ports: 108 port registers of core_clk taken off the tree
   clock_ports: clkbuf_port_6 for 19 registers, 203.3 um from clkbuf_leaf_128_core_clk_regs, over 2 BUFx16f_ASAP7_75t_SL
   clock_ports: 108 port registers on 9 leaves, 1 of them at the end of a line
   clock_ports: clkbuf_port_6 at 596.2 ps against a mean of 496.3 ps, its line moved from 468.2 to 276.7 ps (clknet_1_0_0_core_clk_regs)
   clock_leaves: clkpad_port, pass 1, mean arrival 498.9 ps, 108 registers up to 86.0 ps from it
   clock_leaves: clkpad_port, pass 2, mean arrival 498.8 ps, 108 registers up to 22.3 ps from it

The 108 registers are 99 receive registers (19 of them in the strip), the
payload's ungated status and link registers (``pay_valid``, ``pay_first``,
``pay_last``, ``pay_status``, ``skid_valid``) and the codeword counters'
pulse registers (``cw_done``, ``cw_fail``, ``cw_unconf``). No tree net between 276.7 and 368 ps lay near
the line's start, so the strip leaf took the earlier net and three BUFx4
pads. The tree builder's long-wire repair now finds one long wire, the
port's wire to the root (T11: three wires, five buffers).

Result
------

On T12's ``cts_tree.odb`` (a timing session outside the flow, after the
padding, before the stage's repairs), the 99 receive registers are clocked
between 795.7 and 826.4 ps at SS against a mean of 808.8 ps, and the strip
leaf at 796.1 ps (434.0 ps at FF against 430.6 ps). Their worst hold
before repair is -66.5 ps at FF (``rx_data_q[16]``), where T11 had
-216.8 ps. That figure is the port's own budget: ``rx_data`` has a minimum
input delay of 0 ps from the mean arrival, the strip registers sit beside
their pins, and a tree of 430 ps at FF with 5% derates gives the input no
reconvergence credit. On ``cts.odb``, after the stage's hold repair, the
worst receive register meets hold by 31.4 ps.

The stage's own hold repair:

.. list-table::
   :header-rows: 1

   * - Clock tree stage, hold at FF
     - T11 (first run)
     - T12
   * - endpoints under the 15 ps margin
     - 8,314
     - 8,068
   * - worst before the hold repair
     - -228.0 ps (``rx_data_q[16]``)
     - -103.3 ps (``u_crossbar.g_slice[3].stage3_q[73]``)
   * - hold buffers
     - 9,187
     - 7,980
   * - after the repair
     - -102.1 ps, RSZ-0064
     - +15.0 ps, every endpoint within the margin
   * - stage report (``cts_timing.rpt``)
     - -99.3 ps
     - +12.35 ps

The hold buffer count stays high. The worst endpoints are now the
loader's ``ld_data`` into the crossbar's stage-4 registers, launched at
423 ps and captured at 521 ps at FF. That is the spread between the gated
branches, which the padding only narrows from below (the crossbar's late
stage-4 gates stay late).

Setup repair bound
==================

Cause
-----

In T11 the clock tree stage's setup repair ran for 102 minutes on
``pay_data`` endpoints without ending, and T8's global route stage spent
about 70 minutes on 2,364 iterations for 1.8 ps on the ``pay_ready`` path.
Each iteration is one move with an incremental timing update of the whole
top, and on endpoints whose shortfall lies in the clock and the wire the
repair keeps finding small gains, so its own stop (no progress over a
stretch of iterations) comes late or not at all.

Fix
---

``repair_timing -setup`` takes ``-max_iterations 2000`` in the clock tree
stage and ``-max_iterations 600`` at global route, at the top only. T10's
repair had ended by itself after 2,600 iterations. Hold repair is not
bounded.

Result
------

The clock tree stage's setup repair started at -60.3 ps on 517 endpoints
(worst ``pay_data[36]``, TNS -10.44 ns) and stood at -26.6 ps (TNS
-0.78 ns, 206 endpoints left) after 1,200 iterations. When the repair
ended, 2,530 cells had been resized (2,484 of them threshold-voltage
swaps), and setup stood at +7.7 ps with nine endpoints short of the 10 ps
margin:

::

       0* |  0 |    0 | 0 | 0 | 0 | +0.0% | -60.318 | -328.7 | -10435.8 | 517 | u_payload.pay_data\[36\]$_DFFE_PP_/D
    1200* |  0 |  502 | 11 | 7 | 0 | +0.0% | -26.614 |  -34.9 |   -783.7 | 517 | u_crossbar.g_slice\[1\].stage4_q\[192\]$_DFF_P_/D
    final |  0 | 2530 | 11 | 7 | 0 | +0.0% |   7.655 |    0.0 |      0.0 |   9 | u_crossbar.g_slice\[1\].stage4_q\[224\]$_DFF_P_/D

   cts_timing.rpt: tns max 0.00, wns max 0.00, worst slack max 7.77, worst slack min 12.35

So the bound cost nothing measurable here: setup is met in the stage's
report. The payload gate's branch was padded by two stages (65.4 ps before
the mean of 807.6 ps), which takes the early clock off ``pay_data``, and
its endpoints no longer lead the list after 1,200 iterations.

The first 1,200 iterations took 23 to 32 minutes (0.6 to 0.9 a second),
far slower than the rate that T10's 21-minute stage had suggested, so the
stage took 52.6 minutes in all, not the 30 aimed at. A bound of about 700
iterations would bring it near 30 minutes. At 1,200 iterations setup
still stood at -26.6 ps, so a lower bound would leave more to the global
route stage; that cost was not measured.

At global route the repair started at -63.4 ps on 500 endpoints (worst the
``pay_data[66]`` output) and ended at -14.5 ps (132 endpoints, TNS
-0.36 ns), with 999 cells resized, 21 buffers and 7 clones. Its table
printed iteration 1,045 before the end, so ``-max_iterations 600`` does
not cap the counter that the table shows. The repair and the hold repair
after it took at most 14 minutes (the table's first line was read at
23:47, and the stage ended at 00:01). The whole stage took 39.1 minutes.

Global route
============

The first global route has no overflow (wirelength 1,773,854 um). The
electrical repair with its 20% slew margin fixed 251 slew violations (218
buffers, 80 cells resized), and the hold repair at FF started at -12.7 ps
on 332 endpoints (the chip enable of burst buffer SRAM 0) and inserted 375
buffers. The stage's report, with global-route parasitics:

::

   grt_timing.rpt: tns max -397.30, wns max -15.02, worst slack min 6.38
   max slew: place22021/A, 323.36 ps against 320 ps

   1247.01 v input external delay (reference register's late clock, 847.0 ps)
   1307.55 v pay_ready (in)
   1442.34 v place24831/Y (BUFx12f_ASAP7_75t_SL)     two buffers from the pin, 134.8 ps
   1470.06 v _073467_/Y (OR2x6_ASAP7_75t_SL)         out_load
   1606.20 v clone38592/Y (BUFx8_ASAP7_75t_SL)       fan-out to the output registers, 136.1 ps
   1667.09 ^ u_payload.pay_data[81]$_DFFE_PP_/D
   1706.44   capture clock (early), then 30 ps uncertainty and 24.4 ps setup
    -15.02   slack

The ten worst setup paths are all ``pay_ready`` into ``pay_data``. The
capture clock of ``pay_data[81]`` arrives at 706.4 ps (early) against the
reference register's 847.0 ps (late), and the 5% derates on each side
account for about 80 ps of that 141 ps. At the tree, on placement
estimates, the payload gate's branch stood at 796.4 ps after its two pad
stages, against 815.3 ps for the ungated registers. The output stage has
not been moved to the east channel's spine end (see run T11).

Detailed route
==============

The detailed route (``flow/drt.tcl``, 20 passes at most, 6 threads) waited
for the memory lock from 00:01, while a partition run's ECO rounds held it,
and ran from about 00:42. Its passes:

::

   pass 0   48,303 markers   31.3 min   wire 1,562,871 um, peak 40.2 GB
   pass 1    8,880 markers   35.9 min   peak 41.1 GB
   pass 2    7,614 markers at 60% of the pass, 11.7 min in

The route was stopped at 02:10:11, after 88 minutes (peak 42.1 GB), to
free the machine's memory for the partition's last ECO round and sign-off
(run P12), which could not run beside it and had waited for the lock since
01:29; the passes left suggested well over another hour. No ``routed.odb`` was
written. The fill stage (planned with ``ECO_ROUNDS=0``), the GDS, the
full sign-off run (``signoff run signoff/ldpc_top.toml -j 8 --record
--out build/signoff/t12``), the views and the hand-off did not run, so T12
has no routed, extracted or sign-off figure.

Run time
========

Stage times at 6 threads, measured with ``/usr/bin/time -v``:

.. list-table::
   :header-rows: 1

   * - Stage
     - T11 (4 threads)
     - T12
     - T12 peak memory
   * - synthesis
     - 1.6 min
     - 1.5 min
     - 0.8 GB
   * - floorplan to grid
     - 1.5 min
     - 1.5 min
     - 1.5 GB
   * - global placement
     - 19.0 min
     - 17.5 min
     - 2.7 GB
   * - placement
     - 4.6 min
     - 4.0 min
     - 3.1 GB
   * - scan
     - 2.6 min
     - 2.3 min
     - 0.6 GB
   * - clock tree
     - 90.1 min (first run); second run stopped after 111.7 min
     - 52.6 min
     - 3.3 GB
   * - global route
     - not run
     - 39.1 min
     - 5.7 GB
   * - detailed route
     - not run
     - ended from outside after 88 min of routing, in its third pass
     - 42.1 GB (under the lock)

In the clock tree stage the tree, the port leaves, the trunk, the padding,
the restitch, the electrical repair and the taps took about 10.5 minutes
(22:29:59 to the setup repair's first line, read at 22:40:47). The setup
repair's line for iteration 1,200 appeared between 23:03 and 23:12, and
the stage ended at 23:22:35 after the hold repair. The global
route stage was started twice by mistake, and a second copy of it ran
beside the first for its first 11 minutes before it was stopped, so its
time is overstated and its log (``grt.log``) holds the two copies' lines
mixed, without the last incremental route. Every stage outside the lock
stayed under 8 GB.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - T11
     - T12
   * - long wires of the tree builder (RSZ-0047)
     - 3, with 5 buffers
     - 1 (port to root), with 1 buffer
   * - strip rx_data_q leaf at FF
     - 805.4 ps, reference register 603.0 ps
     - 434.0 ps, mean 430.6 ps
   * - rx_data_q hold before repair
     - -216.8 ps
     - -66.5 ps
   * - rx_data_q hold after repair
     - -99.3 ps (stage report, first run)
     - +31.4 ps (timing session on ``cts.odb``)
   * - setup repair, start
     - -70.3 ps, 676 endpoints (second run)
     - -60.3 ps, 517 endpoints
   * - setup after repair, stage report
     - -19.4 ps, TNS -0.56 ns (first run)
     - +7.77 ps, TNS 0
   * - hold repair
     - 8,314 endpoints from -228.0 ps, 9,187 buffers
     - 8,068 endpoints from -103.3 ps, 7,980 buffers
   * - hold after repair, stage report (FF)
     - -99.3 ps
     - +12.35 ps
   * - stage time, peak memory
     - 90.1 min, 3.4 GB (first run); second run stopped at 111.7 min
     - 52.6 min, 3.3 GB
   * - global route: overflow, setup, hold
     - not run
     - 0; -15.02 ps (TNS -0.40 ns); +6.38 ps

Not done or not checked
=======================

- The detailed route did not finish (ended from outside in its third
  pass at 7,614 markers), so the fill, GDS, full sign-off run, views and
  hand-off were not run, and no routed or sign-off figure of T12 exists.
  At the rate seen, the route needs well over two hours at 6 threads.
- No ECO round was planned after the detailed route (``ECO_ROUNDS=0``).
- ``pay_ready`` into ``pay_data`` misses setup by 15.0 ps at global
  route. The output stage is not yet at the east channel's spine end.
- The gated branches still spread (the crossbar's stage-4 registers are
  captured about 100 ps after the loader's ``ld_data`` at FF), and the
  hold repair needs 7,980 buffers.
- The bound on the setup repair is in iterations, and the global route
  stage's table printed more iterations than its bound; the rate per
  iteration varies by stage and run, so the bound does not fix a time.
- Flat timing (``flow/flat_timing.tcl``), the scan shift test and the
  gate-level bench were not run on T12.
