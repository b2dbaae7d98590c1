"""Bit-exact functional model of the decoder, and a full-precision reference.

Samples are signed 6-bit, decision symbols are +16 (bit 0) or -16 (bit 1),
channel LLRs are clipped to +-15, check-message magnitudes to 8 before the
offset and posteriors to +-31.  Bits are numpy uint8 arrays and codewords
are 69 x 256.
"""

from dataclasses import dataclass, field

import numpy as np

Z = 256
COLUMNS = 69
TRANSMITTED = 17280
FIRST_POSITION = 256
PAYLOAD_BITS = 14592
SAMPLES_PER_CYCLE = 16
CYCLES = TRANSMITTED // SAMPLES_PER_CYCLE
BEATS = PAYLOAD_BITS // 128
ITERATIONS = 4
SECOND_PASS_AFTER = 2
DEFAULT_TABLE = (2, 5, 8, 11, 13, 14, 15, 16)
MESSAGE_CAP = 8

# in-flight magnitude code
CODE = np.array([q if q < 12 else 12 if q < 15 else 13 if q < 19 else 14 if q < 25 else 15
                 for q in range(32)], dtype=np.int64)
REP = np.array(list(range(12)) + [13, 16, 21, 28], dtype=np.int64)


@dataclass
class Settings:
    """One codeword's settings, as the registers hold them."""
    tap1: int = 0
    tap2: int = 0
    scale_field: int = 15
    offset: int = 1
    table: tuple = DEFAULT_TABLE

    @property
    def scale(self):
        return self.scale_field + 1

    def registers(self):
        """DFE_TAPS, LLR_SCALE, MS_OFFSET, SOFT_TABLE_LO, SOFT_TABLE_HI words."""
        taps = (self.tap1 & 0x3F) | ((self.tap2 & 0x3F) << 8)
        low = 0
        for e in range(6):
            low |= (self.table[e] & 0x1F) << (5 * e)
        high = (self.table[6] & 0x1F) | ((self.table[7] & 0x1F) << 5)
        return [taps, self.scale_field & 0x3F, self.offset & 0x7, low, high]


@dataclass
class Result:
    """Decoded codeword: payload bits, status and intermediate views."""
    payload: np.ndarray
    unconf: int
    fail: int
    llr: np.ndarray
    decisions: np.ndarray
    extrinsic: np.ndarray
    posterior: np.ndarray
    history_out: tuple = field(default=(0, 0))

    @property
    def status(self):
        return (self.unconf << 1) | self.fail


def sat(x, k):
    return np.minimum(np.maximum(x, -k), k)


def symbol(bits):
    """Decision bits to symbols: 0 -> +16, 1 -> -16."""
    return np.where(np.asarray(bits) != 0, -16, 16).astype(np.int64)


def first_pass_llr(y, d1, d2, settings):
    """L = sat15(((y - ((tap1*d1 + tap2*d2) >>> 4)) * scale) >>> 4), and z."""
    v = (settings.tap1 * d1 + settings.tap2 * d2) >> 4
    z = y - v
    return sat((z * settings.scale) >> 4, 15), z


def dfe_sequential(y, settings, history=(0, 0)):
    """First-pass DFE, one sample at a time.

    history: (b_-1, b_-2) decision bits before the first sample.
    Returns (L, b) as int64 and uint8 arrays.
    """
    y = np.asarray(y, dtype=np.int64)
    llr = np.zeros(len(y), dtype=np.int64)
    bits = np.zeros(len(y), dtype=np.uint8)
    b1, b2 = history
    for k in range(len(y)):
        d1 = -16 if b1 else 16
        d2 = -16 if b2 else 16
        v = (settings.tap1 * d1 + settings.tap2 * d2) >> 4
        z = int(y[k]) - v
        llr[k] = max(min((z * settings.scale) >> 4, 15), -15)
        bits[k] = 1 if z < 0 else 0
        b2 = b1
        b1 = bits[k]
    return llr, bits


def dfe(y, settings, history=(0, 0)):
    """First-pass DFE, vectorised by look-ahead.

    Each sample's decision for the four histories (b_k-1, b_k-2) is a map
    from state to state; the maps are composed by a doubling prefix scan, so
    the result equals dfe_sequential exactly.  State index = 2*b_k-2 + b_k-1.
    """
    y = np.asarray(y, dtype=np.int64)
    n = len(y)
    states = np.arange(4)
    b1 = states & 1
    b2 = states >> 1
    v = (settings.tap1 * symbol(b1) + settings.tap2 * symbol(b2)) >> 4
    z = y[:, None] - v[None, :]
    decision = (z < 0).astype(np.int64)
    step = 2 * b1[None, :] + decision

    # prefix composition of the state maps
    prefix = step.copy()
    d = 1
    while d < n:
        later = prefix[d:]
        earlier = prefix[:-d]
        composed = np.take_along_axis(later, earlier, axis=1)
        prefix = np.concatenate([prefix[:d], composed])
        d *= 2
    start = 2 * history[1] + history[0]
    after = prefix[:, start]
    bits = (after & 1).astype(np.uint8)

    # llr from the resolved previous decisions
    prev1 = np.concatenate([[history[0]], bits[:-1]]).astype(np.int64)
    prev2 = np.concatenate([[history[1], history[0]], bits[:-2]])[:n].astype(np.int64)
    llr, _ = first_pass_llr(y, symbol(prev1), symbol(prev2), settings)
    return llr, bits


