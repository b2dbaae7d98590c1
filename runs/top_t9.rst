=====================================================
Run T9: payload clock gate and SRAM clock taps (top)
=====================================================

Run T9 prepares the next top run. It takes on the two causes that made run
T8's clock tree and global route stages slow: the ``pay_ready`` path into
the enable of ``u_payload.u_pay_gate``, which no repair could close, and the
hold at the SRAMs' write data, which the repairs met with thousands of hold
buffers. The top was built again from synthesis through the clock tree on
the hand-off views of partition run P7 (the views of run T8), with
``make -f flow/Makefile LEVEL=ldpc_top THREADS=4``. Figures are at SS with
placement parasitics unless a line says otherwise.

The causes were read from T8's databases in timing sessions outside the
flow, which read the functional constraints against the built tree as the
clock tree stage does. The constraints count the port budgets from the
register nearest the mean clock arrival, which each session chooses anew,
so a slack read this way on T8's ``cts.odb`` (-81.8 ps) differs from the
stage's own report (-57.3 ps) by that choice. Before and after figures
below come from the same kind of session on the same stage of each run.

Payload clock gate
==================

Cause
-----

``pay_data`` was loaded through its own clock gate, whose enable was
``load_out``, and ``load_out`` takes ``pay_ready``. A gate's enable is
checked at the gate's clock pin, which the tree reaches a whole gated
branch ahead of the registers that it clocks, while the port's 400 ps
budget counts from the registers' mean arrival. On T8's ``cts.odb``:

::

   1221.09 v pay_ready (in)
   1326.98 v wire4226/Y (BUFx12f_ASAP7_75t_SL)          east channel
   1460.21 v place20624/Y (BUFx12f_ASAP7_75t_SL)        load_out at the hub
   1537.17 v u_payload.u_pay_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)
   1531.30 ^ u_payload.u_pay_gate.u_icg/CLK             clock, early
    -45.92   library setup time
    -81.79   slack (VIOLATED)

The gate's registers were clocked at 715 ps on average, the gate at 599 ps
(late arrivals), and the gate asks for 46 ps of setup where a flip-flop
asks for about 25 ps. The logic in between is short: ``pay_ready`` crosses
the east channel to the payload's control registers at the hub (260, 222) um
and comes back down to the gate at (304, 109) um. Resizing and buffering
could not make up the gate's early clock, and T8's global route stage spent
about 70 minutes and 2,364 iterations of its setup repair on this one path.

Fix
---

The gate now opens on ``word_valid`` (a register) and the registers load on
``load_out`` through their own enable. ``pay_data`` takes the same value in
every cycle as before, since ``load_out`` is never high without
``word_valid``, so the cycle model and the bench are unchanged. ``pay_ready``
now ends at flip-flop data pins clocked with the other registers. The gate
now stops the clock only while no word is buffered. While a word waits on a
low ``pay_ready`` the registers are clocked and hold their value through
the enable.

.. list-table::
   :header-rows: 1

   * - Worst path from ``pay_ready``, clock tree database before repair
     - T8
     - T9
   * - endpoint
     - ``u_pay_gate`` enable
     - ``pay_data[30]`` data
   * - slack
     - -165.3 ps
     - -83.3 ps
   * - other ``pay_ready`` endpoints (``beat``, ``rd_col``, status)
     - -80.5 ps
     - -54.7 ps

The new path has 128 loads and reaches them through one unrepaired buffer
of 60 loads (94 ps) before repair, which the stage's setup repair can
buffer. The gate and its registers now sit together at (315, 102) um.

Tests run on the change: ``make model unit`` (all pass), ``make
bench-ldpc_top`` (lock, design, bench and coverage pass; 1,221 cycles per
codeword and 299 per iteration, as before) and the top's synthesis in this
run. With the registers' load enable taken out (loading on every gated
edge), the payload unit bench fails (``data held until transfer``), so the
hold of ``pay_data`` under a low ``pay_ready`` is tested. A mutant that
holds the gate's enable high would change no output and would survive. The
mutant runs were not run.

SRAM clocks and hold
====================

Cause
-----

Hold at FF on T8's clock tree database before any repair (hold buffers
come later in the stage):

