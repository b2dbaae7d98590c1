=====================================
Clock tree and routing of P5 and T4
=====================================

These runs took the placed partition of run P5 and the placed top of run T4
on through scan stitching, the clock tree and global routing, with the
stage scripts of commit c247f16 and later.

Partition clock tree
====================

Scan stitching gave 8 chains of 1,589 or 1,590 flops in 1.6 s. After the
tree (``flow/cts.tcl``, branch padding included) and its repair at SS and
FF, at placement parasitics:

::

   tns max -939.61
   wns max -109.47
   worst slack min -71.20
   -109.47 core_rst_n -> clock-gate enables (13 endpoints)
    -71.20 u_layer_state.active_state[760] -> xin_q[111]   hold, scan path, FF
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14446 hold buffers.

Every setup miss came from the reset's clock-gate enables, which led to the
reset's outside budget of 400 ps (Gomeisa-LDPC integration notes, Partition
port budgets). This
tree was built with the old budget of 600 ps; the databases below were not
rebuilt from placement with the new one. The hold repair stopped at its
limit of new buffers (a fifth of the instances). The remaining misses are
short scan paths between clock branches, where a branch spreads by up to
86 ps at SS (the 384 crossbar input registers along the pin edge). At FF
the launch branch was at 235 ps and the capture branch at 340 ps. Stitching
the chains after the tree, with the clock arrival in the order, would take
most of these buffers away; it has not been tried.

Partition global route
======================

The first global route (layer adjustments of 0.25, M2 0.4, M3 0.3) had
not converged after 27 of 50 extra passes, 40 minutes in, and was stopped.
With the tree's non-default rules taken off, adjustments of 0.15 (M2 0.3,
M3 0.2) and ten passes, it ends with overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              704296        286260           40.64%             8 /  0 / 237
   M3             1056622        532221           50.37%             0 /  7 / 125
   M4              884591        279142           31.56%             5 /  1 / 428
   M5              974204        236054           24.23%             0 /  5 / 227
   M6              727708        192230           26.42%             7 /  0 / 545
   Total          4347421       1525907           35.10%            20 / 13 / 1562

The overflowing edges lie at x = 99 to 107 um, along the pin edges of the
in-flight and minima SRAMs (``fakeram7_64x256``, 523 pins on one 47 um
edge), the risk that the plan names for these memories. The rest of the
block uses a third of its tracks.

Timing with global-route parasitics and no repair was -486 ps (TNS
-65.0 ns). Nets detoured around those edges reached 1.1 ns of slew
(``place24221``, a BUFx2, 526 ps), and the registers' clock arrival rose
from 470 ps to 553 ps once the tree was routed without its spacing rules.
Repair of setup at global route started at -253 ps and had not ended its
first pass after 10 minutes, so the stage now repairs only slew and
capacitance and routes the design again. That repair buffered 81 nets, but
pins that the congested first route had left without a route
(EST-0026) could not be judged, and the second route ended with 1,576
units of overflow on 876 edges. With its parasitics:

::

   tns max -82353.21
   wns max -301.11
   worst slack min -176.13
   -301.11 u_inflight.u_inflight1.u_macro -> pnew_q[310]
   _073031_/D   320.00  769.46 -449.46 (VIOLATED)   max slew

The worst paths start at the in-flight SRAM's read data, inside the
congested strip. The SRAM pin edges need more room (a wider channel in
front of the four 64x256 SRAMs, or their read data registered beside the
edge) before the partition can close timing at global route.

Partition detailed route
========================

``DRT_PASSES=3 make -f flow/Makefile LEVEL=ldpc_partition THREADS=12 route``
on that global route, four passes (0 to 3) at 12 threads, 30 GB of memory:

::

   [INFO DRT-0199]   Number of violations = 31052.    pass 0, 15.7 min
   [INFO DRT-0199]   Number of violations = 6213.     pass 1
   [INFO DRT-0199]   Number of violations = 4791.     pass 2
   [INFO DRT-0199]   Number of violations = 1985.     pass 3, 38 min in all
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for LVTN.

