"""Self-test of the reference model (python3 -m pytest, or python3 tests/model/test_model.py)."""

import os
import sys
import tempfile

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import encoder  # noqa: E402
import gen_cases  # noqa: E402
import ldpc_model as model  # noqa: E402
import matrices  # noqa: E402


def test_dfe_vectorised_equals_sequential():
    rng = np.random.default_rng(1)
    for trial in range(40):
        length = [1, 2, 3, 17, 256, 1000][trial % 6]
        y = rng.integers(-32, 32, size=length)
        settings = model.Settings(tap1=int(rng.integers(-32, 32)), tap2=int(rng.integers(-32, 32)),
                                  scale_field=int(rng.integers(0, 64)))
        history = (int(rng.integers(0, 2)), int(rng.integers(0, 2)))
        fast = model.dfe(y, settings, history)
        slow = model.dfe_sequential(y, settings, history)
        assert np.array_equal(fast[0], slow[0]), trial
        assert np.array_equal(fast[1], slow[1]), trial


def test_dfe_full_codeword_with_isi():
    m = matrices.test_matrix()
    rng = np.random.default_rng(2)
    word = encoder.random_codeword(m, rng)
    y = model.channel([word], 14, 10, -6, 3.0, rng)
    settings = model.Settings(tap1=10, tap2=-6, scale_field=3)
    fast = model.dfe(y, settings, (1, 0))
    slow = model.dfe_sequential(y, settings, (1, 0))
    assert np.array_equal(fast[0], slow[0])
    assert np.array_equal(fast[1], slow[1])
    assert np.all((fast[0] < 0) == (fast[1] == 1))


def test_encoder_satisfies_every_check():
    rng = np.random.default_rng(3)
    for make in (matrices.test_matrix, matrices.odd_matrix, matrices.degree64_matrix, matrices.slow_matrix):
        m = make()
        free = m.free_columns()
        bits = rng.integers(0, 2, size=len(free) * model.Z, dtype=np.uint8)
        word = encoder.encode(m, bits)
        assert not encoder.syndrome(m, word).any(), m.name
        assert np.array_equal(word[free].reshape(-1), bits), m.name
        assert word.sum() > 0


def test_matrix_limits():
    expected = {"test": (12, 256, 0), "odd": (11, 244, 0), "degree64": (12, 256, 0), "degree65": (12, 256, 1),
                "slow": (14, 230, 0)}
    for make in (matrices.test_matrix, matrices.odd_matrix, matrices.degree64_matrix, matrices.degree65_matrix,
                 matrices.slow_matrix):
        m = make()
        layers, entries, code = expected[m.name]
        assert len(m.layers) == layers
        assert sum(len(layer) for layer in m.layers) == entries
        assert matrices.check(m) == code
        used = set(c for layer in m.layers for c, _ in layer)
        assert used == set(range(matrices.COLUMNS))
    assert max(len(layer) for layer in matrices.degree64_matrix().layers) == 64
    assert max(len(layer) for layer in matrices.degree65_matrix().layers) == 65
    degrees = [len(layer) for layer in matrices.test_matrix().layers]
    assert min(degrees) >= 12 and max(degrees) <= 64


def test_matrix_words_round_trip():
    m = matrices.test_matrix()
    words = matrices.matrix_words(m)
    assert len(words) == 256
    entries = m.entries()
    for e, word in enumerate(words):
        layer, column, shift = entries[e]
        assert word & 0x7F == column
        assert (word >> 8) & 0xFF == shift
        last_of_layer = e + 1 == len(entries) or entries[e + 1][0] != layer
        assert (word >> 16) & 1 == int(last_of_layer)
        assert (word >> 17) & 1 == int(e + 1 == len(entries))
        assert word >> 18 == 0


def test_check_error_codes():
    words = matrices.matrix_words(matrices.test_matrix())
    assert matrices.check_words(words) == 0
    no_end = [w & ~(1 << 17) for w in words]
    assert matrices.check_words(no_end) == 5
    repeated = list(words)
    repeated[1] = (repeated[1] & ~0x7F) | (repeated[0] & 0x7F)
    assert matrices.check_words(repeated) == 3
    over = list(words)
    over[0] = (over[0] & ~0x7F) | 69
    assert matrices.check_words(over) == 4
    short = list(words)
    short[10] |= 1 << 16
    assert matrices.check_words(short) == 2
    one_layer = list(range(20))
    one_layer[-1] |= 3 << 16
    assert matrices.check_words(one_layer + [0] * 236) == 6
    first = len(matrices.test_matrix().layers[0])
    unused_layer = list(words[:first])
    unused_layer += [(unused_layer[i] & ~(3 << 16)) for i in range(first)]
    for i in range(first):
        unused_layer[first + i] = (unused_layer[first + i] & ~0x7F) | (unused_layer[i] & 0x7F)
    unused_layer[first - 1] |= 1 << 16
    unused_layer[-1] |= 3 << 16
    assert matrices.check_words(unused_layer + [0] * (256 - len(unused_layer))) == 7