def channel(words, amplitude, isi1, isi2, sigma, rng):
    """6-bit samples of codewords sent back to back in one burst.

    words: list of 69 x 256 bit arrays.  Only transmitted positions are sent,
    in order.  Symbol x = +1 for bit 0, -1 for bit 1, with x = +1 before the
    burst.  y = amplitude*x_k + isi1*x_k-1 + isi2*x_k-2 + noise, rounded and
    clipped to -32..31.  sigma may be one value or one per codeword.
    """
    sigmas = np.broadcast_to(np.asarray(sigma, dtype=float), (len(words),))
    bits = np.concatenate([transmitted(w) for w in words]).astype(np.int64)
    x = 1 - 2 * bits
    x1 = np.concatenate([[1], x[:-1]])
    x2 = np.concatenate([[1, 1], x[:-2]])
    noise = rng.standard_normal(len(x)) * np.repeat(sigmas, TRANSMITTED)
    analog = amplitude * x + isi1 * x1 + isi2 * x2 + noise
    return np.clip(np.rint(analog), -32, 31).astype(np.int64)


def transmitted(word):
    """The 17,280 transmitted bits of a 69 x 256 codeword, in order."""
    flat = np.asarray(word).reshape(-1)
    return flat[FIRST_POSITION:FIRST_POSITION + TRANSMITTED]


def _layer_pass(m, posterior, messages, offset, precision, status):
    """One iteration of layered offset min-sum over every layer, in place."""
    rows = np.arange(Z)
    exact = precision == "exact"
    edge = 0
    for layer in m.layers:
        degree = len(layer)
        if exact or precision == "saturate":
            min1 = np.full(Z, MESSAGE_CAP, dtype=np.int64)
            min2 = np.full(Z, MESSAGE_CAP, dtype=np.int64)
        else:
            min1 = np.full(Z, 1 << 30, dtype=np.int64)
            min2 = np.full(Z, 1 << 30, dtype=np.int64)
        index = np.zeros(Z, dtype=np.int64)
        parity = np.zeros(Z, dtype=np.int64)
        places = []
        kept = []
        signs = []
        read_signs = []

        # phase 1
        for j, (column, shift) in enumerate(layer):
            place = (rows + shift) % Z
            value = posterior[column, place]
            q = value - messages[edge + j]
            if precision == "reference":
                mq = np.abs(q)
                keep = q
            else:
                q = sat(q, 31)
                mq = np.minimum(np.abs(q), MESSAGE_CAP)
                if exact:
                    magnitude = REP[CODE[np.abs(q)]]
                else:
                    magnitude = np.minimum(np.abs(q), 15)
                keep = np.where(q < 0, -magnitude, magnitude)
            below1 = mq < min1
            below2 = ~below1 & (mq < min2)
            min2 = np.where(below1, min1, np.where(below2, mq, min2))
            index = np.where(below1, j, index)
            min1 = np.where(below1, mq, min1)
            sign = (q < 0).astype(np.int64)
            parity ^= sign
            places.append(place)
            kept.append(keep)
            signs.append(sign)
            read_signs.append((value < 0).astype(np.int64))
        m1 = np.maximum(min1 - offset, 0)
        m2 = np.maximum(min2 - offset, 0)

        # phase 2
        for j, (column, shift) in enumerate(layer):
            magnitude = np.where(index == j, m2, m1)
            new_message = np.where(parity ^ signs[j], -magnitude, magnitude)
            new_value = kept[j] + new_message
            if precision != "reference":
                new_value = sat(new_value, 31)
            posterior[column, places[j]] = new_value
            messages[edge + j] = new_message
            if status is not None:
                status["unconf"] |= bool(np.any(read_signs[j] != signs[j]))
                status["unconf"] |= bool(np.any((new_value < 0).astype(np.int64) != signs[j]))
        if status is not None:
            check = np.zeros(Z, dtype=np.int64)
            for read in read_signs:
                check ^= read
            status["fail"] |= bool(np.any(check))
        edge += degree


