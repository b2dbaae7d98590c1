=====================================
Gomeisa-LDPC decoder specification
=====================================

Gomeisa-LDPC decodes the upstream of one 50G-PON OLT port. Samples from the
burst-mode receiver's feed-forward equalizer pass a two-tap decision-feedback
equalizer (DFE) with soft outputs and are buffered. Each codeword of the
(17280, 14592) quasi-cyclic LDPC code with lifting size 256 is then decoded by
layered offset min-sum. After two iterations the extrinsic LLRs are mapped to
soft symbols, the stored samples are equalized again with those symbols in
place of the first-pass decisions, and two more iterations follow. The 14,592
payload bits of each codeword leave on a 128-bit valid/ready link.

The block is built in ASAP7 and runs at 1.0 GHz at the SS corner (0.63 V,
100 C). It is a top level, ``ldpc_top``, that contains four copies of one
hardened partition, ``ldpc_partition`` (instances ``u_partition_0`` to
``u_partition_3``). The ports and registers are specified in the Gomeisa-LDPC
interface specification. The review findings and their outcome are in the
Gomeisa-LDPC design review.

Function
========

Code and positions
------------------

The base matrix has 69 block columns and up to 16 block rows (layers), with
circulants of size 256. Columns 0 to 56 carry information and columns 57 to 68
carry parity. Codeword position ``n = 256c + r`` is row ``r`` of column ``c``.
An entry of the base matrix with shift ``s`` connects row ``r`` of its layer to
bit ``256c + ((r + s) mod 256)``.

The mother code has 17,664 positions. The 384 positions of column 0 and of rows
128 to 255 of column 68 are punctured. They are never transmitted and enter the
decoder with an LLR of 0. No position is shortened. The 17,280 transmitted
positions arrive in the order column 1 rows 0 to 255, column 2, and so on up
to column 67, then column 68 rows 0 to 127. Transmitted sample ``k`` of a
codeword (0 to 17279) is therefore position ``256 + k``. The payload is
positions 0 to 14591, columns 0 to 56, in order.

Bursts and codewords
--------------------

Sixteen 6-bit samples arrive in each valid input cycle, so a codeword is
exactly 1,080 valid cycles and a column is 16 (column 68 is 8). ``rx_first``
marks the first cycle of a burst and ``rx_last`` its last. A burst carries whole
codewords back to back.

- Valid cycles outside a burst are ignored.
- A burst that ends partway through a codeword loses that codeword. It is
  discarded and counted in ``CW_LOST``, and ``STATUS.truncated`` is set.
- A first marker that arrives partway through a codeword loses the partial
  codeword in the same way. The new burst starts normally.
- A codeword is accepted only when ``CTRL.enable`` and ``STATUS.matrix_valid``
  are both set at its first sample. Otherwise its samples are ignored and it is
  not counted.

Settings
--------

The settings that the function depends on are written over the register ring.
Each codeword captures the whole set at its first sample and keeps that copy
through the burst buffer, its decoding and its second pass. A settings write
therefore takes effect for the first codeword whose first sample arrives after
the write's core-side access, and never changes a codeword that has started.

.. list-table::
   :header-rows: 1

   * - Setting
     - Width
     - Meaning
     - Reset value
   * - ``tap1``, ``tap2``
     - signed 6 bits each
     - DFE taps, in sample units
     - 0, 0
   * - ``scale_field``
     - unsigned 6 bits
     - LLR scale ``scale = scale_field + 1`` (16 is unity)
     - 15
   * - ``offset``
     - unsigned 3 bits
     - min-sum offset
     - 1
   * - ``table[0..7]``
     - unsigned 5 bits each
     - soft-symbol magnitudes in units of 1/16; values above 16 are used as 16
     - 2, 5, 8, 11, 13, 14, 15, 16

The LLR scale should be programmed so that a noiseless sample gives a channel
LLR of about 8, half of the clip at 15. For samples of amplitude 16 that is
``scale_field`` = 7 (scale 8). The reset value gives unity scale, which is
not the setting to use. At unity scale most channel LLRs of a clean channel
sit at the clip, so the posteriors reach their saturation at 31 within a few
layers. Saturated posteriors and the cap of 8 on check messages (section
Layered offset min-sum) then lose information that a full-precision decoder
keeps, and near the decoding threshold the decoder falls far behind it. At
scale 4 the channel LLR keeps too few levels, and near the threshold neither
decoder decodes. The figures are in section Arithmetic against a
full-precision decoder. They were taken at amplitude 16 only, so the rule for
other amplitudes is read from them and was not measured.

Arithmetic conventions
----------------------

All values are two's complement integers. ``x >>> k`` is an arithmetic shift
right, which rounds towards minus infinity. ``sat_k(x)`` clamps ``x`` to
``[-k, k]``. ``sgn(x)`` is 1 for a negative ``x`` and 0 otherwise, which is also
the hard decision of an LLR. Symbols are in units of 1/16, so a decision symbol
``D`` is +16 for bit 0 and -16 for bit 1.

First-pass equalizer
--------------------

For each transmitted sample ``y_k`` (signed 6 bits), in order:

.. code-block:: text

   v_k = (tap1 * D_{k-1} + tap2 * D_{k-2}) >>> 4
   z_k = y_k - v_k
   b_k = 1 if z_k < 0, else 0          D_k = -16 if b_k = 1, else +16
   L_k = sat_15((z_k * scale) >>> 4)