The router was converging (1,985 markers after four passes), but the fill
step named only RVT fill cells, and the LVT and SLVT rows' implant needs
fill of its own flavour. The script stopped before it wrote the database,
so no routed partition database was kept from this run, and no GDS, view
or sign-off run followed. ``flow/drt.tcl`` now writes the routed database
before fill and fills with the cells of each flavour. A first attempt
stopped at once on DRT-0509 (routing layers are now given by
``set_routing_layers``), and a run with twenty passes was stopped after
its first pass to make room for this shorter one.

Partition detailed route, two passes
====================================

The same stage with the fix and ``DRT_PASSES=1`` (passes 0 and 1, 14
threads) ended with 6,213 router markers, placed 116,499 fill cells and
wrote ``final.odb``, ``final.def`` and ``final.v`` (22 minutes in all).
``make gds`` wrote ``final.gds`` (klayout warned that the DEF's units, 1,000
a micron, differ from its reader's 4,000). ``flow/check_final.tcl`` on it:

::

   SLVT 3895 of 92345 cells, 4.22% (limit 32%)
   utilization 58.68% (21980.6 um2 of cells, taps and SRAMs over 37456.2 um2)
   signal nets: 94578, with routed wires: 94556
   signal wire on M2 to M6: 150,241 / 308,763 / 185,898 / 136,867 / 110,252 um
   final check: pass

This database still carries 6,213 markers, the timing of run P5R and its
hold misses, so no views, sign-off run, flat timing or shift test were run
on it.

Top clock tree
==============

Three ways of clocking the partitions were tried on T4, each judged by the
mean arrival of every branch at SS, counting the partition's insertion
delay of 460.7 ps from its view:

.. list-table::
   :header-rows: 1

   * - Partition clock pins
     - Top branches
     - Partitions' registers
   * - one BUFx12 from the port's net
     - padded up to 945 ps
     - 929 to 946 ps (the port's net slowed by 400 ps)
   * - one BUFx12 from the root buffer's output, repeaters on the way
     - 525 to 596 ps
     - 747 to 759 ps
   * - on the tree builder's macro tree
     - 781 to 939 ps
     - 841 to 853 ps

None is balanced yet. Padding the top's own gated branches, as the
partition does, overshot by up to 200 ps, so the top pads only the buffers
that drive the partitions. The repair after the last tree was stopped after
20 minutes in its first pass, at -513 ps (``u_ring_node.ring_out_data``);
the top has no routed database.

Run P6: partition with room at the SRAM pin edges
=================================================

Commit 870a44a and later. The partition was rebuilt from its macro
placement with the lower SRAM pair 15.1 um clear of the register files, soft
placement blockages 5.4 um deep in front of the SRAM and register-file pin
edges, the reset's 400 ps budget, and the scan chains grouped by clock gate
(``make -f flow/Makefile LEVEL=ldpc_partition THREADS=6 grt``, then
``THREADS=10 routed``).

::

   placed      worst slack +11.9 ps, TNS 0, hold -9.7 ps (ideal clocks), utilization 54.66%
   scan        8 chains of 1,589 or 1,590 flops, 194 changes of clock gate inside chains
   clock tree  47 branch means 436.9 to 464.2 ps (SS); after repair setup +0.58 ps,
               hold -0.45 ps, 8,601 hold buffers (14,446 in P5), utilization 58%
   global route (first route):
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              704432        288302           40.93%             2 /  1 / 11
   M3             1056621        566138           53.58%             0 /  2 /  5
   M4              884592        274240           31.00%             5 /  0 / 25
   M5              974780        265790           27.27%             1 /  2 / 13
   M6              727708        193272           26.56%             2 /  0 / 10
   Total          4348133       1587742           36.52%            10 /  5 / 64

The pin-edge overflow of run P5R (1,576 units) is gone. With global-route
parasitics setup read -285 ps (TNS -91.8 ns) and hold -95 ps; the worst
path (``xin_q[152]`` to ``u_layer_state.run_q[381]``) lost 354 ps in one
``BUFx5`` driving an 826 ps slew, on a net that the second global route
detoured after the stage's electrical repair.

Detailed route, ten threads, twenty passes allowed:

::

   pass        0       1      2     3    4    5    6    7    8
   markers 29,854  4,422  2,990  120   28   28    6    6    0
   38 minutes, peak 32 GB; wire 927 mm (M2 149, M3 326, M4 185, M5 155, M6 112 mm)

Timing with parasitics extracted from the routed wires (``flow/eco.tcl``,
the kit's extraction rules): setup -259.1 ps (TNS -70.3 ns), hold
-85.7 ps.

ECO trial on the routed partition
---------------------------------

One repair round of ``flow/eco.tcl`` on that database: the electrical
repair buffered 41 nets (34 buffers), setup repair reached +5.0 ps (1,730
cells resized, 135 buffers added, 26 removed, 8 cloned), and hold repair
stopped at -31.9 ps after 37 buffers (RSZ-0064, at the sign unit's SRAM
data inputs). The round marked 27,324 nets for rerouting. The global
routes were then made again for all nets, and the detailed router read
over a million markers against the kept wires (2.6 million at 90% of its
first pass), grew to 40 GB, and stopped on DRT-1231 (a pin without an
access point, ``u_reequalizer.result1[78]`` SE, on a net the repair had not
touched). No database was written. On the older P5R database the same
round with incremental global routing had stopped on GRT-0703. The stage
now only fills unless ``ECO_ROUNDS`` is set, so the partition's final
database carries the routed timing above.

Run T5: top with partition clock lines
======================================

The top was rebuilt from its power grid (VDD M9 straps restored over the M7
bands, 88 VDD and 80 VSS bumps) and placed against the partition's
ideal-clock view: worst slack -1.0 ps, hold -9.3 ps. Scan stitching gave 8
chains of 2,519 flops and 1 of 181, with 106 changes of clock gate inside
chains. The clock tree with the partition lines (``flow/cts_partitions.tcl``):

::

   cts: root wire25632 at 258.9 34.7 um
   cts: pass 1, top registers 539.4 ps, partitions' registers 774.4 775.8 653.5 654.5
   cts: top tree delayed by 7 stages
   cts: pass 2, top registers 719.6 ps, partitions' registers 755.1 755.3 635.3 635.6
   cts: top tree delayed by 1 stages
   cts: pass 3, top registers 743.7 ps, partitions' registers 755.0 755.3 635.3 635.5
   cts: u_partition_2 padded by 3 stages
   cts: u_partition_3 padded by 3 stages
   cts: pass 4, top registers 743.7 ps, partitions' registers 755.0 755.3 733.7 734.8

The top's gated branches lie between 681.5 and 782.5 ps. After repair at
placement parasitics: setup -179.2 ps (TNS -14.8 ns), hold -94.2 ps,
8,174 hold buffers. The setup miss is ``scan_in[0]`` reaching its first
flop over 517 ps of unbuffered port wire (the chain's first flop lies far
from the port, and no stage after stitching repairs that net's slew);
``scan_part_in[8]`` to a partition is the next (-77 ps, 401 ps of wire).
The hold misses are the ``rx_`` inputs (-75 ps at FF): their registers'
branch is 74 ps later than the reference register at FF.

Global route: 219 units of overflow after the first route (M2 88, M4 70,
M6 40), 29.5% of the tracks used, 1,716 mm of wire. With global-route
parasitics: setup -330.4 ps (``scan_in[0]``), then -143 ps on the
crossbar's ``delta_d4[0]`` fan-out to ``stage4_q``; hold -100.7 ps
(``rx_data``).

Sign-off run of P6
==================

``signoff run signoff/ldpc_partition.toml --record`` (signoff 1.6d) on the
routed, filled partition of run P6 (``final.odb`` and ``final.gds``), at
commit 04c6826's configuration, 40 minutes at four cores:

::

   SIGNOFF FAIL ldpc_partition (not signed off): 16 passed; failed: crossings,
   routing, power, ir, drc, lvs, slack, clocks, electrical; open: gatesim, structure

Passed: lock, design, bench (15 of 15), coverage, mutants, size, equiv, rtl,
placement, macros, grid, parasitics, corners, sdc, constrained, exceptions.
The failing classes and their figures:

- crossings: 72 crossings from ``part_index`` had no entry. The input is
  tied to a constant in each copy; a ``static`` entry was added after the
  run, and ``--only crossings`` then passed (3 of 3 items).
- slack: setup -259 ps at SS (1,576 of 27,125 endpoints, 70.3 ns in all,
  equal to the flow's own extraction), -3.9 ps at TT, an output -49 ps;
  hold -86 ps at FF (1,347 endpoints), mostly at the SRAMs' write-data pins.
- electrical: 103 pins over the slew limit at SS (0.88 ns at worst); five
  ports with no buffer (``core_rst_n``, ``scan_in[2]``, ``[3]``, ``[4]``,
  ``[7]``).
- clocks: port registers up to 78 ps from the mean arrival (limit 50 ps);
  clock-pin slew up to 95.6 ps at TT (kit limit 60 ps, 20 pins).
- routing: sign-off's rule check finds Min_Area on M2 (21,317) and M3
  (1,287) and Corner_Spacing on M2 to M6 (899, 6,940, 2,190, 183, 2), where
  the detailed router had ended with none of its own; drc: the kit's deck
  finds V1.M2.EN.2 (22,058), M3.S.6 (1,902), M2.S.6 (297) and V1.S.3 (9);
  lvs and drc: 22 short M2 wires of the database are missing from the GDS.
- power and ir: cannot run, because the final netlist's ports are split into
  bits by synthesis and the workload finds no bus port; gatesim is open for
  the same cause.
- structure: ``seq_p2_last`` is unread (open).

Own checks on the same database: ``flow/check_final.tcl`` passes (SLVT
5,456 of 90,113 cells, 6.05%; utilization 58.31%; signal wire on M2 to M6
only), and ``tests/scan/run.sh`` shifts all 8 chains of ``final.v``
(1,790 shift cycles; its self-check on a copy with two scan inputs swapped
fails as it should).

Sign-off runs of T5
===================

``signoff run signoff/ldpc_top.toml --record`` on the routed, filled top of
run T5 (with the partition's GDS and views of run P6) was stopped twice by
the machine's memory: the operating system killed the command's own process
at 15.6 GB while a partition run and the continuous-integration run shared
the machine, and at 34.9 GB when it ran beside one other job, both times
after the corners check (1,092 s). Its checks up to there:

::

   PASS lock, design, bench (16 of 16), coverage, structure, equiv, placement,
        grid, parasitics, corners
   OPEN size (87,012 cells)
   ERROR gatesim, power, ir   (the netlists' ports are split into bits)
   FAIL crossings  (2,471 crossings with no entry; entries added after the run,
                    and --only crossings then passed, 7 of 7 items)
   FAIL electrical (467 pins over the 320 ps slew limit at SS, worst 0.46 ns at
                    u_crossbar.g_slice[0].stage4_q[7] SI; 73 ports with no buffer:
                    core_rst_n, ring_in_*, scan inputs)
   FAIL slack      (setup -217 ps, scan_part_in[14] to u_partition_1 over the port's
                    unbuffered wire; hold -295 ps at SS, partition outputs to the
                    crossbar's stage3 registers)

Not reached in that run: rtl, macros, routing, drc, lvs, clocks, sdc,
constrained, exceptions, mutants, levels, goals, faults, record.

The hold figure came from wrong partition views. The views of run P6 were
written from an extraction that never reached the timer (no ``read_spef``),
so they carried an insertion delay of 275 ps at SS (``max_clock_tree_path``)
and a clock-to-output of 314 ps for ``xout_data[30]``, where sign-off had
measured the partition's registers at a mean of 467 ps. ``flow/views.tcl``
now reads its SPEF back, and the rewritten slow view gives 533 ps of
insertion and 492 ps of clock-to-output. The top's tree was built against
the clock-tree view of run P5 (460.7 ps).

Flat timing of P6 and T5
========================

``tools/flat_timing.sh`` (both final netlists from the sign-off runs, each
copy's SPEF by path, OpenSTA at SS and FF) on the same databases, with the
wrong partition views not involved:

::

   func_SS   setup -443.9 ps (TNS -376.5 ns)   hold -134.6 ps (TNS -41.5 ns)
   func_FF   setup -326.8 ps (TNS -1.1 ns)     hold  -99.5 ps (TNS -177.8 ns)
   shift_SS  setup +131.3 ps                   hold -134.6 ps
   shift_FF  setup +554.9 ps                   hold  -99.5 ps
   parasitics: top and 4 partitions, 0 unannotated drivers, 0 unconstrained endpoints

The worst setup path is ``scan_part_in[10]`` into ``u_partition_1``
(``u_reequalizer.a0_post_q[63]``) over the top port's unbuffered wire, the
worst hold path ``rx_data[26]`` to ``u_input.rx_data_q[26]``.

With the rewritten partition views, ``signoff run signoff/ldpc_top.toml
--only slack,clocks`` on the same top database:

::

   FAIL slack  32 of 42 items passed
     setup/func/SS  -245 ps  scan_part_in[10] to u_partition_1/scan_in[2]; 1,635 of 44,832 endpoints, 115.4 ns in all
     output_setup   -105 ps  u_partition_0/scan_out[2] to scan_part_out[2]
     hold/func/SS   -118 ps  rx_data[26] to u_input.rx_data_q[26]; 363 endpoints
     hold/func/FF    -98 ps  the same; 585 endpoints

   FAIL clocks 13 of 16 items passed
     slew/func/TT   121 ps at u_sample_mover.smp_data3[7] CLK (limit 60 ps); 171 of 20,337 pins
     port_skew      one port register 60 ps from the mean at SS (limit 50 ps)

A separate ``--only sdc,constrained,exceptions,mutants,levels,goals,faults``
run on the top passed sdc (21 of 21 items), constrained (19 of 19),
exceptions (3 of 3) and mutants (2 of 2); levels failed, because the
partition's own run fails; goals could not be judged in that run, which
ran no bench to measure the cycle figures.

The partition interface no longer misses hold; what remains is the port
nets (scan inputs over long unbuffered wires) and the ``rx_`` registers'
late clock branch; the run's reports list the rest
(``timing/MODE/CORNER/setup.rpt``, not read in full here).

Full sign-off run of T5
=======================

``signoff run signoff/ldpc_top.toml --record -j 8`` on the same top database
(T5, with the partition's GDS and rewritten views of run P6), at commit
e05dd13's configuration, beside a partition flow run of 8 threads and no
other sign-off run: 60 minutes, and the process was not stopped this time
(its memory was not logged).

::

   SIGNOFF FAIL ldpc_top (not signed off): 16 passed; failed: rtl; open: gatesim,
   size, macros, routing, power, ir, drc, lvs, slack, clocks, electrical, levels

Passed: lock, structure, design, bench (16 of 16), equiv, crossings (7 of
7), grid, coverage, placement, mutants, parasitics, corners, constrained,
exceptions, sdc, goals (2 of 2). The rtl check passed all its own items and
failed only because the pending list still held a row for it; the row is
removed. Every other failure is on the pending list:

- slack: setup -245 ps at SS (``scan_part_in[10]`` to ``u_partition_1/scan_in[2]``,
  1,635 endpoints), -188 ps at TT, -159 ps at FF; an output -105 ps; hold
  -118 ps at SS, -104 ps at TT, -98 ps at FF (``rx_data[26]`` to
  ``u_input.rx_data_q[26]``).
- electrical: 644 pins over the 320 ps slew limit at SS (worst 0.80 ns,
  ``_109919_/Y``), 418 at TT and 413 at FF; 4 pins over the capacitance
  limit (51.5 fF against 46.1 fF); 73 ports meet logic with no buffer.
- clocks: clock-pin slew 121 ps at TT (171 pins); one port register 60 ps
  from the mean arrival at SS.
- routing: Min_Area on M2 to M6 (28,139, 2,136, 2,096, 952 and 40),
  Corner_Spacing on M2 to M6 (1,908, 11,347, 4,844, 298 and 10), and 39
  end-of-line and spacing markers.
- drc: V1.M2.EN.2 99,813, M3.S.6 10,123, M2.S.6 1,912, V1.S.3 39; on the
  upper layers M6.W.2 273 (M6 wider than 640 nm), M6.S.1 90, M6.AUX.3 39
  (a bend on M6), M7.W.2 64 and V2.W.1 2; 17 M2 wires of the database
  missing from the GDS.
- lvs: the same 17 wires, and 4 shorts, each joining four nets (two of them
  with a clock net).
- macros: the partition's LEF in the views differs from the one that the
  top was built with in 12 places (obstructions on the implant layers among
  them), since the views were rewritten after the top was placed.
- gatesim, power, ir: cannot run (ports split into bits).
- size: 87,012 cells against 60,000; levels: the partition's run fails.

The M2 and M3 markers of routing and drc, and the wires missing from the
GDS, come from the fill stage: ``flow/eco.tcl`` extracted parasitics on the
database it then wrote, and extraction rewrites every wire and drops the
detailed router's patches (144,540 on the partition of run P6, none left
in its ``final.def``). Of the partition's Min_Area M2 markers 19,702 of
21,317 lie within 60 nm of a dropped patch of the same net (8 when the
markers are shifted by 1 um), and every V1.M2.EN.2, M3.S.6, M2.S.6 and
V1.S.3 marker of the kit's deck within 30 nm. On nine 10 um windows of the
partition's GDS, a fill of ``routed.odb`` without the extraction took those
four rules from 3,583 markers to 0. The extraction now runs in a session of
its own (commit ed3bb3b). The markers on M6 and M7 at the top are of another
kind and are not explained yet.

Partition run P7
================

Run P7 rebuilt the partition from synthesis with the changes that the
sign-off runs of P6 and T5 called for: the unread ``seq_p2_last`` removed
from the RTL, bus ports kept by synthesis, a buffer at every switching port,
wide clock leaves cut in two, repair at global route with incremental
routes instead of a second route from scratch, and extraction in a session
of its own before fill. Commit 317b22b's scripts, with ``make -f
flow/Makefile LEVEL=ldpc_partition`` at 8 threads (10 for the detailed
route).

::

   synthesis        66,864 kit cells, SLVT 7.1%, bus ports
   placed           setup +7.3 ps, hold -9.5 ps (placement parasitics, SS/FF)
   scan             8 chains of 1,589 or 1,590 flops
   clock tree       28 wide leaf nets cut (19, 5 and 4 in three passes),
                    562 ports buffered, 12,698 hold buffers;
                    setup +3.5 ps, hold +9.6 ps
   global route     overflow 53; with global-route parasitics setup -269 ps,
                    after repair -111 ps (TNS -1.8 ns), hold +9.6 ps
   detailed route   10 passes to 0 markers, 45 minutes, peak 32.6 GB, 940 mm
   extracted        setup -66.4 ps (TNS -3.2 ns), hold -12.1 ps

The setup left at global route runs from the ``xin_q`` registers at the
pin edge to the in-flight SRAMs' write data, over two wires of about 190 ps
each (``place23747`` at 43.8 fF and ``place14608`` at 40.9 fF).

``flow/check_final.tcl`` passes (SLVT 7,029 of 92,325 cells, 7.61%;
utilization 58.68%; signal wire on M2 to M6 only, 1,017,883 vias), and
``tests/scan/run.sh`` shifts all 8 chains of ``final.v`` (1,790 cycles),
with its self-check catching the broken copy.

``signoff run signoff/ldpc_partition.toml --record -j 8`` on P7, 20 minutes:

::

   SIGNOFF FAIL ldpc_partition (not signed off): 17 passed; failed: structure,
   routing, power, drc, lvs; open: gatesim, ir, slack, clocks, electrical

structure, routing, power, drc and lvs passed every item of their own and
failed only because the pending list still held rows for them; those rows
are removed. The routing check and the kit's deck find nothing on the
routed partition now (the deck ran on 80 of the 400 windows, with 30,232
markers in 14 rules that stock blocks break too, which it does not judge),
and the GDS holds every wire of the database. Power reads 85.0 mW. Passed
as well: lock, placement, size, grid, crossings, equiv, design, parasitics,
corners, bench (15 of 15), coverage, macros, rtl, exceptions, constrained,
sdc, mutants.

- slack: setup -66 ps at SS (217 endpoints, ``xin_q[297]`` to
  ``u_inflight.u_inflight1.u_macro/wd_in[196]``), output setup -48 ps;
  hold -12 ps at FF (3 endpoints, ``xin_data[2]`` to ``xin_q[2]``).
- electrical: 117 pins over the slew limit at SS (0.56 ns at worst, on
  scan inputs), 43 at TT, 36 at FF; the port-buffer item passes.
- clocks: port registers up to 75 ps from the mean arrival (early ones
  this time, ``smp_data_q``), and 5 clock pins over 60 ps at TT (134 ps,
  ``u_status.differ[58]``).
- ir: static drop 0.897% on VDD and 0.858% on VSS against 0.75%, at the
  bank SRAM ``u_bank.g_macro[4]``.
- gatesim: now runs on both netlists, and every bench run fails from the
  random starts of seeds 2 and 3 with ``pay_valid high during core reset``
  at 1,000 ps; seed 1 and all ones pass. The bench judged ``pay_valid``
  after one edge of reset, where the specification promises it only after
  the synchronizer's two edges and one behind them; from a start with
  ``core_rst_n`` already low, the synchronizer's model sets its output only
  at the first clock edge, so ``pay_valid`` fell at the second edge. With
  the check moved to that edge (commit 7215e60), ``--only gatesim`` on the
  same netlists passed 24 of 24 runs, and forcing ``pay_valid`` high after
  the third edge still fails the bench.

Against P6: setup -259 to -66 ps, hold -86 to -12 ps, slew pins 103 to
117, port skew 78 to 75 ps, 20 to 5 clock pins over the slew limit (but
134 ps at worst against 96), and the routing, drc and lvs failures gone.

ECO rounds on P7
================

``flow/eco.tcl`` with ``ECO_ROUNDS=1`` on the routed database of P7, at
10 threads. The repair with extracted parasitics (from a separate session)
took setup from -66.4 ps to +1.6 ps (41 buffers, 116 cells resized or
swapped to a faster flavour) and hold from -12.1 ps to +10.0 ps (129 hold
buffers): 216 new cells and 4,218 nets to route again.

- ``ECO_GLOBAL=incremental``: ``global_route -end_incremental`` was still in
  the maze router (``mazeRouteMSMD``) 25 minutes later and was stopped.
- ``ECO_GLOBAL=full``: the global route of every net, then the detailed
  route keeping the untouched nets' wires, went from 11,543 markers after
  its first pass to 792 after its second. In the first run the process was
  killed by the machine's memory (33 GB, beside another flow and a
  continuous-integration run); in the second, alone, the router stopped
  after the second pass on DRT-1231 at ``u_layer_state.stage_q2[105]/SE``,
  a scan-enable pin whose net the repair had not touched. The stage's retry,
  which routes such a net again, did not start, because the Tcl error
  carries only the message number and not the pin.

The stage therefore still only fills by default, and the P7 database
recorded above is the fill-only one.
