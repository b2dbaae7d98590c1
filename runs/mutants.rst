=============================
Mutant runs: survivors
=============================

``signoff run <level> --only mutants`` draws 30 mutants over all modules and
20 more in control logic, runs the twelve bench runs on each, and requires
26 of 30 and 14 of 20 to be caught. The draw follows each expression's text,
and every run below drew the same numbers with the same changes on both
levels. A mutant that no run catches is a survivor. Runs at commit 56d27c5
(before), 1ada697 (bench and cases changed), f46467d (case ``lastword``
added at the end of ``review_b``) and 24f3ae1 (``lastword`` moved ahead of
``late``), all with the same RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All
     - Control
     - Survivors
   * - top
     - 56d27c5
     - 26 of 30 (86.7%)
     - 19 of 20 (95.0%)
     - 4, 7, 22, 26; 102
   * - top
     - 1ada697
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 7, 26; 102
   * - top
     - f46467d
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 7, 26; 102, 103
   * - top
     - 24f3ae1
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 7, 26; 102
   * - partition
     - 56d27c5
     - 28 of 30 (93.3%)
     - 14 of 20 (70.0%)
     - 28, 30; 93, 95, 98, 100, 101, 104
   * - partition
     - 1ada697
     - 29 of 30 (96.7%)
     - 14 of 20 (70.0%)
     - 30; 93, 95, 98, 100, 101, 104
   * - partition
     - f46467d
     - 30 of 30 (100%)
     - 14 of 20 (70.0%)
     - 93, 95, 98, 100, 101, 104
   * - partition
     - 24f3ae1
     - 30 of 30 (100%)
     - 14 of 20 (70.0%)
     - 93, 95, 98, 100, 101, 104
   * - top
     - 00347b4
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 7, 26; 102
   * - partition
     - 00347b4
     - 30 of 30 (100%)
     - 14 of 20 (70.0%)
     - 93, 95, 98, 100, 101, 104
   * - top
     - e36bbf2
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 7, 26; 102
   * - partition
     - e36bbf2
     - 30 of 30 (100%)
     - 14 of 20 (70.0%)
     - 93, 95, 98, 100, 101, 104
   * - top
     - f39b4a6
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 7, 26; 104
   * - partition
     - f39b4a6
     - 30 of 30 (100%)
     - 14 of 20 (70.0%)
     - 93, 95, 98, 100, 101, 104

At f39b4a6 the RTL of the sequencer, the ring node, the register block and
the reset synchronizer had changed (commits 56d5ac2, 3859604 and b5e6f5c),
and the bench had gained the slow overrun case and the reset and
``MATRIX`` checks. The top's control draw moved by two: its survivor 104 is
the mutant that earlier draws numbered 102 (``group_ready`` without reset,
``rtl/top/ldpc_input.v``), and ``tests/mutants/input_reset_proof.sh`` still
proves it equivalent on the new synchronizer, whose reset at the logic
lasts as long as the pin is held, three edges at least. The partition's
draw is unchanged. ``tests/mutants/read_valid_proof.sh`` (top 7) proves
its miter equivalent again on the RTL of f39b4a6, in 15 min 55 s on a
loaded machine (10 min 33 s before), and
``tests/mutants/boundary_delay_proof.sh`` (top 26) proves its lemmas again.

Both levels passed ``--only bench,coverage`` at 1ada697 (top 16 of 16
items, partition 15 of 15; lines 99.26% and branches 98.71% at the top,
98.46% and 98.79% in the partition). The bench's RTL simulation took 24.4 s
at the top and 23.6 s in the partition, inside the 40 s that the sign-off
allows for all runs together. The new cases lengthen ``review_a`` from 68 to
75 us and ``review_b`` from 218 to 231 us of simulated time, and the model
test gains about 16 s.

At 24f3ae1 both levels pass ``--only bench,coverage,mutants`` (top 16 of
16 bench items, partition 15 of 15; coverage unchanged, lines 99.26% and
branches 98.71% at the top, 98.46% and 98.79% in the partition). The case
``lastword`` lengthens ``review_b`` from 231 to 245 us of simulated time.
The twelve runs took 21.0 s (top) and 21.5 s (partition) of CPU time
together, against 23.6 s in the partition at 1ada697; the wall times of
these runs varied with the machine's load (load average 12 to 22) and are
not comparable with the earlier figures.

The runs at 00347b4 and e36bbf2 are those of ``make test`` (12 steps
passed each time; 23 minutes at e36bbf2 with the partition's placement
already built), on the RTL, bench and cases of 24f3ae1. No bench case was
added since: the survivors below are settled by proofs, which the sign-off
runs do not take into account, so the catch rates stay as they were.

