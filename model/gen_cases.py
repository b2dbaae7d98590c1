"""Write the testbench cases under tests/cases/<case>/ from the model.

Usage: python3 model/gen_cases.py [case ...]   (all cases when none given)

Files of a case (hex text, one value a line, for $readmemh):
    matrix.hex    256 MATRIX words, zeros after matrix_end
    error.hex     STATUS error code expected after commit (0 = valid)
    settings.hex  per codeword: DFE_TAPS, LLR_SCALE, MS_OFFSET, SOFT_TABLE_LO, SOFT_TABLE_HI
    samples.hex   per codeword: 1,080 rx_data words of 96 bits
    bursts.hex    per burst: its number of codewords, in sending order
    expect.hex    per codeword: 114 pay_data beats of 128 bits
    status.hex    per codeword: {first_of_burst, unconf, fail}
    info.txt      what the case is for and what it holds
"""

import os
import random
import sys

import numpy as np

import encoder
import ldpc_model as model
import matrices

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

WORKLOAD_TAPS = dict(amplitude=16, isi1=5, isi2=-2)
WORKLOAD_SETTINGS = model.Settings(tap1=5, tap2=-2, scale_field=7)


def long_layer_late_puncture():
    """degree64 with its long layer rotated so that column 0 (punctured) sits at position 32.

    In iteration 1 the punctured column then holds the minimum of the long layer beyond
    position 32 in every row, so the minimum's index needs all six bits.
    """
    m = matrices.degree64_matrix()
    first = m.layers[0]
    m.layers = [first[32:] + first[:32]] + m.layers[1:]
    return m


def second_pass_first_late():
    """Four layers (12, 12, 26, 25) over a dual-diagonal parity part (columns 65 to 68).

    Column 47 opens layer 0 and is last used at entry 16 (position 4 of layer
    1), so it comes first in the second pass. Column 66 closes layer 0 and opens
    layer 1, so that layer 1 waits for its write, and the second pass has free
    read slots while column 47 is not pending and its last iteration-2 use is
    still to come. Every other free column is used once.
    """
    rng = random.Random(47)
    a, b = 17, 101
    others = [c for c in range(65) if c != 47]
    rng.shuffle(others)
    free = {0: others[:9], 1: others[9:18], 2: others[18:41], 3: others[41:]}
    layers = [
        [(47, 5)] + [(c, rng.randrange(model.Z)) for c in free[0]] + [(65, a), (66, 0)],
        [(66, 0)] + [(c, rng.randrange(model.Z)) for c in free[1][:3]] + [(47, 200)]
        + [(c, rng.randrange(model.Z)) for c in free[1][3:]] + [(67, 0)],
        [(65, b), (67, 0)] + [(c, rng.randrange(model.Z)) for c in free[2]] + [(68, 0)],
        [(65, a)] + [(c, rng.randrange(model.Z)) for c in free[3]] + [(68, 0)],
    ]
    return matrices.Matrix("late", layers, [65, 66, 67, 68])


def last_word_reuse():
    """Five layers (17, 17, 16, 16, 12), 78 entries, so the last sign word of an iteration holds two.

    The weight-3 parity column closes layer 0 and opens layer 4, and every
    free column is used once, so layer 0 of the next iteration reads its
    first 16 entries without a stall while the phase 2 of layer 4 runs. Word 3
    of the next iteration then takes the sign-word register of the partly
    filled word while the phase-2 reads of layer 4 share the port with its
    write-back and with the old-sign read of word 3.
    """
    m = matrices.build("lastword", [17, 17, 16, 16, 12], list(range(64)), seed=26, weight0=1)
    closing = m.parity[0]
    m.layers[0] = [e for e in m.layers[0] if e[0] != closing] + [e for e in m.layers[0] if e[0] == closing]
    m.layers[-1] = [e for e in m.layers[-1] if e[0] == closing] + [e for e in m.layers[-1] if e[0] != closing]
    return m


def burst(channel, sigmas, settings):
    return dict(channel=channel, sigmas=list(sigmas), settings=list(settings))


