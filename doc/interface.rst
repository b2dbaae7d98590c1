======================================
Gomeisa-LDPC interface specification
======================================

This document gives everything that is seen at the ports of ``ldpc_top`` and of
``ldpc_partition`` and in the registers, to the detail needed to verify the
block from outside. The function behind the ports is in the Gomeisa-LDPC
decoder specification.

Top-level ports
===============

All signals are active high unless their name ends in ``_n``. Inputs on
``core_clk`` are sampled on its rising edge, ring signals on the rising edge of
``ring_clk``. Each reset pin is sampled by a two-flop synchronizer on its own
clock, which must be running. A reset pin that falls or rises close to a
rising edge may be taken one edge later than the rows below give.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - core reset, asserted low. ``pay_valid`` is low and ``rx_`` is ignored
       from the third rising edge of ``core_clk`` after the pin falls.
       ``rx_`` is taken from the third rising edge after the pin rises.
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - register ring clock, 100 MHz, asynchronous to ``core_clk``.
       ``core_clk`` must run at least four times as fast.
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - ring reset, asserted low. ``ring_out_valid`` is low and ``ring_in_`` is
       ignored from the third rising edge of ``ring_clk`` after the pin falls.
       ``ring_in_`` is taken from the third rising edge after the pin rises.
   * - ``rx_valid``
     - in
     - 1
     - west
     - ``core_clk``
     - ``rx_data`` holds 16 samples this cycle
   * - ``rx_first``
     - in
     - 1
     - west
     - ``core_clk``
     - first cycle of a burst (with ``rx_valid``)
   * - ``rx_last``
     - in
     - 1
     - west
     - ``core_clk``
     - last cycle of a burst (with ``rx_valid``)
   * - ``rx_data``
     - in
     - 96
     - west
     - ``core_clk``
     - sample ``i`` (signed 6 bits) in bits ``6i+5`` to ``6i``; sample 0 is the
       earliest
   * - ``pay_valid``
     - out
     - 1
     - east
     - ``core_clk``
     - a payload beat is offered
   * - ``pay_ready``
     - in
     - 1
     - east
     - ``core_clk``
     - the framing sublayer takes the beat
   * - ``pay_data``
     - out
     - 128
     - east
     - ``core_clk``
     - payload bits of the beat
   * - ``pay_first``
     - out
     - 1
     - east
     - ``core_clk``
     - the codeword is the first of its burst (every beat of it)
   * - ``pay_last``
     - out
     - 1
     - east
     - ``core_clk``
     - last beat of a codeword
   * - ``pay_status``
     - out
     - 2
     - east
     - ``core_clk``
     - ``{unconf, fail}`` of the codeword (every beat of it)
   * - ``ring_in_valid``, ``ring_in_hop`` (4), ``ring_in_resp``,
       ``ring_in_write``, ``ring_in_error``, ``ring_in_addr`` (16),
       ``ring_in_data`` (32)
     - in
     - 56
     - north
     - ``ring_clk``
     - ring flit from the previous node
   * - ``ring_out_valid``, ``ring_out_hop``, ``ring_out_resp``,
       ``ring_out_write``, ``ring_out_error``, ``ring_out_addr``,
       ``ring_out_data``
     - out
     - 56
     - north
     - ``ring_clk``
     - ring flit to the next node
   * - ``scan_enable``
     - in
     - 1
     - south
     -
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - south
     - ``core_clk``
     - the top's core-domain scan chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - 1 each
     - south
     - ``ring_clk``
     - the top's ring-domain scan chain
   * - ``scan_part_in``, ``scan_part_out``
     - in, out
     - 32 each
     - south
     - ``core_clk``
     - the partitions' chains, partition ``p`` at bits ``8p+7`` to ``8p``

Sample input
============

``rx_data`` is taken in every cycle with ``rx_valid`` high inside a burst. A
burst opens with ``rx_first`` and closes with ``rx_last``, which may fall in the
same cycle for a one-cycle burst. Codeword boundaries are implicit: every
1,080 valid cycles of a burst make one codeword. There is no backpressure on the
input. The admissible rate is one codeword in 1,382 cycles on average (valid
at most 78% over a codeword). A faster input is absorbed by the burst buffer
for a while and is then subject to the overrun rule.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rx_valid`` outside a burst
     - ignored
   * - ``rx_last`` partway through a codeword
     - the partial codeword is lost: ``CW_LOST`` + 1, ``STATUS.truncated`` set
   * - ``rx_first`` partway through a codeword
     - the partial codeword is lost as above, and a new burst starts
   * - ``CTRL.enable`` or ``STATUS.matrix_valid`` low at a codeword's first
       sample
     - the codeword is ignored and not counted
   * - next burst-buffer slot not free at a column start (overrun)
     - the arriving codeword is lost (``CW_LOST`` + 1, ``STATUS.overrun``
       set), input is ignored until the next ``rx_first``, and every
       codeword that starts meanwhile is counted in ``CW_LOST``. While the
       input is ignored, a cut sets no flag.
   * - core in reset (``core_rst_n`` under Top-level ports)
     - input ignored

