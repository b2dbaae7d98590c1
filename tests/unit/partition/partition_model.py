#!/usr/bin/env python3
"""Sequencer, top and reference arithmetic for the partition unit testbench."""

import argparse
import random

LANES = 64

STIM_FIELDS = [
    ("seq_rd_valid", 1), ("seq_rd_addr", 7), ("seq_op", 2), ("seq_edge", 8),
    ("seq_pos", 6), ("seq_layer", 4), ("seq_first", 1), ("seq_last", 1),
    ("seq_iter", 2), ("seq_col", 7), ("seq_p2_valid", 1), ("seq_p2_pos", 6),
    ("seq_p2_edge", 8), ("seq_p2_first", 1), ("seq_p2_last", 1),
    ("seq_p2_iter", 2), ("seq_p2_addr", 7), ("seq_wr_valid", 1),
    ("seq_wr_src", 1), ("seq_wr_addr", 7), ("seq_smp_valid", 1),
    ("seq_smp_addr", 8), ("seq_smp_slot", 3), ("seq_smp_done", 1),
    ("seq_stat_clear", 1), ("smp_valid", 1), ("smp_addr", 8),
    ("smp_data", 128), ("nbr_in_dec", 2), ("nbr_in_soft", 12),
    ("cfg_tap1", 6), ("cfg_tap2", 6), ("cfg_scale", 6), ("cfg_offset", 3),
    ("cfg_table", 40), ("xin_data", 384),
]

EXPECT_FIELDS = [
    ("chk_xout", 1), ("xout", 384), ("chk_dec", 1), ("dec", 2),
    ("chk_soft", 1), ("soft", 12), ("chk_stat", 1), ("fail", 1),
    ("unconf", 1),
]


def sat(value, limit):
    return max(-limit, min(limit, value))


def sgn(value):
    return 1 if value < 0 else 0


def code(magnitude):
    if magnitude < 12:
        return magnitude
    if magnitude < 15:
        return 12
    if magnitude < 19:
        return 13
    if magnitude < 25:
        return 14
    return 15


def rep(value):
    return {12: 13, 13: 16, 14: 21, 15: 28}.get(value, value)


def message(state, offset, pos, sign):
    min1, min2, idx, par = state
    m1 = max(min1 - offset, 0)
    m2 = max(min2 - offset, 0)
    mag = m2 if pos == idx else m1
    return -mag if (par ^ sign) else mag


def first_pass_llr(y, b1, b2, tap1, tap2, scale):
    d1 = -1 if b1 else 1
    d2 = -1 if b2 else 1
    z = y - (tap1 * d1 + tap2 * d2)
    return sat((z * scale) >> 4, 15)


