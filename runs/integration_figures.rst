==================================
Integration figures of P7 and T5
==================================

The figures of the Gomeisa-LDPC integration notes were measured on the final
databases of run P7 (partition) and run T5 (the top after its fill was made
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
========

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
============

- The partition's views of run P6, which T5 contains, are no longer kept, so
  the boundary figures of T5 use the views of P7 (an estimate). P7 lacks the
  input ``seq_p2_last``, which the timer then leaves unconnected.
- The top's static IR drop and power: T5's netlist has its ports split into
  bits, so the sign-off power check cannot run on it.
- The scan ports at the partition boundary in the shift mode; the scan
  paths of the functional mode are left out of the boundary table.
