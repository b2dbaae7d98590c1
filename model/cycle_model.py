import argparse
import collections
import dataclasses
import math

from model.matrices import test_matrix

COLUMNS = 69
INFO_COLUMNS = 57
NEVER = -(10 ** 9)

CAUSES = ("hazard", "layer first edge", "layer last edge", "second-pass wait", "load wait")


@dataclasses.dataclass
class Options:
    raw_gap: int = 3
    phase2_start: int = 6
    layer_first_gap: int = 12
    phase2_order: str = "read"
    sp_registers: int = 1
    sp_spacing: int = 4
    sp_write_delay: int = 8
    sp_write_reserve: bool = False
    sp_priority: str = "after"
    load_priority: str = "last"
    load_write_reserve: bool = False
    loader_buffers: int = 1
    load_overwrite: int = 4
    sp_overwrite: int = 8
    load_write_delay: int = 5
    load_empty_delay: int = 5
    input_rate: float = 1080 / 1382
    buffer_writes: str = "column"
    bank_entries: int = 128
    codewords: int = 12
    status_delay: int = 8
    drain_cycles: int = 114
    max_cycles: int = 100000
    preloaded: bool = False
    phase2_gaps: bool = False
    write_wait: bool = False


class Matrix:
    def __init__(self, layers):
        self.layers = [[entry[0] if isinstance(entry, (tuple, list)) else entry for entry in layer] for layer in layers]
        self.column = []
        self.layer = []
        self.position = []
        self.degree = []
        for l, layer in enumerate(self.layers):
            for j, column in enumerate(layer):
                self.column.append(column)
                self.layer.append(l)
                self.position.append(j)
                self.degree.append(len(layer))
        self.edges = len(self.column)
        self.columns = max(self.column) + 1
        self.weight = collections.Counter(self.column)

        # second-pass order is the order of first use
        self.sp_order = []
        for column in self.column:
            if column not in self.sp_order:
                self.sp_order.append(column)

    def phase2_sequence(self, l, order):
        layer = self.layers[l]
        if order == "read":
            return list(range(len(layer)))
        following = self.layers[(l + 1) % len(self.layers)]
        common = [j for j, column in enumerate(layer) if column in following]
        common.sort(key=lambda j: following.index(layer[j]))
        return common + [j for j in range(len(layer)) if j not in common]


class Codeword:
    def __init__(self, index, columns):
        self.index = index
        self.entry = [None] * columns
        self.load_write = [None] * columns
        self.sp_write = [None] * columns
        self.sp_slot = [None] * columns
        self.written = [[0] * columns for _ in range(4)]
        self.last_write = [[None] * columns for _ in range(4)]
        self.phase2_count = 0
        self.iteration_first = [None] * 4
        self.iteration_last = [None] * 4
        self.issue = [[] for _ in range(4)]
        self.stalls = collections.Counter()
        self.sp_next = 0
        self.sp_read = []
        self.sp_sample_done = []
        self.sp_first = None
        self.sp_finished = None
        self.moved = None
        self.loads_started = None
        self.loads_done = None
        self.payload_ready = []
        self.payload_read = {}
        self.payload_done = None
        self.drained = None
        self.completion = None