def soft_symbol(e, table):
    index = min(abs(e), 15) >> 1
    mag = min(table[index], 16)
    return -mag if e < 0 else mag


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_lanes(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= to_unsigned(value, width) << (width * i)
    return word


def rotate(values, delta):
    return [values[(i + delta) % LANES] for i in range(LANES)]


class Bench:
    def __init__(self, seed, stall, part):
        self.rng = random.Random(seed)
        self.stall = stall
        self.part = part
        self.stim = []
        self.expect = []
        self.notes = {}

    # per-cycle records
    def at(self, cycle, table):
        while len(table) <= cycle:
            table.append({})
        return table[cycle]

    def drive(self, cycle, **fields):
        record = self.at(cycle, self.stim)
        for name, value in fields.items():
            assert name not in record or record[name] == value, (cycle, name)
            record[name] = value

    def check(self, cycle, **fields):
        record = self.at(cycle, self.expect)
        record.update(fields)

    def write(self, stim_path, expect_path):
        length = max(len(self.stim), len(self.expect)) + 20
        self.at(length, self.stim)
        self.at(length, self.expect)
        with open(stim_path, "w") as handle:
            for record in self.stim:
                word = 0
                shift = 0
                for name, width in STIM_FIELDS:
                    if name in ("xin_data", "nbr_in_dec", "nbr_in_soft") and name not in record:
                        value = self.rng.getrandbits(width)
                    elif name in ("cfg_tap1", "cfg_tap2", "cfg_scale", "cfg_offset", "cfg_table"):
                        value = record.get(name, self.cfg[name])
                    else:
                        value = record.get(name, 0)
                    word |= to_unsigned(value, width) << shift
                    shift += width
                handle.write("%x\n" % word)
        with open(expect_path, "w") as handle:
            for record in self.expect:
                word = 0
                shift = 0
                for name, width in EXPECT_FIELDS:
                    word |= to_unsigned(record.get(name, 0), width) << shift
                    shift += width
                handle.write("%x\n" % word)
        return length


def make_matrix(rng, args):
    layers = []
    for layer in range(args.layers):
        deg = rng.randint(12, args.maxdeg)
        if args.disjoint and layers:
            pool = [c for c in range(69) if c not in layers[-1] and (len(layers) < 2 or c not in layers[-2])]
            columns = rng.sample(pool, min(deg, len(pool)))
        else:
            columns = rng.sample(range(69), deg)
        layers.append(columns)
    used = set(c for columns in layers for c in columns)
    for needed in (0, 68):
        if needed not in used:
            spare = [j for j, c in enumerate(layers[0]) if c not in (0, 68)]
            if needed not in layers[1]:
                layers[0][rng.choice(spare)] = needed
            else:
                layers[-1][0] = needed if needed not in layers[-1] else layers[-1][0]
            used = set(c for columns in layers for c in columns)
    return layers


def make_codeword(rng, sp_order, entries, clean):
    cw = {}
    if clean:
        cw["tap1"] = 0
        cw["tap2"] = 0
        cw["scale_field"] = 15
    else:
        cw["tap1"] = rng.randint(-32, 31)
        cw["tap2"] = rng.randint(-32, 31)
        cw["scale_field"] = rng.choice([15, rng.randint(0, 63)])
    cw["scale"] = cw["scale_field"] + 1
    cw["offset"] = rng.randint(0, 7)
    cw["table"] = [rng.randint(0, 31) for _ in range(8)]
    cw["cfg"] = {"cfg_tap1": to_unsigned(cw["tap1"], 6), "cfg_tap2": to_unsigned(cw["tap2"], 6),
                 "cfg_scale": cw["scale_field"], "cfg_offset": cw["offset"],
                 "cfg_table": sum(v << (5 * t) for t, v in enumerate(cw["table"]))}
    cw["entry_of"] = dict(zip(sp_order, entries))
    cw["llr"] = {}
    cw["samples"] = {}
    for column in sp_order:
        if clean:
            cw["llr"][column] = [rng.randint(1, 15) for _ in range(LANES)]
            cw["samples"][column] = [(0, 31) for _ in range(LANES)]
        else:
            values = [rng.randint(-15, 15) for _ in range(LANES)]
            if rng.random() < 0.2:
                values = [rng.choice([-15, 15, 0]) for _ in range(LANES)]
            cw["llr"][column] = values
            cw["samples"][column] = [(rng.randint(0, 1), rng.randint(-32, 31)) for _ in range(LANES)]
    words = {}
    for column in sp_order:
        vector = 0
        for i, (b, y) in enumerate(cw["samples"][column]):
            vector |= ((b << 6) | to_unsigned(y, 6)) << (7 * i)
        pair = column >> 1
        base = 448 * (column & 1)
        for w in range(7 * pair, 7 * pair + 7):
            words.setdefault(w, 0)
        for bit in range(448):
            if (vector >> bit) & 1:
                position = base + bit
                words[7 * pair + position // 128] |= 1 << (position % 128)
    cw["words"] = sorted(words.items())
    cw["stat"] = {"fail": 0, "unconf": 0}
    return cw


def build(args):
    bench = Bench(args.seed, args.stall, args.part)
    bench.gaps = args.gaps
    rng = bench.rng
    part = args.part

    layers = make_matrix(rng, args)
    entries = []
    for layer, columns in enumerate(layers):
        for j, column in enumerate(columns):
            entries.append((layer, j, column, rng.randrange(LANES)))
    edge_count = len(entries)
    assert 24 <= edge_count <= 256
    sp_order = []
    for layer, j, column, shift in entries:
        if column not in sp_order:
            sp_order.append(column)
    count = args.codewords if 2 * len(sp_order) <= 128 else 1
    slots = rng.sample(range(128), 128)
    codewords = []
    for n in range(count):
        half = slots[:len(sp_order)] if n % 2 == 0 else slots[64:64 + len(sp_order)]
        clean = args.clean and n % 2 == 1
        codewords.append(make_codeword(rng, sp_order, half, clean))
    bench.cfg = codewords[0]["cfg"]
    cfg_switch = [(0, codewords[0]["cfg"])]

    # bank model
    bank = [[0] * LANES for _ in range(128)]
    rotation = [0] * 128
    pending = [False] * 128
    last_write = [-100] * 128

    def bank_read(cycle, entry, note=""):
        assert not pending[entry] and cycle >= last_write[entry] + 3, (cycle, entry)
        bench.notes[cycle + 3] = "read of entry %d issued at %d %s (last write %d)" % (entry, cycle, note, last_write[entry])
        bench.check(cycle + 3, chk_xout=1, xout=pack_lanes(bank[entry], 6))

    # decoder state common to the codewords, as in the partition
    layer_state = [[(8, 8, 0, 0)] * LANES for _ in layers]
    signs = [[0] * LANES for _ in range(edge_count)]
    codes = [[0] * LANES for _ in range(edge_count)]
    active = {}
    running = {}

    stream = []
    for n in range(count):
        for iteration in range(4):
            e = 0
            for layer, columns in enumerate(layers):
                for j, column in enumerate(columns):
                    stream.append((n, iteration, layer, j, e, column, entries[e][3]))
                    e += 1
    for cw in codewords:
        cw["it1_left"] = {c: 0 for c in sp_order}
        cw["sp_written"] = {c: False for c in sp_order}
        cw["loaded"] = {c: False for c in sp_order}
        cw["final_p2"] = None
        cw["last_edge_left"] = 4 * edge_count
        cw["sp_index"] = 0
        cw["smp_done_at"] = None
        cw["final_reads"] = list(sp_order)
    for n, iteration, layer, j, e, column, shift in stream:
        if iteration == 1:
            codewords[n]["it1_left"][column] += 1

    def phase1(cycle, n, iteration, layer, j, e, column, shift, first, last):
        cw = codewords[n]
        entry = cw["entry_of"][column]
        delta = (shift - rotation[entry]) % LANES
        values = rotate(bank[entry], delta)
        rotation[entry] = shift
        bank_read(cycle, entry, "cw %d it %d layer %d j %d e %d col %d" % (n, iteration, layer, j, e, column))
        pending[entry] = True
        bench.drive(cycle + 5, xin_data=pack_lanes(values, 6))
        if first:
            active["a"] = list(layer_state[layer])
            running["n"] = [(8, 8, 0, 0)] * LANES
            running["parity"] = [0] * LANES
        for lane in range(LANES):
            p = values[lane]
            rold = 0 if iteration == 0 else message(active["a"][lane], cw["offset"], j, signs[e][lane])
            q = sat(p - rold, 31)
            mq = min(abs(q), 8)
            min1, min2, idx, par = running["n"][lane]
            if mq < min1:
                min2, min1, idx = min1, mq, j
            elif mq < min2:
                min2 = mq
            par ^= sgn(q)
            running["n"][lane] = (min1, min2, idx, par)
            signs[e][lane] = sgn(q)
            codes[e][lane] = code(abs(q))
            running["parity"][lane] ^= sgn(p)
            if iteration == 3 and sgn(p) != sgn(q):
                cw["stat"]["unconf"] = 1
        if last:
            layer_state[layer] = list(running["n"])
            if iteration == 3 and any(running["parity"]):
                cw["stat"]["fail"] = 1

    def phase2(cycle, record):
        n, iteration, layer, j, e, column, first, last, state = record
        cw = codewords[n]
        entry = cw["entry_of"][column]
        out = []
        for lane in range(LANES):
            rnew = message(state[lane], cw["offset"], j, signs[e][lane])
            magnitude = rep(codes[e][lane])
            qd = -magnitude if signs[e][lane] else magnitude
            pnew = sat(qd + rnew, 31)
            if iteration == 3 and sgn(pnew) != signs[e][lane]:
                cw["stat"]["unconf"] = 1
            out.append(pnew)
        bank[entry] = out
        pending[entry] = False
        last_write[entry] = cycle
        bench.drive(cycle, seq_p2_valid=1, seq_p2_pos=j, seq_p2_edge=e, seq_p2_first=int(first),
                    seq_p2_last=int(last), seq_p2_iter=iteration, seq_p2_addr=entry)
        if iteration == 1:
            cw["it1_left"][column] -= 1
        cw["last_edge_left"] -= 1
        if cw["last_edge_left"] == 0:
            cw["final_p2"] = cycle

    def second_pass(cw, column, dec, soft):
        entry = cw["entry_of"][column]
        values = rotate(bank[entry], (0 - rotation[entry]) % LANES)
        rows = cw["samples"][column]
        tap1, tap2, scale, table = cw["tap1"], cw["tap2"], cw["scale"], cw["table"]
        lold = []
        for lane in range(LANES):
            b1 = rows[lane - 1][0] if lane >= 1 else dec[0]
            b2 = rows[lane - 2][0] if lane >= 2 else (dec[0] if lane == 1 else dec[1])
            lold.append(first_pass_llr(rows[lane][1], b1, b2, tap1, tap2, scale))
        extr = [values[i] - lold[i] for i in range(LANES)]
        sym = [soft_symbol(x, table) for x in extr]
        out = []
        punctured = column == 0 or (column == 68 and 64 * part >= 128)
        for lane in range(LANES):
            if punctured:
                out.append(values[lane])
                continue
            f1 = sym[lane - 1] if lane >= 1 else soft[0]
            f2 = sym[lane - 2] if lane >= 2 else (soft[0] if lane == 1 else soft[1])
            v = (tap1 * f1 + tap2 * f2) >> 4
            z = rows[lane][1] - v
            lnew = sat((z * scale) >> 4, 15)
            out.append(sat(lnew + extr[lane], 31))
        return values, out, sym

    # samples of the first codeword, then its loads
    t = 2
    for word, data in codewords[0]["words"]:
        bench.drive(t, smp_valid=1, smp_addr=word, smp_data=data)
        t += 1
    codewords[0]["smp_done_at"] = t
    t = 4
    for column in sp_order:
        entry = codewords[0]["entry_of"][column]
        bench.drive(t, seq_op=3)
        bench.drive(t + 5, xin_data=pack_lanes(codewords[0]["llr"][column], 6))
        write_at = t + 5 + rng.choice([0, 0, 1, 3])
        bench.drive(write_at, seq_wr_valid=1, seq_wr_src=0, seq_wr_addr=entry)
        bank[entry] = list(codewords[0]["llr"][column])
        rotation[entry] = 0
        last_write[entry] = write_at
        codewords[0]["loaded"][column] = True
        t = write_at + rng.choice([0, 1])

    # phase-2 commands wait in edge order; a layer's first command goes at
    # exactly I_last + 6, the others skip the cycles taken by other writes
    p2_queue = []
    p2_starts = set()
    pointer = 0
    last_first = -100
    burst = False
    sp = {"cw": 0, "fetch": 0, "reads": 0, "queue": [], "smp_last": -100, "read_prev": -100,
          "write_prev": -100}
    sp_writes = {}
    load = {"cw": 1, "index": 0, "read_at": None, "column": None}
    smp_fill = {"cw": 1, "index": 0}
    stat_done = [False] * count
    limit = t + 40000

    def busy():
        return (pointer < len(stream) or p2_queue or sp_writes or any(cw["final_reads"] for cw in codewords)
                or not all(stat_done))

    while busy():
        assert t < limit, "schedule stuck"
        issued = False
        wrote = False

        p2_now = False
        if p2_queue and t >= p2_queue[0]["start"]:
            head = p2_queue[0]
            if head["first"]:
                assert t == head["start"] and t not in sp_writes
                go = True
            else:
                go = t not in sp_writes
                if go and head["deadline"] is not None:
                    waiting = len([r for r in p2_queue if r["deadline"] is not None])
                    room = len([c for c in range(t, head["deadline"] + 1) if c not in sp_writes])
                    assert waiting <= room, "phase 2 misses I_last + 5 of the next layer"
                    forced = waiting == room
                else:
                    forced = False
                if go and not forced and rng.random() < bench.gaps:
                    go = False
            if go:
                p2_starts.discard(t)
                phase2(t, p2_queue.pop(0)["record"])
                p2_now = True

        if t in sp_writes:
            n, column, out = sp_writes.pop(t)
            cw = codewords[n]
            entry = cw["entry_of"][column]
            bench.drive(t, seq_wr_valid=1, seq_wr_src=1, seq_wr_addr=entry)
            wrote = True
            bank[entry] = out
            rotation[entry] = 0
            pending[entry] = False
            last_write[entry] = t
            cw["sp_written"][column] = True
            cw["sp_index"] += 1
            sp["write_prev"] = t

        # status of a finished codeword
        for n, cw in enumerate(codewords):
            if cw["final_p2"] is not None and not stat_done[n] and t == cw["final_p2"] + 8:
                bench.check(t, chk_stat=1, fail=cw["stat"]["fail"], unconf=cw["stat"]["unconf"])
                bench.drive(t, seq_stat_clear=1)
                bench.check(t + 3, chk_stat=1, fail=0, unconf=0)
                stat_done[n] = True

        # iteration edge
        if pointer < len(stream):
            if rng.random() < 0.1:
                burst = not burst
            go = burst or rng.random() >= bench.stall
            n, iteration, layer, j, e, column, shift = stream[pointer]
            cw = codewords[n]
            deg = len(layers[layer])
            entry = cw["entry_of"][column]
            first = j == 0
            last = j == deg - 1
            ok = go and cw["loaded"][column] and not pending[entry] and t >= last_write[entry] + 3
            if first and t < last_first + 12:
                ok = False
            # revised last-edge rule: the waiting run ends by t + 5 and t + 6 is free
            if last:
                room = len([c for c in range(t + 1, t + 6) if c not in sp_writes])
                if (t + 6) in sp_writes or len(p2_queue) > room or any(r["start"] > t for r in p2_queue):
                    ok = False
            if iteration >= 2 and not cw["sp_written"][column]:
                ok = False
            if ok:
                if pointer == 0 or stream[pointer - 1][0] != n:
                    cfg_switch.append((t, cw["cfg"]))
                bench.drive(t, seq_rd_valid=1, seq_rd_addr=entry, seq_op=1, seq_edge=e, seq_pos=j,
                            seq_layer=layer, seq_first=int(first), seq_last=int(last),
                            seq_iter=iteration)
                phase1(t, n, iteration, layer, j, e, column, shift, first, last)
                if first:
                    last_first = t
                if last:
                    for r in p2_queue:
                        r["deadline"] = t + 5
                    for k in range(deg):
                        record = stream[pointer - deg + 1 + k]
                        p2_queue.append({"start": t + 6, "first": k == 0, "deadline": None,
                                         "record": (record[0], record[1], record[2], record[3], record[4],
                                                    record[5], k == 0, k == deg - 1, list(layer_state[layer]))})
                    p2_starts.add(t + 6)
                pointer += 1
                issued = True

        # second pass: samples of the next column once the previous one is read
        if sp["cw"] < count and not sp["queue"] and t > sp["smp_last"]:
            cw = codewords[sp["cw"]]
            k = sp["fetch"]
            if k < len(sp_order) and cw["smp_done_at"] is not None and t >= cw["smp_done_at"]:
                pair = sp_order[k] >> 1
                if sp_order[k] % 2 == 0:
                    plan = [(7 * pair + w, w) for w in range(4)]
                else:
                    plan = [(7 * pair + 3 + w, 4 + w) for w in range(4)]
                # the ready register is free once the previous column is active
                cycle = max(t, sp["read_prev"] + 3 - (len(plan) - 1))
                for m, (word, slot) in enumerate(plan):
                    bench.drive(cycle, seq_smp_valid=1, seq_smp_addr=word, seq_smp_slot=slot,
                                seq_smp_done=int(m == len(plan) - 1))
                    if m < len(plan) - 1:
                        cycle += 1 + (rng.random() < 0.2)
                sp["smp_last"] = cycle
                sp["queue"].append((sp_order[k], cycle))
                sp["fetch"] += 1

        # second-pass read, with its write reserved at exactly I+14
        if sp["queue"] and not issued:
            cw = codewords[sp["cw"]]
            column, smp_done = sp["queue"][0]
            entry = cw["entry_of"][column]
            if t >= smp_done - 2 and t >= sp["read_prev"] + 4 and cw["it1_left"][column] == 0 \
                    and not pending[entry] and t >= last_write[entry] + 3 and (t + 14) not in p2_starts \
                    and rng.random() >= bench.stall:
                dec = [rng.randint(0, 1), rng.randint(0, 1)]
                if part == 0:
                    soft = [-16 if b else 16 for b in dec]
                else:
                    choices = [min(v, 16) for v in cw["table"]]
                    soft = [rng.choice(choices) * rng.choice([-1, 1]) for _ in range(2)]
                values, out, sym = second_pass(cw, column, dec, soft)
                bank_read(t, entry, "second pass cw %d col %d" % (sp["cw"], column))
                pending[entry] = True
                bench.drive(t, seq_rd_valid=1, seq_rd_addr=entry, seq_op=2, seq_col=column)
                bench.drive(t + 5, xin_data=pack_lanes(values, 6))
                bench.drive(t + 6, nbr_in_dec=dec[0] | (dec[1] << 1))
                # the neighbour's symbols leave its register at X+5 to X+8 and
                # pass the hub register; partition 0 makes them from its decisions
                if part:
                    soft_word = to_unsigned(soft[0], 6) | (to_unsigned(soft[1], 6) << 6)
                    for cycle in range(t + 12, t + 16):
                        bench.drive(cycle, nbr_in_soft=soft_word)
                rows = cw["samples"][column]
                bench.check(t + 5, chk_dec=1, dec=rows[63][0] | (rows[62][0] << 1))
                if not (column == 0 or (column == 68 and part >= 2)):
                    for cycle in range(t + 11, t + 15):
                        bench.check(cycle, chk_soft=1, soft=to_unsigned(sym[63], 6) | (to_unsigned(sym[62], 6) << 6))
                sp_writes[t + 14] = (sp["cw"], column, out)
                sp["queue"].pop(0)
                sp["read_prev"] = t
                sp["reads"] += 1
                if sp["reads"] == len(sp_order):
                    sp["cw"] += 1
                    sp["reads"] = 0
                    sp["fetch"] = 0
                issued = True

        # samples of the next codeword once the previous second pass is over
        if smp_fill["cw"] < count and codewords[smp_fill["cw"] - 1]["sp_index"] == len(sp_order) \
                and t > sp["write_prev"] + 3:
            cw = codewords[smp_fill["cw"]]
            word, data = cw["words"][smp_fill["index"]]
            bench.drive(t, smp_valid=1, smp_addr=word, smp_data=data)
            smp_fill["index"] += 1
            if smp_fill["index"] == len(cw["words"]):
                cw["smp_done_at"] = t + 2
                smp_fill["cw"] += 1
                smp_fill["index"] = 0

        # final reads of a decoded codeword
        for n, cw in enumerate(codewords):
            if not issued and stat_done[n] and cw["final_reads"] and rng.random() >= bench.stall:
                column = cw["final_reads"][0]
                entry = cw["entry_of"][column]
                if not pending[entry] and t >= last_write[entry] + 3:
                    bench.drive(t, seq_rd_valid=1, seq_rd_addr=entry, seq_op=0)
                    bank_read(t, entry, "final cw %d col %d" % (n, column))
                    cw["final_reads"].pop(0)
                    issued = True

        # loads of the next codeword in free read slots
        if load["cw"] < count and codewords[load["cw"] - 1]["sp_index"] == len(sp_order):
            cw = codewords[load["cw"]]
            if load["read_at"] is None and not issued and rng.random() >= bench.stall:
                load["column"] = sp_order[load["index"]]
                bench.drive(t, seq_op=3)
                bench.drive(t + 5, xin_data=pack_lanes(cw["llr"][load["column"]], 6))
                load["read_at"] = t
                issued = True
            elif load["read_at"] is not None and t >= load["read_at"] + 5 and not p2_now and not wrote \
                    and t not in sp_writes and t not in p2_starts \
                    and rng.random() >= bench.stall:
                entry = cw["entry_of"][load["column"]]
                assert not pending[entry]
                bench.drive(t, seq_wr_valid=1, seq_wr_src=0, seq_wr_addr=entry)
                bank[entry] = list(cw["llr"][load["column"]])
                rotation[entry] = 0
                last_write[entry] = t
                cw["loaded"][load["column"]] = True
                load["read_at"] = None
                load["index"] += 1
                if load["index"] == len(sp_order):
                    load["cw"] += 1
                    load["index"] = 0
        t += 1

    # settings per cycle
    for index, (cycle, cfg) in enumerate(cfg_switch):
        stop = cfg_switch[index + 1][0] if index + 1 < len(cfg_switch) else len(bench.stim) + 40
        for c in range(cycle, stop):
            bench.drive(c, **cfg)

    summary = {"edges": edge_count, "layers": len(layers), "columns": len(sp_order), "codewords": count}
    for n, cw in enumerate(codewords):
        summary["fail%d" % n] = cw["stat"]["fail"]
        summary["unconf%d" % n] = cw["stat"]["unconf"]
    return bench, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stall", type=float, default=0.3)
    parser.add_argument("--gaps", type=float, default=0.0, help="chance to leave a phase-2 cycle out")
    parser.add_argument("--part", type=int, default=0)
    parser.add_argument("--layers", type=int, default=3)
    parser.add_argument("--maxdeg", type=int, default=20)
    parser.add_argument("--codewords", type=int, default=2)
    parser.add_argument("--clean", action="store_true", help="second codeword decodes without sign changes")
    parser.add_argument("--disjoint", action="store_true", help="consecutive layers share no column")
    parser.add_argument("--stim", default="stim.hex")
    parser.add_argument("--expect", default="expect.hex")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit to prove that the testbench fails")
    args = parser.parse_args()
    bench, summary = build(args)
    if args.corrupt:
        for record in bench.expect:
            if record.get("chk_xout"):
                record["xout"] ^= 1 << 7
                break
    length = bench.write(args.stim, args.expect)
    with open(args.expect + ".notes", "w") as handle:
        for cycle in sorted(bench.notes):
            handle.write("%d %s\n" % (cycle, bench.notes[cycle]))
    summary["cycles"] = length
    print(" ".join("%s=%s" % item for item in summary.items()))


if __name__ == "__main__":
    main()
