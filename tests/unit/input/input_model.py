#!/usr/bin/env python3
"""Input path reference model and vectors for tb_ldpc_dfe and tb_input_path."""

import argparse
import os
import random

SAMPLES = 16
CODEWORD_CYCLES = 1080
SLOTS = 85
QUEUE = 4
DECODE_CYCLES = 1332
SECOND_PASS_END = 600


def sat(value, limit):
    return max(-limit, min(limit, value))


def signed6(value):
    value &= 63
    return value - 64 if value & 32 else value


def dfe_cycle(samples, tap1, tap2, scale_field, hist):
    """One cycle of the first-pass DFE; hist = (b[-1], b[-2])."""
    b1, b2 = hist
    llrs = []
    decisions = []
    for y in samples:
        d1 = -16 if b1 else 16
        d2 = -16 if b2 else 16
        v = (tap1 * d1 + tap2 * d2) >> 4
        z = y - v
        b = 1 if z < 0 else 0
        llrs.append(sat((z * (scale_field + 1)) >> 4, 15))
        decisions.append(b)
        b2, b1 = b1, b
    return llrs, decisions, (b1, b2)


def settings_fields(word):
    return (signed6(word), signed6(word >> 6), (word >> 12) & 63)


def random_settings(rng):
    tap1 = rng.choice([-32, 31, 0]) if rng.random() < 0.15 else rng.randint(-32, 31)
    tap2 = rng.choice([-32, 31, 0]) if rng.random() < 0.15 else rng.randint(-32, 31)
    scale = rng.choice([0, 15, 63]) if rng.random() < 0.2 else rng.randint(0, 63)
    offset = rng.randint(0, 7)
    table = rng.getrandbits(40)
    return (tap1 & 63) | ((tap2 & 63) << 6) | (scale << 12) | (offset << 18) | (table << 21)


def random_samples(rng):
    return [rng.randint(-32, 31) for _ in range(SAMPLES)]


def pack_samples(samples):
    word = 0
    for i, y in enumerate(samples):
        word |= (y & 63) << (6 * i)
    return word


