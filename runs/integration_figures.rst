=======================================
Integration figures of P7, T5 and T13
=======================================

P7 and T5
=========

Before run T13, the figures of the Gomeisa-LDPC integration notes were
measured on the final databases of run P7 (partition) and run T5 (the top after its fill was made
again with extraction in a session of its own), with the scripts of commit
a08b238 and later. Each session loaded one level and stayed under 2 GB.

::

   LEVEL=ldpc_top FINAL_DB=<T5>/final.odb openroad -exit flow/check_final.tcl          80 s, 0.8 GB
   LEVEL=<level> FINAL_DB=<run>/final.odb openroad -exit flow/integration_outline.tcl   each under 10 s
   LEVEL=<level> CORNER=SS|TT|FF LIB_DIR=... NETLIST=<run>/final.v SPEF=<run>/eco_final.spef \
     [PARTITION_LIB=<P7>/views/ldpc_partition_<corner>.lib] sta -exit flow/integration_timing.tcl
                                                                                      43 s (P7), 2.4 min (T5), 1.8 GB

Lines from the reports:

::

   west channel between u_partition_2 and u_partition_0: 10.824 um (limit 12 um), facing over 197.802 um
   M7 reserved for the chip: 33.33% of the die width (at least 33.3%)
   M7 signal wire: 64973.7 um in the spine, 0.0 um in the reserved bands
   final check: pass
   hub centre (265.018, 195.127) um, mean of 3120 crossbar cells
     u_partition_0 R0 ... control 111 pins 181.5 to 194.4
   clock SS core_clk registers min 426.8 mean 503.7 max 561.3 ps over 12724          (P7)
   clock SS core_clk registers min 673.5 mean 736.0 max 783.0 ps over 20160          (T5)
   boundary SS u_partition_1 reset in 1 pins: setup slack 9.4 ps, hold slack 430.5 ps, outside part used 456.4 ps
   boundary FF u_partition_0 crossbar in 384 pins: setup slack 710.0 ps, hold slack -10.5 ps, outside part used 177.6 ps

Findings
--------

The partition pins lie farther from the hub than the budget note assumed.
It took the planned spine of 92 um and a worst pin at 165 um. The spine is
126 um, and the hub's centre sits 10.4 um south of the channel, so the north
copies' farthest pins are 194.4 um (``u_partition_0``) and 190.3 um
(``u_partition_1``) away. The derivation in the integration notes now uses
the measured geometry.

The data ports keep their outside budget of 600 ps in all four copies at SS
(at most 486.3 ps, ``cfg_`` into ``u_partition_3``). The reset does not:
``core_rst_n`` reaches the north copies 409.8 and 456.4 ps after the top's
mean clock arrival, against 400 ps. Its paths still meet setup (+56.8 and
+9.4 ps), because the inside part is shorter than its 570 ps. At FF the
``xin_data`` pins of three copies miss hold by up to 10.5 ps, which is the
partition's own hold miss at ``xin_q`` (sign-off of P7, -12 ps), and at SS
the paths from ``u_partition_3``'s ``xout_data`` into the crossbar's input
registers miss hold by 6.8 ps.

The top's Liberty view of T5 gives ``max_clock_tree_path`` 293.8 ps at SS on
``core_clk``, where the timer on the same netlist and parasitics puts the
top's registers at 673.5 to 783.0 ps. A timing model written by the timer
in a session of its own with the flow's parasitics (``write_timing_model``
after the same reads as ``flow/integration_timing.tcl``) gives 287.2 to
319.1 ps, and 319.1 ps equals the arrival at ``u_partition_0``'s clock pin:
the model's clock tree appears to end at the partitions' pins and to leave
out the top's own registers (not confirmed further). For the partition the same kind of model gives 418.1 to 561.3 ps,
against 357.0 to 499.2 ps in its hand-off view of P7, which was written from
an extraction of its own; the cause of that difference is not known. The
integration notes give the timer's figures.

Not measured
------------

- The partition's views of run P6, which T5 contains, are no longer kept, so
  the boundary figures of T5 use the views of P7 (an estimate). P7 lacks the
  input ``seq_p2_last``, which the timer then leaves unconnected.
- The top's static IR drop and power: T5's netlist has its ports split into
  bits, so the sign-off power check cannot run on it.
- The scan ports at the partition boundary in the shift mode; the scan
  paths of the functional mode are left out of the boundary table.

T13
===

The top's figures of the integration notes now come from the final
database of run T13: the top built on the hand-off views of partition run
P13 (signed off), after its ECO stage of three rounds and fill, with the
hand-off views and manifest of run T13 at commit 84092e4. The scripts of
that commit are the same as main's for these measurements. The timer read
the ECO stage's final extraction (``eco_final.spef``) and P13's timing
views, whose insertion (432.3 to 616.3 ps at SS, as the script prints it)
is P13's. The three corners ran as three ``sta`` sessions at once. The
logs carry no time or memory lines, and the wrapper that ran the corners
wrote ``rc done`` without the exit code, so only the outline session's
exit code (0) is recorded. Each timing log ends with its last clock line
and has no error.