def test_stored_order_and_stalls():
    m = matrices.test_matrix()
    assert matrices.stalls(m.layers) == 4
    base = matrices._base_test()
    assert matrices.stalls(base.layers) > 100
    assert sorted(sorted(layer) for layer in base.layers) == sorted(sorted(layer) for layer in m.layers)


def test_slow_order_stalls():
    m = matrices.slow_matrix()
    base = matrices.build("slow", [len(layer) for layer in m.layers], list(range(55)), seed=14)
    assert matrices.stalls(m.layers) == 370
    assert matrices.stalls(base.layers) < 300
    assert [sorted(layer) for layer in base.layers] == [sorted(layer) for layer in m.layers]


def test_stall_rule():
    # column 5 as edge 0 of one layer and edge k of the next is stall-free from k = 11
    def layers(k, wrap):
        a = [100 + i for i in range(21)]
        b = [200 + i for i in range(21)]
        c = [300 + i for i in range(21)]
        d = [400 + i for i in range(21)]
        if wrap:
            d[0] = 5
            a[k] = 5
        else:
            a[0] = 5
            b[k] = 5
        return [a, b, c, d]

    for wrap in (False, True):
        assert matrices.stalls(layers(10, wrap)) == 1
        assert matrices.stalls(layers(11, wrap)) == 0
        assert matrices.stalls(layers(0, wrap)) == 11

    # a shorter layer after a longer one waits for the phase-2 run
    assert matrices.stalls([[100 + i for i in range(22)], [200 + i for i in range(21)]]) == 1


def test_search_reproduces_stored_order():
    found = matrices.search_order(matrices._base_test(), seed=6, steps=400000)
    stored = matrices.test_matrix()
    assert [[c for c, _ in layer] for layer in found.layers] == [[c for c, _ in layer] for layer in stored.layers]


def test_noiseless_decode():
    rng = np.random.default_rng(4)
    for make in (matrices.test_matrix, matrices.odd_matrix, matrices.degree64_matrix):
        m = make()
        word = encoder.random_codeword(m, rng)
        y = model.channel([word], 16, 5, -2, 0.0, rng)
        for scale_field in (2, 7, 15):
            result = model.decode(m, y, (0, 0), model.Settings(tap1=5, tap2=-2, scale_field=scale_field))
            assert np.array_equal(result.payload, word.reshape(-1)[:model.PAYLOAD_BITS]), (m.name, scale_field)
            assert result.status == 0, (m.name, scale_field)


def test_reference_decodes_clipped_llrs():
    m = matrices.test_matrix()
    rng = np.random.default_rng(5)
    word = encoder.random_codeword(m, rng)
    y = model.channel([word], 31, 0, 0, 0.0, rng)
    result = model.decode(m, y, (0, 0), model.Settings(scale_field=15), "reference")
    assert np.array_equal(result.payload, word.reshape(-1)[:model.PAYLOAD_BITS])
    assert result.status == 0


def test_beat_and_sample_packing():
    payload = np.zeros(model.PAYLOAD_BITS, dtype=np.uint8)
    payload[128 * 3 + 5] = 1
    payload[model.PAYLOAD_BITS - 1] = 1
    beats = model.pay_beats(payload)
    assert len(beats) == 114
    assert beats[3] == 1 << 5
    assert beats[113] == 1 << 127
    y = np.zeros(model.TRANSMITTED, dtype=np.int64)
    y[0] = -1
    y[17] = 5
    words = model.rx_words(y)
    assert len(words) == 1080
    assert words[0] == 0x3F
    assert words[1] == 5 << 6