``v_k`` equals ``tap1 * d_{k-1} + tap2 * d_{k-2}`` with ``d = +-1`` exactly. The
history is ``D_{-1} = D_{-2} = +16`` at the first sample of a burst. It carries
on between the codewords of a burst, so a codeword's first sample uses the
previous codeword's last two decisions. The equalizer runs over every sample
inside a burst, ignored codewords included. Because ``scale`` is at least 1,
``sgn(L_k) = b_k``. ``L_k`` is the channel LLR that enters the decoder. Channel
LLRs are therefore clipped to +-15, which leaves the 6-bit posterior a
headroom of 16.

Sixteen samples are resolved in every input cycle. For each sample, the four
values of ``z_k`` for the four possible ``(D_{k-1}, D_{k-2})`` are formed ahead
of the loop, which gives each sample a transition table from the previous
decision pair to its own. The tables of the sixteen samples are combined by a
two-stage prefix over the cycle, so the only loop that closes in one cycle is
a 2-bit state, a restart select and one 4:1 select. A chain of sixteen 4:1
selects in the loop measured 1,763 ps after synthesis at SS, and the prefix
form measured 437 ps after placement.

Layered offset min-sum
----------------------

Each codeword is decoded in four iterations. An iteration visits the layers in
the order of the base-matrix memory and, inside a layer, its entries in stored
order. Every row of a layer is an independent check and is handled by one
lane. The posterior ``P`` of every position starts as its channel LLR and is
kept in ``[-31, 31]``. The check messages ``R`` start at 0.

Phase 1 of a layer, for its entries ``j = 0`` to ``deg - 1``:

.. code-block:: text

   Q_j  = sat_31(P - R_old)            (R_old = 0 in iteration 1)
   mq   = min(|Q_j|, 8)
   if mq < min1:   min2 = min1, min1 = mq, idx = j
   elif mq < min2: min2 = mq
   par  = par xor sgn(Q_j)
   C_j  = code(|Q_j|),  s_j = sgn(Q_j)

A layer starts with ``min1 = min2 = 8``, ``idx = 0`` and ``par = 0``. After
the layer, ``m1 = max(min1 - offset, 0)`` and ``m2 = max(min2 - offset, 0)``.

Check-message magnitudes are capped at 8 because the posterior saturates at
31. With a cap of 15, a column of weight 4 to 7 collects more message than the
posterior can hold. ``Q = sat_31(P - R_old)`` then removes more than a
saturated ``P`` contains, a layer's minimum collapses, and in the reference
model no codeword decoded at LLR scales of 8 and 16, even without noise. With
the cap at 8 every noiseless word decodes at scales of 4 to 16.
Phase 2 then writes every position of the layer, in the same order:

.. code-block:: text

   mag    = m2 if j = idx, else m1
   R_new  = -mag if (par xor s_j) = 1, else mag
   Qd     = -rep(C_j) if s_j = 1, else rep(C_j)
   P_new  = sat_31(Qd + R_new)

The check messages are kept as the layer state (``min1``, ``min2``, ``idx`` and
``par`` of every lane and layer) and the sign ``s_j`` of every edge and lane.
``R_old`` of the next iteration is recomputed from them with the same formula.
A codeword has one offset, so the recomputed value is exact.

In-flight magnitude code
------------------------

Between the phases, ``|Q|`` travels as a 4-bit code and its sign travels
through the sign memory. The code is exact up to 11 and coarser above, and it
covers the whole 6-bit range. Saturating the magnitude at 15 instead would
lose the channel part of every strong bit and reverse the sign of its
extrinsic.

.. list-table::
   :header-rows: 1

   * - ``|Q|``
     - 0 to 11
     - 12 to 14
     - 15 to 18
     - 19 to 24
     - 25 to 31
   * - code
     - ``|Q|``
     - 12
     - 13
     - 14
     - 15
   * - ``rep(code)``
     - code
     - 13
     - 16
     - 21
     - 28

The effect on the second pass is measured by the reference model against a
full-precision decoder (no code and no saturation of ``Q``). The figures and
their conditions are given in section Arithmetic against a full-precision
decoder.

Second pass
-----------

After iteration 2 every column is equalized again, and iterations 3 and 4
continue with the check messages of iteration 2. A punctured position keeps
its posterior. For transmitted sample ``k`` at position ``n`` (column ``c``,
row ``r``):

.. code-block:: text

   e_k  = P[n] - L_k                   (range -46 to 46)
   S_k  = sign(e_k) * min(table[min(|e_k|, 15) >>> 1], 16)     (sign(0) = +)
   F1, F2 = S_{k-1}, S_{k-2}   for r >= 2
            S_{k-1}, D_{k-2}   for r = 1
            D_{k-1}, D_{k-2}   for r = 0
   z'_k = y_k - ((tap1 * F1 + tap2 * F2) >>> 4)
   L'_k = sat_15((z'_k * scale) >>> 4)
   P[n] = sat_31(L'_k + e_k)

``L_k`` is rebuilt from the stored sample and the stored first-pass decisions
with the codeword's own settings, so it equals the channel LLR that entered
the decoder. Each column is treated on its own, so the two positions at the
start of a column take the first-pass decisions of the two positions before
it. For column 1, those are the codeword's entry history (section First-pass
equalizer).

Payload and status
------------------

Payload bit ``n`` is ``sgn(P[n])`` after iteration 4, for ``n`` from 0 to
14591. Each codeword also gets two status bits, both taken in iteration 4:

- ``fail`` is set if, for some layer and row, the exclusive OR over the
  layer's entries of the posterior signs as read in phase 1 is 1.
- ``unconf`` is set if, for some edge and row, the sign of the posterior as
  read differs from ``s_j``, or the sign of ``P_new`` differs from ``s_j``.