With ``lastword`` at the end of ``review_b`` (f46467d), top mutant 103
survived. It makes the matrix check load ``shift`` from the memory's read
data in every step instead of only in ``CAPTURE``, so a ``MATRIX`` read that
lands between the capture and the update gives a column the wrong
second-pass rotation. Only the commits under ``MATRIX`` reads at the end of
``review_b`` place such reads, and each of them is followed by a codeword
of the case loaded last. With ``late`` decoded there the wrong rotation
changes the payload (41 failed checks); with ``lastword`` no check failed.
At 24f3ae1 ``lastword`` runs before ``late``, and mutant 103 is caught by
``review_b`` again. That catch depends on which case the last commits
decode.

Survivors and how each is settled
=================================

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Settled by
     - Outcome
   * - top 4
     - bit 4 of column 47's last use lost in the matrix check (241 read as
       225, 16 as 0)
     - case ``late`` in ``review_b``
     - caught (``test=review_b``)
   * - top 22
     - the free-entry search inverts its any-free flag after groups 15 and
       14
     - limits of 300 and 1,380 cycles in ``workload``
     - caught (``test=workload``)
   * - partition 28
     - lane 28 codes ``|Q|`` of 24 as 15 (``q_abs < 25`` with bit 0 held)
     - case ``codes`` in ``review_a``
     - caught (``test=review_a``)
   * - partition 30
     - an edge marks the word register two places on as complete, instead of
       the register of the previous edge
     - case ``lastword`` in ``review_b``
     - caught (``test=review_b``)
   * - top 102
     - ``group_ready`` of the input loses its synchronous reset
     - equivalence proof, ``tests/mutants/input_reset_proof.sh``
     - proved equivalent; still a survivor in the sign-off run
   * - partition 100
     - the sign unit's ``cur_word`` loads the edge's word in every cycle out
       of reset, not only on a new word
     - lemma proof, ``tests/mutants/sign_word_proof.sh``
     - proved equivalent under the sequencer's ``seq_edge`` rule; still a
       survivor in the sign-off run
   * - top 7
     - ``seq_rd_valid`` high in every cycle
     - cone check and equivalence proof, ``tests/mutants/read_valid_proof.sh``
     - proved equivalent on the read path, the rest by the cone check; still
       a survivor in the sign-off run
   * - top 26
     - boundary-decision delay line of partition 0 shortened from 6 to 4
       stages
     - cone check and lemma proofs,
       ``tests/mutants/boundary_delay_proof.sh``
     - proved equivalent at partition 0's inputs where it takes them;
       still a survivor in the sign-off run
   * - partition 98
     - the layer state's store counter leaves reset at 1, so one store of
       word 3 of layer 0 follows reset
     - miter proof, ``tests/mutants/store_reset_proof.sh``
     - proved equivalent under the command rules; still a survivor in the
       sign-off run
   * - partition 95
     - the layer state is also fetched in iteration 1
     - control and data proofs, ``tests/mutants/fetch_iter_proof.sh``
     - proved equivalent where the lanes use the layer state, under the
       sequencer's edge-stream rules; still a survivor in the sign-off run
   * - partition 93
     - the sign unit's forced write-back also reads at word register 0's
       address
     - control proof, ``tests/mutants/sign_port_proof.sh``
     - proved unable to act under the command rules (no forced write-back
       is ever taken); still a survivor in the sign-off run
   * - partition 104
     - the write-back search takes register 2's or 3's dirty flag for the
       current register 0 or 1
     - control and data proofs, ``tests/mutants/sign_port_proof.sh``
     - every sign the lanes take proved right, under the command rules and
       three data rules (one of them argued, see below); still a survivor
       in the sign-off run
   * - partition 101
     - the allocation flag is set in the cycles without a new word
     - control and data proofs, ``tests/mutants/sign_port_proof.sh``
     - every sign the lanes take proved right, under the command rules and
       three data rules (one of them argued, see below); still a survivor
       in the sign-off run

Top 22, free-entry search
-------------------------

With the mutant, ``found`` is low whenever groups 0 to 13 are full and one
of groups 14 and 15 has a free entry, so the bank is never filled past 112
entries and loads wait for entries that are free. Payloads stay correct, and
the only outward effect is speed: in ``test=workload``, ``ITER_CYCLES_MAX``
rose from 299 to 359 and the worst steady-state codeword from 1,334 to 1,400
cycles. The decoder specification (Cycle budget) limits the test matrix to
300 cycles an iteration and 1,380 a codeword, and the bench only printed
the figures. The workload run now fails above either limit. On the sign-
off's mutant netlist the run fails
with::

   BENCH FAIL: a codeword took 1400 cycles in steady state, over 1380
   BENCH FAIL: ITER_CYCLES_MAX 359 over 300

