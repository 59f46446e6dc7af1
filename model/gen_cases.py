# ---------------------------------------------------------------------------
# gen_cases.py : testbench case files from the reference model
# ---------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ufd_model as model

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                         "..", "tests", "cases")

NOMINAL_WEIGHT  = 8
SUSTAINED_RATE  = 0.005
PEAK_RATE       = 0.01
DENSE_RATE      = 0.10
SEED_SUSTAINED  = 5005
SEED_PEAK       = 1001
SEED_DENSE      = 1010
PEAK_ATTEMPTS   = 20000


# ---------------------------------------------------------------------------
# Calibrated weights
# ---------------------------------------------------------------------------
def calibrated_weights(rate, seed):
    """Per-edge error rates and their weights.

    Every edge draws its rate log-uniformly between rate/2 and 2*rate. Its
    weight is min(15, round(K * ln((1 - p_e) / p_e))), rounded half up, with
    K = 8 / ln((1 - rate) / rate), so an edge at the nominal rate gets 8.
    """
    rng = random.Random(seed)
    scale = NOMINAL_WEIGHT / math.log((1.0 - rate) / rate)
    rates = []
    weights = {}
    for edge in model.EDGES:
        edge_rate = rate / 2.0 * 4.0 ** rng.random()
        weight = math.floor(scale * math.log((1.0 - edge_rate) / edge_rate) + 0.5)
        rates.append(edge_rate)
        weights[(edge.tile, edge.local)] = max(0, min(model.MAX_WEIGHT, weight))
    return rates, weights


def uniform_weights(value):
    return {slot: value for slot in model.present_slots()}


def set_weight(weights, slot, r, b, k, value):
    edge = model.EDGES[model.edge_number(slot, r, b, k)]
    weights[(edge.tile, edge.local)] = value


def set_vertex_weights(weights, r, b, k, value):
    for position in model.RANKS[model.vertex_index(r, b, k)]:
        edge = model.EDGES[position]
        weights[(edge.tile, edge.local)] = value


# ---------------------------------------------------------------------------
# Phenomenological noise
# ---------------------------------------------------------------------------
class NoisyStream:
    """Data-qubit errors persist in the true syndrome; measurement errors
    flip one measured round only. Every edge fails at its own rate."""

    def __init__(self, rates):
        self.state = 0
        self.data = [[] for _ in range(model.ROUNDS)]
        self.measurement = [[] for _ in range(model.ROUNDS)]
        for position, edge in enumerate(model.EDGES):
            if edge.slot == "T":
                self.measurement[edge.round].append(
                    (rates[position], 1 << (edge.owner % model.CHECKS)))
            else:
                mask = 1 << (edge.owner % model.CHECKS)
                if edge.other != model.BOUNDARY:
                    mask ^= 1 << (edge.other % model.CHECKS)
                self.data[edge.round].append((rates[position], mask))

    def window(self, rng, rate_scale=1.0):
        rounds = []
        for r in range(model.ROUNDS):
            for rate, mask in self.data[r]:
                if rng.random() < rate * rate_scale:
                    self.state ^= mask
            measured = self.state
            for rate, mask in self.measurement[r]:
                if rng.random() < rate * rate_scale:
                    measured ^= mask
            rounds.append(measured)
        return rounds


# ---------------------------------------------------------------------------
# Stream assembly
# ---------------------------------------------------------------------------
class StreamBuilder:
    """Collects whole windows of syndrome rounds and tracks the reference
    round and the carry exactly as the decoder does."""

    def __init__(self, weights):
        self.weights = weights
        self.checks = []
        self.reference = 0
        self.carry = 0

    def preview(self, rounds, trace=None):
        defects = []
        reference = self.reference
        for r, checks in enumerate(rounds):
            difference = checks ^ reference
            if r == 0:
                difference ^= self.carry
            defects.append(model.int_to_bits(difference))
            reference = checks
        return defects, model.decode_window(defects, self.weights, trace)

    def append(self, rounds):
        _, (_, carry, _) = self.preview(rounds)
        self.checks.extend(rounds)
        self.reference = rounds[-1]
        self.carry = model.bits_to_int(carry)

    def append_defects(self, positions, raw=False):
        # Syndromes are chosen so that the decoded defects are exactly the
        # given checks; with raw set, the carry of the previous window is
        # left in and toggles round 0 as the decoder sees it.
        rows = [0] * model.ROUNDS
        for r, b, k in positions:
            rows[r] ^= 1 << (model.ROWS * b + k)
        rounds = []
        reference = self.reference
        for r in range(model.ROUNDS):
            checks = rows[r] ^ reference
            if r == 0 and not raw:
                checks ^= self.carry
            rounds.append(checks)
            reference = checks
        self.append(rounds)

    def rounds(self):
        return [(index & model.INDEX_MASK, checks)
                for index, checks in enumerate(self.checks)]


# Entry s - 2 of a trace holds the tiles that grow in step s.
def all_tiles_growing(trace):
    return len(trace) > 1 and all(len(tiles) == model.TILES
                                  for tiles in trace[:-1])


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
class Case:

    def __init__(self, name, title, weights, absent):
        self.name = name
        self.title = title
        self.weights = weights
        self.absent = absent
        self.builder = StreamBuilder(weights)
        self.growth = False

    def window(self, positions, raw=False):
        self.builder.append_defects(positions, raw)

    def rounds(self):
        return self.builder.rounds()

    def words(self):
        return model.weight_words(self.weights, self.absent)


def case_ring_growth():
    case = Case("dr1_ring_growth",
                "Lone defect three edges from the west boundary, uniform weight 2.",
                uniform_weights(2), 2)
    case.window([(0, 2, 3)])
    return case


def case_seam_clusters():
    weights = uniform_weights(15)

    # seam pair, and an odd cluster whose way towards it ends at the seam pair
    set_weight(weights, "E0", 0, 2, 3, 2)
    set_weight(weights, "W0", 0, 0, 2, 6)
    set_weight(weights, "E1", 0, 0, 2, 4)
    set_weight(weights, "E0", 0, 1, 3, 4)

    # three-tile chain
    set_weight(weights, "E0", 1, 2, 3, 2)
    set_weight(weights, "T", 1, 3, 3, 2)
    set_weight(weights, "E0", 1, 1, 3, 2)
    set_weight(weights, "E0", 1, 0, 3, 2)
    set_weight(weights, "W0", 1, 0, 3, 2)

    case = Case("dr2_seam_clusters",
                "Seam pair over tiles 0 and 1 beside a slower odd cluster, "
                "then a three-tile chain over tiles 0, 1 and 5.",
                weights, 15)
    case.window([(0, 2, 3), (0, 3, 3), (0, 0, 2)])
    case.window([(1, 2, 3), (1, 3, 3), (2, 3, 3)])
    return case


