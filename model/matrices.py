"""Base matrices of the quasi-cyclic code and their processing order.

A matrix is a `Matrix`: layers in processing order, each a list of
(column, shift) entries in processing order.  Row r of an entry connects to
codeword position 256 * column + ((r + shift) mod 256).  The matrices for
verification are test_matrix(), degree64_matrix(), degree65_matrix(),
odd_matrix() and slow_matrix(); matrix_words() gives the MATRIX register words.
"""

import math
import random
from dataclasses import dataclass, field

Z = 256
COLUMNS = 69
INFO_COLUMNS = 57
MAX_ENTRIES = 256
LOOP_DEPTH = 12
LAYER_START_GAP = 12


@dataclass
class Matrix:
    """Layers in processing order; parity[0] is the weight-3 column.

    layers: list of layers, each a list of (column, shift) tuples.
    parity: columns that the encoder solves, in staircase chain order;
        parity[0] is in the first, a middle and the last layer of the chain
        with shifts (a, b, a), and parity[i] (i >= 1) is in chain layers i-1
        and i with shift 0 (degree64_matrix adds more to its first layer).
        The other columns carry free data.
    """
    name: str
    layers: list
    parity: list = field(default_factory=list)

    def entries(self):
        """Flat (layer, column, shift) list in processing order."""
        out = []
        for l, layer in enumerate(self.layers):
            for column, shift in layer:
                out.append((l, column, shift))
        return out

    def free_columns(self):
        """Columns whose bits the encoder does not compute."""
        return [c for c in range(COLUMNS) if c not in self.parity]


def matrix_words(m):
    """MATRIX[0..255] words: [6:0] column, [15:8] shift, [16] layer_end, [17] matrix_end."""
    words = []
    for l, layer in enumerate(m.layers):
        for j, (column, shift) in enumerate(layer):
            word = (column & 0x7F) | ((shift & 0xFF) << 8)
            if j == len(layer) - 1:
                word |= 1 << 16
                if l == len(m.layers) - 1:
                    word |= 1 << 17
            words.append(word)
    if len(words) > MAX_ENTRIES:
        raise ValueError("matrix over 256 entries")
    return words + [0] * (MAX_ENTRIES - len(words))


def check(m):
    """Error code of the commit check on matrix_words(m): 0 valid, else 1..7."""
    return check_words(matrix_words(m))


def check_words(words):
    """Commit check on 256 MATRIX words, in the order the specification lists the codes."""
    layers = []
    current = []
    ended = False
    for word in words[:MAX_ENTRIES]:
        current.append(word & 0x7F)
        if (word >> 16) & 1 or (word >> 17) & 1:
            layers.append(current)
            current = []
        if (word >> 17) & 1:
            ended = True
            break
    if not ended:
        return 5
    for layer in layers:
        if len(layer) > 64:
            return 1
        if len(layer) < 12:
            return 2
        if len(set(layer)) != len(layer):
            return 3
        if max(layer) > 68:
            return 4
    if not 2 <= len(layers) <= 16:
        return 6
    used = set(c for layer in layers for c in layer)
    if used != set(range(COLUMNS)):
        return 7
    return 0


def stalls(layers, depth=LOOP_DEPTH):
    """Stall cycles of one iteration in steady state (the second of three).

    layers: layers in processing order, each a list of columns (or of
    (column, shift) entries).  One edge issues a cycle.  The write-back of
    edge j of a layer whose last edge issued at cycle T can be read from
    cycle T + depth + j, so a column at edge j of one layer and edge k of the
    next costs no stall when k - j >= depth - 1.  A layer's first edge issues
    at least 12 cycles after the previous layer's first edge, and its last
    edge at least deg(previous layer) cycles after the previous last edge.
    The result is the span from the first issue of iteration 2 to the first
    issue of iteration 3, less the number of entries.
    """
    columns = [[e[0] if isinstance(e, tuple) else e for e in layer] for layer in layers]
    ready = {}
    cycle = 0
    prev_first = None
    prev_last = None
    prev_degree = None
    starts = []
    for _ in range(3):
        for l, layer in enumerate(columns):
            degree = len(layer)
            first = None
            for j, column in enumerate(layer):
                issue = max(cycle, ready.get(column, 0))
                if j == 0 and prev_first is not None:
                    issue = max(issue, prev_first + LAYER_START_GAP)
                if j == degree - 1 and prev_last is not None:
                    issue = max(issue, prev_last + prev_degree)
                if j == 0:
                    first = issue
                    if l == 0:
                        starts.append(issue)
                cycle = issue + 1
            last = cycle - 1
            for j, column in enumerate(layer):
                ready[column] = last + depth + j
            prev_first = first
            prev_last = last
            prev_degree = degree
    entries = sum(len(layer) for layer in columns)
    return starts[2] - starts[1] - entries