When ``unconf`` is clear, no posterior sign changed during iteration 4. The
signs read by every layer are then the delivered word, and a clear ``fail``
proves that word satisfies every parity check. A word that was corrected late
in iteration 4 is reported as unconfirmed. Success is ``{unconf, fail} = 00``.

Base matrix
-----------

The base matrix memory holds one 32-bit entry for each circulant, in
processing order (interface specification, register ``MATRIX``). Writing
``CTRL.commit`` scans the matrix and accepts it only if every limit below
holds. Otherwise ``STATUS.matrix_error`` is set with the code of the first
violation. The check reads the entries in order and stops at the first entry
that breaks a limit. Within an entry the limits are tested in the order 4, 3,
1, 6 (a 17th layer), 2, 6 (a single layer), 7, 5.

.. list-table::
   :header-rows: 1

   * - Code
     - Limit
   * - 1
     - a layer holds at most 64 entries (the depth of an in-flight memory)
   * - 2
     - a layer holds at least 12 entries (layer-state memory timing)
   * - 3
     - a column appears at most once in a layer
   * - 4
     - a column index is at most 68
   * - 5
     - a matrix-end flag appears within 256 entries
   * - 6
     - the matrix has 2 to 16 layers
   * - 7
     - every column 0 to 68 appears at least once

The scan also derives, for each column, its first and last use in processing
order and the second-pass order (columns in the order of their first use).
The layer and column order is chosen offline to reduce hazard stalls and is
stored with the matrix.

Data flow and pipeline
======================

The decoder processes one circulant a cycle. The 256 lanes of the four
partitions together hold one circulant's rows, 64 in each partition. The
posterior LLRs of a column are stored in the rotation in which they were last
used (delta shifting). The crossbar applies only the difference between the
circulant's shift and the stored rotation, and each lane writes its result
back into its own partition's bank. A stored rotation ``rho`` means that lane
``i`` holds bit ``(i + rho) mod 256`` of the column.

Access path
-----------

A posterior read reaches the lanes through five register stages, the same for
every bank and every destination partition.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Cycle after the read command (I)
   * - 1
     - posterior register file read (address presented in I+1)
     - I+2
   * - 2
     - partition output register at the ``xout_`` pins
     - I+3
   * - 3
     - crossbar input register in the hub
     - I+4
   * - 4
     - crossbar output register, after the 256-way cyclic shift
     - I+5
   * - 5
     - partition input register at the ``xin_`` pins, feeding the lanes
     - I+6

The shift in stage 4 is ``out[i] = in[(i + delta) mod 256]`` on 6-bit values,
built as eight levels of 2:1 selects.

Layer loop
----------

The sequencer issues at most one posterior read a cycle. An iteration read of
entry ``e`` reaches the lanes in ``I+6``, where ``Q`` is formed and the lane's
running minimum is updated. The lane state of the finished layer is copied for
phase 2 at the end of ``I+7`` after the layer's last read. The first phase-2
command of a layer is issued exactly six cycles after the layer's last read,
and the others follow in entry order in the next cycles whose write is not
already taken by a load or a second-pass result. A phase-2 command reads the
in-flight code one cycle later, forms ``P_new`` the cycle after, and writes the
bank three cycles after the command. Every other bank write also lands three
cycles after its command. A load writes at a fixed 8 cycles after its load
slot and a second-pass result at a fixed 17 cycles after its read, and both
write cycles are reserved when the slot or the read issues.

A read sees a write when its command is at least three cycles after the
write's command. A column that is entry ``j`` of a layer and entry ``k`` of the
next layer is therefore read without a stall only if ``k - j >= 11``. The
layer and column order stored with the matrix is chosen to meet this as often
as possible.

Two further rules keep the partition's fixed latencies valid. A layer's first
read is issued at least 12 cycles after the previous layer's first read, so
that the four layer-state words of one layer are read and written in separate
cycles. A layer's last read is issued only if the previous layer's phase-2
run will have finished within the next five cycles and the first cycle of its
own run is free. Phase-2 runs therefore never overlap, the lane state of a
layer is never replaced before its run ends, and the two in-flight memories,
which swap at every layer processed, are never read and written by two layers
at once. The swap at every layer, not by layer index, also serves an odd layer
count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Level
     - Organisation
     - Traffic per cycle
   * - burst buffer
     - ``fakeram7_256x256``
     - 4
     - top
     - macro ``m`` holds rows 64m to 64m+63 of 85 column slots, 3 words a slot,
       word ``w`` holding bits 4w+3 to 4w of each row's 12-bit record
       ``{y, L}``
     - input writes in 3 of every 16 cycles at full input rate, load and
       sample-move reads in the others
   * - base matrix
     - ``fakeram7_256x32``
     - 1
     - top
     - one entry for each circulant, in processing order
     - one read for each issued iteration read
   * - payload buffer
     - ``fakeram7_64x256``
     - 1
     - top
     - word ``c`` holds the 256 decisions of column ``c``
     - one write for each payload read, one read for every two link beats
   * - posterior
     - ``fakeregfile_128x64``
     - 6
     - partition
     - 128 entries of 64 lanes by 6 bits (384 bits)
     - one read and one write every cycle
   * - in-flight values
     - ``fakeram7_64x256``
     - 2
     - partition
     - word ``j`` holds the 4-bit codes of entry ``j`` of a layer for 64 lanes
     - one write (phase 1) in one memory and one read (phase 2) in the other
   * - check-message signs
     - ``fakeram7_64x256``
     - 1
     - partition
     - word ``w`` holds the signs of entries 4w to 4w+3, 64 lanes each
     - one access; a read and a write every four entries in phase 1 and a
       read every four entries in phase 2
   * - check-message minima
     - ``fakeram7_64x256``
     - 1
     - partition
     - layer ``l`` in words 4l to 4l+3, 16 lanes a word, 16 bits a lane
       ``{par, idx, min2, min1}``
     - four reads and four writes per layer
   * - samples
     - ``fakeram_256x128``
     - 1
     - partition
     - 69 columns of 448 bits (64 rows by ``{b, y}``) in natural order, a
       pair of columns in 7 words
     - 4 reads a column in the second pass, sample-move writes between
       codewords