CASES = {
    "workload": dict(
        matrix=matrices.test_matrix,
        seed=101,
        purpose="sustained traffic: two bursts of mixed words (seed chosen for several correct and at least one failing)",
        bursts=[
            burst(WORKLOAD_TAPS, [5.0, 6.0, 7.5, 5.5, 6.5], [WORKLOAD_SETTINGS] * 5),
            burst(WORKLOAD_TAPS, [6.0, 7.5, 5.0], [WORKLOAD_SETTINGS] * 3),
        ]),
    "strong": dict(
        matrix=matrices.test_matrix,
        seed=102,
        purpose="channel LLRs at the clip (R1): samples of +-31 give +15 and -16 (scale 8), "
                "+-15 and +-16 (scale 8, tap1 -1) and +-31 (scale 16) before clipping; "
                "the last burst has clipped noisy samples",
        bursts=[
            burst(dict(amplitude=31, isi1=0, isi2=0), [0.0, 0.0, 0.0], [
                model.Settings(scale_field=7),
                model.Settings(tap1=-1, scale_field=7),
                model.Settings(scale_field=15),
            ]),
            burst(dict(amplitude=28, isi1=0, isi2=0), [6.0], [model.Settings(scale_field=7)]),
        ]),
    "boundary": dict(
        matrix=matrices.test_matrix,
        seed=104,
        purpose="strong ISI so that the decisions before each column's row 0 change the second pass (R5); "
                "seed chosen so that +16 in place of those decisions changes the output of codewords 1 and 3; "
                "the second burst is one word far above the threshold, whose payload changes with any error "
                "in a single sample, decision or soft symbol of the second pass",
        bursts=[
            burst(dict(amplitude=14, isi1=10, isi2=-6), [4.0, 4.8, 4.5, 5.0],
                  [model.Settings(tap1=10, tap2=-6, scale_field=7)] * 4),
            burst(dict(amplitude=14, isi1=10, isi2=-6), [6.0],
                  [model.Settings(tap1=10, tap2=-6, scale_field=7)]),
        ]),
    "settings": dict(
        matrix=matrices.test_matrix,
        seed=118,
        purpose="settings change between two codewords of one burst (R13): the second codeword has other "
                "taps, scale, offset and soft-symbol table; seed chosen so that the first codeword's output "
                "changes if its second pass uses the new settings, and the second codeword's if it uses "
                "the old ones",
        bursts=[
            burst(WORKLOAD_TAPS, [5.8, 6.0], [
                model.Settings(tap1=4, tap2=-1, scale_field=7, offset=2),
                model.Settings(tap1=5, tap2=-2, scale_field=15, offset=1, table=(1, 4, 7, 10, 12, 14, 16, 20)),
            ]),
        ]),
    "oddlayers": dict(
        matrix=matrices.odd_matrix,
        seed=115,
        purpose="11-layer matrix, in-flight memories swapped at every layer (R11)",
        bursts=[burst(WORKLOAD_TAPS, [5.0, 5.5], [WORKLOAD_SETTINGS] * 2)]),
    "degree64": dict(
        matrix=long_layer_late_puncture,
        seed=106,
        purpose="matrix with a 64-entry layer, the largest accepted (R10), with the punctured column at "
                "position 32 of that layer; the second burst is one word above the threshold with offset 0, "
                "whose payload changes if a minimum's index beyond position 32 is lost in a single row",
        bursts=[
            burst(WORKLOAD_TAPS, [5.0, 5.5], [WORKLOAD_SETTINGS] * 2),
            burst(WORKLOAD_TAPS, [8.5], [model.Settings(tap1=5, tap2=-2, scale_field=7, offset=0)]),
        ]),
    "short": dict(
        matrix=lambda: matrices.build("short", [12] * 16, list(range(53)), seed=12),
        seed=119,
        purpose="16 layers of 12 entries, the most and the shortest layers accepted, so that the phase 2 of "
                "each layer overlaps the phase 1 of the next as far as the layer rules allow; the second "
                "burst has one word near the threshold and one far above it",
        bursts=[
            burst(WORKLOAD_TAPS, [4.5, 5.0], [WORKLOAD_SETTINGS] * 2),
            burst(WORKLOAD_TAPS, [7.0, 8.5], [WORKLOAD_SETTINGS] * 2),
        ]),
    "tiny": dict(
        matrix=lambda: matrices.build("tiny", [25, 25, 25], list(range(66)), seed=3, weight0=1),
        seed=120,
        purpose="3 layers and 75 entries, close to the smallest matrix accepted, so that an iteration is short, "
                "the sign words of one iteration are still in flight when the next one reads them, and the "
                "second pass follows the last iteration-2 writes closely; the second burst is one word far "
                "above the threshold",
        bursts=[
            burst(WORKLOAD_TAPS, [3.0, 4.0], [WORKLOAD_SETTINGS] * 2),
            burst(WORKLOAD_TAPS, [7.0], [WORKLOAD_SETTINGS]),
        ]),
    "codes": dict(
        matrix=matrices.test_matrix,
        seed=214,
        purpose="two failing words at unit LLR scale, noise far above the threshold; seed chosen so that "
                "|Q| of 24 coded as 15, or 25 as 14, in any single lane (rows of one residue modulo 64 in "
                "every partition) changes the output",
        bursts=[
            burst(WORKLOAD_TAPS, [8.0, 8.5], [model.Settings(tap1=5, tap2=-2, scale_field=15)] * 2),
        ]),
    "late": dict(
        matrix=second_pass_first_late,
        seed=121,
        purpose="4 layers of 12, 12, 26 and 25 entries; the first column of the second pass (47) is last "
                "used in iteration 2 at entry 16, behind a wait of layer 1 for a write of layer 0, so that "
                "in the free read slots of that wait only the rule that a column's second pass follows its "
                "last iteration-2 write holds the column back",
        bursts=[
            burst(WORKLOAD_TAPS, [4.0, 7.0], [WORKLOAD_SETTINGS] * 2),
        ]),
    "lastword": dict(
        matrix=last_word_reuse,
        seed=200,
        purpose="5 layers of 17, 17, 16, 16 and 12 entries (78), so that the last sign word of an iteration "
                "is partly filled and is marked complete only when the next word starts; layer 0 of the next "
                "iteration runs without a stall while the phase 2 of layer 4 reads, so that the write-back of "
                "that word has only the few cycles before its register is taken again; one failing word far "
                "above the threshold",
        bursts=[
            burst(WORKLOAD_TAPS, [9.0], [WORKLOAD_SETTINGS]),
        ]),
    "slow": dict(
        matrix=matrices.slow_matrix,
        seed=122,
        purpose="14 layers and 230 entries, each layer reading first the columns that the layer before it "
                "writes last, so that a codeword decodes in about 2,400 cycles and one-codeword bursts at "
                "full rate overrun the burst buffer behind a codeword loaded ahead of the decoder",
        bursts=[burst(WORKLOAD_TAPS, [sigma], [WORKLOAD_SETTINGS]) for sigma in (5.0, 5.5, 6.0, 5.0, 5.5)]),
    "degree65": dict(
        matrix=matrices.degree65_matrix,
        seed=107,
        purpose="matrix with a 65-entry layer: commit must set matrix_error with code 1 (R10)",
        bursts=[]),
    "single": dict(
        matrix=matrices.test_matrix,
        seed=108,
        purpose="a one-codeword burst followed by an idle line must deliver its payload (R12)",
        bursts=[burst(WORKLOAD_TAPS, [5.5], [WORKLOAD_SETTINGS])]),
    "failing": dict(
        matrix=matrices.test_matrix,
        seed=116,
        purpose="noise high enough that words fail or end unconfirmed (seed chosen for failing, "
                "unconfirmed and correct words); the second burst has negative first-tap ISI (tap1 -5) and "
                "noise far above the threshold, so that any error in its second pass changes the payload",
        bursts=[
            burst(WORKLOAD_TAPS, [6.5, 7.0, 7.0, 7.5], [WORKLOAD_SETTINGS] * 4),
            burst(dict(amplitude=16, isi1=-5, isi2=2), [7.0], [model.Settings(tap1=-5, tap2=2, scale_field=7)]),
        ]),
}