::

   LEVEL=ldpc_top FINAL_DB=build/ldpc_top/final.odb openroad -exit flow/integration_outline.tcl
   LEVEL=ldpc_top CORNER=SS|TT|FF LIB_DIR=build/ldpc_top/lib|lib_typical|lib_fast \
     NETLIST=build/ldpc_top/final.v SPEF=build/ldpc_top/eco_final.spef \
     PARTITION_LIB=<P13>/views/ldpc_partition_slow|typical|fast.lib sta -exit flow/integration_timing.tcl
   LEVEL=ldpc_top openroad -exit flow/check_final.tcl                       (build/ldpc_top/final.odb)

The clock tree lines are those of T13's clock tree stage (third try, 20.7
minutes and 3.4 GB peak at 6 threads, before routing and the ECO stage).

Lines from the reports:

::

   hub centre (261.986, 196.207) um, mean of 3120 crossbar cells
     u_partition_1 MY origin (523.800, 210.672) box (325.836, 210.672) to (523.800, 408.852)
       control    111 pins    178.8 to   191.8
   west channel between u_partition_2 and u_partition_0: 10.296 um (limit 12 um), facing over 197.964 um
   SLVT 3160 of 113813 cells, 2.78% (limit 32%); cells by flavour: R 64692 L 45961 SL 3160
   utilization 55.15% (30508.7 um2 of cells, taps and SRAMs over 55320.1 um2)
   signal nets: 116959, with routed wires: 116945
   M7 signal wire: 102890.5 um in the spine, 0.0 um in the reserved bands
   final check: pass
   boundary SS u_partition_3 settings in 75 pins: setup slack 300.8 ps, hold slack 202.3 ps, outside part used 496.6 ps
   boundary SS u_partition_0 reset in 1 pins: setup slack 111.8 ps, hold slack 359.8 ps, outside part used 365.3 ps
   boundary SS u_partition_3 crossbar out 384 pins: setup slack 602.0 ps, hold slack 10.8 ps
   boundary FF u_partition_1 sequencer in 224 pins: setup slack 696.6 ps, hold slack 22.8 ps, outside part used 178.5 ps
   boundary SS u_partition_3 scan in 8 pins: setup slack none ps, hold slack -580.2 ps, outside part used -inf ps
   clock SS core_clk registers min 576.5 mean 713.9 max 783.8 ps over 20292
   clock SS core_clk u_partition_0 pin 239.2 ps, registers 671.5 to 855.5 ps (view insertion 432.3 to 616.3)
   clock SS ring_clk registers min 106.9 mean 114.0 max 129.6 ps over 183
   cts: partition insertion delay (mean register arrival at SS) 478.0 ps
   cts: trunk of 2 BUFx16f_ASAP7_75t_SL over 105.8 um to the hub's centre at 263.0 205.5 um
   cts: u_partition_0/core_clk fed from the hub by 3 BUFx16f_ASAP7_75t_SL over 142.5 um
   cts: pass 3, top registers 716.1 ps, partitions' registers 708.9 708.1 708.9 707.8

