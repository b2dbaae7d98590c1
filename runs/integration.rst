===================================
Bench runs: bringing up the decoder
===================================

Top-level bench, ``signoff run signoff/ldpc_top.toml --only design,bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench items passed
     - Finding
   * - first integration
     - 4 of 12 runs
     - second-pass write time and phase-2 start differed between the
       sequencer and the partition
   * - sequencer with fixed-time writes (commit 8831702)
     - 9 of 16
     - workload codeword 2, ``boundary``, ``settings`` and ``failing`` differ
       from the model
   * - sample store fixed (commit 0b50291)
     - 13 of 16
     - every decoding run matches the model; three bench expectations on
       lost codewords disagree with the specification
   * - bench expectations corrected, phase-2 gaps (commit cde146b)
     - 16 of 16
     - ``FIGURE cycles_per_codeword 1221``, ``FIGURE cycles_per_iteration 299``

The mismatch behind the second row was in the partition's sample store. It
still assembled odd columns as in the earlier second-pass layout of the
sample memory, so rows 0 to 46 of every odd column were re-equalized with
another column's samples. Iterations 1 and 2 matched the model exactly and
every difference started in the second-pass result of an odd column, which a
probe in a copy of the re-equalizer confirmed. The effect depended on which
even column had been read last, so it first looked like a timing hazard. The
partition's unit bench had the same old layout in its reference, which is why
it passed; its reference now follows the specification, and with the old
store RTL it fails.