The unmutated RTL gives 1,221 (mean), 1,334 (worst) and 299, so the
iteration limit is met by one cycle; a schedule change that costs a cycle
an iteration on the test matrix will fail this run.

Top 4, second pass held back by the last iteration-2 write
----------------------------------------------------------

The decoder specification (Loads, second pass and payload reads) reads a
column in the second pass once its last iteration-2 write has been
commanded. The mutant makes column 47 eligible 16 entries early. In the test
matrix (last use 241) the columns before 47 in second-pass order keep the
second pass back until the end of iteration 2, so the early eligibility was
never used. The new case ``late`` (four layers of 12, 12, 26 and 25 entries)
puts column 47 first in second-pass order, last used at entry 16, and opens
layer 1 with the column that closes layer 0, so that layer 1 waits for that
write. In those free read slots column 47 is not pending and only the
last-use rule holds it back. With the mutant the second pass reads it before
its layer-1 update, and ``review_b`` fails on 287 checks of the case's
payload; the unmutated RTL passes (``review_b`` 9.8 s).

Partition 28, in-flight code boundary in every lane
---------------------------------------------------

The code table maps ``|Q|`` of 19 to 24 to code 14 (21) and 25 to 31 to
code 15 (28). A larger magnitude never changes a sign directly, and in the
model the fault in lane 28 alone changed no output of 1,500 random codewords
at scale 8, nor of 1,500 at scale 16 (sigma 5.0 to 7.5). The new case
``codes`` holds two failing words at unit scale (sigma 8.0 and 8.5, seed
214). Coding 24 as 15, or 25 as 14, in any single lane
(the rows of one residue modulo 64, in all four partitions) changes the
output; ``tests/model/test_model.py`` checks this for all 64 lanes in about
16 s and fails with 17 missed lanes for seed 201. ``review_a`` fails on the
mutant with 11 checks, all payload beats of the case.

Partition 30, the last sign word marked complete late
-----------------------------------------------------

A sign-word register is written back once it is complete, that is once its
slot 3 has passed stage 6 or the next word's first edge has. The mutant
marks the register two places on instead of the previous one, so a word
that ends before slot 3 is complete only two words later. Only the last
word of an iteration can end that way, when the entry count is not a
multiple of 4. Its register is taken again by word 3 of the next iteration,
whose old signs must be read by the third cycle after its first edge.

In the case ``lastword`` (78 entries, the last word holding entries 76 and
77) layer 0 of the next iteration reads its entries without a stall while
the phase 2 of layer 4 runs. With ``I`` the sign unit's cycle of word 3's
first edge, the unmutated RTL writes the last word back in ``I-4`` and reads
word 3's old signs in ``I+1``. With the mutant the register becomes complete
only in ``I+2``, six cycles after word 2's first edge, so the write-back
takes ``I+2`` and the old-sign read falls to ``I+3``, where the phase-2 read
of word 19 for layer 4 holds the port. The read is lost, word 3 takes stale
signs, and the decoding differs from there. The sign unit's ``miss``
flag is not wired to any output, so only the payload shows it. The case
holds one failing word far above the threshold (sigma 9.0, seed 200), whose
payload changes with any wrong old sign. On the sign-off's mutant netlist
at 24f3ae1, ``review_b`` fails with 12 checks, all payload beats of the
case (84 at f46467d, where the case ran after ``late``)::

   BENCH FAIL: payload of codeword 0 (case lastword) beat 4 differs: data differs, first 1/1, status 3/3, last 0 (at 210684000 ps)
   BENCH FAIL: 12 checks failed in test review_b

The layer degrees (17, 17, 16, 16, 12) and the place of the weight-3 parity
column (last in layer 0, first in layer 4) were found by a sweep of 139
matrices of 5 and 6 layers with an entry count not divisible by 4. Six of
them caught the mutant, each through the same timing. With the chosen
matrix, all 45 noise draws tried (seeds 200 to 214 at sigma 7.0, 8.0 and
9.0) caught it, so the catch rests on the schedule and not on the draw.

Top 102, group_ready without reset: equivalence proof
-----------------------------------------------------

``group_ready`` loads ``data_valid`` in a reset cycle with the mutant. The
equalizer's ``out_valid`` is reset synchronously, so from the second edge of
a reset ``group_ready`` is low again, and the registers it loads in that
cycle (write address, tag, macro select, write data) feed only the
burst-buffer write pins, which count only with ``bb_wr_req``, and are
reloaded by the next group. The synchronizer keeps the input's reset low
for at least three edges. The sign-off's own proof cuts the
synchronizer out, so its reset may last one edge, and the mutant stays a
survivor there.