def search_order(m, seed=6, steps=400000, depth=LOOP_DEPTH):
    """Layer and column order with fewest stalls, by annealing from a fixed seed.

    Moves swap two layers or move one entry of a layer to another position;
    a move that raises the stall count by d is kept with probability
    exp(-d / temperature).  Returns a new Matrix holding the best order seen.
    """
    rng = random.Random(seed)
    layers = [list(layer) for layer in m.layers]
    cost = stalls(layers, depth)
    best = [list(layer) for layer in layers]
    best_cost = cost
    for step in range(steps):
        temperature = 3.0 * (1.0 - step / steps) + 0.1
        saved = None
        if rng.random() < 0.1:
            a = rng.randrange(len(layers))
            b = rng.randrange(len(layers))
            layers[a], layers[b] = layers[b], layers[a]
        else:
            l = rng.randrange(len(layers))
            saved = (l, list(layers[l]))
            a = rng.randrange(len(layers[l]))
            b = rng.randrange(len(layers[l]))
            layers[l].insert(b, layers[l].pop(a))
        new_cost = stalls(layers, depth)
        if new_cost <= cost or rng.random() < math.exp((cost - new_cost) / temperature):
            cost = new_cost
            if cost < best_cost:
                best_cost = cost
                best = [list(layer) for layer in layers]
        elif saved is None:
            layers[a], layers[b] = layers[b], layers[a]
        else:
            layers[saved[0]] = saved[1]
    return Matrix(m.name, best, list(m.parity))


def _has_four_cycle(layers, layer, column, shift):
    """True if (column, shift) in layer closes a 4-cycle with the entries present."""
    here = dict(layers[layer])
    for other, entries in enumerate(layers):
        if other == layer:
            continue
        there = dict(entries)
        if column not in there:
            continue
        for c2, s2 in here.items():
            if c2 == column or c2 not in there:
                continue
            if (shift - there[column] + there[c2] - s2) % Z == 0:
                return True
    return False


def build(name, degrees, free, seed, weight0=7, full_first=False):
    """Random matrix over a dual-diagonal parity part, in staircase chain order.

    degrees: entries per layer, in chain order.
    free: columns outside the parity part; the parity part takes the others
        in order, one per layer.  Column 0 gets weight0 entries and the
        other free columns share the remaining entries as evenly as possible.
    full_first: the first layer also holds every parity column but the
        last; with the last one too the parity part would be singular.
    Shifts are drawn so that no 4-cycle forms.
    """
    rng = random.Random(seed)
    count = len(degrees)
    parity = [c for c in range(COLUMNS) if c not in free]
    if len(parity) != count:
        raise ValueError("parity part needs one column per layer")
    layers = [[] for _ in range(count)]

    # parity part
    a = rng.randrange(1, Z)
    b = rng.randrange(1, Z)
    middle = count // 2
    layers[0].append((parity[0], a))
    layers[middle].append((parity[0], b))
    layers[count - 1].append((parity[0], a))
    for i in range(1, count):
        layers[i - 1].append((parity[i], 0))
        layers[i].append((parity[i], 0))
    if full_first:
        for column in parity[2:-1]:
            layers[0].append((column, rng.randrange(Z)))

    # free column weights; punctured column 0 gets more since it starts from zero
    room = [degrees[l] - len(layers[l]) for l in range(count)]
    others = [c for c in free if c != 0]
    rest = sum(room) - weight0
    weights = {0: weight0}
    heavy = rest % len(others)
    shuffled = list(others)
    rng.shuffle(shuffled)
    for i, column in enumerate(shuffled):
        weights[column] = rest // len(others) + (1 if i < heavy else 0)

    # free part, heaviest columns first
    order = sorted(weights, key=lambda c: (-weights[c], c))
    for column in order:
        candidates = list(range(count))
        rng.shuffle(candidates)
        candidates.sort(key=lambda l: -room[l])
        chosen = candidates[:weights[column]]
        if room[chosen[-1]] <= 0:
            raise ValueError("%s: layer degrees too small for the column weights" % name)
        for l in chosen:
            room[l] -= 1
            for _ in range(1000):
                shift = rng.randrange(Z)
                if not _has_four_cycle(layers, l, column, shift):
                    break
            else:
                raise ValueError("no shift without a 4-cycle")
            layers[l].append((column, shift))
    for layer in layers:
        rng.shuffle(layer)
    return Matrix(name, layers, parity)


def _base_test():
    degrees = [22, 21, 21, 22, 21, 21, 22, 21, 21, 22, 21, 21]
    return build("test", degrees, list(range(INFO_COLUMNS)), seed=2027)