class Schedule:
    def __init__(self, matrix, options=None):
        self.matrix = matrix
        self.options = options or Options()
        columns = max(matrix.columns, COLUMNS)
        self.columns = columns
        self.payload_columns = len([column for column in matrix.sp_order if column < INFO_COLUMNS])
        self.codewords = [Codeword(n, columns) for n in range(self.options.codewords)]
        self.sequences = [matrix.phase2_sequence(l, self.options.phase2_order) for l in range(len(matrix.layers))]
        # sample words a column: even second-pass positions take 4, odd 3
        self.sample_words = [4 if k % 2 == 0 else 3 for k in range(len(matrix.sp_order))]

        # bank
        self.pending = [False] * self.options.bank_entries
        self.last_write = [NEVER] * self.options.bank_entries
        self.free = collections.deque(range(self.options.bank_entries))

        # iteration issue
        self.decode = 0
        self.iteration = 0
        self.edge = 0
        self.previous_first = NEVER
        self.previous_last = NEVER
        self.previous_degree = 0
        self.reserved = {}
        self.phase2_queue = collections.deque()

        # second pass and payload
        self.sp_in_flight = collections.deque()
        self.payload_codeword = 0

        # loads
        self.fetch_codeword = 0
        self.fetch_next = 0
        self.loader = collections.deque()
        self.loader_taken = []
        self.staging = None
        self.staging_slot = NEVER

        # sample mover
        self.move_codeword = 0
        self.move_next = 0
        self.move_reads = 0
        self.move_written = 0

        # burst-buffer input writes
        self.valid_count = 0
        self.input_queue = 0

        # first codeword already in the banks and sample memories
        if self.options.preloaded:
            first = self.codewords[0]
            for column in matrix.sp_order:
                first.entry[column] = self.free.popleft()
                first.load_write[column] = NEVER
            first.loads_started = NEVER
            first.loads_done = NEVER
            first.moved = NEVER
            self.fetch_codeword = 1
            self.move_codeword = 1

        self.read_use = collections.Counter()
        self.write_use = collections.Counter()
        self.buffer_use = collections.Counter()
        self.cycle = 0

    def run(self):
        last = self.codewords[-1]
        while last.completion is None or last.payload_done is None:
            if self.cycle >= self.options.max_cycles:
                raise RuntimeError("schedule did not finish in %d cycles" % self.options.max_cycles)
            self.step()
        return self

    def step(self):
        t = self.cycle
        self.write_port(t)
        self.read_port(t)
        self.buffer_port(t)
        self.cycle += 1

    def write_port(self, t):
        command = self.reserved.pop(t, None)
        if command is not None:
            self.write_use[command[0]] += 1
            if command[0] == "phase 2":
                self.phase2_write(t, *command[1:])
            elif command[0] == "load":
                self.load_write(t, *command[1:])
            else:
                self.sp_in_flight.popleft()
                self.sp_write(t, *command[1:])
            return
        if self.phase2_queue and t >= self.phase2_queue[0][0]:
            command = self.phase2_queue.popleft()
            self.write_use["phase 2"] += 1
            self.phase2_write(t, *command[1:])
            return
        if self.sp_in_flight and not self.options.sp_write_reserve:
            codeword, column, read = self.sp_in_flight[0]
            if t >= read + self.options.sp_write_delay:
                self.sp_in_flight.popleft()
                self.write_use["second pass"] += 1
                self.sp_write(t, codeword, column)
                return
        if self.staging is not None:
            codeword, column, read = self.staging
            if t >= read + self.options.load_write_delay:
                self.staging = None
                self.write_use["load"] += 1
                self.load_write(t, codeword, column)
                return

    def phase2_write(self, t, codeword, iteration, column):
        entry = codeword.entry[column]
        self.pending[entry] = False
        self.last_write[entry] = t
        codeword.written[iteration][column] += 1
        if codeword.written[iteration][column] == self.matrix.weight[column]:
            codeword.last_write[iteration][column] = t
            if iteration == 3:
                if column < INFO_COLUMNS:
                    codeword.payload_ready.append(column)
                else:
                    self.free.append(entry)
        if iteration == 3:
            codeword.phase2_count += 1
            if codeword.phase2_count == self.matrix.edges:
                codeword.completion = t + self.options.status_delay

    def sp_write(self, t, codeword, column):
        entry = codeword.entry[column]
        self.pending[entry] = False
        self.last_write[entry] = t
        codeword.sp_write[column] = t
        if all(codeword.sp_write[c] is not None for c in self.matrix.sp_order):
            codeword.sp_finished = t

    def load_write(self, t, codeword, column):
        entry = codeword.entry[column]
        self.last_write[entry] = t
        codeword.load_write[column] = t
        if all(codeword.load_write[c] is not None for c in self.matrix.sp_order):
            codeword.loads_done = t

    def read_port(self, t):
        urgent = False
        if self.loader and self.options.load_priority != "last":
            urgent = self.loader[0][0] == self.decode
            if self.options.load_priority == "ahead":
                urgent = urgent or self.iteration == 3
        if urgent and self.issue_load(t):
            self.read_use["load"] += 1
            self.codewords[self.decode].stalls[(self.stall_label(), "load wait")] += 1
        elif self.options.sp_priority == "before" and self.issue_sp(t):
            self.read_use["second pass"] += 1
            self.codewords[self.decode].stalls[(self.stall_label(), "second-pass wait")] += 1
        elif self.issue_iteration(t):
            self.read_use["iteration"] += 1
        elif self.issue_sp(t):
            self.read_use["second pass"] += 1
        elif self.issue_payload(t):
            self.read_use["payload"] += 1
        elif self.issue_load(t):
            self.read_use["load"] += 1
        else:
            self.read_use["empty"] += 1

    def issue_iteration(self, t):
        if self.decode >= len(self.codewords):
            return False
        options = self.options
        matrix = self.matrix
        codeword = self.codewords[self.decode]
        e = self.edge
        column = matrix.column[e]
        position = matrix.position[e]
        degree = matrix.degree[e]
        entry = codeword.entry[column]
        cause = None

        # issue checks, attributed in this order
        if self.iteration == 0 and (codeword.load_write[column] is None or t < codeword.load_write[column] + options.raw_gap):
            cause = "load wait"
        elif self.iteration >= 2 and (codeword.sp_write[column] is None or t < codeword.sp_write[column] + options.raw_gap):
            cause = "second-pass wait"
        elif self.pending[entry] or t < self.last_write[entry] + options.raw_gap:
            cause = "hazard"
        elif position == 0 and t < self.previous_first + options.layer_first_gap:
            cause = "layer first edge"
        elif position == degree - 1 and options.phase2_gaps:
            # the waiting run must end in the free cycles before the new one starts
            start = t + options.phase2_start
            free = len([cycle for cycle in range(t + 1, start) if cycle not in self.reserved])
            if start in self.reserved or len(self.phase2_queue) > free:
                cause = "layer last edge"
        elif position == degree - 1:
            start = t + options.phase2_start
            if t < self.previous_last + self.previous_degree:
                cause = "layer last edge"
            elif any(cycle in self.reserved for cycle in range(start, start + degree)):
                cause = "layer last edge"

        if cause is not None:
            codeword.stalls[(self.stall_label(), cause)] += 1
            return False

        # issue
        self.pending[entry] = True
        if position == 0:
            self.previous_first = t
        if position == degree - 1:
            l = matrix.layer[e]
            start = t + options.phase2_start
            for k, j in enumerate(self.sequences[l]):
                command = ("phase 2", codeword, self.iteration, matrix.layers[l][j])
                if not options.phase2_gaps:
                    self.reserved[start + k] = command
                elif k == 0:
                    self.reserved[start] = command
                else:
                    self.phase2_queue.append((start + 1,) + command[1:])
            self.previous_last = t
            self.previous_degree = degree
        if codeword.iteration_first[self.iteration] is None:
            codeword.iteration_first[self.iteration] = t
        codeword.iteration_last[self.iteration] = t
        codeword.issue[self.iteration].append(t)
        self.edge += 1
        if self.edge == matrix.edges:
            self.edge = 0
            self.iteration += 1
            if self.iteration == 4:
                self.iteration = 0
                self.decode += 1
        return True

    def stall_label(self):
        if self.iteration == 0 and self.edge == 0:
            return "start"
        if self.edge == 0:
            return self.iteration - 1
        return self.iteration

    def issue_sp(self, t):
        if self.decode >= len(self.codewords) or self.iteration < 1:
            return False
        options = self.options
        codeword = self.codewords[self.decode]
        k = codeword.sp_next
        if k >= len(self.matrix.sp_order) or codeword.moved is None:
            return False
        column = self.matrix.sp_order[k]
        entry = codeword.entry[column]

        # sample words read ahead, one a cycle, into the assembly register
        if len(codeword.sp_sample_done) == k:
            if k == 0:
                done = codeword.moved + self.sample_words[0]
            else:
                # the ready register is free once the previous column has moved on to the active register
                done = max(codeword.sp_sample_done[k - 1] + self.sample_words[k], codeword.sp_read[k - 1] + 4)
            codeword.sp_sample_done.append(done)
        if t < codeword.sp_sample_done[k] - 2:
            return False

        last = codeword.last_write[1][column]
        if last is None or t < last + options.raw_gap or self.pending[entry]:
            return False
        if k > 0 and t < codeword.sp_read[k - 1] + options.sp_spacing:
            return False

        # a result register is reused only after its write has taken it
        if k >= options.sp_registers:
            earlier = self.matrix.sp_order[k - options.sp_registers]
            if options.sp_write_reserve:
                if t < codeword.sp_slot[earlier] - options.sp_overwrite:
                    return False
            elif codeword.sp_write[earlier] is None:
                return False
        if options.sp_write_reserve and options.write_wait and t + options.sp_write_delay in self.reserved:
            return False

        self.pending[entry] = True
        codeword.sp_read.append(t)
        codeword.sp_next += 1
        if codeword.sp_first is None:
            codeword.sp_first = t
        self.sp_in_flight.append((codeword, column, t))
        if options.sp_write_reserve:
            slot = t + options.sp_write_delay
            while slot in self.reserved:
                slot += 1
            self.reserved[slot] = ("second pass", codeword, column)
            codeword.sp_slot[column] = slot
        return True

    def issue_payload(self, t):
        if self.payload_codeword >= len(self.codewords):
            return False
        codeword = self.codewords[self.payload_codeword]
        if codeword.index > 0:
            previous = self.codewords[codeword.index - 1]
            if previous.drained is None or t < previous.drained:
                return False
        for column in sorted(codeword.payload_ready):
            entry = codeword.entry[column]
            if t < codeword.last_write[3][column] + self.options.raw_gap or self.pending[entry]:
                continue
            codeword.payload_ready.remove(column)
            codeword.payload_read[column] = t
            self.free.append(entry)
            if len(codeword.payload_read) == self.payload_columns:
                codeword.payload_done = t
                self.payload_codeword += 1
            return True
        return False

    def update_drain(self):
        for codeword in self.codewords:
            if codeword.drained is None and codeword.payload_done is not None and codeword.completion is not None:
                codeword.drained = max(codeword.payload_done + 6, codeword.completion) + 2 + self.options.drain_cycles

    def issue_load(self, t):
        if not self.loader:
            return False
        index, column, reads, full = self.loader[0]
        if full is None or t < full or not self.free:
            return False
        options = self.options
        if options.load_write_reserve:
            if t < self.staging_slot - options.load_overwrite:
                return False
        elif self.staging is not None:
            return False
        if options.load_write_reserve and options.write_wait and t + options.load_write_delay in self.reserved:
            return False
        codeword = self.codewords[index]
        self.loader.popleft()
        self.loader_taken.append(t + options.load_empty_delay)
        entry = self.free.popleft()
        codeword.entry[column] = entry
        self.pending[entry] = False
        if codeword.loads_started is None:
            codeword.loads_started = t
        if options.load_write_reserve:
            slot = t + options.load_write_delay
            while slot in self.reserved:
                slot += 1
            self.reserved[slot] = ("load", codeword, column)
            self.staging_slot = slot
        else:
            self.staging = (codeword, column, t)
        return True

    def input_write(self, t):
        options = self.options
        if math.floor((t + 1) * options.input_rate) > math.floor(t * options.input_rate):
            position = self.valid_count % 1080
            self.valid_count += 1
            if options.buffer_writes == "group":
                if position % 4 == 3:
                    self.input_queue += 3
                if position == 1079:
                    self.input_queue += 6
            elif position % 16 == 15 or position == 1079:
                self.input_queue += 3
        if self.input_queue > 0:
            self.input_queue -= 1
            return True
        return False

    def buffer_port(self, t):
        self.update_drain()
        busy = self.input_write(t)
        if busy:
            self.buffer_use["input"] += 1

        # loader fetch of the next column in second-pass order
        self.loader_taken = [release for release in self.loader_taken if release > t]
        room = len(self.loader) + len(self.loader_taken) < self.options.loader_buffers
        if room and self.fetch_codeword < len(self.codewords) and self.fetch_codeword <= self.decode + 1:
            column = self.matrix.sp_order[self.fetch_next]
            if column == 0:
                self.loader.append([self.fetch_codeword, column, 0, t + 1])
            else:
                self.loader.append([self.fetch_codeword, column, 2, None])
            self.fetch_next += 1
            if self.fetch_next == len(self.matrix.sp_order):
                self.fetch_next = 0
                self.fetch_codeword += 1
        for buffer in self.loader:
            if buffer[3] is None:
                if not busy:
                    busy = True
                    self.buffer_use["load"] += 1
                    buffer[2] -= 1
                    if buffer[2] == 0:
                        buffer[3] = t + 2
                break

        # sample mover, after the previous codeword's second pass
        if self.move_codeword < len(self.codewords):
            codeword = self.codewords[self.move_codeword]
            allowed = codeword.index == 0 or self.codewords[codeword.index - 1].sp_finished is not None
            if allowed:
                if self.move_next == 0 and self.move_reads == 0:
                    self.move_written = max(self.move_written, t)
                column = self.matrix.sp_order[self.move_next]
                if column == 0 or self.move_reads == 2:
                    self.move_written = max(self.move_written, t + 1) + self.sample_words[self.move_next]
                    self.move_next += 1
                    self.move_reads = 0
                    if self.move_next == len(self.matrix.sp_order):
                        codeword.moved = self.move_written + 1
                        self.move_codeword += 1
                        self.move_next = 0
                elif not busy:
                    self.buffer_use["mover"] += 1
                    self.move_reads += 1

    def iteration_cycles(self, codeword):
        lengths = []
        for k in range(4):
            first = codeword.iteration_first[k]
            if k < 3:
                lengths.append(codeword.iteration_first[k + 1] - first)
            else:
                lengths.append(codeword.iteration_last[3] + 1 - first)
        return lengths


