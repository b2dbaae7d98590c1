===========
Top run T10
===========

Run T10 built the top from its floorplan through the clock tree on the
hand-off views of partition run P10 (commit 2fe43b4, 4 threads), with the
payload gate and SRAM clock taps of run T9. The synthesis of T9 was reused,
since its signature is the same. Figures are at SS with placement
parasitics. The run stopped at the clock tree, because its global route
could not end within the session.

The partition's view now gives 625.5 ps as its latest insertion at SS
(P7's views: 499.2 ps), and the tree stage balances the top's registers
against it:

::

   partition insertion read from the view   625.5 ps
   trunk                                    2 BUFx16f over 120.7 um to the hub's centre
   partitions' registers                    851.5 to 852.7 ps
   top's registers, ungated                 524.0 ps before padding, 856.1 ps after
   gated branches after padding             838.3 to 906.9 ps (crossbar stage gates)
   setup after repair                       -63.7 ps (TNS -12.6 ns), pay_ready to
                                            u_payload.status_first and pending_valid
   hold at FF after repair                  -34.9 ps, 1,001 hold buffers (T9: 8,128)
   stage times, peak memory                 floorplan to grid 1.5 min; global placement
                                            16.6 min, 2.7 GB; placement 4.2 min;
                                            scan 2.2 min; clock tree 21.2 min, 3.3 GB

The top's depth of about 850 ps is set by the partition's insertion
inside, 107 ps more than with P7's views (T7 and T8: 743 ps), against the
aim of about 450 ps. The ``pay_ready`` input still misses setup into the
payload's status registers, as in T9 (-41.3 ps on P7's views). Not done:
global route, routing and sign-off of T10.
