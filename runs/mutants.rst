=============================
Mutant runs: survivors
=============================

``signoff run <level> --only mutants`` draws 30 mutants over all modules and
20 more in control logic, runs the twelve bench runs on each, and requires
26 of 30 and 14 of 20 to be caught. The draw follows each expression's text,
and the two runs before and after the work below drew the same numbers with
the same changes on both levels. A mutant that no run catches is a survivor.
Runs at commit 56d27c5 (before) and 1ada697 (after, bench and cases changed,
RTL unchanged):

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
     - Survivors
   * - top
     - before
     - 26 of 30 (86.7%)
     - 19 of 20 (95.0%)
     - 4, 7, 22, 26; 102
   * - top
     - after
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 7, 26; 102
   * - partition
     - before
     - 28 of 30 (93.3%)
     - 14 of 20 (70.0%)
     - 28, 30; 93, 95, 98, 100, 101, 104
   * - partition
     - after
     - 29 of 30 (96.7%)
     - 14 of 20 (70.0%)
     - 30; 93, 95, 98, 100, 101, 104

Both levels pass ``--only bench,coverage`` after the change (top 16 of 16
items, partition 15 of 15; lines 99.26% and branches 98.71% at the top,
98.46% and 98.79% in the partition). The bench's RTL simulation took 24.4 s
at the top and 23.6 s in the partition, inside the 40 s that the sign-off
allows for all runs together. The new cases lengthen ``review_a`` from 68 to
75 us and ``review_b`` from 218 to 231 us of simulated time, and the model
test gains about 16 s.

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
     - analysis only
     - open
   * - partition 30, 93, 95, 98, 101, 104
     - sign unit and layer-state scheduling (below)
     - analysis only
     - open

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

Survivors left open
-------------------

None of the following is caught by a bench run or settled by a proof. Each
is described with what it changes and why the bench does not see it.

- Top 26: partition 0's boundary decisions reach its pins two cycles early
  (a delay of 4 instead of 6). Partition 0 takes them once a column, at one
  stage of the re-equalizer, and the table output changes only with a new
  second-pass column or a write of the table by the next sample move. A
  probe in seven bench runs (``workload``, ``review_a`` to ``review_c``,
  ``overrun``, ``backpressure``, ``core_reset``) found second-pass columns
  at least 4 cycles apart and no other change of the table output within
  356 cycles of a new column, so both designs take the same value. A proof
  needs the sequencer and the sample mover and was not attempted.
- Partition 30: each edge marks the word register two places on as
  complete instead of the previous one. That register is then clean or
  already complete, so the only change is that the last word of an
  iteration whose entry count is not a multiple of 4 is marked complete
  about one word later, which delays its write-back.
- Partition 93: the write-back that a waiting read forces (``block_any``)
  also reads at the address of word register 0. A probe on the unmutated
  RTL counted no such write-back in ``workload``, ``review_a`` and
  ``review_b`` (partition 0), so no run reaches it.
- Partition 95: the layer state is also fetched in iteration 1, where the
  lanes ignore it (``old_zero``).
- Partition 98: one store follows reset and writes word 3 of layer 0 from
  an uninitialised register; iteration 1 writes that word again before any
  fetch.
- Partitions 101 and 104: the priority of write-backs against old-sign reads
  changes (allocation flag set on the wrong cycles; the write-back search
  looks at the wrong register's dirty flag). Both delay write-backs, which
  the ``block_any`` path then forces; as for 93, no run loads the sign
  memory's port enough to show it.

Known weaknesses
================

- The capped arithmetic falls behind the full-precision reference near the
  decoding threshold: at LLR scale 16 and sigma 7 it decodes 6 of 50 words
  where the reference decodes 35, and at scale 8 and sigma 7, 18 against
  21 (run record Model runs: the check-message cap). The new case
  ``codes`` uses failing words at scale 16 and does not change that
  figure.
- The survivors above stay open: top 26, partition 30, 93, 95, 98, 101 and
  104. Top 7 and 102 and partition 100 are proved here but still count as
  survivors in the sign-off runs. The partition's control bar is met
  exactly (14 of 20).
- ``ITER_CYCLES_MAX`` on the test matrix is one cycle inside its limit.