# order found by search_order(_base_test(), seed=6), 4 stall cycles an iteration;
# stored so that an import does not repeat the search
_TEST_ORDER = (
    [7, 6, 0, 2, 8, 5, 9, 10, 4, 1, 3, 11],
    [
        [16, 22, 45, 25, 53, 48, 39, 64, 33, 0, 65, 43, 5, 19, 37, 29, 11, 30, 55, 8, 12],
        [26, 9, 42, 6, 18, 13, 21, 63, 57, 34, 27, 56, 31, 45, 36, 4, 1, 53, 16, 49, 41, 64],
        [38, 39, 17, 7, 29, 19, 0, 50, 54, 47, 24, 11, 23, 14, 52, 30, 42, 3, 35, 58, 2, 57],
        [20, 33, 36, 21, 55, 9, 51, 16, 59, 43, 28, 26, 4, 46, 60, 31, 0, 7, 40, 13, 50],
        [15, 12, 53, 54, 44, 39, 66, 23, 3, 1, 48, 6, 25, 47, 27, 30, 65, 37, 9, 33, 20],
        [22, 10, 52, 38, 45, 62, 28, 0, 56, 26, 63, 34, 8, 49, 17, 40, 19, 32, 12, 5, 42],
        [44, 2, 67, 15, 14, 7, 66, 18, 31, 33, 54, 22, 10, 4, 25, 48, 41, 28, 38, 45, 0, 52],
        [46, 35, 55, 68, 49, 36, 11, 27, 24, 44, 2, 40, 32, 20, 51, 15, 67, 14, 6, 3, 22],
        [19, 13, 47, 62, 9, 8, 37, 26, 28, 39, 31, 0, 61, 23, 35, 49, 4, 55, 16, 53, 44],
        [1, 56, 5, 41, 25, 18, 10, 46, 17, 51, 34, 29, 43, 58, 50, 59, 32, 21, 36, 13, 6],
        [27, 15, 24, 60, 35, 40, 30, 61, 8, 42, 0, 23, 38, 12, 56, 48, 1, 10, 52, 18, 5, 46],
        [43, 29, 11, 37, 3, 41, 47, 50, 51, 2, 21, 34, 14, 20, 7, 24, 57, 32, 68, 54, 17],
    ],
)


def test_matrix():
    """12 x 69 test matrix, 256 entries, in its stored low-stall processing order."""
    base = _base_test()
    if _TEST_ORDER is None:
        return search_order(base)
    layer_order, column_orders = _TEST_ORDER
    layers = []
    for l, columns in zip(layer_order, column_orders):
        shifts = dict(base.layers[l])
        layers.append([(c, shifts[c]) for c in columns])
    return Matrix("test", layers, list(base.parity))


def degree64_matrix():
    """12 layers, 256 entries, the first of 64 entries; valid and encodable."""
    degrees = [64, 18, 18, 18, 18, 18, 17, 17, 17, 17, 17, 17]
    return build("degree64", degrees, list(range(INFO_COLUMNS)), seed=64, weight0=5, full_first=True)


def degree65_matrix():
    """12 layers, 256 entries, the first of 65 entries; the commit check refuses it (code 1)."""
    degrees = [65, 18, 18, 18, 18, 17, 17, 17, 17, 17, 17, 17]
    return build("degree65", degrees, list(range(INFO_COLUMNS)), seed=65, weight0=5, full_first=True)


def odd_matrix():
    """11 layers, 244 entries; column 57 is outside the parity part and carries free data."""
    degrees = [23, 22, 22, 22, 22, 23, 22, 22, 22, 22, 22]
    return build("odd", degrees, list(range(INFO_COLUMNS)) + [57], seed=11)


def late_first_order(m):
    """Entry order in which each layer reads first what the layer before it writes last.

    Each layer is sorted, three times over all layers: the columns of the
    previous layer first, latest position there first, then the columns
    that no neighbour uses, then those of the next layer.  Returns a new
    Matrix with the layer order and the shifts of m.
    """
    layers = [list(layer) for layer in m.layers]
    count = len(layers)
    for _ in range(3):
        for l in range(count):
            previous = [c for c, _ in layers[l - 1]]
            following = set(c for c, _ in layers[(l + 1) % count])

            def rank(entry):
                if entry[0] in previous:
                    return (0, -previous.index(entry[0]))
                return (2 if entry[0] in following else 1, 0)

            layers[l].sort(key=rank)
    return Matrix(m.name, layers, list(m.parity))


def slow_matrix():
    """14 layers, 230 entries, ordered for stalls (370 an iteration by stalls()); valid and encodable."""
    degrees = [17] * 6 + [16] * 8
    return late_first_order(build("slow", degrees, list(range(55)), seed=14))