def case_double_join():
    # (1, 3, 3) and (1, 3, 4) are joined at load through (1, 4, 3), so the
    # seam edges E0 and E1 of (1, 2, 3) both end in that one cluster.
    weights = uniform_weights(15)
    set_weight(weights, "E0", 1, 3, 3, 0)
    set_weight(weights, "E1", 1, 3, 4, 0)
    set_weight(weights, "E0", 1, 2, 3, 4)
    set_weight(weights, "E1", 1, 2, 3, 4)
    case = Case("dr3_double_join",
                "Two seam edges join the same two clusters in one step.",
                weights, 15)
    case.window([(1, 2, 3), (1, 4, 3)])
    return case


def case_boundary_and_union():
    weights = uniform_weights(15)
    set_weight(weights, "W0", 1, 0, 3, 2)
    set_weight(weights, "T", 1, 0, 3, 2)
    set_weight(weights, "E0", 2, 0, 3, 0)
    case = Case("dr4_boundary_and_union",
                "Boundary edge and a union across the spine reach one root "
                "in the same step.",
                weights, 15)
    case.window([(1, 0, 3), (2, 0, 3), (2, 1, 3)])
    return case


def seam_path():
    # Even rounds climb the rows and odd rounds descend them, so that
    # consecutive rounds meet at one check and the path crosses the spine once.
    path = []
    for r in range(model.ROUNDS):
        if r % 2 == 0:
            for k in range(model.ROWS):
                path += [(r, 3, k), (r, 2, k)]
        else:
            for k in reversed(range(model.ROWS)):
                path += [(r, 2, k), (r, 3, k)]
    return path


def case_seam_path():
    weights = uniform_weights(15)
    for r in range(model.ROUNDS):
        for k in range(model.ROWS):
            set_weight(weights, "E0", r, 2, k, 2)
            if k < model.ROWS - 1:
                set_weight(weights, "E1", r, 2, k, 2)
        if r < model.ROUNDS - 1:
            if r % 2 == 0:
                set_weight(weights, "T", r, 2, model.ROWS - 1, 2)
            else:
                set_weight(weights, "T", r, 3, 0, 2)
    case = Case("dr5_seam_path",
                "Path of 56 defects zigzagging along the seam of columns 2 and 3 "
                "over rounds 0 to 3, in tiles 0, 1, 4 and 5.",
                weights, 15)
    case.window(seam_path())
    return case


def case_zero_weight():
    weights = uniform_weights(15)
    for position in [(1, 5, 3), (1, 6, 3), (2, 0, 3)]:
        set_vertex_weights(weights, *position, 0)
    case = Case("dr8_zero_weight",
                "Defects whose edges all have weight 0, a pair inside and one "
                "at the west boundary.",
                weights, 15)
    case.window([(1, 5, 3), (1, 6, 3), (2, 0, 3)])
    return case


MANY_UNION_SINGLES = [(1, 6, 3), (1, 6, 4), (3, 4, 3), (0, 3, 3),
                      (1, 2, 3), (1, 2, 2), (1, 4, 4)]


def case_many_unions():
    weights = uniform_weights(2)
    set_vertex_weights(weights, 1, 4, 3, 0)
    case = Case("many_unions_one_root",
                "Seven single defects in tiles 0, 1, 2 and 5 join one "
                "seven-vertex cluster in the same step.",
                weights, 2)
    case.window([(1, 4, 3)] + MANY_UNION_SINGLES)
    return case


def case_largest_cluster():
    case = Case("largest_cluster_zero_weight",
                "Every weight 0, so the whole window is one neutral cluster: "
                "a lone defect, its carry, then a dense window.",
                uniform_weights(0), 0)
    case.window([(2, 3, 3)])
    case.window([], raw=True)
    rng = random.Random(SEED_DENSE)
    dense = [model.vertex_position(v) for v in range(model.WINDOW_CHECKS)
             if rng.random() < DENSE_RATE]
    case.window(dense, raw=True)
    return case


def case_dense():
    rates, weights = calibrated_weights(PEAK_RATE, SEED_PEAK)
    case = Case("dense_10p",
                "Phenomenological noise at 10 percent on the weights "
                "calibrated for 1 percent.",
                weights, absent=0)
    stream = NoisyStream(rates)
    rng = random.Random(SEED_DENSE)
    for _ in range(2):
        case.builder.append(stream.window(rng, DENSE_RATE / PEAK_RATE))
    return case


def case_carry():
    case = Case("carry_time_boundary",
                "Defects A and C in round 3 with B between, uniform weight 2: "
                "the carry toggles round 0 of the next window.",
                uniform_weights(2), 2)
    case.window([(3, 4, 3), (3, 6, 3)])
    case.window([], raw=True)
    return case


def case_boundary_without_link():
    weights = uniform_weights(15)
    set_weight(weights, "W0", 0, 0, 3, 2)
    set_weight(weights, "E0", 0, 0, 3, 8)
    case = Case("boundary_without_link",
                "Defect P reaches the west boundary without a link and stops, "
                "its neighbour Q keeps growing over edge P-Q of weight 8.",
                weights, 15)
    case.window([(0, 0, 3), (0, 1, 3)])
    return case


def case_lone_data_error():
    # An X error on data qubit 29 (data column 2, row 3) from round 1 on: the
    # syndrome is 0 in round 0 and checks 9 and 15 in rounds 1 to 3, exactly
    # the two Z checks that hold the qubit.
    case = Case("lone_data_error",
                "X error on data qubit 29 from round 1 on at reset weights: its "
                "two Z checks, (1, 2) and (2, 1), join over the qubit's edge.",
                uniform_weights(2), 2)
    case.window([(1, 1, 2), (1, 2, 1)])
    return case


# DECODE_EN set again around the trailer of a window in decode. Both cases
# run at reset weights with 1 on the T edges of round 3, so that a lone
# defect of round 3 leaves a carry after 2 steps.
REENABLE_WINDOW = [(1, 4, 3), (1, 5, 3), (3, 8, 2)]
REENABLE_CARRY  = (4, 3)


def reenable_weights():
    weights = uniform_weights(2)
    for b in range(model.COLUMNS):
        for k in range(model.ROWS):
            set_weight(weights, "T", model.ROUNDS - 1, b, k, 1)
    return weights


def case_reenable_window():
    case = Case("reenable_window_in_decode",
                "Window in decode while DECODE_EN is set again: a defect pair in "
                "round 1, and a lone defect of round 3 whose carry is dropped.",
                reenable_weights(), 2)
    case.window(REENABLE_WINDOW)
    return case