``tests/mutants/input_reset_proof.sh`` builds a miter of ``ldpc_input``
against a copy without that reset (the only edit), behind a cycle view of
the two-flop synchronizer, from a start of zeros, with every other input
free. It compares every output in every cycle, the burst-buffer write pins
only with ``bb_wr_req``. Clock gates are kept through ``clk2fflogic``, and
undefined constants are set to 0 in both copies alike. ``yosys-abc``
merges the copies by latch correspondence (11,640 latches to 5,421) and
then proves the property by PDR::

   Verification of invariant with 2845 clauses was successful.
   Property proved.  Time =    18.11 sec

Run with ``one_cycle``, which lets the reset last one edge, the same flow
ends with ``Output 0 ... was asserted in frame 35``. The script runs in
1 min 46 s and is not part of ``make test``.

Partition 100, the sign unit's current word: lemma proof
--------------------------------------------------------

``cur_word`` is read only by ``new_word = edge_valid && (!cur_valid ||
edge_word != cur_word)``, and only while ``cur_valid`` is set, so the two
designs behave alike as long as they hold the same ``cur_word`` whenever
``cur_valid`` is set.
``tests/mutants/sign_word_proof.sh`` proves, by PDR on each copy of
``ldpc_sign_unit`` alone, that ``cur_valid`` implies ``cur_word`` equal to
the word of the edge index taken at the previous edge. The proof assumes
what the sequencer and the partition's command registers do: ``seq_edge``
is assigned only with an iteration read, whose ``edge_valid`` comes in the
cycle that samples the new index, or set to 0 in reset, a reset lasts two
edges or more, and no edge follows it for two edges. The interface
specification does not promise that ``seq_edge`` holds between iteration
reads, so a partition fed by another sequencer could tell the mutant apart.
The sign memory's read data is a free input, and the per-slot clock gates
are written as enables; neither holds a register of the property. Both
copies pass in about a second; with ``free_edge`` (the index may change at
any edge) the original fails, as it should. The sign-off's proof, with the
partition's inputs free, cannot use the rule, and the mutant stays a
survivor there.

Partition 98, a store after reset: equivalence proof
----------------------------------------------------

With the mutant the layer state's ``store_left`` leaves reset at 1, so the
minima memory is written at word 3 of layer 0 in every reset cycle and in
the first cycle after it, with whatever ``final_state`` holds. Iteration 1
of the next codeword fetches nothing and stores all four words of layer 0
at its end, and layer 0 of iteration 2 starts after the last layer of
iteration 1, at least 7 cycles after the store command of layer 0 (two or
more layers of 12 or more entries, one read a cycle, the store command 6
cycles after the last read).

``tests/mutants/store_reset_proof.sh`` builds a miter of
``ldpc_layer_state`` against a copy with that reset value (the only edit),
with the minima memory cut out and one read data for both. From a start of
zeros, with every data input free, it assumes what the partition's command
registers and the sequencer give: no fetch or store command in reset,
store commands 12 or more cycles apart, and no fetch before 7 cycles after
the first store command of layer 0. It proves that the memory pins agree
in every cycle but for the mutant's extra store, that the word this store
leaves different is written again by both before either reads it, and that
every output agrees. Both memories therefore hold the same word at every
read, which is what the shared read data stands for. The gated registers
are written as enables. ``yosys-abc`` merges the copies (5,320 latches to
1,948) and proves the property::

   Verification of invariant with 70 clauses was successful.
   Property proved.  Time =     5.30 sec

With ``early_fetch``, where a fetch may come before that store, the miter
fails in frame 5. The script runs in about 11 s and is not part of
``make test``.

Partition 95, the layer state fetched in iteration 1: control and data proofs
-----------------------------------------------------------------------------

With the mutant the layer state is fetched at the first edge of every
layer, also in iteration 1, where the lanes ignore it (``old_zero``). Each
fetch holds the minima memory's port for five cycles, so a store of the
previous layer may wait. ``tests/mutants/fetch_iter_proof.sh`` builds a
miter of two copies of ``ldpc_layer_state``, one fetched as the partition
does (iterations 2 to 4) and one in every iteration, fed by one edge
stream through the partition's pipeline (commands at c1, old state at c5,
running minima at c6, store command at c7). Each copy has its own macro
output register, loaded with one free memory word at each of its reads.
The edge stream follows the sequencer's rules: layers one after another,
12 or more entries each and at most one edge a cycle, first edges 12 or
more cycles apart, layer index and iteration fixed within a layer, and a
layer index other than the one before.