def write_lines(path, values, digits):
    with open(path, "w") as f:
        for value in values:
            f.write("%0*x\n" % (digits, value))


def generate(name, spec, root=CASE_DIR):
    """Build one case; returns its summary lines and the per-codeword results."""
    m = spec["matrix"]()
    rng = np.random.default_rng(spec["seed"])
    settings_words = []
    samples = []
    beats = []
    statuses = []
    counts = []
    rows = []
    for number, b in enumerate(spec["bursts"]):
        words = [encoder.random_codeword(m, rng) for _ in b["settings"]]
        ch = b["channel"]
        y = model.channel(words, ch["amplitude"], ch["isi1"], ch["isi2"], b["sigmas"], rng)
        results = model.decode_burst(m, y, b["settings"])
        counts.append(len(words))
        for i, (word, settings, result) in enumerate(zip(words, b["settings"], results)):
            settings_words += settings.registers()
            samples += model.rx_words(y[i * model.TRANSMITTED:(i + 1) * model.TRANSMITTED])
            beats += model.pay_beats(result.payload)
            first = 1 if i == 0 else 0
            statuses.append((first << 2) | result.status)
            errors = int(np.sum(result.payload != word.reshape(-1)[:model.PAYLOAD_BITS]))
            channel_errors = int(np.sum(result.decisions != model.transmitted(word)))
            rows.append("%d %d %4.1f %d %d %5d %5d" % (
                number, i, b["sigmas"][i], result.unconf, result.fail, channel_errors, errors))

    out = os.path.join(root, name)
    os.makedirs(out, exist_ok=True)
    write_lines(os.path.join(out, "matrix.hex"), matrices.matrix_words(m), 8)
    write_lines(os.path.join(out, "error.hex"), [matrices.check(m)], 1)
    if spec["bursts"]:
        write_lines(os.path.join(out, "settings.hex"), settings_words, 8)
        write_lines(os.path.join(out, "samples.hex"), samples, 24)
        write_lines(os.path.join(out, "bursts.hex"), counts, 2)
        write_lines(os.path.join(out, "expect.hex"), beats, 32)
        write_lines(os.path.join(out, "status.hex"), statuses, 1)
    else:
        for stale in ("settings.hex", "samples.hex", "bursts.hex", "expect.hex", "status.hex"):
            path = os.path.join(out, stale)
            if os.path.exists(path):
                os.remove(path)
    info = info_text(name, spec, m, counts, rows)
    with open(os.path.join(out, "info.txt"), "w") as f:
        f.write(info)
    return info