def case_reenable_carry():
    # Only the carry of B makes (0, 4, 3) a defect of C, beside (0, 5, 3).
    b, k = REENABLE_CARRY
    case = Case("reenable_carry",
                "Windows after DECODE_EN is set again: B's lone defect of round 3 "
                "leaves a carry that pairs C's round-0 defect with its neighbour.",
                reenable_weights(), 2)
    case.window([(3, b, k)])
    case.window([(0, b, k), (0, b + 1, k)])
    return case


def case_sustained(windows=12):
    rates, weights = calibrated_weights(SUSTAINED_RATE, SEED_SUSTAINED)
    case = Case("sustained_0p5",
                "Phenomenological noise at 0.5 percent on calibrated weights.",
                weights, absent=0)
    stream = NoisyStream(rates)
    rng = random.Random(SEED_SUSTAINED)
    for _ in range(windows):
        case.builder.append(stream.window(rng))
    return case


def case_peak(windows=8):
    # Each window is the first draw of the 1 percent stream in which every
    # tile grows in every growth step, step 2 to the last. Draws that miss
    # are discarded with the stream state they would have left.
    rates, weights = calibrated_weights(PEAK_RATE, SEED_PEAK)
    case = Case("peak_1p0",
                "Phenomenological noise at 1 percent, windows in which every "
                "tile grows in every growth step.",
                weights, absent=0)
    case.growth = True
    stream = NoisyStream(rates)
    case.draws = []
    for number in range(windows):
        for attempt in range(PEAK_ATTEMPTS):
            rng = random.Random(SEED_PEAK * 1000003 + number * 100003 + attempt)
            saved = stream.state
            rounds = stream.window(rng)
            trace = []
            case.builder.preview(rounds, trace)
            if all_tiles_growing(trace):
                case.builder.append(rounds)
                case.draws.append(attempt + 1)
                break
            stream.state = saved
        else:
            raise RuntimeError("no peak window found in %d draws" % PEAK_ATTEMPTS)
    return case


# ---------------------------------------------------------------------------
# Edge and boundary slots
# ---------------------------------------------------------------------------
SEED_RANDOM     = 3003
LONE_PAIRS      = [("E0", 0, 0, 4), ("E1", 1, 2, 2), ("T", 1, 5, 3), ("E0", 3, 10, 6)]
RANDOM_RATES    = [0.02, 0.04, 0.06, 0.08, 0.10, 0.15, 0.20, 0.30]
LOW_RATES       = [0.03, 0.06, 0.10, 0.15, 0.25, 0.40]


def inner_edges():
    return [position for position, edge in enumerate(model.EDGES)
            if edge.other != model.BOUNDARY]


def neighbours():
    table = [set() for _ in range(model.WINDOW_CHECKS)]
    for edge in model.EDGES:
        if edge.other != model.BOUNDARY:
            table[edge.owner].add(edge.other)
            table[edge.other].add(edge.owner)
    return table


def pair_windows(edges):
    # Greedy induced matchings: no edge joins defects of two pairs, so at
    # uniform weight 2 every pair closes through its own edge at step 2.
    near = neighbours()
    left = list(edges)
    windows = []
    while left:
        defects = set()
        chosen = []
        rest = []
        for position in left:
            edge = model.EDGES[position]
            ends = (edge.owner, edge.other)
            blocked = any(v in defects or (near[v] - set(ends)) & defects for v in ends)
            if blocked:
                rest.append(position)
            else:
                defects.update(ends)
                chosen.append(position)
        windows.append(chosen)
        left = rest
    return windows


def edge_ends(position):
    edge = model.EDGES[position]
    return [model.vertex_position(edge.owner), model.vertex_position(edge.other)]


def case_edge_pairs():
    case = Case("edge_pairs",
                "Isolated defect pairs at uniform weight 2 closing at step 2, "
                "first alone and then over every inner edge slot.",
                uniform_weights(2), 2)
    for slot, r, b, k in LONE_PAIRS:
        case.window(edge_ends(model.edge_number(slot, r, b, k)))
    # Taking the slots kind by kind packs the pairs into 19 windows.
    order = sorted(inner_edges(), key=lambda position: (model.EDGES[position].slot,
                                                        model.EDGES[position].round,
                                                        model.EDGES[position].owner))
    for chosen in pair_windows(order):
        case.window([end for position in chosen for end in edge_ends(position)])
    return case


def boundary_weights(swap):
    # Column 0 takes W0 or W1 by row parity, column 11 E0 or E1, and columns
    # 1 to 10 of round 3 their T edge to the upper time boundary. Row 6 has no
    # W1 and row 0 of the odd column 11 no E1, so those rows keep W0 and E0 in
    # both cases, and every slot is taken in one of them.
    weights = uniform_weights(15)
    east = model.COLUMNS - 1
    for r in range(model.ROUNDS):
        for k in range(model.ROWS):
            second = (k % 2 == 1) != swap
            west_second = second and k < model.ROWS - 1
            east_second = second and model.has_diagonal(east, k)
            set_weight(weights, "W1" if west_second else "W0", r, 0, k, 2)
            set_weight(weights, "E1" if east_second else "E0", r, east, k, 2)
    for b in range(1, model.COLUMNS - 1):
        for k in range(model.ROWS):
            set_weight(weights, "T", model.ROUNDS - 1, b, k, 2)
    return weights


def case_boundary_slots(swap):
    if swap:
        name = "boundary_slots_b"
        title = "As boundary_slots_a with the row parity of W0, W1, E0 and E1 swapped."
    else:
        name = "boundary_slots_a"
        title = ("Lone defects on every boundary slot, W0 or W1 and E0 or E1 by "
                 "row parity and T in round 3, then the carry.")
    case = Case(name, title, boundary_weights(swap), 15)
    sides = [(r, b, k) for r in range(model.ROUNDS) for b in (0, model.COLUMNS - 1)
             for k in range(model.ROWS)]
    case.window(sides)
    case.window([(model.ROUNDS - 1, b, k) for b in range(model.COLUMNS)
                 for k in range(model.ROWS)])
    case.window([], raw=True)
    return case


def case_two_stage_boundary():
    # A defect joins its upper neighbour through a T edge of weight 1 at step 2
    # and reaches the boundary through it at step 4, so its list follows the
    # root through two refreshes.
    weights = uniform_weights(15)
    defects = []
    for r in (0, 2):
        for k in range(model.ROWS):
            second = k % 2 == 1
            for b, west in ((0, True), (model.COLUMNS - 1, False)):
                set_weight(weights, "T", r, b, k, 1)
                slot = ("W1" if second else "W0") if west else ("E1" if second else "E0")
                set_weight(weights, slot, r + 1, b, k, 2)
                defects.append((r, b, k))
    case = Case("two_stage_boundary",
                "Defects of columns 0 and 11 join the vertex above at step 2 "
                "and reach the boundary through it at step 4.",
                weights, 15)
    case.window(defects)
    return case


