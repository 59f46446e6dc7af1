# ---------------------------------------------------------------------------
# ufd_model.py : reference model of the Dunlin-UFD decoder
# ---------------------------------------------------------------------------

import argparse
import os
import sys

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------
VERTICES       = 48
ROUNDS         = 2 * (VERTICES // 21)
TILE_ROUNDS    = ROUNDS // 2
COLUMNS        = 12
ROWS           = 7
CHECKS         = COLUMNS * ROWS
WINDOW_CHECKS  = ROUNDS * CHECKS
TILES          = 8
ROUND_EDGES    = 73
TILE_EDGES     = ROUND_EDGES * TILE_ROUNDS
WEIGHT_WORDS   = (TILE_EDGES + 7) // 8
MAX_WEIGHT     = 15
MAX_STEPS      = 4095
MAX_COUNT      = 1023
BOUNDARY       = -1

CHECK_MASK     = (1 << CHECKS) - 1
INDEX_MASK     = (1 << 12) - 1

WORD_CORRECTION = 0b01
WORD_TRAILER    = 0b10


# ---------------------------------------------------------------------------
# Numbering
# ---------------------------------------------------------------------------
def vertex_index(r, b, k):
    return CHECKS * r + ROWS * b + k


def vertex_position(index):
    r, rest = divmod(index, CHECKS)
    b, k = divmod(rest, ROWS)
    return r, b, k


def tile_of(r, b):
    return 4 * (r // TILE_ROUNDS) + b // 3


def local_vertex(r, b, k):
    return 21 * (r % TILE_ROUNDS) + ROWS * (b % 3) + k


def global_id(r, b, k):
    return 64 * tile_of(r, b) + local_vertex(r, b, k)


def column_odd(b):
    return b % 2 == 1


def diagonal_row(b, k):
    # Row of the far end of E1 of (b, k), and the pair index of its slot
    return k - 1 if column_odd(b) else k + 1


def diagonal_pair(b, k):
    return k - 1 if column_odd(b) else k


def has_diagonal(b, k):
    return k >= 1 if column_odd(b) else k < ROWS - 1


def slot_offset(slot, b, k):
    cc = b % 3
    if slot == "E0":
        return ROWS * cc + k
    if slot == "E1":
        return 21 + 6 * cc + diagonal_pair(b, k)
    if slot == "W0":
        return 39 + k
    if slot == "W1":
        return 46 + k
    return 52 + ROWS * cc + k


def local_edge(slot, r, b, k):
    return ROUND_EDGES * (r % TILE_ROUNDS) + slot_offset(slot, b, k)


def data_qubit(slot, b, k):
    gap = 0 if slot in ("W0", "W1") else b + 1
    if slot in ("E0", "W0"):
        position = 2 * k
    elif slot == "W1":
        position = 2 * k + 1
    else:
        position = 2 * diagonal_pair(b, k) + 1
    return 13 * gap + position


# ---------------------------------------------------------------------------
# Matching graph
# ---------------------------------------------------------------------------
class Edge:
    __slots__ = ("slot", "owner", "other", "tile", "local", "round",
                 "qubit", "carry")

    def __init__(self, slot, r, b, k, other):
        self.slot = slot
        self.owner = vertex_index(r, b, k)
        self.other = other
        self.tile = tile_of(r, b)
        self.local = local_edge(slot, r, b, k)
        self.round = r
        self.qubit = None if slot == "T" else data_qubit(slot, b, k)
        self.carry = ROWS * b + k if slot == "T" and other == BOUNDARY else None


def build_graph():
    edges = []
    own = {}
    for r in range(ROUNDS):
        for b in range(COLUMNS):
            for k in range(ROWS):
                slots = {}

                # spatial edges
                east = vertex_index(r, b + 1, k) if b < COLUMNS - 1 else BOUNDARY
                slots["E0"] = Edge("E0", r, b, k, east)
                if has_diagonal(b, k):
                    diagonal = (vertex_index(r, b + 1, diagonal_row(b, k))
                                if b < COLUMNS - 1 else BOUNDARY)
                    slots["E1"] = Edge("E1", r, b, k, diagonal)
                if b == 0:
                    slots["W0"] = Edge("W0", r, b, k, BOUNDARY)
                    if k < ROWS - 1:
                        slots["W1"] = Edge("W1", r, b, k, BOUNDARY)

                # measurement edge
                upper = vertex_index(r + 1, b, k) if r < ROUNDS - 1 else BOUNDARY
                slots["T"] = Edge("T", r, b, k, upper)

                for slot in ("E0", "E1", "W0", "W1", "T"):
                    if slot in slots:
                        own[(vertex_index(r, b, k), slot)] = len(edges)
                        edges.append(slots[slot])
    return edges, own


def build_ranks(own):
    ranks = []
    for index in range(WINDOW_CHECKS):
        r, b, k = vertex_position(index)
        table = []

        def take(vertex, slot):
            position = own.get((vertex, slot))
            if position is not None:
                table.append(position)

        take(index, "W0")
        take(index, "W1")
        # the E1 that ends here from column b-1
        if b >= 1:
            west_row = k + 1 if column_odd(b - 1) else k - 1
            if 0 <= west_row < ROWS:
                take(vertex_index(r, b - 1, west_row), "E1")
        if b >= 1:
            take(vertex_index(r, b - 1, k), "E0")
        if r >= 1:
            take(vertex_index(r - 1, b, k), "T")
        take(index, "T")
        take(index, "E0")
        take(index, "E1")
        ranks.append(tuple(table))
    return ranks


EDGES, OWN_EDGE = build_graph()
RANKS = build_ranks(OWN_EDGE)
GLOBAL_ID = [global_id(*vertex_position(index)) for index in range(WINDOW_CHECKS)]
EDGE_BY_SLOT = {(edge.tile, edge.local): position
                for position, edge in enumerate(EDGES)}


def edge_number(slot, r, b, k):
    return OWN_EDGE[(vertex_index(r, b, k), slot)]


def other_end(edge, vertex):
    return edge.other if edge.owner == vertex else edge.owner


# ---------------------------------------------------------------------------
# Weights
# ---------------------------------------------------------------------------
def present_slots():
    return sorted(EDGE_BY_SLOT)


def weights_uniform(value):
    word = 0
    for i in range(8):
        word |= (value & 0xF) << (4 * i)
    last = word & ((1 << (4 * (TILE_EDGES - 8 * (WEIGHT_WORDS - 1)))) - 1)
    words = []
    for t in range(TILES):
        for w in range(WEIGHT_WORDS):
            words.append(last if w == WEIGHT_WORDS - 1 else word)
    return words


def weight_words(weights, absent=0):
    words = []
    for t in range(TILES):
        for w in range(WEIGHT_WORDS):
            word = 0
            for i in range(8):
                e = 8 * w + i
                if e >= TILE_EDGES:
                    continue
                value = weights.get((t, e), absent) & 0xF
                word |= value << (4 * i)
            words.append(word)
    return words


def weights_from_words(words):
    if len(words) != TILES * WEIGHT_WORDS:
        raise ValueError("expected %d weight words" % (TILES * WEIGHT_WORDS))
    weights = {}
    for t in range(TILES):
        for e in range(TILE_EDGES):
            word = words[WEIGHT_WORDS * t + e // 8]
            weights[(t, e)] = (word >> (4 * (e % 8))) & 0xF
    return weights


def weights_by_edge(weights):
    table = []
    for edge in EDGES:
        value = weights.get((edge.tile, edge.local))
        if value is None:
            raise ValueError("no weight for tile %d edge %d"
                             % (edge.tile, edge.local))
        if not 0 <= value <= MAX_WEIGHT:
            raise ValueError("weight %d out of range" % value)
        table.append(value)
    return table


# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
class Clusters:

    def __init__(self, defects):
        self.parent = list(range(WINDOW_CHECKS))
        self.odd = list(defects)
        self.neutral = [False] * WINDOW_CHECKS

    def find(self, vertex):
        root = vertex
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[vertex] != root:
            self.parent[vertex], vertex = root, self.parent[vertex]
        return root

    def join(self, edge):
        a = self.find(edge.owner)
        if edge.other == BOUNDARY:
            self.neutral[a] = True
            return
        b = self.find(edge.other)
        if a == b:
            return
        self.parent[b] = a
        self.odd[a] ^= self.odd[b]
        self.neutral[a] = self.neutral[a] or self.neutral[b]

    def grows(self, vertex):
        root = self.find(vertex)
        return bool(self.odd[root]) and not self.neutral[root]


# ---------------------------------------------------------------------------
# Window decoding
# ---------------------------------------------------------------------------
def flatten_defects(defects):
    if len(defects) != ROUNDS:
        raise ValueError("expected %d defect rounds" % ROUNDS)
    flat = []
    for r in range(ROUNDS):
        if len(defects[r]) != CHECKS:
            raise ValueError("expected %d checks in round %d" % (CHECKS, r))
        flat.extend(1 if bit else 0 for bit in defects[r])
    return flat


def grow_clusters(defects, weight, trace=None):
    clusters = Clusters(defects)
    counter = [0] * len(EDGES)
    full = [value == 0 for value in weight]
    for position, edge in enumerate(EDGES):
        if full[position]:
            clusters.join(edge)
    pending = [position for position in range(len(EDGES)) if not full[position]]

    steps = 1
    growing = [clusters.grows(v) for v in range(WINDOW_CHECKS)]
    if trace is not None:
        trace.append(growing_tiles(growing))

    while any(growing):
        steps += 1

        # grow
        newly_full = []
        still_pending = []
        for position in pending:
            edge = EDGES[position]
            step = growing[edge.owner]
            if edge.other != BOUNDARY:
                step += growing[edge.other]
            counter[position] = min(weight[position], counter[position] + step)
            if counter[position] >= weight[position]:
                newly_full.append(position)
            else:
                still_pending.append(position)
        pending = still_pending

        # merge
        for position in newly_full:
            full[position] = True
            clusters.join(EDGES[position])

        growing = [clusters.grows(v) for v in range(WINDOW_CHECKS)]
        if trace is not None:
            trace.append(growing_tiles(growing))

    return clusters, full, steps


def growing_tiles(growing):
    tiles = set()
    for vertex, flag in enumerate(growing):
        if flag:
            r, b, _ = vertex_position(vertex)
            tiles.add(tile_of(r, b))
    return frozenset(tiles)


def spanning_forest(clusters, full):
    level = [None] * WINDOW_CHECKS
    tree_edge = [None] * WINDOW_CHECKS

    # level 0
    lowest = {}
    for vertex in range(WINDOW_CHECKS):
        root = clusters.find(vertex)
        if clusters.neutral[root]:
            continue
        if root not in lowest or GLOBAL_ID[vertex] < GLOBAL_ID[lowest[root]]:
            lowest[root] = vertex
    for vertex in lowest.values():
        level[vertex] = 0
    levels = [list(lowest.values())]

    # levels 1 and up
    depth = 1
    while True:
        joined = []
        for vertex in range(WINDOW_CHECKS):
            if level[vertex] is not None:
                continue
            for position in RANKS[vertex]:
                if not full[position]:
                    continue
                far = other_end(EDGES[position], vertex)
                if far == BOUNDARY:
                    reached = depth == 1
                else:
                    reached = level[far] == depth - 1
                if reached:
                    joined.append((vertex, position))
                    break
        if not joined:
            break
        for vertex, position in joined:
            level[vertex] = depth
            tree_edge[vertex] = position
        levels.append([vertex for vertex, _ in joined])
        depth += 1
    return levels, tree_edge


def peel(defects, levels, tree_edge):
    parity = list(defects)
    corrected = []
    for depth in range(len(levels) - 1, 0, -1):
        for vertex in levels[depth]:
            if not parity[vertex]:
                continue
            position = tree_edge[vertex]
            corrected.append(position)
            far = other_end(EDGES[position], vertex)
            if far != BOUNDARY:
                parity[far] ^= 1
    for vertex in levels[0]:
        if parity[vertex]:
            raise AssertionError("odd cluster left at vertex %d" % vertex)
    return corrected


def decode_window(defects, weights, trace=None):
    flat = flatten_defects(defects)
    weight = weights_by_edge(weights)
    clusters, full, steps = grow_clusters(flat, weight, trace)
    levels, tree_edge = spanning_forest(clusters, full)
    corrected = peel(flat, levels, tree_edge)

    corrections = []
    carry = [0] * CHECKS
    for position in corrected:
        edge = EDGES[position]
        if edge.qubit is not None:
            corrections.append((edge.round, edge.qubit))
        elif edge.carry is not None:
            carry[edge.carry] = 1
    return sorted(corrections), carry, steps


def corrected_edges(defects, weights):
    flat = flatten_defects(defects)
    weight = weights_by_edge(weights)
    clusters, full, _ = grow_clusters(flat, weight)
    levels, tree_edge = spanning_forest(clusters, full)
    return peel(flat, levels, tree_edge)


# ---------------------------------------------------------------------------
# Words
# ---------------------------------------------------------------------------
def correction_word(window, r, qubit):
    return ((WORD_CORRECTION << 30) | ((window & 0xFF) << 22)
            | ((r & 0x7) << 8) | (qubit & 0xFF))


def trailer_word(window, count, steps):
    return ((WORD_TRAILER << 30) | ((window & 0xFF) << 22)
            | ((count & MAX_COUNT) << 12) | min(steps, MAX_STEPS))


def round_word(index, checks):
    return ((index & INDEX_MASK) << CHECKS) | (checks & CHECK_MASK)


def bits_to_int(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value |= 1 << position
    return value


def int_to_bits(value, width=CHECKS):
    return [(value >> position) & 1 for position in range(width)]


# ---------------------------------------------------------------------------
# Stream decoding
# ---------------------------------------------------------------------------
class WindowResult:
    __slots__ = ("number", "defects", "corrections", "carry", "steps",
                 "words", "trace")


def decode_stream(rounds, weights, keep_trace=False):
    if len(rounds) % ROUNDS:
        raise ValueError("stream of %d rounds is not whole windows" % len(rounds))
    reference = 0
    carry = 0
    results = []
    for number in range(len(rounds) // ROUNDS):

        # differencing and carry
        defects = []
        for r in range(ROUNDS):
            _, checks = rounds[ROUNDS * number + r]
            difference = (checks & CHECK_MASK) ^ reference
            if r == 0:
                difference ^= carry
            defects.append(int_to_bits(difference))
            reference = checks & CHECK_MASK

        window_weights = weights[number] if isinstance(weights, list) else weights
        trace = [] if keep_trace else None
        corrections, carry_bits, steps = decode_window(defects, window_weights,
                                                       trace)
        carry = bits_to_int(carry_bits)

        words = sorted(correction_word(number, r, q) for r, q in corrections)
        words.append(trailer_word(number, len(corrections), steps))

        result = WindowResult()
        result.number = number
        result.defects = defects
        result.corrections = corrections
        result.carry = carry_bits
        result.steps = steps
        result.words = words
        result.trace = trace
        results.append(result)
    return results


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    words = read_hex(os.path.join(folder, "weights.hex"))
    weights = weights_from_words(words)
    rounds = []
    for word in read_hex(os.path.join(folder, "rounds.hex")):
        rounds.append((word >> CHECKS, word & CHECK_MASK))
    return rounds, weights


def main():
    parser = argparse.ArgumentParser(
        description="Decode a case folder and print the expected cor_data words.")
    parser.add_argument("case", help="folder holding weights.hex and rounds.hex")
    parser.add_argument("--check", action="store_true",
                        help="compare with the folder's expect.hex")
    arguments = parser.parse_args()

    rounds, weights = read_case(arguments.case)
    results = decode_stream(rounds, weights)
    words = []
    for result in results:
        defects = sum(sum(row) for row in result.defects)
        print("window %3d  defects %3d  corrections %3d  steps %4d"
              % (result.number, defects, len(result.corrections), result.steps))
        for word in result.words:
            print("  %08x" % word)
        words.extend(result.words)

    if arguments.check:
        expected = read_hex(os.path.join(arguments.case, "expect.hex"))
        if expected != words:
            print("MISMATCH with expect.hex")
            return 1
        print("expect.hex matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