The control step proves by PDR, from a start of zeros and for both copies,
that no store command comes while a store is still running, that the
original reads only at the address and in the cycle where the other copy
reads too, and that it never reads a word of a layer whose store is still
running in either copy. It also proves the facts that the data step needs:
both copies run each of the original's fetches in step (same
``land_count``, both reading in the fetch's four cycles), the original's
``land_count`` is 1 at the first stage-5 edge of a fetching layer, and the
stage-5 edges of a layer carry the fetch flag of its first edge::

   Verification of invariant with 646 clauses was successful.
   Property proved.  Time =     0.86 sec

Every store therefore writes the same word with the same ``final_state`` in
both copies, and the two memories differ only in a layer that is still
being stored, which the original does not read. The memory word that both
copies take at a read of the original is thus the same, which is what the
shared word of the miter stands for.

The data step assumes the control checks and proves by k-induction
(SymbiYosys, smtbmc with yices, 3 steps) that ``run_state`` and
``final_state`` agree in every cycle and ``old_state`` agrees at every
stage-5 edge of a fetching layer, which is where the lanes use it. Its
lemmas: the running minima agree, the macro output registers agree while
the original's fetch runs, each staging register agrees from the cycle
after the original loads it until the stage-5 edge, and the active state
agrees while the layer at stage 5 is one that fetched. With them the
property is inductive, and the step passes in 8 to 12 s. The whole script
runs in 10 to 13 s with a peak of 67 MB. The earlier form of the data step,
PDR on the miter with the outputs compared and no lemmas (``outputs``,
3,930 latches after merging), was undecided after 15 minutes and has been
replaced.

Each step has its failing mode. With ``short_layers`` (layers of 4 entries
may follow each other) the control step fails in frame 11. With
``every_edge``, which compares ``old_state`` at every stage-5 edge,
iteration 1 included, the data step fails in the base case at step 5: the
mutant's extra fetch in iteration 1 reaches ``old_state`` while the
original's staging registers still hold their old words. ``reach`` finds a
trace in which a fetching layer follows a layer that only the mutant
fetched, with no reset between, and the data check then applies (step 18),
so the assumptions do not rule that case out. The script is not part of
``make test``.

Top 7, posterior reads in every cycle: cone check and proof
-----------------------------------------------------------

With the mutant the partitions read their posterior register files and
load ``xout_data`` in every cycle. In the flattened partition, Yosys lists
the forward cone of ``rd_valid_q`` (``select w:rd_valid_q %co*``) as the
register files' read data, ``rd_valid_s2``, the ``xout_data`` clock gate
and ``xout_data``, so the register files' contents and every other
partition output are unchanged, and at the top ``xout_data`` feeds only the
crossbar. ``tests/mutants/read_valid_proof.sh`` then builds a miter of that
path: the sequencer's ``seq_rd_valid``, ``iss_valid`` and ``seq_rd_addr``
registers and the partition's ``rd_valid_q``, ``rd_addr_q``,
``rd_valid_s2`` and ``xout_data`` gate, written as the RTL has them, one
64-bit register file of the model and ``ldpc_crossbar`` itself, with the
writes, the other partitions' ``xout`` and the load data free and shared.
The crossbar's output is equal in every cycle from a start of zeros::

   Verification of invariant with 6670 clauses was successful.
   Property proved.  Time =   343.11 sec

The run takes 10 min 33 s. With ``any_cycle``, where the crossbar's issue
valid no longer follows the read condition, the output differs in frame 21.
The proof rests on the cone check for the rest of the partition and on the
copied registers matching the RTL; it is not a proof of the whole top.

Top 26, boundary-decision delay: cone check and two lemmas
----------------------------------------------------------

The hub delays ``bt_dec``, the boundary-table entry that the sequencer's
``bt_col`` selects, by six registers on its way to partition 0's
``nbr_in_dec`` and ``nbr_in_soft``. The mutant feeds the fourth register
from the first, so the pins show in ``I+6`` the entry of ``I+2`` instead of
that of ``I``, where ``I`` is the cycle of a second-pass read command
(``seq_op`` 2). ``tests/mutants/boundary_delay_proof.sh`` shows in three
steps that partition 0 takes the same decisions from both:

.. list-table::
   :header-rows: 1

   * - Step
     - What it shows
     - Result
   * - cone check (Yosys, partition with ``part_index`` tied to 0)
     - nothing reads ``nbr_in_soft``, and ``nbr_in_dec`` reaches only its
       input register and, behind it, the re-equalizer's ``dec_hold``, an
       enabled register that reads the stage pipeline
     - holds
   * - sequencer lemma (PDR, matrix memory and matrix check cut out, every
       input free)
     - a command with ``seq_op`` 2 in ``I`` follows ``mv_done`` in ``I-2``,
       no other follows in ``I+1`` or ``I+2``, and ``bt_col`` holds from
       ``I`` to ``I+2`` unless a reset comes between
     - proved, 35 clauses, 0.19 s
   * - sample mover lemma (PDR, burst buffer answering a grant in the next
       cycle, every other input free)
     - the boundary table is never written in the second and third cycle
       after a cycle with ``mv_done``
     - proved, 5 clauses, 0.04 s

``dec_hold`` loads in stage 1 of the re-equalizer, which is ``I+7`` for the
command of ``I``, from the input register that holds the pins of ``I+6``.
The table entries that ``bt_col`` selects are the same in ``I`` and
``I+2``, since the mover does not write the table in ``I`` or ``I+1``, so
``bt_dec`` is the same in ``I`` and ``I+2``. A reset between ``I`` and
``I+7`` clears the partition's command pipeline, and the load does not
happen. Every register of partition 0 therefore holds the same value in
both designs, and so does every output of the top. In the RTL, ``dec_hold``
is loaded only by that stage, and the top connects the hub's outputs for
partition 0 only to ``u_partition_0``; both were read, not proved.

Asked for windows that the design does not keep, the same script fails:
with ``wrong_windows`` the cone check of a partition with ``part_index`` 1
finds ``nbr_in_soft`` read, and bounded model checking finds a second read
four cycles after the first (frame 24) and a table write some cycles after
``mv_done`` (frame 368). The proofs take about 2 minutes, the failing runs
about 6, and neither is part of ``make test``.

Partition 93, 101 and 104, the sign unit's forced write-back
-------------------------------------------------------------

All three mutants act through ``block_any``, the write-back that a waiting
old-sign read forces when the register allocated to a new word still holds
the previous word unwritten. Mutant 93 also reads, with the write, at the
address of word register 0, which corrupts the sign memory. Mutant 104 takes
the dirty flag of register 2 or 3 for the current register 0 or 1 in the
write-back search, so that register's write-back waits until the next word
starts. Mutant 101 sets the allocation flag in the cycles without a new word,
so the current register counts as allocated and ``block_any`` can force its
write-back ahead of a pending old-sign read.

``tests/mutants/sign_port_check.sv`` writes the command rules that the
sequencer and the partition's command registers give the sign unit:

- each iteration takes its entries in order, at most one a cycle, in
  layers of 12 or more entries whose first entries are 12 or more cycles
  apart, and the next iteration starts at entry 0 after a layer's last
  entry of 68 or more (every column is used at least once)
- old signs are fetched in whole iterations, and after a reset of two
  cycles or more the stream starts at entry 0
- a phase-2 run starts exactly six cycles after its layer's last entry,
  with the layer's first entry and ``p2_first``, takes the entries in
  order with any gaps, and the run before it has ended with the entry
  before (or, before entry 0, with an entry of 68 or more)

The last rule is the one that matters. With phase-2 entries in any order,
or with runs that start anywhere, three phase-2 reads can fall in three
cycles (a run ending on the first entry of a word, the next run starting on
the last entry of another, then its second entry), and a register is then
taken while still dirty. A form of the rules without the tie between runs
and layers (not kept) reached that state by PDR in frame 93. Such a sequence
meets the port table of the interface specification but not the layer
loop of the decoder specification, and ``ldpc_sequencer`` never issues it,
since a run is started by its layer's last read and takes the layer's
entries in order. The partition's bench reaches the partition only through
``ldpc_sequencer``, so no bench case can give it.

``tests/mutants/sign_port_proof.sh`` then proves:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Result
   * - view (PDR, original, under the rules above)
     - ``new_word`` is a valid entry in slot 0, ``p2_need`` a valid phase-2
       entry with ``p2_first`` or in slot 0
     - proved, 24 clauses
   * - control (k-induction, 24 steps, ``sign_port_control.sv``)
     - with those two taken from the entries' low bits and phase-2 hits
       free: the lemmas of ``sign_port_lemmas.v``, no urgent read meets a
       taken port, no new word takes a dirty register, and no register is
       allocated while dirty
     - proved for the original, mutant 93 and mutant 104, about 3 s each
   * - control, mutant 101 (the lemmas on the allocation flag and the last
       check left out, since the mutant changes that flag)
     - the other lemmas, no urgent read meets a taken port, no new word
       takes a dirty register
     - proved, about 3 s