def case_spine_children():
    # Round-1 defects reach a boundary only through the north tile, so each
    # south vertex is a child through its T edge across the spine.
    weights = uniform_weights(15)
    for b in range(model.COLUMNS):
        for k in range(model.ROWS):
            set_weight(weights, "T", 1, b, k, 1)
            second = k % 2 == 1
            if b == 0:
                set_weight(weights, "W1" if second else "W0", 2, b, k, 1)
            elif b == model.COLUMNS - 1:
                set_weight(weights, "E1" if second else "E0", 2, b, k, 1)
            else:
                set_weight(weights, "T", 2, b, k, 1)
                set_weight(weights, "T", 3, b, k, 1)
    case = Case("spine_children",
                "Every check of round 1 reaches a boundary through the north "
                "tile, west, east or up in time, then the carry.",
                weights, 15)
    case.window([(1, b, k) for b in range(model.COLUMNS) for k in range(model.ROWS)])
    case.window([], raw=True)
    return case


def case_neutral_roots():
    # Each check of column 1 is joined at load to its west neighbour, which
    # loses the link and later fills W0 or W1, so the root in column 1 turns
    # neutral through an add.
    weights = uniform_weights(15)
    defects = []
    for r in range(model.ROUNDS):
        for k in range(model.ROWS):
            second = k % 2 == 1
            set_weight(weights, "E0", r, 0, k, 0)
            set_weight(weights, "W1" if second else "W0", r, 0, k, 2)
            defects.append((r, 1, k))
    case = Case("neutral_roots",
                "Every check of column 1 is joined at load to column 0 and "
                "turns neutral at step 3 through the add of a boundary union.",
                weights, 15)
    case.window(defects)
    return case


def case_cycle_roots():
    # Each square has A in local column 0, B east of A over E0, C east of A
    # over E1 and D east of B and C. B took an extra vertex E, the far end of
    # its own E1, at load, so the root of the square is B or E and never the
    # lowest vertex A. The defects A and D close the square at step 2. From A
    # in level 0, D joins through C by rank; from B it would join through B.
    # So the corrected path depends on the lowest vertex A, which the adds
    # carry to the root.
    weights = uniform_weights(15)
    defects = []
    for r in range(model.ROUNDS):
        for c in range(4):
            b = 3 * c + 1
            for k in (1, 3, 5):
                set_weight(weights, "E0", r, b - 1, k, 1)
                set_weight(weights, "E1", r, b - 1, k, 1)
                set_weight(weights, "E0", r, b, k, 1)
                set_weight(weights, "E1", r, b, model.diagonal_row(b - 1, k), 1)
                set_weight(weights, "E1", r, b, k, 0)
                defects += [(r, b - 1, k), (r, b + 1, k)]
    case = Case("cycle_roots",
                "Squares of full edges whose root is not the lowest vertex, in "
                "every tile: the corrected path follows the lowest vertex.",
                weights, 15)
    case.window(defects)
    return case


def case_lowest_from_adds():
    # Seam squares: A = (r, 8, k) in tile 2 with B and C east of it and D east
    # of both, all four of size 1 at step 2, so the root is D in tile 3 and
    # the lowest id crosses the seam in A's add. From A the path to D runs
    # through C, from D it would run through B.
    weights = uniform_weights(15)
    defects = []
    for r, k in ((0, 3), (1, 2)):
        set_weight(weights, "E0", r, 8, k, 1)
        set_weight(weights, "E1", r, 8, k, 1)
        set_weight(weights, "E0", r, 9, k, 1)
        set_weight(weights, "E1", r, 9, k + 1, 1)
        defects += [(r, 8, k), (r, 10, k)]

    # Square of tile 0 rooted at local vertex 8, check (0, 1, 1), which takes
    # vertex 1 at load and wins by size at step 2. Only the add of vertex 1
    # gives the root a lower id than its own. From vertex 1 the path to
    # (0, 2, 1) runs through (0, 1, 2), from vertex 8 it would be direct.
    set_weight(weights, "E0", 0, 0, 1, 0)
    set_weight(weights, "E1", 0, 0, 1, 1)
    set_weight(weights, "E0", 0, 1, 1, 1)
    set_weight(weights, "E1", 0, 1, 2, 1)
    defects += [(0, 0, 1), (0, 2, 1)]

    case = Case("lowest_from_adds",
                "Squares whose root holds the lowest id only through an add: "
                "over the seam of tiles 2 and 3 with the root in tile 3, and "
                "rooted at local vertex 8 of tile 0.",
                weights, 15)
    case.window(defects)
    return case


# ---------------------------------------------------------------------------
# Roots of tile 3
# ---------------------------------------------------------------------------
# Each local vertex of tile 3 is the root of a square of the south rounds
# whose lowest vertex is another one. The root holds the highest id of the
# square, or takes a lower neighbour at load over an edge of weight 0 and
# wins by size. Its two defects are chosen so that a search from the root
# would correct other edges than the search from the lowest vertex.
TILE3_FIRST = 3 * 64


def south_inner_edges():
    edges = {}
    for position, edge in enumerate(model.EDGES):
        if edge.other == model.BOUNDARY or edge.round > 1:
            continue
        if model.vertex_position(edge.other)[0] > 1:
            continue
        edges[frozenset((edge.owner, edge.other))] = position
    return edges


def square_corrections(weights, defects, search_from=None):
    rows = [[0] * model.CHECKS for _ in range(model.ROUNDS)]
    for vertex in defects:
        r, b, k = model.vertex_position(vertex)
        rows[r][model.ROWS * b + k] ^= 1
    saved = model.GLOBAL_ID
    try:
        if search_from is not None:
            model.GLOBAL_ID = list(saved)
            model.GLOBAL_ID[search_from] = -1
        return sorted(model.corrected_edges(rows, weights))
    finally:
        model.GLOBAL_ID = saved


def ring_weights(edges, ring, partner, root, weights=None):
    if weights is None:
        weights = uniform_weights(15)
    for a, b in ring:
        edge = model.EDGES[edges[frozenset((a, b))]]
        joined = partner is not None and {a, b} == {root, partner}
        weights[(edge.tile, edge.local)] = 0 if joined else 1
    return weights


def root_square(root, edges, neighbours):
    # The first square in vertex order that meets the conditions above.
    ids = model.GLOBAL_ID
    for x in sorted(neighbours[root]):
        for y in sorted(neighbours[x]):
            for z in sorted(neighbours[y]):
                if y == root or z in (root, x) or root not in neighbours[z]:
                    continue
                square = (root, x, y, z)
                if min(ids[v] for v in square) == ids[root]:
                    continue
                partners = [p for p in (x, z) if ids[p] < ids[root]]
                if ids[root] == max(ids[v] for v in square):
                    partners.insert(0, None)
                ring = [(root, x), (x, y), (y, z), (z, root)]
                for partner in partners:
                    for defects in ((root, y), (x, z)):
                        weights = ring_weights(edges, ring, partner, root)
                        good = square_corrections(weights, defects)
                        if len(good) == 2 and good != square_corrections(weights, defects, root):
                            return square, ring, partner, defects
    raise SystemExit("no square for root %d" % root)