.. list-table::
   :header-rows: 1

   * - Endpoints failing hold at FF
     - Count
     - Worst
   * - burst buffer SRAMs, write data
     - 451
     - -62.0 ps
   * - payload buffer SRAM, write data
     - 255
     - -67.8 ps
   * - matrix SRAM, inputs
     - 37
     - -9.3 ps
   * - crossbar ``stage4_q``
     - 427
     - -24.9 ps
   * - loader ``ld_data`` and input ``write_data``
     - 231
     - -22.4 ps
   * - all
     - 1,618 (TNS -31.5 ns)
     - -67.8 ps

The clock tree stage hangs each SRAM's clock pin on a BUFx8 of its own fed
from the net that feeds the nearest register leaf, so the SRAM is clocked
about with the registers of that leaf. Its write data, though, comes from
gated registers whose branches were padded to the target only to within
20 ps, and the SRAM asks for 50 ps of hold. On T8's tree the payload SRAM
was clocked at 768.4 ps (419.8 ps at FF) and the ``wr_data`` registers that
feed it at 737.8 ps on average (397.1 ps at FF).

Fix
---

``flow/clock_taps.tcl`` (top only, run by ``flow/cts.tcl`` after the
partitions' trunk and padding) reads the constraints against the built tree
and, for each SRAM that misses hold at FF by the repair's 15 ps margin,
feeds its clock buffer from an earlier net of the ungated tree. The move
may take no more than the SRAM's input setup slack less 25 ps, and it is
undone unless hold improves, since a tap high in the tree also shortens
the clock path that launch and capture share and the derates take back
part of the gain (T8's matrix SRAM got worse that way, -9.3 to -15.2 ps).
The payload SRAM cannot move: its chip enable carries ``pay_ready``
through ``read_issue`` (setup slack 1.6 ps on T8's tree, -33.2 ps on T9's).

On T8's tree, with only this step added:

.. list-table::
   :header-rows: 1

   * - Hold at FF, T8's clock tree database
     - As built
     - With the SRAM taps
   * - endpoints failing
     - 1,618
     - 1,188
   * - TNS
     - -31.5 ns
     - -19.0 ns
   * - burst buffer SRAMs 2 and 3
     - -62.0 and -55.8 ps
     - -1.5 and -0.4 ps
   * - setup TNS at SS
     - -19.53 ns
     - -19.04 ns

In run T9's own clock tree stage:

::

   cts: u_burst_buffer.g_macro\[2\].u_ram.u_macro clocked at 770.3 ps (FF 421.1 ps), hold -64.8 ps, setup 118.1 ps, from clknet_pad_7 (11.5 um away), hold 7.6 ps, setup 18.8 ps
   cts: u_burst_buffer.g_macro\[3\].u_ram.u_macro clocked at 769.0 ps (FF 420.3 ps), hold -62.2 ps, setup 117.5 ps, from clknet_pad_7 (11.0 um away), hold 5.8 ps, setup 24.4 ps
   cts: u_payload.u_buffer.u_macro clocked at 770.5 ps (FF 420.7 ps), hold -78.9 ps, setup -33.2 ps, kept (no earlier net within the setup slack)
   cts: u_sequencer.u_matrix.u_macro clocked at 773.0 ps (FF 421.4 ps), hold -19.6 ps, setup 468.9 ps, from clknet_4_11_0_core_clk_regs (9.1 um away), hold 20.6 ps, setup 406.1 ps

Burst buffer SRAMs 0 and 1 met hold (26.8 and 28.2 ps) and were kept.

Tried and dropped
-----------------

Moving late gated branches the same way (each gate more than 20 ps after
the partitions' registers fed from an earlier net) was tried on T8's tree.
It moved the hold failures from the crossbar's ``stage4_q`` (412 to 20) to
the loader's ``ld_data`` (119 to 513), whose source branches it had made
earlier, left the count at 1,638, and took setup TNS from -19.5 to
-44.0 ns. Gated branches feed one another in chains, so one branch cannot
be moved for hold alone. It is not in the flow.

Run T9 through the clock tree
=============================

.. list-table::
   :header-rows: 1

   * - Clock tree database, before the stage's repairs
     - T8
     - T9
   * - setup, worst and TNS
     - -165.3 ps, -19.5 ns
     - -221.1 ps, -65.9 ns
   * - setup endpoints failing
     - 677
     - 1,150
   * - hold at FF, worst and TNS
     - -67.8 ps, -31.5 ns
     - -78.9 ps, -21.7 ns
   * - hold endpoints failing, and under 15 ps
     - 1,618 and 11,256
     - 815 and 10,225

T9's setup before repair is worse than T8's for a reason outside both
fixes. Of its 1,150 failing endpoints, 992 are crossbar ``stage4_q``
registers (-221.1 ps), reached through the eleven AO22 levels of the
rotator from ``stage3_q``. The tree came out with slice 0's ``stage3``
branch late (786.5 ps) and slice 2's ``stage4`` branch early (731.5 ps),
where T8 had 737.8 and 773.1 ps. On the worst path the launch clock stood
146 ps after the capture clock, of which 43 ps came back as reconvergence
pessimism.
The gated branches still spread from 718.6 to 786.5 ps after padding (T8:
716.6 to 816.0 ps), because padding only delays early branches. The
register-to-register hold that remains (the loader's ``ld_data``, 317
endpoints) has the same cause.

Stage runtimes and memory
=========================

At 4 threads, measured with ``/usr/bin/time -v``:

.. list-table::
   :header-rows: 1

   * - Stage
     - T8 (8 threads)
     - T9 (4 threads)
     - T9 peak memory
   * - synthesis
     - 2.5 min
     - 1.7 min
     - 0.8 GB
   * - floorplan to grid
     - 2 min
     - 1.6 min
     - 1.5 GB
   * - global placement
     - 17.8 min
     - 17.3 min
     - 2.7 GB
   * - placement
     - 7.2 min
     - 4.4 min
     - 3.1 GB
   * - scan
     - 2.6 min
     - 2.4 min
     - 0.6 GB
   * - clock tree
     - 131 min (the tree 4.5 min)
     - 32.4 min (the tree and taps 9 min)
     - 3.3 GB

T8's clock tree stage ran at 8 threads on a machine whose load stood
between 10 and 31, T9's at 4 threads under a load of about 6, so the two
times are not a like comparison. The stages' own repair tables are:

.. list-table::
   :header-rows: 1

   * - Clock tree stage repairs
     - T8
     - T9
   * - setup repair, start
     - -142.0 ps, 722 endpoints, ``u_pay_gate`` enable
     - -82.4 ps, 1,081 endpoints, ``pay_data[30]``
   * - setup repair, end
     - -62.9 ps, 262 endpoints
     - -45.1 ps, 748 endpoints
   * - hold repair, start at FF
     - 11,814 endpoints under the 15 ps margin
     - 10,765, worst -78.9 ps
   * - hold buffers
     - 7,539, stopped at -48.8 ps (RSZ-0064)
     - 8,128, stopped at -60.3 ps (RSZ-0064)

::

   cts_timing.rpt  wns max -41.31, worst slack min -59.30, tns max -5583.22
   pay_ready -> u_payload.pending_valid   -41.31  (VIOLATED)
   pay_ready -> u_payload.pay_data[116]   -33.93  (VIOLATED)

The gate's path is gone. The worst setup endpoints are still ``pay_ready``
paths, now into the status and pending registers at the hub and into
``pay_data``, about 16 ps better than T8's gate at the same stage
(-57.3 ps). Their remaining cause is the route itself: ``pay_ready`` comes
in 400 ps after the mean arrival, crosses the east channel (72 ps of wire
before repair) to the control registers at the hub and fans out to every
register that ``load_out`` loads. The hold repair stops on the payload
SRAM, which the taps could not move.

Hold repair effort
------------------

The hold buffers did not go down. A hold repair alone (``repair_timing
-hold -hold_margin 15`` at 4 threads, in a session of its own on each
tree database) inserted 7,677 buffers on T8's tree in 466 s and 8,108 on
T9's in 554 s. Of the endpoints under the 15 ps margin, most are scan
inputs:

.. list-table::
   :header-rows: 1

   * - Hold endpoints under 15 ps at FF, tree database
     - T8
     - T9
   * - all
     - 11,256
     - 10,225
   * - scan inputs (``SI``)
     - 8,464
     - 8,245
   * - SRAM pins
     - 803
     - 291
   * - other data pins
     - 1,989
     - 1,689

The top's chains are stitched by place before the tree exists, and 8,936
hops of its eight core chains joined flops of two different leaves. The
partition stitches its chains again leaf by leaf after its tree, the top
did not. A flop's scan input takes the previous flop's ``QN`` with no logic
between, so a hop between two gated branches inherits their skew (for
example ``stage4_q[71]`` of slice 2 into ``stage4_q[245]`` of slice 0,
-29.2 ps at FF, with the capture branch 72 ps later).

Scan order
==========

``flow/clock_taps.tcl`` now also stitches the top's eight core chains again
leaf by leaf with the partition's own procedure (``flow/scan_leaves.tcl``,
unchanged), right after the partitions' trunk and padding. The ring chain
keeps its order, and its line is kept in ``scan_chains.txt``. This step was
judged only in timing sessions on T9's tree database, not in a clock tree
stage:

.. list-table::
   :header-rows: 1

   * - T9's clock tree database
     - As built
     - Chains stitched leaf by leaf
   * - leaf changes inside the chains
     - 8,936
     - 2,904
   * - hold endpoints under 15 ps at FF (scan inputs)
     - 10,225 (8,245)
     - 6,772 (4,856)
   * - hold repair alone, buffers
     - 8,108
     - 7,637
   * - hold repair alone, end
     - -60.3 ps (RSZ-0064), 554 s
     - +15.0 ps at every endpoint, 464 s
   * - setup before repair, failing endpoints and TNS
     - 1,149, -65.9 ns
     - 1,526, -78.6 ns
   * - electrical repair alone, buffers
     - 352
     - 1,291
   * - setup repair alone, time
     - 448 s
     - 1,231 s
   * - setup repair alone, end
     - -46.1 ps, 739 endpoints, TNS -7.23 ns
     - -42.5 ps, 543 endpoints, TNS -5.09 ns

The repairs in this table were run as the clock tree stage runs them
(``repair_design``, then ``repair_timing -setup -setup_margin 10``, or
``repair_timing -hold -hold_margin 15``), each in a session of its own on
the tree database at 4 threads, so they leave out the stage's port buffers
and the interplay between the two repairs.

The hold repair now reaches its margin everywhere, the payload SRAM's
write data included, but it still inserts about 7,600 buffers. Of the 4,856
scan inputs left under the margin, 4,637 have 10 to 15 ps of hold (median
14.3 ps), so most of those buffers only buy the last few picoseconds of the
margin. The cost is on the setup side. A flop's ``QN`` net carries both its
functional loads and the next scan input, and the new order gives some of
those nets a long branch, so the electrical repair adds 939 more buffers
and the setup repair takes 13 minutes longer, though it ends better. Taken
together the change trades a longer setup repair at the clock tree stage
for a hold repair that converges, where the clock tree stages of T8 and T9
stopped on RSZ-0064. Whether that trade pays at global route, where T8's
hold repair was stopped unfinished, is not measured.

Where the run stands
====================

Run T9 ended at the clock tree stage (``cts.odb``, 32.4 minutes, peak
3.3 GB), with the RTL change and the SRAM taps but before the scan order
step, which was added to ``flow/clock_taps.tcl`` afterwards. It was not
taken through global route, because a partition detailed route held the
machine's memory from 12:30 UTC. All three changes are in the flow for the
next top run.

Not done or not checked:

- the ``pay_ready`` paths, still -41.3 ps at the clock tree stage
  (``pending_valid``, the status registers and ``pay_data``). On T9's
  ``cts.odb`` the path to ``pending_valid`` spends 96 ps in two wire buffers
  across the channel, 139 ps in ``load_out`` and its buffers, and then
  five more levels (182 ps, an ``OR5x1`` of 84 ps among them) in the
  status registers' priority logic at the hub (248, 226) um. Restructuring
  that logic so that ``load_out`` selects last was not tried;
- the hold at the payload SRAM's write data (255 endpoints, -78.9 ps at
  FF before repair), which the taps cannot move because the SRAM's chip
  enable carries ``pay_ready``;
- the gated branches' spread (718.6 to 786.5 ps after padding), which sets
  the crossbar's setup and the loader's hold;
- about 7,600 hold buffers even with the chains in leaf order, mostly on
  scan hops with 10 to 15 ps of hold against the 15 ps margin;
- the scan order step in a clock tree stage run and at global route, and
  the scan shift test on a netlist with the new order;
- global route, detailed routing and sign-off;
- the mutant runs on the changed payload RTL.