def soft_symbols(extrinsic, settings):
    """S = sign(e) * min(table[min(|e|, 15) >>> 1], 16), with e = 0 positive."""
    table = np.minimum(np.asarray(settings.table, dtype=np.int64), 16)
    magnitude = table[np.minimum(np.abs(extrinsic), 15) >> 1]
    return np.where(extrinsic < 0, -magnitude, magnitude)


def second_pass(y, llr, bits, history, posterior, settings, precision):
    """Re-equalize every transmitted sample with soft feedback, in place."""
    flat = posterior.reshape(-1)
    view = flat[FIRST_POSITION:FIRST_POSITION + TRANSMITTED]
    extrinsic = view - llr
    soft = soft_symbols(extrinsic, settings)
    decision = symbol(np.concatenate([[history[1], history[0]], bits]))
    row = np.arange(TRANSMITTED) % Z
    prev_soft1 = np.concatenate([[0], soft[:-1]])
    prev_soft2 = np.concatenate([[0, 0], soft[:-2]])
    f1 = np.where(row >= 1, prev_soft1, decision[1:-1])
    f2 = np.where(row >= 2, prev_soft2, decision[:-2])
    new_llr, _ = first_pass_llr(np.asarray(y, dtype=np.int64), f1, f2, settings)
    value = new_llr + extrinsic
    if precision != "reference":
        value = sat(value, 31)
    view[:] = value
    return extrinsic


def decode(m, y, history, settings, precision="exact", second=True):
    """Decode one codeword from its 17,280 samples.

    history: (b_-1, b_-2) first-pass decision bits before the codeword.
    precision: "exact" is the specification's arithmetic; "reference" has
        no in-flight code, no message cap and no saturation of Q, P or the
        minima;
        "saturate" is the exact decoder with the in-flight magnitude plainly
        saturated at 15 instead of coded.
    second: False skips the second pass (P is kept).
    """
    y = np.asarray(y, dtype=np.int64)
    llr, bits = dfe(y, settings, history)
    posterior = np.zeros((COLUMNS, Z), dtype=np.int64)
    posterior.reshape(-1)[FIRST_POSITION:FIRST_POSITION + TRANSMITTED] = llr
    messages = np.zeros((sum(len(layer) for layer in m.layers), Z), dtype=np.int64)
    status = {"unconf": False, "fail": False}
    extrinsic = None
    for iteration in range(ITERATIONS):
        if iteration == SECOND_PASS_AFTER and second:
            extrinsic = second_pass(y, llr, bits, history, posterior, settings, precision)
        track = status if iteration == ITERATIONS - 1 else None
        _layer_pass(m, posterior, messages, settings.offset, precision, track)
    payload = (posterior.reshape(-1)[:PAYLOAD_BITS] < 0).astype(np.uint8)
    return Result(payload, int(status["unconf"]), int(status["fail"]), llr, bits,
                  extrinsic, posterior, (int(bits[-1]), int(bits[-2])))


def extrinsic_after(m, y, history, settings, precision, iterations=SECOND_PASS_AFTER):
    """Extrinsic P - L that the second pass sees, after the given iterations."""
    y = np.asarray(y, dtype=np.int64)
    llr, _ = dfe(y, settings, history)
    posterior = np.zeros((COLUMNS, Z), dtype=np.int64)
    posterior.reshape(-1)[FIRST_POSITION:FIRST_POSITION + TRANSMITTED] = llr
    messages = np.zeros((sum(len(layer) for layer in m.layers), Z), dtype=np.int64)
    for _ in range(iterations):
        _layer_pass(m, posterior, messages, settings.offset, precision, None)
    return posterior.reshape(-1)[FIRST_POSITION:FIRST_POSITION + TRANSMITTED] - llr


def decode_burst(m, y, settings_list, precision="exact"):
    """Decode the codewords of one burst; the DFE history runs across them."""
    history = (0, 0)
    results = []
    for i, settings in enumerate(settings_list):
        part = y[i * TRANSMITTED:(i + 1) * TRANSMITTED]
        result = decode(m, part, history, settings, precision)
        results.append(result)
        history = result.history_out
    return results


def rx_words(y):
    """rx_data of each valid cycle (96-bit ints), sample 0 in the low bits."""
    y = np.asarray(y, dtype=np.int64).reshape(-1, SAMPLES_PER_CYCLE)
    words = []
    for cycle in y:
        word = 0
        for i, sample in enumerate(cycle):
            word |= (int(sample) & 0x3F) << (6 * i)
        words.append(word)
    return words


def pay_beats(payload):
    """pay_data of beats 0..113 (128-bit ints), bit i = payload bit 128*b + i."""
    payload = np.asarray(payload, dtype=np.uint8).reshape(BEATS, 128)
    beats = []
    for beat in payload:
        packed = np.packbits(beat, bitorder="little").tobytes()
        beats.append(int.from_bytes(packed, "little"))
    return beats