def hexw(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


# DFE unit vectors

def make_dfe_vectors(rng, cycles, corrupt):
    stim = []
    expect = []
    hist = (0, 0)
    tap1 = tap2 = scale = 0
    for n in range(cycles):
        valid = 1 if rng.random() < 0.75 else 0
        restart = 1 if (valid and rng.random() < 0.02) or n == 0 else 0
        if rng.random() < 0.05 or n == 0:
            tap1 = rng.choice([-32, 31, 0]) if rng.random() < 0.15 else rng.randint(-32, 31)
            tap2 = rng.choice([-32, 31, 0]) if rng.random() < 0.15 else rng.randint(-32, 31)
            scale = rng.choice([0, 15, 63]) if rng.random() < 0.3 else rng.randint(0, 63)
        if rng.random() < 0.1:
            samples = [rng.choice([-32, 31]) for _ in range(SAMPLES)]
        else:
            samples = random_samples(rng)
        word = valid | (restart << 1) | ((tap1 & 63) << 2) | ((tap2 & 63) << 8) | (scale << 14) | (pack_samples(samples) << 20)
        stim.append(word)
        if valid:
            if restart:
                hist = (0, 0)
            used = hist
            llrs, _, hist = dfe_cycle(samples, tap1, tap2, scale, hist)
            out = (used[0] | (used[1] << 1)) | (pack_samples(llrs) << 2) | ((len(expect) & 0xFFFF) << 98)
            expect.append(out)
    if corrupt == "dfe":
        expect[len(expect) // 2] ^= 1 << (2 + 6 * 7)
    return stim, expect


# input path scenario

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.settings = random_settings(rng)

    def add(self, valid=0, first=0, last=0, enable=1, matrix=1, consumer=1, settings=None, data=None):
        if settings is None:
            settings = self.settings
        if data is None:
            data = pack_samples(random_samples(self.rng))
        self.cycles.append(dict(valid=valid, first=first, last=last, enable=enable, matrix=matrix,
                                consumer=consumer, settings=settings, data=data))

    def idle(self, count, consumer=1, noise=0.0):
        for _ in range(count):
            valid = 1 if self.rng.random() < noise else 0
            last = 1 if valid and self.rng.random() < 0.1 else 0
            self.add(valid=valid, last=last, consumer=consumer)

    def burst(self, total_valid, density, consumer=1, with_last=True, eligible=None):
        """total_valid valid cycles from rx_first; codeword q of the burst uses eligible[q]."""
        count = 0
        codeword = -1
        enable = matrix = 1
        while count < total_valid:
            if count > 0 and self.rng.random() > density:
                self.add(valid=0, consumer=consumer, enable=enable, matrix=matrix)
                continue
            if count % CODEWORD_CYCLES == 0:
                codeword += 1
                new = random_settings(self.rng)
                used = {c["settings"] for c in self.cycles}
                while new in used:
                    new = random_settings(self.rng)
                self.settings = new
                flags = eligible[codeword] if eligible else (1, 1)
                enable, matrix = flags
            first = 1 if count == 0 else 0
            last = 1 if with_last and count == total_valid - 1 else 0
            self.add(valid=1, first=first, last=last, consumer=consumer, enable=enable, matrix=matrix)
            count += 1


def build_scenario(rng):
    s = Stimulus(rng)
    s.idle(30, noise=0.3)
    # consumer running: bursts of 1, 2 and 3 codewords
    s.burst(CODEWORD_CYCLES, 0.6)
    s.idle(200, noise=0.2)
    s.burst(2 * CODEWORD_CYCLES, 0.5)
    s.idle(300, noise=0.2)
    s.burst(3 * CODEWORD_CYCLES, 0.45, eligible=[(1, 1), (0, 1), (1, 1)])
    s.idle(300)
    # cut by rx_last in the second codeword, then by rx_first in the second codeword
    s.burst(CODEWORD_CYCLES + 700, 0.5)
    s.idle(200)
    s.burst(CODEWORD_CYCLES + 333, 0.5, with_last=False)
    s.burst(CODEWORD_CYCLES, 0.6, eligible=[(1, 0)])
    s.idle(100)
    s.burst(CODEWORD_CYCLES, 0.9)
    s.idle(100)
    # cut by rx_last, the next burst starts in the following cycle
    s.burst(500, 0.8)
    s.burst(CODEWORD_CYCLES, 0.6)
    s.idle(3000)
    # consumer stopped: slot overrun in the second codeword, the third is dropped
    s.idle(20, consumer=0)
    s.burst(3 * CODEWORD_CYCLES, 0.95, consumer=0)
    s.idle(100, consumer=0)
    s.idle(3000)
    # consumer stopped: four descriptors, the fifth codeword finds the queue full
    s.idle(20, consumer=0)
    s.burst(CODEWORD_CYCLES, 0.95, consumer=0)
    s.idle(10, consumer=0)
    s.burst(5 * 16 + 3, 0.9, consumer=0)
    s.idle(10, consumer=0)
    s.burst(1, 0.9, consumer=0)
    s.idle(10, consumer=0)
    s.burst(17, 0.9, consumer=0)
    s.idle(10, consumer=0)
    s.burst(40, 0.9, consumer=0)
    s.idle(10, consumer=0)
    s.burst(CODEWORD_CYCLES, 0.9, consumer=0)
    s.idle(10, consumer=0)
    s.idle(3000)
    # recovery
    s.burst(2 * CODEWORD_CYCLES, 0.5)
    s.idle(3500)
    return s.cycles


class Codeword:
    def __init__(self, settings, first, hist):
        self.settings = settings
        self.first = first
        self.hist = hist
        self.status = "ignored"
        self.samples = []
        self.llrs = []
        self.decisions = []


def run_framing(cycles):
    codewords = []
    events = dict(lost=0, overrun=0, truncated=0)
    in_burst = in_cw = False
    position = 0
    dropping = False
    current = None
    accepted = False
    hist = (0, 0)
    used = 0
    live = 0
    current_slots = 0
    consumer_was = 1

    def cancel(reason):
        nonlocal accepted, used
        events["lost"] += 1
        events[reason] += 1
        codewords[current].status = "lost"
        accepted = False
        used -= current_slots

    for cycle in cycles:
        if not cycle["consumer"] and consumer_was:
            used = 0
            live = 0
        consumer_was = cycle["consumer"]
        off = not cycle["consumer"]
        if not cycle["valid"]:
            continue
        restart = cycle["first"]
        if not (restart or in_burst):
            continue
        if restart and in_cw and accepted:
            cancel("truncated")
        start = restart or not in_cw
        if start:
            position = 0
            if restart:
                hist = (0, 0)
                dropping = False
            codewords.append(Codeword(cycle["settings"], restart, hist[0] | (hist[1] << 1)))
            current = len(codewords) - 1
            accepted = False
            eligible = cycle["enable"] and cycle["matrix"]
            if eligible and not dropping:
                if cycle["last"]:
                    events["lost"] += 1
                    events["truncated"] += 1
                    codewords[current].status = "lost"
                elif off and (live == QUEUE or used == SLOTS):
                    events["lost"] += 1
                    events["overrun"] += 1
                    codewords[current].status = "lost"
                    dropping = True
                else:
                    accepted = True
                    codewords[current].status = "ok"
                    current_slots = 1
                    if off:
                        live += 1
                        used += 1
            elif eligible:
                events["lost"] += 1
                codewords[current].status = "lost"
        else:
            if accepted and position % 16 == 0:
                if off and used == SLOTS:
                    cancel("overrun")
                    dropping = True
                else:
                    current_slots += 1
                    if off:
                        used += 1
            codeword_end = position == CODEWORD_CYCLES - 1
            if accepted and cycle["last"] and not codeword_end:
                cancel("truncated")

        tap1, tap2, scale = settings_fields(codewords[current].settings)
        samples = [signed6(cycle["data"] >> (6 * i)) for i in range(SAMPLES)]
        llrs, decisions, hist = dfe_cycle(samples, tap1, tap2, scale, hist)
        codewords[current].samples.extend(samples)
        codewords[current].llrs.extend(llrs)
        codewords[current].decisions.extend(decisions)

        codeword_end = position == CODEWORD_CYCLES - 1
        if codeword_end:
            accepted = False
        position += 1
        if cycle["last"]:
            in_burst = False
            in_cw = False
        else:
            in_burst = True
            in_cw = not codeword_end
    for cw in codewords:
        if cw.status == "ok" and len(cw.samples) != 17280:
            raise RuntimeError("accepted codeword of the wrong length")
    return codewords, events


def column_rows(cw, column):
    """(y, L, b) of the 256 rows of a column, zeros where punctured."""
    rows = []
    for r in range(256):
        if column == 0 or (column == 68 and r >= 128):
            rows.append((0, 0, 0))
        else:
            k = 256 * (column - 1) + r
            rows.append((cw.samples[k], cw.llrs[k], cw.decisions[k]))
    return rows


def burst_buffer_words(cw):
    words = []
    for column in range(1, 69):
        rows = column_rows(cw, column)
        for macro in range(4):
            for w in range(3):
                word = 0
                for i in range(64):
                    y, llr, _ = rows[64 * macro + i]
                    record = ((y & 63) << 6) | (llr & 63)
                    word |= ((record >> (4 * w)) & 15) << (4 * i)
                words.append(word)
    return words


def load_words(cw):
    words = []
    for column in range(69):
        word = 0
        for r, (_, llr, _) in enumerate(column_rows(cw, column)):
            word |= (llr & 63) << (6 * r)
        words.append(word)
    return words


def sample_words(cw):
    """Sample memory in natural column order, column 68 paired with zeros."""
    per_partition = []
    for p in range(4):
        columns = []
        for column in range(69):
            vector = 0
            for i in range(64):
                y, _, b = column_rows(cw, column)[64 * p + i]
                vector |= ((b << 6) | (y & 63)) << (7 * i)
            columns.append(vector)
        columns.append(0)
        words = []
        for m in range(35):
            pair = columns[2 * m] | (columns[2 * m + 1] << 448)
            for i in range(7):
                if 7 * m + i < 242:
                    words.append((pair >> (128 * i)) & ((1 << 128) - 1))
        per_partition.append(words)
    return [sum(per_partition[p][a] << (128 * p) for p in range(4)) for a in range(242)]


def boundary_table(cw):
    table = cw.hist << 2
    for column in range(2, 69):
        k = 256 * (column - 1) - 1
        table |= (cw.decisions[k] | (cw.decisions[k - 1] << 1)) << (2 * column)
    return table


def write_lines(path, values, bits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(hexw(value, bits) + "\n")


def build_rate_scenario(rng, count, density):
    s = Stimulus(rng)
    s.idle(30)
    s.burst(count * CODEWORD_CYCLES, density)
    s.idle(4000 + 1400 * count)
    return s.cycles


def make_path_vectors(rng, outdir, corrupt, rate=None):
    if rate:
        cycles = build_rate_scenario(rng, rate[0], rate[1])
    else:
        cycles = build_scenario(rng)
    codewords, events = run_framing(cycles)

    stim = []
    for c in cycles:
        word = (c["valid"] | (c["first"] << 1) | (c["last"] << 2) | (c["enable"] << 3) | (c["matrix"] << 4)
                | (c["consumer"] << 5) | (c["settings"] << 6) | (c["data"] << 67))
        stim.append(word)

    status_code = {"ok": 0, "lost": 1, "ignored": 2}
    info = []
    bb = []
    ld = []
    smp = []
    bt = []
    for cw in codewords:
        info.append(cw.settings | (cw.hist << 61) | (int(cw.first) << 63) | (status_code[cw.status] << 64))
        if cw.status != "ignored":
            padding = 17280 - len(cw.samples)
            cw.samples.extend([0] * padding)
            cw.llrs.extend([0] * padding)
            cw.decisions.extend([0] * padding)
        if cw.status == "ok":
            bb.extend(burst_buffer_words(cw))
            ld.extend(load_words(cw))
            smp.extend(sample_words(cw))
            bt.append(boundary_table(cw))
        elif cw.status == "lost":
            bb.extend(burst_buffer_words(cw))
            ld.extend(load_words(cw))
            smp.extend([0] * 242)
            bt.append(0)
        else:
            bb.extend([0] * 816)
            ld.extend([0] * 69)
            smp.extend([0] * 242)
            bt.append(0)

    ok = [q for q, cw in enumerate(codewords) if cw.status == "ok"]
    if corrupt == "bb":
        bb[ok[1] * 816 + 100] ^= 1 << 77
    if corrupt == "ld":
        ld[ok[2] * 69 + 30] ^= 1 << 600
    if corrupt == "smp":
        smp[ok[0] * 242 + 241] ^= 1 << 300
    if corrupt == "bt":
        bt[ok[3]] ^= 1 << 41
    if corrupt == "hist":
        info[ok[4]] ^= 1 << 61
    if corrupt == "events":
        events["truncated"] += 1
    if corrupt == "status":
        info[ok[5]] ^= 3 << 64

    # a timed consumer decodes for DECODE_CYCLES and ends the second pass SECOND_PASS_END cycles after the start
    timing = [DECODE_CYCLES, SECOND_PASS_END] if rate else [0, 0]
    summary = [len(codewords), events["lost"], events["overrun"], events["truncated"], len(ok), len(stim)] + timing

    write_lines(os.path.join(outdir, "path_stim.hex"), stim, 164)
    write_lines(os.path.join(outdir, "path_info.hex"), info, 68)
    write_lines(os.path.join(outdir, "path_bb.hex"), bb, 256)
    write_lines(os.path.join(outdir, "path_ld.hex"), ld, 1536)
    write_lines(os.path.join(outdir, "path_smp.hex"), smp, 512)
    write_lines(os.path.join(outdir, "path_bt.hex"), bt, 140)
    write_lines(os.path.join(outdir, "path_summary.hex"), summary, 16)
    return len(stim), len(codewords), events, len(ok)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", default="")
    parser.add_argument("--rate", nargs=2, type=float, metavar=("CODEWORDS", "DENSITY"),
                        help="one burst at the given valid density, timed consumer")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    stim, expect = make_dfe_vectors(rng, 4000, args.corrupt)
    write_lines(os.path.join(args.out, "dfe_stim.hex"), stim, 116)
    write_lines(os.path.join(args.out, "dfe_expect.hex"), expect, 116)
    write_lines(os.path.join(args.out, "dfe_count.hex"), [len(stim), len(expect)], 16)

    rate = (int(args.rate[0]), args.rate[1]) if args.rate else None
    cycles, count, events, ok = make_path_vectors(rng, args.out, args.corrupt, rate)
    print("dfe: {} cycles, {} outputs".format(len(stim), len(expect)))
    print("path: {} cycles, {} codewords, {} accepted, lost {} overrun {} truncated {}".format(
        cycles, count, ok, events["lost"], events["overrun"], events["truncated"]))


if __name__ == "__main__":
    main()