Every column, column 0 and the punctured half of column 68 included, has its
slot in every partition's sample memory, so the layout is the same in all four
partitions. A column occupies 3.5 words and shares one word with its pair
partner, so the second pass reads 4 words a column. The re-equalizer takes a
column every 4 cycles anyway, so the natural layout costs no second-pass time,
and it lets the sample move follow the arrival order. A layout in second-pass
order would save half a read a column but make the move wait for late
columns, and the burst buffer then overran at 70% input density.

Sequencer
---------

The sequencer holds the following state.

- A rotation (8 bits) and a pending-write bit for each of the 128 bank
  entries. Rotation and scoreboard are kept per entry, not per column, because
  up to three codewords have columns in the banks at one time.
- A free list of bank entries and three column maps: the decoding codeword's
  69 columns, the loading codeword's columns, and the information columns of
  the codeword whose payload is being read.
- A write reservation register that records the future cycles in which the
  bank write port is taken by load and second-pass writes.

Each cycle it may issue one read. The priority is the iteration, then the
second pass, the payload read and the load. The hazard rule is that a read of
an entry waits while the entry's pending-write bit is set and until three
cycles after the write command. An iteration read of entry ``x`` for a
circulant of shift ``s`` uses ``delta = (s - rot[x]) mod 256`` and sets
``rot[x] = s``. A second-pass or payload read uses ``delta = -rot[x] mod 256``,
and the second pass and the load leave ``rot[x] = 0``.

Loads, second pass and payload reads
------------------------------------

**Load.** A column of the next codeword is read from the burst buffer (two
reads) into the load buffer in the hub once it has arrived. In a cycle in which
no posterior read is issued, the load buffer is put into the crossbar output
register and reaches each partition's staging register over ``xin_``. From
there it is written into a free bank entry in a free write cycle.

**Second pass.** A column is read once its last iteration-2 write has been
commanded, rotated back to natural order, and equalized again in the
partitions with its stored samples. The re-equalizer has 16 row slots and
treats a column in two passes over its 64 rows: first the rebuilt channel
LLR, the extrinsic and the soft symbol of every row, then the new channel LLR
and posterior, so that the symbols of the previous partition's last two rows
are there for rows 0 and 1. A new column can start every 4 cycles. Its result
is written with rotation 0, 14 cycles after the read command.
The columns are taken in the order of their first use in iteration 3, and
iteration 3 reads a column only after its second-pass write has been
commanded. The samples of a codeword are moved from the burst buffer into the
sample memories once the previous codeword's second pass has released them,
and the boundary table (the two first-pass decisions before row 0 of every
column) is filled during that move. Both therefore always belong to the
codeword whose second pass comes next.

**Payload read.** Each information column is read once its last iteration-4
write has been commanded, rotated back to natural order, and its 256 decisions
are written into the payload buffer. Payload reads of a codeword start once the
previous codeword has left the payload buffer.

Input rate, overrun and backpressure
------------------------------------

The receiver delivers at most one codeword (17,280 samples) in 1,382 ns at
12.5 Gb/s, so valid averages at most 78% over a codeword. The burst buffer
holds 85 column slots, 1.25 codewords. A slot is freed when its column has been
both loaded and moved.

When the next slot is not free at the start of a column, the arriving
codeword is discarded. Its slots and any bank entries it was loaded into are
released, it is counted in ``CW_LOST``, ``STATUS.overrun`` is set, and input is
ignored until the next first marker. Every further codeword that starts while
the input is ignored is counted in ``CW_LOST`` too, so that the counter gives
the number of codewords received and not delivered. Because only the arriving codeword is
discarded, a codeword that has arrived completely is never overwritten.

When ``pay_ready`` stays low, the payload buffer keeps its codeword and the next
codeword's payload reads wait. Its decoding then stops at its first payload
read, loading stops once the free entries run out, and the input backs up into
the overrun rule above.