.. list-table::
   :header-rows: 1

   * - Figure
     - T5 (P7's views)
     - T13 (P13's views)
   * - channels between the partition rows
     - 10.824 um
     - 10.296 um
   * - spine
     - 126.036 um
     - 125.712 um
   * - hub's centre south of the channel's centre
     - 10.4 um
     - 9.3 um
   * - farthest partition pin from the hub
     - 194.4 um
     - 191.8 um
   * - M7 signal wire in the spine (share of the spine's track length)
     - 64,973.7 um (8.0%)
     - 102,890.5 um (12.7%)
   * - top's ``core_clk`` registers at SS, min / mean / max
     - 673.5 / 736.0 / 783.0 ps
     - 576.5 / 713.9 / 783.8 ps
   * - ``core_clk`` at the partition pins at SS
     - 292.9 to 319.1 ps
     - 226.6 to 239.2 ps
   * - most outside part used at SS, data / reset
     - 486.3 / **456.4** ps (budgets 600 / 400)
     - 496.6 / 365.3 ps
   * - worst boundary setup at SS
     - 9.4 ps
     - 108.7 ps
   * - worst boundary hold at SS / FF
     - **-6.8** / **-10.5** ps
     - 10.8 / 22.8 ps

At TT, which the integration notes leave out of their table:

.. list-table::
   :header-rows: 1

   * - T13, P13 views, TT
     - ``u_partition_0``
     - ``u_partition_1``
     - ``u_partition_2``
     - ``u_partition_3``
   * - outside part used, ``xin_data`` / ``seq_``, ``smp_`` / ``cfg_``,
       ``nbr_in_`` / ``core_rst_n``
     - 309.6 / 201.8 / 247.1 / 283.3
     - 269.0 / 251.9 / 270.1 / 285.8
     - 183.6 / 312.8 / 331.0 / 169.6
     - 181.2 / 343.2 / 364.1 / 177.5
   * - worst setup slack, all but scan
     - 328.9 (reset)
     - 321.5 (reset)
     - 436.3 (reset)
     - 429.4 (reset)
   * - worst hold slack, all but scan
     - 40.6 (``xout_data``)
     - 48.0 (``xout_data``)
     - 24.5 (``xout_data``)
     - 26.3 (``xout_data``)

Findings
--------

Every boundary group of T13 keeps its outside budget at SS, and no
boundary path misses setup or hold at SS, TT or FF. On T5 the north
copies' reset used 410 and 456 ps of its 400, and ``xin_data`` missed hold
at FF by up to 10.5 ps, which was P7's own miss inside. T13 contains P13,
whose sign-off passes, and is timed on P13's own views, where T5 was timed
on P7's views standing in for P6's. The figures still rest on those views,
so they stay an estimate.

The partitions' clock pins are reached at 226.6 to 239.2 ps at SS, 66 to
80 ps earlier than on T5. T13 is balanced on P13's mean register arrival
(478.0 ps, from the ``.arrival`` file beside the slow view), and T5 was
balanced on P5's clock-tree view (460.7 ps). Pin arrival plus
478.0 ps puts the partitions' registers 9.3 ps before to 3.3 ps after the
top's mean of 713.9 ps at SS. The north copies' pins are 5.8 to 12.6 ps
later than the south copies' (T5: about 26 ps). The top's earliest register
at SS is 137.4 ps before its mean (T5: 62.5 ps). Which registers these are
was not looked at. The record of run T13 says that none of the 236 port
registers lay beyond 45 ps of the mean in the ECO stage's third round.

The top's M7 wire grew from 65.0 mm (T5) to 102.9 mm, all of it in the
spine but 3.5 um, and none in the chip's bands. The hub's centre is 1.0 um
west of the spine's centre line, so the east copies' pins are about 2 um
farther from it than the west copies', the reverse of T5.

For the partitions' ``scan_in`` pins the timing script first printed hold
slacks of -494.1 to -580.2 ps at SS, -370.7 to -451.3 ps at TT and -303.1
to -379.7 ps at FF. These were not the ports' margins: the script read the
constraints without taking the clock tree as built, so ``at_mean_arrival``
in the top's functional constraints returned the clock without a reference
pin, and the top ports' minimum input delay of 0 ps counted from the ideal
clock edge instead of the top's mean arrival (713.9 ps at SS). The paths
from the partitions' ``scan_out`` pins to the top's ports read +567.1 to
+1,099.5 ps for the same reason. The script now sets ``clock_tree_built``
before it reads the constraints, and the same three
sessions give for the scan pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - hold at the partitions' ``scan_in`` (ps, four copies)
     - hold from their ``scan_out`` to the ports (ps)
   * - SS
     - 86.9, 112.4, 143.9, 173.0
     - 224.4, 290.9, 410.1, 432.5
   * - TT
     - 34.3, 50.1, 93.1, 114.9
     - 199.3, 246.8, 341.6, 360.5
   * - FF
     - 24.5, 34.7, 84.1, 101.0
     - 162.9, 197.8, 277.4, 291.9

Every other boundary line and every clock line of the three sessions is
the same as before the change. The other groups run between registers of
the top and of the partition, so the reference does not enter them. At
the partition level the script prints only clock arrivals, which the
change does not touch.

The top's timing views of T13 give ``min_clock_tree_path`` above
``max_clock_tree_path`` on ``core_clk`` at every corner (528.5 and
198.8 ps at SS, rising edge), and their ``.arrival`` files give 666.2,
503.4 and 410.7 ps for ``core_clk`` at SS, TT and FF, 47.7, 27.8 and
18.5 ps below the timer's means on the ECO stage's extraction (for the
partition the gap is 14 ps at SS). Neither cause has been found.

Measured later on T13
---------------------

T13's sign-off run, its scan shift test and flat timing across both levels
were made after the figures above; their results are in the record of run
T13, and the integration notes carry them (port timing, mean arrivals,
static drop, power, scan chains, flat timing).

Not measured on T13
-------------------

- The scan paths at the partition boundary in the shift mode, apart from
  the sign-off run's shift-mode timing of the whole top.
- Why 14 of the 116,959 signal nets have no routed wire in the final
  check's count (the check passes).
