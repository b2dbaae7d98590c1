"""Wrong-sign rate of the extrinsic that the second pass sees.

Usage: python3 model/r1_report.py [codewords]

For every condition, codewords of the test matrix are sent through the
channel and decoded for two iterations three ways: the specification's
arithmetic (4-bit in-flight code, check messages capped at 8), the same
with the in-flight magnitude plainly saturated at 15, and the
full-precision reference (no in-flight code, no cap and no saturation of
Q, P or the minima).  The extrinsic e = P - L of
every transmitted position is compared with the reference's.  "flipped"
counts positions whose signs are strictly opposite; "sign" counts positions
whose soft-symbol sign (e < 0 or not) differs.  A second table gives the
full decode (four iterations and the second pass) of the same codewords.
"""

import sys

import numpy as np

import encoder
import ldpc_model as model
import matrices

CONDITIONS = []
for scale_field in (3, 7, 15):
    for sigma in (0.0, 4.0, 6.0, 7.0):
        CONDITIONS.append(("ISI, scale %d" % (scale_field + 1), 16, 5, -2, sigma,
                           model.Settings(tap1=5, tap2=-2, scale_field=scale_field)))
CONDITIONS += [
    ("samples +-31, scale 8", 31, 0, 0, 0.0, model.Settings(scale_field=7)),
    ("samples +-31, scale 16", 31, 0, 0, 0.0, model.Settings(scale_field=15)),
]


def rates(m, amplitude, isi1, isi2, sigma, settings, count, seed):
    rng = np.random.default_rng(seed)
    totals = {"exact": [0, 0], "saturate": [0, 0]}
    positions = 0
    for _ in range(count):
        word = encoder.random_codeword(m, rng)
        y = model.channel([word], amplitude, isi1, isi2, sigma, rng)
        reference = model.extrinsic_after(m, y, (0, 0), settings, "reference")
        positions += len(reference)
        for precision in totals:
            e = model.extrinsic_after(m, y, (0, 0), settings, precision)
            totals[precision][0] += int(np.sum(e * reference < 0))
            totals[precision][1] += int(np.sum((e < 0) != (reference < 0)))
    return totals, positions


def outcomes(m, amplitude, isi1, isi2, sigma, settings, count, seed):
    """Codewords with status 00 and a correct payload, per arithmetic."""
    rng = np.random.default_rng(seed)
    good = {"exact": 0, "reference": 0}
    for _ in range(count):
        word = encoder.random_codeword(m, rng)
        y = model.channel([word], amplitude, isi1, isi2, sigma, rng)
        for precision in good:
            result = model.decode(m, y, (0, 0), settings, precision)
            correct = np.array_equal(result.payload, word.reshape(-1)[:model.PAYLOAD_BITS])
            good[precision] += int(correct and result.status == 0)
    return good


def main(count):
    m = matrices.test_matrix()
    print("extrinsic sign against the full-precision reference after 2 iterations")
    print("%d codewords a condition, test matrix, amplitude and ISI in sample units" % count)
    print("%-24s %4s %4s %5s %5s | %-21s | %-21s" % (
        "condition", "amp", "isi", "sigma", "scale", "4-bit code flipped/sign", "saturated flipped/sign"))
    for number, (name, amplitude, isi1, isi2, sigma, settings) in enumerate(CONDITIONS):
        totals, positions = rates(m, amplitude, isi1, isi2, sigma, settings, count, 500 + number)
        cells = []
        for precision in ("exact", "saturate"):
            flipped, sign = totals[precision]
            cells.append("%9.2e %9.2e" % (flipped / positions, sign / positions))
        print("%-24s %4d %2d%3d %5.1f %5d | %-21s | %-21s" % (
            name, amplitude, isi1, isi2, sigma, settings.scale, cells[0], cells[1]))

    print()
    print("full decode, codewords with status 00 and a correct payload, of %d" % count)
    print("%-24s %4s %4s %5s %5s | %8s %9s" % ("condition", "amp", "isi", "sigma", "scale", "4-bit", "reference"))
    for number, (name, amplitude, isi1, isi2, sigma, settings) in enumerate(CONDITIONS):
        good = outcomes(m, amplitude, isi1, isi2, sigma, settings, count, 500 + number)
        print("%-24s %4d %2d%3d %5.1f %5d | %8d %9d" % (
            name, amplitude, isi1, isi2, sigma, settings.scale, good["exact"], good["reference"]))


if __name__ == "__main__":
    main(int(sys.argv[1]) if len(sys.argv) > 1 else 20)
