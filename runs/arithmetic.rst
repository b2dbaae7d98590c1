======================================
Model runs: the check-message cap
======================================

The reference model first capped check-message magnitudes at 15, with the
posterior saturated at 31. In 150 codewords at LLR scales of 8 and 16,
including noiseless samples of +-31, no codeword decoded, while the
full-precision reference decoded all 150. With the stored order a noiseless
codeword decoded only at scales of 2 and 3.

Cause: messages reach 14 and a column of weight 4 to 7 sums to more than 31.
Once ``P`` saturates, ``Q = sat_31(P - R_old)`` removes more than ``P`` holds,
a layer's minimum drops and the error feeds on itself from iteration 3 on.

Fix: magnitudes capped at 8 before the offset. With it, every noiseless word
decodes at scales 4, 8 and 16. Report ``python3 model/r1_report.py 50`` (test
matrix, amplitude 16, inter-symbol interference 5 and -2, taps 5 and -2, 50
codewords a row):

.. list-table::
   :header-rows: 1

   * - Scale
     - Noise sigma
     - 4-bit code: flipped / wrong sign
     - saturation at 15: flipped / wrong sign
     - Decoded, capped model / reference
   * - 8
     - 6
     - 0 / 1.16e-6
     - 3.47e-6 / 2.89e-5
     - 49 / 49
   * - 8
     - 7
     - 1.48e-4 / 6.84e-4
     - 3.75e-4 / 1.56e-3
     - 18 / 21
   * - 16
     - 6
     - 2.31e-6 / 3.47e-6
     - 9.26e-4 / 2.27e-3
     - 43 / 50
   * - 16
     - 7
     - 2.87e-4 / 5.25e-4
     - 5.99e-2 / 7.69e-2
     - 6 / 35

The same report at commit 56d27c5 (3.3 minutes) gave every figure above
again, and at scale 4 (sigma 6 and 7) it gave no wrong sign and 1 and 0
decoded words with both decoders: there the channel LLR keeps too few levels
for either. The specification therefore asks for scale 8 at amplitude 16.

Rates are per transmitted position, comparing the extrinsic ``e = P - L``
after iteration 2 with the full-precision reference's: "flipped" counts
strictly opposite signs, "wrong sign" counts a different soft-symbol sign
(``e < 0`` or not). Scale 8 stays close to
the reference, so the cases use scale 8 or 16. Near the threshold at scale 16
the capped arithmetic falls well behind the reference; this is a known
weakness of the chosen widths and is not hidden by the cases.