def tile3_squares():
    edges = south_inner_edges()
    neighbours = {}
    for pair in edges:
        a, b = tuple(pair)
        neighbours.setdefault(a, set()).add(b)
        neighbours.setdefault(b, set()).add(a)
    by_id = {model.GLOBAL_ID[v]: v for v in range(model.WINDOW_CHECKS)}
    squares = []
    for local in range(3 * model.ROWS * model.TILE_ROUNDS):
        squares.append(root_square(by_id[TILE3_FIRST + local], edges, neighbours))

    # vertex-disjoint groups, one window each
    groups = []
    for square in squares:
        for group in groups:
            if not group[0] & set(square[0]):
                group[0].update(square[0])
                group[1].append(square)
                break
        else:
            groups.append((set(square[0]), [square]))
    return edges, [group[1] for group in groups]


def cases_tile3_roots():
    edges, groups = tile3_squares()
    cases = []
    for number, group in enumerate(groups, 1):
        weights = uniform_weights(15)
        defects = []
        for square, ring, partner, pair in group:
            ring_weights(edges, ring, partner, square[0], weights)
            defects += [model.vertex_position(v) for v in pair]
        roots = ", ".join(str(model.GLOBAL_ID[square[0][0]] - TILE3_FIRST)
                            for square in group)
        case = Case("tile3_roots_%d" % number,
                    "Squares rooted at local vertices %s of tile 3, each root "
                    "holding the lowest id only through an add." % roots,
                    weights, 15)
        case.squares = group
        case.window(defects)
        cases.append(case)
    return cases


# ---------------------------------------------------------------------------
# Protocol model cases
# ---------------------------------------------------------------------------
# The cases of the protocol models, placed into the four-round window: a
# round of the six-round plan moves one round down, so that the rounds on
# either side of the spine stay on either side of it.
SEED_WALK_RACE  = 21
WALK_RACE_WINDOWS = 4


def case_dr3_chain():
    weights = uniform_weights(15)

    # A over tiles 0, 1 and 5, B in tile 1, C in tile 5
    set_weight(weights, "E0", 1, 2, 3, 0)
    set_weight(weights, "T", 1, 3, 3, 0)
    set_weight(weights, "E0", 1, 3, 4, 0)
    set_weight(weights, "E1", 1, 3, 4, 0)
    set_weight(weights, "E0", 1, 4, 4, 0)
    set_weight(weights, "E0", 3, 3, 3, 0)

    # edges that fill in step 2: A to B in tiles 0 and 1, C to A in tile 5
    set_weight(weights, "E1", 1, 2, 3, 1)
    set_weight(weights, "E0", 1, 3, 3, 1)
    set_weight(weights, "T", 2, 3, 3, 1)

    # the cluster of 9 reaches the upper time boundary at step 3
    set_weight(weights, "T", 3, 3, 3, 2)
    case = Case("dr3_chain_three_tiles",
                "Clusters of 3, 4 and 2 over tiles 0, 1 and 5: C loses to A and "
                "A to B in one step, over two edges between A and B.",
                weights, 15)
    case.window([(1, 2, 3), (1, 4, 4), (3, 3, 3)])
    return case


def case_loser_named_twice():
    weights = uniform_weights(15)
    set_weight(weights, "E0", 0, 4, 3, 0)
    set_weight(weights, "T", 0, 2, 3, 0)
    set_weight(weights, "E0", 0, 3, 3, 1)
    set_weight(weights, "E0", 0, 2, 3, 1)

    # the cluster of 5 reaches the west boundary at step 5
    set_weight(weights, "E0", 0, 1, 3, 2)
    set_weight(weights, "E0", 0, 0, 3, 1)
    set_weight(weights, "W0", 0, 0, 3, 1)
    case = Case("loser_named_twice",
                "Singleton P in tile 1 between two clusters whose edges to it, "
                "one in tile 0 and one in tile 1, fill in one step.",
                weights, 15)
    case.window([(0, 3, 3), (0, 4, 3), (0, 2, 3)])
    return case


def case_link_chain():
    weights = uniform_weights(15)
    set_weight(weights, "E0", 0, 1, 2, 0)
    set_weight(weights, "E0", 0, 2, 2, 0)

    # the cluster of 3 reaches the west boundary at step 3
    set_weight(weights, "E0", 0, 0, 2, 1)
    set_weight(weights, "W0", 0, 0, 2, 1)
    case = Case("link_chain_one_step",
                "Three singletons over tiles 0 and 1 joined at load: the middle "
                "one wins the first link and loses the second.",
                weights, 15)
    case.window([(0, 1, 2)])
    return case


def case_lone_boundary():
    weights = uniform_weights(15)
    set_weight(weights, "W0", 0, 0, 3, 1)
    case = Case("lone_boundary_defect",
                "Lone defect whose W0 edge fills at step 2 without a link, then "
                "a window without defects.",
                weights, 15)
    case.window([(0, 0, 3)])
    case.window([])
    return case


def case_cluster_beside_boundary():
    weights = uniform_weights(15)
    set_weight(weights, "E0", 0, 0, 3, 0)
    set_weight(weights, "W0", 0, 0, 3, 2)
    case = Case("cluster_beside_boundary",
                "Pair of checks joined at load in tile 0, whose loser is touched "
                "only by the link notice, reaches the boundary at step 3.",
                weights, 15)
    case.window([(0, 0, 3)])
    return case


def case_pointer_chain():
    weights = uniform_weights(15)
    set_weight(weights, "E0", 1, 2, 3, 1)
    set_weight(weights, "T", 1, 3, 3, 1)
    case = Case("pointer_chain_three_tiles",
                "Singletons in tiles 0, 1 and 5 link in one step, so the add walk "
                "of tile 0 reads a pointer in tile 1 that leads to tile 5.",
                weights, 15)
    case.window([(1, 2, 3), (2, 3, 3)])
    return case