def summary(schedule):
    codewords = schedule.codewords
    steady = codewords[3:-1] if len(codewords) >= 6 else codewords[1:]
    intervals = [codeword.completion - codewords[codeword.index - 1].completion for codeword in steady]
    lengths = [schedule.iteration_cycles(codeword) for codeword in steady]
    breakdown = collections.Counter()
    for codeword in steady:
        breakdown.update(codeword.stalls)
    waits = [[codeword.stalls[(k, "second-pass wait")] for k in range(4)] for codeword in steady]
    return {
        "intervals": intervals,
        "interval_mean": sum(intervals) / len(intervals),
        "interval_max": max(intervals),
        "iterations": lengths,
        "iteration_max": [max(row[k] for row in lengths) for k in range(4)],
        "iteration_max_without_sp_wait": [max(row[k] - wait[k] for row, wait in zip(lengths, waits)) for k in range(4)],
        "stalls": {key: count / len(steady) for key, count in breakdown.items()},
        "steady": [codeword.index for codeword in steady],
    }


def report(schedule):
    options = schedule.options
    figures = summary(schedule)
    lines = []
    changed = ["%s=%s" % (f.name, getattr(options, f.name)) for f in dataclasses.fields(Options) if getattr(options, f.name) != f.default]
    lines.append("options: %s" % (", ".join(changed) or "as specified"))
    lines.append("matrix: %d edges, %d layers, degrees %s" % (schedule.matrix.edges, len(schedule.matrix.layers), [len(layer) for layer in schedule.matrix.layers]))
    lines.append("steady codewords %d..%d, completion intervals %s" % (figures["steady"][0], figures["steady"][-1], figures["intervals"]))
    lines.append("cycles per codeword: mean %.1f, max %d (limit 1380)" % (figures["interval_mean"], figures["interval_max"]))
    lines.append("cycles per iteration, longest of each: %s, longest %d (limit 300)" % (figures["iteration_max"], max(figures["iteration_max"])))
    lines.append("same without second-pass wait: %s" % figures["iteration_max_without_sp_wait"])

    # stalls per codeword, by cause and by the iteration whose span holds them
    labels = ["start", 0, 1, 2, 3]
    names = ["start"] + ["it%d" % (k + 1) for k in range(4)]
    lines.append("%-18s" % "stalls a codeword" + "".join("%8s" % name for name in names) + "%8s" % "total")
    for cause in CAUSES:
        counts = [figures["stalls"].get((label, cause), 0) for label in labels]
        lines.append("%-18s" % cause + "".join("%8.1f" % count for count in counts) + "%8.1f" % sum(counts))
    totals = [sum(figures["stalls"].get((label, cause), 0) for cause in CAUSES) for label in labels]
    lines.append("%-18s" % "total" + "".join("%8.1f" % count for count in totals) + "%8.1f" % sum(totals))

    codeword = schedule.codewords[figures["steady"][-1]]
    previous = schedule.codewords[codeword.index - 1]
    first = codeword.iteration_first[0]
    lines.append("codeword %d from its first edge: it2 %d, second pass %d..%d, it3 %d, it4 %d, last edge %d, status %d"
                 % (codeword.index, codeword.iteration_first[1] - first, codeword.sp_first - first, codeword.sp_finished - first,
                    codeword.iteration_first[2] - first, codeword.iteration_first[3] - first,
                    codeword.iteration_last[3] - first, codeword.completion - first))
    lines.append("its loads %d..%d, samples moved %d, previous payload reads %d..%d"
                 % (codeword.loads_started - first, codeword.loads_done - first, codeword.moved - first,
                    min(previous.payload_read.values()) - first, previous.payload_done - first))
    run = schedule.cycle
    lines.append("read slots over the run (%d cycles): %s" % (run, dict(schedule.read_use)))
    lines.append("write slots: %s" % dict(schedule.write_use))
    lines.append("burst buffer: %s" % dict(schedule.buffer_use))
    return "\n".join(lines)


def flag_value(text):
    return text.lower() in ("1", "yes", "true", "on")


def main():
    parser = argparse.ArgumentParser()
    for field in dataclasses.fields(Options):
        flag = "--" + field.name.replace("_", "-")
        kind = type(field.default)
        if kind is bool:
            kind = flag_value
        parser.add_argument(flag, type=kind, default=field.default)
    arguments = parser.parse_args()
    options = Options(**{field.name: getattr(arguments, field.name) for field in dataclasses.fields(Options)})
    schedule = Schedule(Matrix(test_matrix().layers), options).run()
    print(report(schedule))


if __name__ == "__main__":
    main()