Because no register is ever allocated while dirty, ``block_any`` is never
set in the original, and mutant 93, which differs only where ``block_any``
is taken, behaves exactly as the original in every cycle. The rules admit
every command stream that ``ldpc_sequencer`` gives, and more (any gaps in
either phase, any entry count from 69, layer boundaries that change from
one iteration to the next).

Mutants 104 and 101 change the order and timing of write-backs, so the
sign memory's pins differ from the original's. In mutant 104 a completed
current word waits for the next word before it is written. In mutant 101
the allocation flag stays set on the current register, and on an older one
whose word ended before the next word started, so ``block_any`` writes such
a word back ahead of a pending old-sign read. Their control proofs show
that each still writes every word back before its register is taken
again, and never lets an urgent read meet a taken port. The data proof
below shows that every sign the lanes take is then right.

The control proof of mutant 101 needed a lemma that ties the last entry's
slot to the completion flag of the register that took it; without it the
induction failed from an unreached state with stale allocation flags on
three registers.

With ``free_p2`` (phase-2 entries in any order) the forced-write-back check
fails in frame 22 and the control check fails with an urgent read meeting a
taken port in step 6 (36 s together).

Data proof
~~~~~~~~~~

The data check of ``sign_port_check.sv`` tracks the sign of one free entry
in one free lane. A harness bit holds that sign's place in the sign memory,
and the check compares every old sign that the lanes take (stage 5 of a
fetching edge) and every phase-2 sign (the cycle after the command) with
the last new sign of the entry. It needs three rules beyond those above:

- the iterations of a codeword have one entry count, 256 or less (all
  ``MATRIX`` writes come while idle), so a fetching iteration ends where the
  one before it ended and entry 255 is always the last
- the tracked entry has one phase-2 command after each phase-1 command
- an iteration that does not fetch (iteration 1 of the next codeword)
  does not come back to the tracked entry's word, up to the entry, before
  that phase-2 command

The first two follow from the decoder specification and ``ldpc_sequencer``,
and the third is argued at the end of this section.
By reasoning from the RTL, the check fails for the original without the
first rule. An iteration 1 that ends inside the tracked entry's word writes
that word back with a stale sign in the entry's slot, and a following
iteration that fetches and does reach the entry then takes it. No run was
made to show it. The 8-bit entry count also let entry 255 be followed by
entry 0 without a wrap. The earlier undecided runs (``signs`` and
``assumed``) used the rules without these three. With the first rule and a
stronger third one (no return to the word in any iteration), ``signs`` of
the original was still undecided by PDR at the 10-minute limit (frame 15).

The data proof (``data``) runs k-induction in 8 steps (SymbiYosys, smtbmc
with yices) on the unit with the control lemmas assumed. The view and
control checks in the same script justify those lemmas. The lemmas of
``sign_data_lemmas.v`` make the check inductive. Ghost flags mark each
place that holds the tracked sign (each word register's slot, the memory
bit, the last read and the phase-2 register). A lemma says that a flagged
place holds the reference, and the flags follow every load, put, write and
copy of the unit. Further ghost state tracks the tracked word: its latest
register, whether that occupancy fetches, and how many words have started
since. The remaining lemmas tie these to the unit's flags and tags. Only
that occupancy's register can be dirty with the word, and a register that
can be written at the word holds the reference whenever the memory or the
word's register is meant to hold it. An old-sign read of the word then
finds the reference in the memory, and a phase-2 command of the entry
finds it in the register it copies or the memory it reads.

.. list-table::
   :header-rows: 1

   * - Check
     - Copy
     - Result
   * - data (k-induction, 8 steps)
     - original
     - proved, 69 s
   * - data (k-induction, 8 steps)
     - mutant 104
     - proved, 64 s
   * - data (k-induction, 8 steps)
     - mutant 101
     - proved, 86 s
   * - reach_old (ABC ``bmc3``, 90 steps)
     - original
     - trace to a checked old sign at step 76
   * - reach_p2 (ABC ``bmc3``, 30 steps)
     - original
     - trace to a checked phase-2 sign at step 21
   * - bad (ABC ``bmc3``, 40 steps)
     - planted fault
     - wrong phase-2 sign at step 34

The default run of ``sign_port_proof.sh`` takes the view check, the four
control checks and the three data checks, the data checks side by side on
three cores. It took 1 min 50 s, with a peak of 86 MB. With the lane held
at 0 it took 1 min 37 s and 1 min 49 s in two runs.
The reach runs show that the rules admit both checked cases, so the proof
is not vacuous. In the planted fault, phase 2 reads the memory instead of
copying a word that a register still holds, and the bounded run finds a
wrong sign. Each lemma that was missing while the set was built gave an
induction counterexample, which is how the set was found. The reach and
fault runs take 10 min 20 s, 31 s and 2 min 54 s (2 min 46 s, 13 s and
1 min 1 s with the lane held at 0) and are run only when named.
None of these runs is part of ``make test``.