def case_seven_finds():
    # At step 1 every root is the highest id of its cluster, so a cluster
    # over the seam has its root in tile 1. X takes its part in tile 1 by size
    # at step 2, so its root is in tile 0 and that of Y in tile 1, and at step
    # 3 the walks of each tile read pointers in the other.
    weights = uniform_weights(15)
    for k in range(model.ROWS):
        for r, columns in ((0, (0, 1, 3)), (1, (1, 3, 4))):
            for b in columns:
                set_weight(weights, "E0", r, b, k, 0)
                if model.has_diagonal(b, k):
                    set_weight(weights, "E1", r, b, k, 0)
        set_weight(weights, "T", 0, 2, k, 3)
        set_weight(weights, "T", 0, 3, k, 3)
    set_weight(weights, "E0", 0, 2, 0, 1)
    set_weight(weights, "E0", 1, 2, 6, 1)
    case = Case("seven_finds_each_way",
                "Clusters of 35 over the seam of tiles 0 and 1 in rounds 0 and 1, "
                "with roots in either tile, joined by 14 edges at step 3.",
                weights, 15)
    case.window([(0, 2, 0), (1, 3, 6)])
    return case


# The loser of loser_named_twice with Q above P, so that the edge P-Q is a T
# slot of tile 1, which its engine takes after the E0 and E1 slots of round 0.
# The core's other edges have weight 4, so that none of them fills at step 2.
RACE_CORE = [(0, 3, 3), (1, 3, 3), (1, 4, 3), (0, 2, 3), (1, 2, 3)]


def walk_race_window(rng):
    # Random surroundings in tiles 0 and 1 put a varying number of work items
    # ahead of the core's edges in each engine.
    core = set(model.vertex_index(*position) for position in RACE_CORE)
    near = neighbours()
    fenced = set(core)
    for vertex in core:
        fenced |= near[vertex]
    defects = [(0, 3, 3), (1, 4, 3), (0, 2, 3)]
    density = rng.choice([0.05, 0.1, 0.15, 0.2])
    for r in range(model.TILE_ROUNDS):
        for b in range(6):
            for k in range(model.ROWS):
                if model.vertex_index(r, b, k) not in fenced and rng.random() < density:
                    defects.append((r, b, k))
    return defects


def case_walk_race():
    rng = random.Random(SEED_WALK_RACE)
    weights = uniform_weights(15)
    for t in (0, 1):
        for e in range(model.TILE_EDGES):
            weights[(t, e)] = rng.randint(1, 3)
    for position in RACE_CORE:
        set_vertex_weights(weights, *position, 4)
    set_weight(weights, "E0", 1, 3, 3, 0)
    set_weight(weights, "T", 0, 2, 3, 0)
    set_weight(weights, "T", 0, 3, 3, 1)
    set_weight(weights, "E0", 0, 2, 3, 1)
    case = Case("link_during_walk",
                "Singleton P in tile 1 named as the loser by tiles 0 and 1, in "
                "random surroundings that move the cycle in which the two meet.",
                weights, 15)
    for _ in range(WALK_RACE_WINDOWS):
        case.window(walk_race_window(rng))
    return case


# ---------------------------------------------------------------------------
# Queued requests
# ---------------------------------------------------------------------------
# C spans the seven tiles beside tile 0: row 3 of round 1 from column 3 to
# 10, and checks of row 3 in round 2 in every north tile. Only the E1 edges of
# even columns lead from row 3 to row 4, so C holds an even column in every
# tile but tile 0.
HUB_C_EDGES = ([("E0", 1, b, 3) for b in range(3, 10)]
               + [("T", 1, 3, 3), ("T", 1, 4, 3), ("T", 1, 6, 3), ("T", 1, 10, 3),
                  ("E0", 2, 2, 3)])

# One edge from C to Y in each of the seven tiles, owned there
HUB_LINKS = [("E1", 1, 4, 3), ("E1", 1, 6, 3), ("E1", 1, 10, 3), ("E1", 2, 2, 3),
             ("E1", 2, 4, 3), ("E1", 2, 6, 3), ("E1", 2, 10, 3)]

# Rows whose pair in tile 0 has a third check, one pointer hop further
HUB_LONG_ROWS = (0, 1, 2)
HUB_WINDOWS   = [range(7), range(6)]


def case_queued_requests():
    # A, round 1 of tile 0, wins C at step 2, so the root of A in tile 0 is
    # the root of a cluster in all eight tiles. At step 3 each of the seven
    # other tiles finds that root the loser to the larger Y, and sends its
    # LINK to tile 0 in the same union round, while the engine of tile 0
    # links pairs of its own. A LINK that meets a local link waits at the
    # head of the request input, and the next request queues behind it.
    weights = uniform_weights(15)

    # A: round 1 of tile 0, joined at load, odd
    for b in range(2):
        for k in range(model.ROWS):
            set_weight(weights, "E0", 1, b, k, 0)
            if model.has_diagonal(b, k):
                set_weight(weights, "E1", 1, b, k, 0)

    # C, even, joined at load and to A at step 2
    for slot, r, b, k in HUB_C_EDGES:
        set_weight(weights, slot, r, b, k, 0)
    set_weight(weights, "E0", 1, 2, 3, 1)

    # Y: row 4 of rounds 1 to 3 and of columns 10 and 11 in round 0, larger
    # than A and C together, even
    for b in range(3, model.COLUMNS - 1):
        set_weight(weights, "E0", 1, b, 4, 0)
    set_weight(weights, "T", 1, model.COLUMNS - 1, 4, 0)
    set_weight(weights, "T", 0, model.COLUMNS - 2, 4, 0)
    set_weight(weights, "T", 0, model.COLUMNS - 1, 4, 0)
    for r in (2, 3):
        for b in range(model.COLUMNS - 1):
            set_weight(weights, "E0", r, b, 4, 0)
    set_weight(weights, "T", 2, 0, 4, 0)
    for slot, r, b, k in HUB_LINKS:
        set_weight(weights, slot, r, b, k, 1)

    # pairs of round 0 in tile 0, full at step 3
    for k in range(model.ROWS):
        set_weight(weights, "E0", 0, 0, k, 4)
    for k in HUB_LONG_ROWS:
        set_weight(weights, "E0", 0, 1, k, 0)

    # the merged cluster turns neutral at step 4
    set_weight(weights, "W0", 1, 0, 0, 3)

    case = Case("queued_requests",
                "Seven tiles send a LINK on one root of tile 0 in one union round "
                "while tile 0 links pairs of its own.",
                weights, 15)
    for rows in HUB_WINDOWS:
        case.window([(1, 0, 0)] + [(0, b, k) for k in rows for b in (0, 1)])
    return case


def random_weight_map(rng, zero_share, highest):
    weights = {}
    for t in range(model.TILES):
        for e in range(model.TILE_EDGES):
            if rng.random() < zero_share:
                weights[(t, e)] = 0
            else:
                weights[(t, e)] = rng.randint(1, highest)
    return weights


def random_windows(case, rng, rates):
    for rate in rates:
        case.window([model.vertex_position(v) for v in range(model.WINDOW_CHECKS)
                     if rng.random() < rate])