Payload link
============

A beat transfers in a cycle with ``pay_valid`` and ``pay_ready`` both high.
Once ``pay_valid`` is high it stays high, and ``pay_data``, ``pay_first``,
``pay_last`` and ``pay_status`` stay stable, until the beat transfers. A
codeword is 114 beats. Beat ``b`` carries payload bits ``256(b >> 1) + 128(b
and 1) + i`` in ``pay_data[i]``, so beat 0 holds column 0 rows 0 to 127.
``pay_last`` is high on beat 113. A codeword is offered only once its status
is known, so ``pay_status`` is the same on all its beats.

``pay_ready`` may stay low for any time. The payload buffer holds one
codeword. While it is full the next codeword's payload reads wait, decoding
stops when a codeword reaches its payload reads, and the input then backs up
into the overrun rule. Codewords that leave are never changed by this.
``pay_valid`` is low while the core is in reset (Top-level ports,
``core_rst_n``) and after it until a codeword has been decoded.

Register ring
=============

The ring carries one flit per ``ring_clk`` cycle. The node registers
``ring_in_`` and drives ``ring_out_`` from registers, so a flit takes one cycle
through the node.

.. list-table::
   :header-rows: 1

   * - Flit at ``ring_in_``
     - Action
   * - ``valid``, ``resp`` = 0, ``hop`` = 0
     - a request for this node, consumed
   * - ``valid``, ``resp`` = 0, ``hop`` > 0
     - forwarded with ``hop`` - 1
   * - ``valid``, ``resp`` = 1
     - forwarded unchanged
   * - ``valid`` = 0
     - nothing (the output slot is free)

The response to a request has ``valid`` = 1, ``resp`` = 1, ``hop`` = 0, the
request's ``write`` and ``addr``, the read data (for a read) or the written data
(for a write), and ``error``. It leaves in the first cycle whose output slot is
not taken by forwarded traffic.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a request arrives while the node holds an earlier request or its unsent
       response
     - dropped without a response, ``RING_DROPS`` + 1 (the master sends one
       request at a time). A request that arrives in the cycle in which the
       response is on ``ring_out_`` may be dropped too. From the next cycle
       on a request is taken.
   * - unmapped address
     - response with ``error`` = 1 and read data 0 (a write's response carries
       the written data)
   * - write to a read-only register
     - response with ``error`` = 1, nothing changes
   * - ``MATRIX`` write or ``CTRL.commit`` while ``CTRL.enable`` = 1,
       ``STATUS.idle`` = 0 or ``STATUS.checking`` = 1
     - response with ``error`` = 1, nothing changes
   * - settings write while codewords are in flight
     - accepted; applies from the next codeword whose first sample arrives
       after the core-side access
   * - ``ring_rst_n`` during a transfer
     - the request is lost without a response; if the core had performed it,
       it stays performed
   * - ``core_rst_n`` during a transfer
     - the transfer waits; it is performed once the core leaves reset (on the
       reset values) and then answered

The node answers a request after the core-side access, which takes the
ring-to-core handshake, about 4 to 6 ``ring_clk`` cycles.

Registers
=========

Addresses are word addresses. Every register is 32 bits. Fields not listed
read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C445043
   * - 0x001
     - ``CTRL``
     - RW
     - [0] ``enable``: codewords are accepted; [1] ``commit``: a write of 1
       checks and accepts the base matrix (reads 0)
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - [0] ``matrix_valid``; [1] ``matrix_error``; [7:4] error code; [8]
       ``idle``; [9] ``checking``; [16] ``overrun`` (W1C); [17] ``truncated``
       (W1C)
   * - 0x004
     - ``DFE_TAPS``
     - RW
     - [5:0] ``tap1``, [13:8] ``tap2`` (signed)
   * - 0x005
     - ``LLR_SCALE``
     - RW
     - [5:0] ``scale_field`` (scale = field + 1)
   * - 0x006
     - ``MS_OFFSET``
     - RW
     - [2:0] ``offset``
   * - 0x007
     - ``SOFT_TABLE_LO``
     - RW
     - table entries 0 to 5, entry ``t`` in bits ``5t+4`` to ``5t``
   * - 0x008
     - ``SOFT_TABLE_HI``
     - RW
     - table entries 6 and 7 in bits [4:0] and [9:5]
   * - 0x010
     - ``CW_DONE``
     - RO
     - codewords delivered on the payload link
   * - 0x011
     - ``CW_FAIL``
     - RO
     - delivered codewords with ``fail`` = 1
   * - 0x012
     - ``CW_UNCONF``
     - RO
     - delivered codewords with ``unconf`` = 1 and ``fail`` = 0
   * - 0x013
     - ``CW_LOST``
     - RO
     - codewords lost by overrun or a cut burst
   * - 0x014
     - ``ITER_CYCLES_MAX``
     - RO, write clears
     - the longest iteration since the last clear, in ``core_clk`` cycles
       (16 bits, stops at 65,535)
   * - 0x015
     - ``CW_CYCLES_LAST``
     - RO
     - cycles between the last two decode completions (0 until two decodes
       have completed since the core reset; 16 bits, stops at 65,535)
   * - 0x016
     - ``RING_DROPS``
     - RO
     - requests dropped by the node (ring domain)
   * - 0x100 to 0x1FF
     - ``MATRIX``
     - RW (see conditions)
     - base-matrix entry ``addr - 0x100``: [6:0] column, [15:8] shift, [16]
       ``layer_end`` (last entry of its layer), [17] ``matrix_end`` (last
       entry, which also ends the last layer)