``pay_ready`` loads only the link's output registers. Behind them a skid
register holds one beat, and the payload buffer hands a beat over in every
cycle in which that register is empty, so the buffer's control, its SRAM and
the status queue see a registered ready. A beat handed over while the link
stalls waits in the skid register and leaves next. With ``pay_ready`` held
high the skid register stays empty, and the beats leave in the same cycles
as they would without it. Its cost is one beat of 132 bits, where a late
``pay_ready`` through the buffer's control missed setup by 64 ps in top run
T10 (the port's 400 ps budget and 200 um from the east pin to the hub).

The payload link marks the first codeword of every burst with ``pay_first``.
After a lost codeword the framing sublayer sees the next burst begin with
``pay_first`` even if the burst before it delivered fewer codewords than it
carried.

Cycle budget
------------

The cycle budget is derived for the test matrix (12 layers, 69 columns, 256
circulants, layer degrees 21 and 22) with its stored order, which costs 4
hazard stall cycles an iteration at the loop depth above. The cycle-level
model of the sequencer's schedule (``model/cycle_model.py``) counts every read
slot, write cycle and burst-buffer access, with the input writing at the
admissible rate and the next codeword always available. Run with
``python3 -m model.cycle_model --sp-write-reserve true --load-priority ahead
--load-write-reserve true --loader-buffers 2 --sp-write-delay 14 --phase2-gaps
true --write-wait true``, which are the rules of this specification, it gives
the following per codeword in steady state.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - four iterations of 256 reads
     - 1,024
   * - layer last-edge waits (3 in each iteration)
     - 12
   * - iteration 3 waiting for second-pass columns
     - 317
   * - iteration 2 waiting for second-pass write cycles
     - 15
   * - loads not hidden under other slots
     - 10
   * - codeword
     - 1,378 (limit 1,380)
   * - longest iteration without the second-pass wait
     - 269 (limit 300)

Loads, payload reads and the second pass take the read slots that the
iterations leave (828, 684 and 828 in 16,780 cycles of the model's run). The
second pass is budgeted on its own, like the plan's budget, so the iteration
figure leaves out the cycles in which iteration 3 waits for a column that has
not been second-passed. ``ITER_CYCLES_MAX`` counts the same way, and
``CW_CYCLES_LAST`` counts everything.

The model is slightly pessimistic against the RTL, whose second pass keeps
more columns in flight. The sequencer's unit bench on the test matrix gives
1,294 cycles a codeword and iterations of 301, 259, 261 and 290 cycles. The
top-level bench's sustained run (``test=workload``) gives a mean interval of
1,221 cycles between codeword completions (at most 1,334) and 299 cycles for
the longest iteration. At 1,334 cycles a codeword the decoder carries 12.9
Gb/s of codewords at 1.0 GHz, above the 12.5 Gb/s line rate.

The first version of the schedule, with one second-pass column in flight and
contiguous phase-2 runs, gave 1,748 cycles a codeword in the model and 2,705
in the RTL on a random matrix, as the run record Schedule runs: cycle model
and sequencer gives.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.0 GHz (shift mode 100 MHz)
     - everything but the ring node
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - ring node and the ring side of the register bridge

Each reset pin passes a two-flop synchronizer in its own domain, which
asserts and releases the reset at a rising edge of that domain's clock. The
synchronizer flops are the kit's ``DFFASRHQNx1`` with their set and reset
pins tied off. Every other register uses a synchronous reset from the
synchronizer output, because no ASAP7 scan flop has an asynchronous reset.
The partition receives the synchronized core reset. The synchronizer output
changes at the second rising edge after the pin changes (the first edge
samples the pin), so the logic of a domain enters reset at the third rising
edge of its clock after the pin falls and leaves it at the third after the
pin rises. A pin that falls or rises close to an edge may be taken
one edge later. A reset takes effect only while the domain's clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Effect when asserted alone
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, clocks running
     - Every codeword in the block is lost without being counted. Counters,
       settings and ``matrix_valid`` return to their reset values (the matrix
       memory keeps its contents and a commit makes it valid again).
       ``pay_valid`` is low and the input is ignored from the third rising
       edge of ``core_clk`` after the pin falls. Input is taken from the
       third rising edge after the pin rises. A register request in flight on
       the ring side is carried out once the core leaves reset, and then
       answered.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles, clocks running
     - ``ring_out_valid`` is low and ``ring_in_`` is ignored from the third
       rising edge of ``ring_clk`` after the pin falls. Input is taken from
       the third rising edge after the pin rises. A request held by the node
       is lost without a response (a write that the core had already
       performed stays performed). The core domain is not affected.

A pin held low for the minimum length is sampled low at three edges at
least, even when it falls and rises close to an edge, so the logic takes its
reset at three edges at least. The ring-to-core handshake needs no
longer reset, because each side waits for the other's acknowledge to fall
before a new request, whichever side was reset.

Register transfers cross from the ring domain to the core with a four-phase
request and acknowledge handshake. The request's address and data are held in
ring-domain registers while the request is high. The read data is held in
core-domain registers while the acknowledge is high. Each direction passes a
two-flop synchronizer.

Scan
====

Every register except the four stages of the two reset synchronizers is a
scan flop (``SDFHx1`` of the register's threshold voltage). Synthesis maps
registers to ``DFFHQNx1``, and the floorplan step (``flow/scan_swap.tcl``)
replaces each one by the scan flop before the core is sized, so the
utilization targets count the scan flops. The chains are stitched by
location on the placed design (``flow/scan_stitch.tcl``), one clock domain
to a chain, so no lockup latch is needed. Within the strip of flops that a
chain takes, the flops behind one clock gate follow each other (groups in
the order of their mean place along the strip), so that a shift path
crosses between clock branches only where the chain leaves a group: 194
times in the partition's eight chains (run P6). Once the clock tree exists,
both levels stitch their ``core_clk`` chains again leaf by leaf
(``flow/scan_leaves.tcl``). Each chain keeps its flops, ports and
synchronizer pairs but takes them one clock leaf after another, since a
shift path between two leaves carries their skew into its hold. At the top
this cut the leaf changes inside the chains from 8,936 to 2,904 (run T9).
The ring chain keeps its order. Gated branches of ``core_clk``
belong to the ``core_clk`` chains, because their clock gates pass the clock
while ``scan_enable`` is high. A synchronizer's first stage is never the
last flop of a chain. The reset synchronizers' stages are ``DFFASRHQNx1``
cells with their set and reset pins tied off, which the scan replacement
leaves in place, so they stay out of the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length (flops)
     - Ports
   * - partition
     - 8, ``core_clk``
     - 1,589 or 1,590
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - top
     - 8, ``core_clk``
     - 2,519
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - top
     - 1, ``ring_clk``
     - 181
     - ``scan_ring_in``, ``scan_ring_out``
   * - top, through the partitions
     - 32, ``core_clk``
     - as the partition's
     - ``scan_part_in[31:0]``, ``scan_part_out[31:0]`` (partition ``p``
       on bits ``8p`` to ``8p+7``)

Shift runs every clock at 100 MHz with ``scan_enable`` high, in the
``shift`` mode of the constraints. Each ``SDFHx1`` has only an inverting
output, so a bit leaves a chain inverted when the chain's length is odd.
``tests/scan/run.sh`` shifts a pattern through every chain of a gate-level
netlist and fails on any chain that does not deliver it after exactly its
length.

Floorplan and clocking
======================

The top is a 2 by 2 arrangement of partitions around a central spine. The
sizes below are derived by the floorplan script (``flow/floorplan.tcl``) from
the synthesized area, and the figures are those of the placement runs in
the runs table (Runs).

.. list-table::
   :header-rows: 1

   * - Item
     - Partition
     - Top
   * - utilization target (cells, taps and macros over the core; at the top,
       over the core less the partition footprints)
     - 54%
     - 52%
   * - growth allowed for by the floorplan (placement buffers and resizing)
     - 8%
     - none
   * - core
     - 193.482 by 193.590 um
     - 521.640 by 406.890 um (aspect 1.28)
   * - die (core plus 2.16 um of margin on each side)
     - 197.802 by 197.910 um
     - 525.960 by 411.210 um
   * - placed utilization (runs P5 and T4, scan flops included)
     - 54.59%
     - 51.87%
   * - routing layers
     - M1 to M6
     - M2 to M7, a third of the M7 tracks reserved for the chip
   * - supply
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, supply pins on M6
     - the same, plus M8 and M9 straps at 25 um over the whole block

The sizes of both levels are well over the plan's estimates of 24,000 and
20,000 cells, so the planned sizes are corrected here to those of the first
full synthesis (``make -f flow/Makefile synth``, flat mapping at SS).

.. list-table::
   :header-rows: 1

   * - Partition unit
     - Cells
     - Top unit
     - Cells
   * - 64 min-sum lanes
     - 19,136
     - crossbar
     - 21,592
   * - re-equalizer
     - 28,205
     - sequencer and matrix check
     - 36,553
   * - layer state
     - 11,888
     - first-pass DFE
     - 9,715
   * - sign unit
     - 7,803
     - input, burst buffer and loader
     - 15,624
   * - sample store, in-flight, status, own logic
     - 10,259
     - sample mover
     - 7,565
   * -
     -
     - payload, registers, ring node and bridge
     - 4,297
   * - partition, hierarchical mapping
     - 77,291
     - top, hierarchical mapping
     - 95,346
   * - partition, flat mapping (planned size)
     - 66,611
     - top, flat mapping (planned size)
     - 92,032

The sequencer's registered issue inputs later added 684 cells, so the top's
flat mapping is now 92,716 cells (87,012 without buffers and ties, as the
sign-off size check counts them), and the partition's is 66,600. The
sign-off settings plan 48,000 cells for the partition and 40,000 for the
top and allow 1.5 times that. The partition is within that allowance and the
top is not. The lane count is 64, the only value the RTL supports; halving it
would double the cycle counts and still leave the partition near 52,000
cells, because the lanes are less than a third of it.

The partition is square. Its 1,104 signal pins are all on M4 on the edge that
faces the spine, 96 nm apart, with the 768 crossbar bits at the corner
nearest the hub. The six posterior register files sit at that corner, the
four 64x256 SRAMs flank the lanes with their pin edges towards them, and the
sample SRAM, which moves only 128 bits a cycle, lies farthest from the bus.
Each 64x256 SRAM has 523 pins on one 47 um edge. The lower pair stands
15.1 um clear of the register files' row, and soft placement blockages
5.4 um deep lie in front of the SRAMs' pin edges and of the westmost
register file's, so that the placer leaves M1 to M3 there to the pins'
wires (repair buffers may still go in). The global route of run P5R had
overflowed at those edges (1,576 units); that of run P6 ends with 64.

At the top the spine is 126.0 um wide (the core width less two partition
widths), which leaves room for the crossbar's 3,072 register bits between
the four partition corners and for the burst-buffer SRAMs in pairs north and
south of the hub, with their pin edges towards the spine's centre line. The
west and east channels between the partition pairs are 10.8 um wide and plain,
and carry the ``rx_`` input and the ``pay_`` link to their pins at the channel
mouths. The four copies are placed R0, MY, MX and R180 so that each one's bus
corner faces the hub. M4 tracks lie at 12 + 48k nm, so the MX and R180 copies
are placed with their origin plus height at 24 nm modulo 48 nm, and the
floorplan check confirmed in run T5 that all 4,420 partition pins of the four
copies (then 1,105 a copy) lie on M4 tracks. The chip's third of the M7 tracks is reserved by route
blockages in two bands over the partition columns, where the top needs little
M7, and the spine keeps all of its M7.

The block is fed from the chip's bumps, each rail's bumps 50 um apart, so
the M8 and M9 straps at a 25 um pitch put a strap of each net under every
bump. The core grid's M8 straps stop at the partitions, and over the M7
bands no via stack can reach a partition's M6, so the M9 straps there are
joined only by the M8 straps in the 10.8 um channel between the partition
rows. The M8 offset is derived from that channel so that one strap of each
net runs in it; without it the VDD M9 straps over both bands were left
floating and removed (56 VDD bumps against 80 VSS in run T4, 88 and 80
since). The mesh joins the top's M5 straps and the partitions' M6 supply pins
from M9, with M7 only as via pads. Static IR drop of 3% is shared as 2.25% at
the top and 0.75% in the partition.

The partition's port budgets are derived in the Gomeisa-LDPC integration
notes (section Partition port budgets), and hold in all four placements
because the flips keep every pin at the same distance from the hub's centre
line. Every partition input is registered on entry and every output leaves
from a flop, so 600 ps of the 1,000 ps go to the top (hub flop, up to 195 um
of wire with repeaters, and the clock spread) and 400 ps to the partition.

Clock trees
-----------

Each level's tree is built by ``flow/cts.tcl`` on its placed and stitched
design, with the wires estimated on M5 and the flops and tree buffers in
LVT. The tree builder balances the register tree against the deepest gated
branch. The script then reads the mean clock arrival of every gated branch
and of the ungated registers and pads each branch that is more than 20 ps
early, with a chain of ``BUFx4`` in front of its clock gate (or in front of
the first buffer of the ungated registers' tree), against the deepest
branch after the tree is built. The SRAM clock pins are taken off while the
tree is built, and each then gets a ``BUFx8`` of its own, fed from the net
that feeds the nearest leaf buffer of registers, so it is clocked with the
registers around it. The SRAMs ask for 50 ps of hold, and their write data
comes from gated registers that are padded only to within 20 ps. At the
top (``flow/clock_taps.tcl``), an SRAM whose inputs still miss hold at FF
by the repair's 15 ps margin is therefore fed from an earlier net of the
ungated tree, as far as the setup slack of its inputs allows with 25 ps to
spare, and the move is kept only where hold improves. These taps are chosen
after the electrical repair, since unbuffered nets on the bare tree understate
the setup slack of the SRAMs' inputs.

At the top (``flow/cts_partitions.tcl``), the partitions' clock pins are
also taken off while the tree is built. Each is then fed by a line of its
own from the root buffer's output: up or down the spine and across to the
pin, a ``BUFx12`` every 60 um at most and the last one just outside the
pin's edge. A partition's registers lie its insertion delay behind its pin
(the ``max_clock_tree_path`` of its slow view, 460.7 ps in run T5). While
the partitions' registers come later than the mean of the top's registers,
``BUFx8`` stages are put after the root in front of the whole top tree,
which delays every top branch alike and keeps the tree builder's balance
between them; a partition that comes early then gets ``BUFx4`` stages in
front of its pin. A gate of the top whose registers come 15 ps or more
before the mean of the top's registers, from which the port budgets count,
then gets ``BUFx4`` stages in front of its clock pin. Gates that come late
are left as built (see run T11). Before the top's tree is built, the top is
placed against a view of the partition written with ideal clocks, whose
arcs do not carry that insertion delay.

In run T5 the lines made the north partitions' registers 774 ps and the
south ones' 654 ps late against a top mean of 539 ps; eight stages after
the root and three in front of each south pin left the top's registers at a
mean of 743.7 ps and the partitions' at 733.7 to 755.3 ps, with the top's
gated branches between 681.5 and 782.5 ps (SS, placement parasitics). The
tree is that deep because the clock port and the root are at the south
edge and the north partitions' lines are 340 um long.

Below a small clock gate the tree builder can leave one buffer driving
registers spread across the block (68 um under a result gate in run P6,
96 ps of clock-pin slew at TT). Every leaf net whose registers spread over
more than 25 um in x or y is therefore cut in two along its longer side, and
the second half gets a copy of the leaf buffer at its centre, before the
branches are balanced.

After the tree, every port that switches gets a ``BUFx4`` beside its pin
unless its only cell is a buffer or an inverter, and ``repair_design``
follows. Scan stitching connects the scan inputs straight to their first
flop, and synthesis leaves some ports on logic or, at the top, on a
partition's pin. Timing repair from then on keeps buffers.

Global routing is made once. Electrical repair, then setup repair at SS
and hold repair at FF with global-route parasitics, are each followed by an
incremental route of the nets they changed. A second route from scratch
after the repair detoured other nets up to 0.83 ns of slew in run P6.

In the partition (clock tree of run P6) the 47 branch means lie between
436.9 and 464.2 ps at SS, against 134 to 582 ps when the tree builder's own
balancing was switched off. With the chains grouped by clock gate, the
hold repair after the tree inserted 8,601 buffers (14,446 in run P5, where
it stopped at its limit) and left -0.45 ps at placement parasitics.

Verification
============

The reference model (``model/ldpc_model.py``) implements the Function
section bit-exactly, with the DFE both vectorised and as the plain sequential
recursion. The test matrix, the matrices with a 64-entry and a 65-entry layer
and the 11-layer matrix are built by ``model/matrices.py``, and
``model/gen_cases.py`` encodes codewords, sends them through a two-tap
inter-symbol-interference channel with Gaussian noise, and writes the cases in
``tests/cases/``. ``tests/model/test_model.py`` holds the model to a
one-sample-at-a-time transcription of this specification and to the parity
checks of every matrix.

The top-level testbench (``tb/ldpc_tb.sv``) was written from this
specification and the interface specification, independently of the RTL.
Its twelve runs are listed below. Every delivered beat,
``pay_first``, ``pay_last`` and ``pay_status`` is compared with the model's
case, and the counters are read over the ring.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - the sustained run: 8 codewords in 2 bursts fed ahead of the decoder,
       ``FIGURE cycles_per_codeword`` and ``FIGURE cycles_per_iteration``;
       it fails if ``ITER_CYCLES_MAX`` exceeds 300 or a steady-state
       codeword takes more than 1,380 cycles
   * - ``review_a``
     - ring forwarding, drops and register rules (a ``MATRIX`` entry written
       with all ones reads its fields only), then the cases ``strong``
       (LLRs at the clip), ``boundary`` (interference at column boundaries),
       ``failing`` (correct, unconfirmed and failing words) and ``codes``
       (the in-flight code's boundary at 24 in every lane)
   * - ``review_b``
     - every matrix limit broken alone and refused with its code, then
       ``degree64``, the 11-layer matrix, a 16-layer matrix of 12 entries a
       layer, a 3-layer matrix, the case ``lastword`` (a partly filled last
       sign word whose register the next iteration takes again), the case
       ``late`` (a second-pass column held back only by its last iteration-2
       write), and commits with ``MATRIX`` reads while the check runs, each
       followed by a codeword of ``late``
   * - ``review_c``
     - a one-codeword burst and an idle line, a cut burst, a one-cycle burst,
       a restart by ``rx_first``, and a settings write in mid-codeword
   * - ``overrun``, ``backpressure``
     - valid held high through long bursts, and ``pay_ready`` held low; lost
       codewords, status bits and every payload that leaves. ``overrun`` then
       loads the case ``slow`` (a 14-layer matrix of 230 entries whose layers
       read early the columns that the layer before writes late, about 2,400
       cycles a codeword) and cancels one, then two codewords behind one that
       is loaded and waiting, and checks that every codeword that arrived
       completely is delivered and the block ends idle
   * - ``core_reset``, ``ring_reset``
     - each reset alone in traffic, and an access in the first cycle after it;
       ``ring_reset`` also asserts the pin inside a ring cycle while flits are
       forwarded and checks that ``ring_out_`` hold until the next edge
   * - ``reset_start``
     - a random start state, ``MATRIX`` entries never written (bits outside
       the fields read 0), both resets at minimum length together and then
       alone
   * - ``sweep_core``, ``sweep_ring``, ``sweep_both``
     - a reset at every core-cycle offset of a ring-to-core transfer

Arithmetic against a full-precision decoder
-------------------------------------------

``python3 model/r1_report.py 50`` decodes 50 codewords of the test matrix in
each condition three ways: with this specification's arithmetic, with the
in-flight magnitude plainly saturated at 15, and with a full-precision
reference that has no in-flight code and saturates neither ``Q``, ``P`` nor
the minima. The channel has amplitude 16 and inter-symbol interference of 5
and -2, matched by the DFE taps. The figures below are those of the run
record Model runs: the check-message cap, and the report gave the same
figures again at commit 56d27c5. A word counts as decoded when its status
is 00 and its payload is correct.

.. list-table::
   :header-rows: 1

   * - Scale
     - Noise sigma
     - Extrinsic of wrong sign after iteration 2, 4-bit code / saturation at 15
     - Decoded of 50, this arithmetic / reference
   * - 4
     - 6
     - 0 / 0
     - 1 / 1
   * - 4
     - 7
     - 0 / 0
     - 0 / 0
   * - 8
     - 6
     - 1.16e-6 / 2.89e-5
     - 49 / 49
   * - 8
     - 7
     - 6.84e-4 / 1.56e-3
     - 18 / 21
   * - 16
     - 6
     - 3.47e-6 / 2.27e-3
     - 43 / 50
   * - 16
     - 7
     - 5.25e-4 / 7.69e-2
     - 6 / 35

The wrong-sign rate is per transmitted position and compares the extrinsic
``e = P - L`` with the reference's soft-symbol sign. Without noise, and at
sigma 4, every word decodes at every scale. Near the threshold (sigma 7)
this arithmetic trails the reference even at scale 8, by 18 words against
21, and at unity scale it decodes 6 where the reference decodes 35. This is
a known weakness of the chosen widths. The bench cases use scales 8 and 16
and do not hide it. Fifty words a condition separate 6 from 35 clearly, but
not 18 from 21.

Each unit also has a self-checking bench in ``tests/unit/`` against a
reference of its own, and ``tests/access/run.sh`` measures, with probes, the
cycles from each bank's read to each partition's lanes (5 for all sixteen
pairs; it fails on any pair over 5 or any difference).

Further checks of the project's own cover what the sign-off command does not
measure. ``tests/reset_x/run.sh`` runs the top in Icarus with every register
and SRAM word unknown, holds both resets for their minimum length and fails
if any control output (``pay_valid``, ``pay_first``, ``pay_last``,
``pay_status``, the ring's valid, hop, response, write and error outputs)
is unknown in the 2,000 core cycles that follow. ``tests/reset_edge/run.sh``
asserts and releases each reset pin between clock edges and fails if the
synchronized reset, the partitions' ``core_rst_n`` or ``ring_out_valid``
changes other than at a rising edge of its own clock, or at another edge
than the second (the reset) or the third (``ring_out_valid``) after the pin.
``flow/check_final.tcl``
measures the SLVT share, the utilization, the channel widths, the M7
reservation and the routing layers on a final database, and
``tools/flat_timing.sh`` times the top flat, with each partition copy's
netlist and parasitics, in both modes at SS and FF. The scripts in
``tests/mutants/`` cover nine of the sign-off's surviving mutants, six of
them under the command rules of the sequencer. Six are proved unable to
change an output. For partition mutants 95, 101 and 104 the proofs end at
the layer state and the signs that the lanes take, and the step from there
to the outputs is argued (run record Mutant runs: survivors). Each script
has a mode with looser rules, a wrong claim or a planted fault in which it
must fail. ``tools/check_selftest.sh``
plants a fault for each of these checks and passes only if each one fails.