def case_random_weights():
    rng = random.Random(SEED_RANDOM)
    case = Case("random_weights",
                "Random weights 0 to 15 on every slot, absent ones included, "
                "and random defects at 2 to 30 percent.",
                random_weight_map(rng, 1.0 / 16.0, 15), 0)
    random_windows(case, rng, RANDOM_RATES)
    return case


def case_low_weights():
    rng = random.Random(SEED_RANDOM + 1)
    case = Case("low_weights",
                "Random weights with a quarter at 0 and the rest 1 to 4, so "
                "clusters join at load and hold cycles, defects at 3 to 40 percent.",
                random_weight_map(rng, 0.25, 4), 0)
    random_windows(case, rng, LOW_RATES)
    return case


def all_cases():
    return [
        case_sustained(),
        case_peak(),
        case_ring_growth(),
        case_seam_clusters(),
        case_double_join(),
        case_boundary_and_union(),
        case_seam_path(),
        case_zero_weight(),
        case_many_unions(),
        case_largest_cluster(),
        case_dense(),
        case_carry(),
        case_boundary_without_link(),
        case_lone_data_error(),
        case_reenable_window(),
        case_reenable_carry(),
        case_edge_pairs(),
        case_boundary_slots(False),
        case_boundary_slots(True),
        case_two_stage_boundary(),
        case_spine_children(),
        case_neutral_roots(),
        case_cycle_roots(),
        case_lowest_from_adds(),
    ] + cases_tile3_roots() + [
        case_random_weights(),
        case_low_weights(),
        case_dr3_chain(),
        case_loser_named_twice(),
        case_link_chain(),
        case_lone_boundary(),
        case_cluster_beside_boundary(),
        case_pointer_chain(),
        case_seven_finds(),
        case_walk_race(),
        case_queued_requests(),
    ]


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        for line in lines:
            handle.write(line + "\n")


def summary(results):
    defects = sum(sum(sum(row) for row in result.defects) for result in results)
    steps = max(result.steps for result in results)
    return defects, steps


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    rounds = case.rounds()
    results = model.decode_stream(rounds, case.weights, keep_trace=case.growth)
    words = [word for result in results for word in result.words]

    write_lines(os.path.join(folder, "count.hex"),
                ["%08x" % len(rounds), "%08x" % len(words), "%08x" % len(results)])
    write_lines(os.path.join(folder, "weights.hex"),
                ["%08x" % word for word in case.words()])
    write_lines(os.path.join(folder, "rounds.hex"),
                ["%024x" % model.round_word(index, checks)
                 for index, checks in rounds])
    write_lines(os.path.join(folder, "expect.hex"),
                ["%08x" % word for word in words])
    if case.growth:
        write_lines(os.path.join(folder, "growth.hex"),
                    [GROWTH_BANNER] + growth_lines(results))
    return results


GROWTH_BANNER = "// growth.hex : written by model/gen_cases.py, tiles growing per step"


# Step s grows with the flags of the clusters formed at the end of step
# s - 1, so the growth steps are 2 to the last step of the window.
def growth_lines(results):
    lines = []
    for result in results:
        for step in range(2, result.steps + 1):
            mask = 0
            for tile in result.trace[step - 2]:
                mask |= 1 << tile
            lines.append("%08x" % ((result.number << 24) | (step << 8) | mask))
    return lines


README_HEAD = """\
==================
Decoder test cases
==================

1 Origin
========

The case folders, ``weights_uniform_2.hex`` and this README are generated by
``model/gen_cases.py`` from the reference model ``model/ufd_model.py``. They
are rewritten by running ``python3 model/gen_cases.py`` from the repository
root. The generator uses fixed seeds, so two runs give identical files, and
none of these files is edited by hand. The recipes of section 5 are written by
hand, and the generator only lists them.

2 Files
=======

Each case has a folder of its own holding the files below. Every file is read
with ``$readmemh`` and holds one hexadecimal word per line.

============  ==============================================================
File          Content
============  ==============================================================
count.hex     Rounds, expected output words and windows, one line each
weights.hex   152 WEIGHT words, line ``19*t + w`` is word ``w`` of tile ``t``
rounds.hex    One syndrome round per line, ``{index[95:84], checks[83:0]}``
expect.hex    Expected ``cor_data`` words, window by window, corrections in
              ascending order followed by the trailer
growth.hex    peak_1p0 only, one line per window and growth step,
              ``{window[31:24], step[23:8], tiles[7:0]}``, bit ``t`` of
              ``tiles`` set when tile ``t`` grows in that step
============  ==============================================================

Every case starts from the reset state (zero reference round, zero carry,
window 0) and holds whole windows. Window numbers in ``expect.hex`` count from
0 at the first round of the case, and round indices from 0. The correction
order within a window is free on the port, so a comparison sorts the words of
each window first.

In the noise cases (sustained_0p5, peak_1p0 and dense_10p) the absent W0 and
W1 slots of tiles with c > 0 hold weight 0, which must never fill. In the
directed cases they hold the case's base weight, and in the two random-weight
cases (random_weights and low_weights) a random weight like every other slot.

A growth step is a decoding step of the union-find growth (Dunlin-UFD
weighted union-find decoder specification, section 4.2). Step 1 does not
grow, and step ``s`` grows the vertices of the clusters formed at the end of
step ``s - 1``, so a window of ``N`` steps has the growth steps 2 to ``N``.
``growth.hex`` starts with a comment line that names its generator, which
``$readmemh`` skips.

``weights_uniform_2.hex`` holds the WEIGHT words of the reset state (weight 2
on every slot) for checks after a reset.

3 Cases
=======

The cases are listed below with their size. Defects are counted after
differencing and carry, and the steps are those of the slowest window.

"""