Counters wrap at 2^32. ``RING_DROPS`` returns to 0 on a ring reset, the others
on a core reset. The length of iterations 1 to 3 is counted from the issue of
the iteration's first read to the issue of the next iteration's first read, and
that of iteration 4 from its first read to its last read plus one. ``idle`` is
set when no codeword is inside the block and the input is not inside an
accepted codeword. An ignored codeword does not clear ``idle``. A ``MATRIX``
write clears ``matrix_valid``. A commit takes up to about 2,000 cycles, with
``checking`` set, and then sets ``matrix_valid`` or ``matrix_error``.
``matrix_error`` and the error code stay until the next commit or a core reset,
and the code reads 0 while ``matrix_error`` is clear.

Partition ports
===============

``ldpc_partition`` has one clock, ``core_clk``, and is instantiated four times
without parameter overrides. Every signal port is on the edge that faces the
spine. Every input except the clock, reset, ``part_index`` and the scan ports
is registered on entry, and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, asserted low, from the top's synchronizer
   * - ``part_index``
     - in
     - 2
     - instance number, tied at the top
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``xout_data``
     - out
     - 384
     - posterior read data, lane ``i`` in bits ``6i+5`` to ``6i`` (stage 2)
   * - ``xin_data``
     - in
     - 384
     - rotated posteriors, second-pass posteriors or channel LLRs (stage 5)
   * - ``seq_*``
     - in
     - 88
     - sequencer commands (below)
   * - ``smp_valid``, ``smp_addr``, ``smp_data``
     - in
     - 1, 8, 128
     - sample-memory write
   * - ``nbr_in_dec``, ``nbr_in_soft``
     - in
     - 2, 12
     - decisions and feedback symbols of the two positions before the
       partition's row 0 (bit 0 and bits [5:0] are the nearer one)
   * - ``nbr_out_dec``, ``nbr_out_soft``
     - out
     - 2, 12
     - the same for the partition's rows 63 and 62
   * - ``cfg_tap1``, ``cfg_tap2``, ``cfg_scale``, ``cfg_offset``,
       ``cfg_table``
     - in
     - 6, 6, 6, 3, 40
     - settings of the codeword being decoded
   * - ``stat_fail``, ``stat_unconf``
     - out
     - 1 each
     - status flags of iteration 4, held until cleared

Sequencer commands
------------------

A command is issued at cycle ``I`` when the sequencer's output registers hold
it. The partition registers it once. The latencies below are fixed and every
partition obeys them.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``seq_rd_valid``, ``seq_rd_addr``
     - 1, 7
     - posterior read; address at the register file in I+1
   * - ``seq_op``
     - 2
     - what ``xin_data`` carries in I+6: 0 nothing, 1 iteration edge, 2
       second-pass column, 3 load column
   * - ``seq_edge``, ``seq_pos``, ``seq_layer``
     - 8, 6, 4
     - edge index, position in the layer and layer of an iteration read
   * - ``seq_first``, ``seq_last``, ``seq_iter``
     - 1, 1, 2
     - first and last edge of the layer, iteration 0 to 3
   * - ``seq_col``
     - 7
     - column of a second-pass read (punctured rows keep their posterior)
   * - ``seq_p2_valid``, ``seq_p2_pos``, ``seq_p2_edge``, ``seq_p2_first``,
       ``seq_p2_iter``, ``seq_p2_addr``
     - 1, 6, 8, 1, 2, 7
     - phase-2 command: the bank write lands at the end of J+3
   * - ``seq_wr_valid``, ``seq_wr_src``, ``seq_wr_addr``
     - 1, 1, 7
     - write of the staging register (0) or the second-pass result (1),
       landing at the end of S+3
   * - ``seq_smp_valid``, ``seq_smp_addr``, ``seq_smp_slot``,
       ``seq_smp_done``
     - 1, 8, 3, 1
     - sample-memory read and where the word goes in the column being
       assembled
   * - ``seq_stat_clear``
     - 1
     - clears ``stat_fail`` and ``stat_unconf``

At most one of ``seq_p2_valid`` and ``seq_wr_valid`` is set in a cycle, so the
bank takes at most one write a cycle. The sequencer never reads a bank entry in
the cycle in which it is written.