What remains argued rather than proved:

- The control lemmas are assumed on the unit and proved on the control
  view, as before.
- The third rule holds for matrices of three or more layers. While the
  phase-2 run of a layer is going, phase 1 reaches at most the first five
  entries of the layer after next, and the tracked word of a later
  iteration lies further on. With two layers the sequencer can break the
  rule. Phase 1 of the next codeword's iteration 1 can reach the low
  entries of a word that straddles the layer boundary while the run of the
  later layer, held back by seven or more skipped cycles, still has to
  command the word's upper entries. The unit still gives the right sign
  there. The run loaded the word at its first command, six cycles after
  the layer's last read, before phase 1 could put anything into the word's
  new register, and the upper entries' commands reuse that load without a
  new read or copy. This case is argued from the RTL and is not covered by
  the proof. In a fetching iteration the rule is not needed, since the new
  register loads the word from the memory first. One-layer iterations,
  which the rules of the check allow and the specification does not, can
  make the unit copy a stale sign if the rule is dropped (reasoning only).
- With the proof, mutants 104 and 101 take the same signs as the original
  at every check. The unit's outputs are ``old_sign``, ``p2_sign`` and
  ``miss``, and ``miss`` is not wired to any output of the partition. The
  step from equal signs to equal partition outputs was argued, not
  proved.

``tests/mutants/sign_port_probe.sh`` drives the unit alone with random
streams by the same rules (matrices of 69 to 128 entries in layers of 12 to
13, 20 or 64 entries, random stalls and phase-2 gaps, and a new matrix after
some codewords once the last run has ended) and compares every old and
phase-2 sign with the last new sign of its entry. In 12 runs of 300,000
cycles for each copy (97,000 to 218,000 old-sign and 128,000 to 291,000
phase-2 checks a run), the original, mutant 93 and mutant 104 never took
the forced write-back, and no copy gave a wrong sign. Mutant 101 forced a
write-back 137 to 359 times a run, with every sign right. A planted fault
(old-sign reads that never land) gives a wrong sign at every old-sign
check. A first form of the probe changed the matrix while the last
phase-2 run was still going, which the interface specification forbids
(``MATRIX`` writes only while idle); the original then gave wrong phase-2
signs for entries that the new matrix's first layer had already rewritten.
The probe takes about a minute.

Survivors left open
-------------------

None. Every survivor proved or settled here still counts as a survivor in
the sign-off runs. Partitions 101 and 104 rest on the data rules of the
sign unit's proof. One of them is argued from the sequencer for matrices of
three or more layers. With two layers the sequencer may break it, and the
sign is then argued right from the RTL.

Known weaknesses
================

- The capped arithmetic falls behind the full-precision reference near the
  decoding threshold: at LLR scale 16 and sigma 7 it decodes 6 of 50 words
  where the reference decodes 35, and at scale 8 and sigma 7, 18 against
  21 (run record Model runs: the check-message cap). The new case
  ``codes`` uses failing words at scale 16 and does not change that
  figure.
- Top 7, 26 and 102 and partition 93, 95, 98, 100, 101 and 104 are proved
  here, but all still count as survivors in the sign-off runs. The
  partition's control bar is met exactly (14 of 20).
- The sign unit's data proof (partition 101 and 104) assumes that
  iteration 1 of a codeword does not come back to an entry's word before
  the entry's phase-2 command of the codeword before. That rule is argued
  for matrices of three or more layers. With two layers the sequencer may
  break it for a word that straddles the layer boundary. The unit's sign
  is then still right by an argument from the RTL, which the proof does
  not cover.
- The step from equal signs (101, 104) or equal layer state where the
  lanes use it (95) to equal partition outputs is argued from the RTL.
- The sign unit's proofs hold under the command rules written in
  ``sign_port_check.sv``. A sequencer that started a phase-2 run other than
  six cycles after its layer's last read, or elsewhere than where the run
  before ended, could make the unit take the forced write-back, and mutant
  93 would then corrupt the sign memory.
- The catch of top mutant 103 depends on ``late`` being the case that the
  commits under ``MATRIX`` reads decode at the end of ``review_b``.
- The catch of partition 30 rests on the exact cycle of one phase-2 read
  in the case ``lastword``. A change of the schedule of a cycle or two can
  move that read and let the mutant survive again without any bench run
  failing.
- ``ITER_CYCLES_MAX`` on the test matrix is one cycle inside its limit.