def test_settings_registers():
    settings = model.Settings(tap1=-3, tap2=7, scale_field=9, offset=2, table=(1, 2, 3, 4, 5, 6, 7, 31))
    taps, scale, offset, low, high = settings.registers()
    assert taps == 0x073D
    assert scale == 9
    assert offset == 2
    assert low == 1 | 2 << 5 | 3 << 10 | 4 << 15 | 5 << 20 | 6 << 25
    assert high == 7 | 31 << 5
    assert model.Settings().registers() == [0, 15, 1, 2 | 5 << 5 | 8 << 10 | 11 << 15 | 13 << 20 | 14 << 25, 15 | 16 << 5]


def test_model_stable_for_fixed_seeds():
    for name in ("single", "workload"):
        with tempfile.TemporaryDirectory() as scratch:
            first = gen_cases.generate(name, gen_cases.CASES[name], scratch)
            again = gen_cases.generate(name, gen_cases.CASES[name], scratch)
            assert first == again
            for leaf in ("matrix.hex", "settings.hex", "samples.hex", "bursts.hex", "expect.hex", "status.hex"):
                with open(os.path.join(scratch, name, leaf)) as f:
                    fresh = f.read()
                with open(os.path.join(gen_cases.CASE_DIR, name, leaf)) as f:
                    committed = f.read()
                assert fresh == committed, (name, leaf)


def test_workload_mix():
    with open(os.path.join(gen_cases.CASE_DIR, "workload", "status.hex")) as f:
        status = [int(line, 16) for line in f]
    assert len(status) == 8
    assert sum(1 for s in status if s & 3 == 0) >= 4
    assert any(s & 1 for s in status)
    assert [s >> 2 for s in status] == [1, 0, 0, 0, 0, 1, 0, 0]


def test_failing_mix():
    with open(os.path.join(gen_cases.CASE_DIR, "failing", "status.hex")) as f:
        status = [int(line, 16) & 3 for line in f]
    assert 0 in status
    assert 2 in status
    assert 3 in status


def _burst_of(name):
    spec = gen_cases.CASES[name]
    m = spec["matrix"]()
    rng = np.random.default_rng(spec["seed"])
    b = spec["bursts"][0]
    words = [encoder.random_codeword(m, rng) for _ in b["settings"]]
    ch = b["channel"]
    y = model.channel(words, ch["amplitude"], ch["isi1"], ch["isi2"], b["sigmas"], rng)
    return m, y, b["settings"]


def test_boundary_case_depends_on_boundary_decisions():
    m, y, settings = _burst_of("boundary")
    good = model.decode_burst(m, y, settings)
    original = model.second_pass

    def without_boundary(y, llr, bits, history, posterior, settings, precision):
        bits = bits.copy()
        bits[np.arange(len(bits)) % model.Z >= 254] = 0
        return original(y, llr, bits, (0, 0), posterior, settings, precision)

    model.second_pass = without_boundary
    try:
        bad = model.decode_burst(m, y, settings)
    finally:
        model.second_pass = original
    changed = [a.status != b.status or not np.array_equal(a.payload, b.payload) for a, b in zip(good, bad)]
    assert changed[1] and changed[3]


def test_settings_case_depends_on_capture():
    m, y, settings = _burst_of("settings")
    good = model.decode_burst(m, y, settings)
    original = model.second_pass

    def late_settings(y, llr, bits, history, posterior, _, precision):
        return original(y, llr, bits, history, posterior, settings[1], precision)

    model.second_pass = late_settings
    try:
        mixed = model.decode(m, y[:model.TRANSMITTED], (0, 0), settings[0])
    finally:
        model.second_pass = original
    assert not np.array_equal(mixed.payload, good[0].payload) or mixed.status != good[0].status
    old = model.decode(m, y[model.TRANSMITTED:], good[0].history_out, settings[0])
    assert not np.array_equal(old.payload, good[1].payload) or old.status != good[1].status
    assert good[1].status == 0


def test_codes_case_depends_on_every_lane_code():
    m, y, settings = _burst_of("codes")
    good = model.decode_burst(m, y, settings)
    original = model.CODE
    rows = np.arange(model.Z)

    class OneLaneOff:
        def __init__(self, lane, magnitude, code):
            self.rows = rows % 64 == lane
            self.magnitude = magnitude
            self.code = code

        def __getitem__(self, magnitudes):
            codes = original[magnitudes]
            if np.shape(magnitudes) == (model.Z,):
                codes = np.where(self.rows & (magnitudes == self.magnitude), self.code, codes)
            return codes

    missed = []
    try:
        for magnitude, code in ((24, 15), (25, 14)):
            for lane in range(64):
                model.CODE = OneLaneOff(lane, magnitude, code)
                bad = model.decode_burst(m, y, settings)
                if all(a.status == b.status and np.array_equal(a.payload, b.payload) for a, b in zip(good, bad)):
                    missed.append((magnitude, lane))
    finally:
        model.CODE = original
    assert not missed, missed