README_TAIL = """\
4 Protocol model cases
======================

The bench cases of the Dunlin-UFD protocol models, section 8, were written for
the six-round window of the first plan, in which south tiles hold rounds 0 to
2. A case whose checks lie in rounds 0 and 1 keeps them in the four-round
window. A case that crosses the spine moves one round down, so that every check
keeps its tile and every spine edge stays a spine edge. Every weight that a
case does not name is 15, as in the models, so only the named edges fill up to
the step of the collision. The placement of each case is listed below.

=========================  =======  ===================================================
Case                       Section  Placement
=========================  =======  ===================================================
dr3_chain_three_tiles      8.1      One round down, A over tiles 0, 1 and 5, B in tile
                                    1 and C in tile 5, of sizes 3, 4 and 2
loser_named_twice          8.2      As written, in rounds 0 and 1
link_chain_one_step        8.3      As written, in round 0
lone_boundary_defect       8.4      As written, then a window without defects, in
                                    which step 1 goes from GROW to BFS_INIT
cluster_beside_boundary    8.5      As written, in round 0
pointer_chain_three_tiles  8.6      One round down, over tiles 0, 1 and 5
seven_finds_each_way       8.7      Rounds 0 and 1, with X over columns 0 to 4 and Y
                                    over columns 1 to 5 (35 checks each), each joined
                                    over the seam at step 2 and to the other by 14
                                    edges at step 3
link_during_walk           8.8      The clusters of 8.2 with Q above P, in four windows
                                    of random surroundings in tiles 0 and 1
queued_requests            none     A request queued behind a waiting LINK at the
                                    request input of tile 0, in two windows
=========================  =======  ===================================================

The odd clusters of sections 8.1 to 8.3 would grow over edges of weight 15
for 16 to 46 steps after their collision. Each case therefore names a short
way to a boundary, which fills only after the collision: T of (3, 3, 3) of
weight 2 in dr3_chain_three_tiles (step 3), E0 of (0, 1, 3) of weight 2 and
E0 and W0 of (0, 0, 3) of weight 1 in loser_named_twice (step 5), and E0 and
W0 of (0, 0, 2) of weight 1 in link_chain_one_step (step 3).

At step 1 every root is the highest id of its cluster, so the clusters of
section 8.7 as written would both have their root in tile 1, and tile 1 would
send no read to tile 0. In seven_finds_each_way X therefore takes its part in
tile 1, and Y its part in tile 0, by size at step 2. In link_during_walk the
edge P-Q is the T slot of P, which the engine of tile 1 takes after the E0 and
E1 slots of round 0, and the surroundings (weights 1 to 3, defects at 5 to 20
percent outside P, Q, R and their neighbours, whose other edges have weight 4)
put a varying number of work items ahead of the edges of P in both engines.

In queued_requests a cluster A in round 1 of tile 0 takes a cluster C over
the seven other tiles at step 2, so that one root in tile 0 is the root of
checks in every tile. At step 3 each of the seven tiles finds that root the
loser to a larger cluster Y and sends its LINK to tile 0 in the same union
round, while the engine of tile 0 links seven pairs of its own in round 0
(six in the second window). Three of the pairs have a third check one
pointer hop further, which moves the local links onto the cycles in which the
LINKs arrive. The cluster turns neutral through W0 of (1, 0, 0) at step 4.

``model/test_model.py`` checks for every case that the edges named above fill
in their steps and no other edge does.
"""


# Make targets of the hand-written recipes, by file name prefix
RECIPE_TARGETS = [
    ("check_floorplan_", "make tile-check-cases", "the floorplan and scan check"),
    ("check_partitions_", "make checks-partitions-cases", "the partition check"),
    ("check_ir_", "make checks-ir-cases", "the per-rail IR check"),
    ("check_upf_", "make checks-upf-cases", "the UPF check"),
    ("stage_check_", "make tile-stage-check-cases", "the tile stages' own checks"),
    ("top_stage_check_", "make top-stage-check-cases", "the top stages' own checks"),
    ("scan_flush_", "make scan-flush-cases", "the scan shift simulation"),
    ("four_state_", "make four-state-cases", "the four-state simulation"),
    ("flat_timing_", "make flat-timing-cases", "flat timing across the hierarchy"),
    ("handoff_", "make handoff-cases", "the hand-off check"),
    ("check_views_", "make top-views-check-cases", "the top's views against the routed top"),
    ("proof_request_buffer_", "make proof-request-buffer-cases", "the request buffer proof"),
    ("assertion_", "make assertion-cases", "the RTL assertions in the bench"),
    ("eco_", "make tile-eco-rehearsal", "the tile's ECO stage and its metal-only check"),
    ("top_eco_", "make top-eco-cases", "the top's metal-only change stage"),
]

RECIPE_HEAD = """\
5 Recipes for the checks
========================

Each recipe below edits a good input of one of the project's own checks so
that the check must fail, on the item that the recipe's ``fails:`` line names.
The recipes are written by hand, and their first comment line gives the edit.
Every recipe of a group is applied by the make target listed below. A
``stage_check_`` recipe edits the tile's constraints (``.sed``) or its placed
database (``.tcl``), and a ``top_stage_check_`` recipe does the same for the
top. The check that its ``check:`` line names must stop with the message in
its ``fails:`` line, after the unedited tile or top has passed all of its
stage checks. An ``eco_`` recipe is a change list of the tile's metal-only
change stage. ``eco_two_inverters.tcl`` is the rehearsal's good change, and
each of the others must be refused by the check on its ``check:`` line. A
``top_eco_`` recipe is a change list that the top's metal-only change stage
must refuse with the message of its ``fails:`` line.

"""


def recipe_rows(root, generated):
    # Every file that the generator does not write is a recipe, and must
    # carry its banner and belong to a group with a make target.
    rows = [("Recipe", "Target", "Edit")]
    for name in sorted(os.listdir(root)):
        if name in generated:
            continue
        group = [entry for entry in RECIPE_TARGETS if name.startswith(entry[0])]
        if not group:
            raise SystemExit("%s: file in the case folder of no known group" % name)
        with open(os.path.join(root, name)) as handle:
            lines = handle.read().splitlines()
        title = lines[1] if len(lines) > 1 else ""
        prefix = "# %s : " % name
        if not title.startswith(prefix):
            raise SystemExit("%s: no banner line '%s...'" % (name, prefix))
        rows.append((name, group[0][1], title[len(prefix):]))
    return rows


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width)
                               for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def write_readme(root, rows, recipes):
    lines = README_HEAD.splitlines()
    lines.extend(table(rows))
    lines.append("")
    lines.extend(README_TAIL.splitlines())
    lines.append("")
    lines.extend(RECIPE_HEAD.splitlines())
    lines.extend(table(recipes))
    write_lines(os.path.join(root, "README.rst"), lines)


def main():
    parser = argparse.ArgumentParser(description="Write the decoder test cases.")
    parser.add_argument("--output", default=CASE_ROOT,
                        help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    root = os.path.normpath(arguments.output)
    os.makedirs(root, exist_ok=True)

    rows = [("Case", "Rounds", "Windows", "Defects", "Steps", "Content")]
    generated = {"README.rst", "weights_uniform_2.hex"}
    for case in all_cases():
        generated.add(case.name)
        results = write_case(case, root)
        defects, steps = summary(results)
        rows.append((case.name, str(len(case.rounds())), str(len(results)),
                     str(defects), str(steps), case.title))
        print("%-28s rounds %3d  windows %2d  defects %4d  steps %3d"
              % (case.name, len(case.rounds()), len(results), defects, steps))

    write_lines(os.path.join(root, "weights_uniform_2.hex"),
                ["%08x" % word for word in model.weights_uniform(2)])
    write_readme(root, rows, recipe_rows(root, generated))
    return 0


if __name__ == "__main__":
    sys.exit(main())