def info_text(name, spec, m, counts, rows):
    layers = [len(layer) for layer in m.layers]
    lines = [
        "case %s: %s" % (name, spec["purpose"]),
        "generated by model/gen_cases.py from the model in model/; regenerate, do not edit",
        "matrix %s: %d layers, %d entries, layer degrees %s, commit error code %d" % (
            m.name, len(layers), sum(layers), " ".join(str(d) for d in layers), matrices.check(m)),
        "seed %d, %d codewords in %d bursts (%s)" % (
            spec["seed"], sum(counts), len(counts), " ".join(str(c) for c in counts)),
    ]
    for number, b in enumerate(spec["bursts"]):
        ch = b["channel"]
        lines.append("burst %d channel: amplitude %d, isi %d %d (sample units), noise sigma %s" % (
            number, ch["amplitude"], ch["isi1"], ch["isi2"], " ".join("%.1f" % s for s in b["sigmas"])))
        for i, s in enumerate(b["settings"]):
            lines.append("burst %d codeword %d settings: tap1 %d tap2 %d scale_field %d offset %d table %s" % (
                number, i, s.tap1, s.tap2, s.scale_field, s.offset, " ".join(str(t) for t in s.table)))
    if rows:
        fails = sum(1 for r in rows if r.split()[4] == "1")
        unconfs = sum(1 for r in rows if r.split()[3] == "1" and r.split()[4] == "0")
        good = sum(1 for r in rows if r.split()[3] == "0" and r.split()[4] == "0")
        lines.append("status: %d success, %d unconf only, %d fail" % (good, unconfs, fails))
        lines.append("per codeword: burst index sigma unconf fail first-pass-bit-errors payload-bit-errors")
        lines += rows
    return "\n".join(lines) + "\n"


def main(names):
    for name in names or list(CASES):
        sys.stdout.write(generate(name, CASES[name]))
        sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv[1:])