def _scalar_decode(m, y, history, settings):
    """Plain transcription of the arithmetic, one lane and one sample at a time."""
    def sat(x, k):
        return max(-k, min(k, x))

    def code(q):
        return q if q < 12 else 12 if q < 15 else 13 if q < 19 else 14 if q < 25 else 15

    def rep(c):
        return {12: 13, 13: 16, 14: 21, 15: 28}.get(c, c)

    scale = settings.scale_field + 1
    taps = (settings.tap1, settings.tap2)
    decision = [16 if history[1] == 0 else -16, 16 if history[0] == 0 else -16]
    llr = []
    for k, sample in enumerate(y):
        v = (taps[0] * decision[-1] + taps[1] * decision[-2]) >> 4
        z = int(sample) - v
        llr.append(sat((z * scale) >> 4, 15))
        decision.append(-16 if z < 0 else 16)
    posterior = [0] * (69 * 256)
    for k in range(17280):
        posterior[256 + k] = llr[k]
    entries = m.entries()
    message = [[0] * 256 for _ in entries]
    fail = unconf = False
    for iteration in range(4):
        if iteration == 2:
            soft = []
            for k in range(17280):
                e = posterior[256 + k] - llr[k]
                magnitude = min(settings.table[min(abs(e), 15) >> 1], 16)
                soft.append(-magnitude if e < 0 else magnitude)
            for k in range(17280):
                e = posterior[256 + k] - llr[k]
                row = k % 256
                f1 = soft[k - 1] if row >= 1 else decision[k + 1]
                f2 = soft[k - 2] if row >= 2 else decision[k]
                v = (taps[0] * f1 + taps[1] * f2) >> 4
                new = sat(((int(y[k]) - v) * scale) >> 4, 15)
                posterior[256 + k] = sat(new + e, 31)
        first = 0
        for layer in m.layers:
            for r in range(256):
                min1 = min2 = 8
                index = parity = 0
                kept = []
                for j, (column, shift) in enumerate(layer):
                    n = 256 * column + (r + shift) % 256
                    p = posterior[n]
                    q = sat(p - message[first + j][r], 31)
                    mq = min(abs(q), 8)
                    if mq < min1:
                        min2 = min1
                        min1 = mq
                        index = j
                    elif mq < min2:
                        min2 = mq
                    sign = 1 if q < 0 else 0
                    parity ^= sign
                    kept.append((n, code(abs(q)), sign, 1 if p < 0 else 0))
                m1 = max(min1 - settings.offset, 0)
                m2 = max(min2 - settings.offset, 0)
                check = 0
                for j, (n, c, sign, read) in enumerate(kept):
                    magnitude = m2 if j == index else m1
                    new_message = -magnitude if parity ^ sign else magnitude
                    value = -rep(c) if sign else rep(c)
                    new = sat(value + new_message, 31)
                    posterior[n] = new
                    message[first + j][r] = new_message
                    if iteration == 3:
                        check ^= read
                        unconf = unconf or read != sign or (1 if new < 0 else 0) != sign
                if iteration == 3 and check:
                    fail = True
            first += len(layer)
    payload = [1 if posterior[n] < 0 else 0 for n in range(14592)]
    return payload, int(unconf), int(fail)


def test_model_equals_scalar_transcription():
    m = matrices.test_matrix()
    rng = np.random.default_rng(6)
    cases = [
        (16, 5, -2, 6.0, model.Settings(tap1=5, tap2=-2, scale_field=3), (1, 0)),
        (16, 5, -2, 4.0, model.Settings(tap1=5, tap2=-2, scale_field=7, offset=2,
                                        table=(0, 3, 6, 9, 12, 17, 24, 31)), (0, 1)),
    ]
    for amplitude, isi1, isi2, sigma, settings, history in cases:
        word = encoder.random_codeword(m, rng)
        y = model.channel([word], amplitude, isi1, isi2, sigma, rng)
        result = model.decode(m, y, history, settings)
        payload, unconf, fail = _scalar_decode(m, y, history, settings)
        assert result.payload.tolist() == payload
        assert (result.unconf, result.fail) == (unconf, fail)


def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_") and callable(f)]
    failed = 0
    for name, f in tests:
        try:
            f()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
