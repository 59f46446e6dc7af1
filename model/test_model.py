# ---------------------------------------------------------------------------
# test_model.py : self-checks of the reference model and its cases
# ---------------------------------------------------------------------------

import os
import sys
import unittest

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import gen_cases
import ufd_model as model

CASE_ROOT = os.path.normpath(gen_cases.CASE_ROOT)


def decode(case):
    return model.decode_stream(case.rounds(), case.weights)


def carried(result):
    return [check for check, bit in enumerate(result.carry) if bit]


def endpoints_match(result, weights):
    # The corrected edges, T edges included, must end on exactly the defects.
    toggled = [0] * model.WINDOW_CHECKS
    for position in model.corrected_edges(result.defects, weights):
        edge = model.EDGES[position]
        toggled[edge.owner] ^= 1
        if edge.other != model.BOUNDARY:
            toggled[edge.other] ^= 1
    return toggled == model.flatten_defects(result.defects)


# ---------------------------------------------------------------------------
# Numbering and words
# ---------------------------------------------------------------------------
class Numbering(unittest.TestCase):

    def test_edge_counts(self):
        self.assertEqual(len(model.EDGES), 4 * (169 + 84))
        per_tile = [0] * model.TILES
        for edge in model.EDGES:
            per_tile[edge.tile] += 1
        self.assertEqual(per_tile, [146, 120, 120, 120, 146, 120, 120, 120])

    def test_data_qubits(self):
        for r in range(model.ROUNDS):
            qubits = sorted(edge.qubit for edge in model.EDGES
                            if edge.round == r and edge.qubit is not None)
            self.assertEqual(qubits, list(range(169)))

    def test_plaquettes(self):
        # The data qubits of the edges at check (b, k) are those of its
        # plaquette in the rotated code: rows 2k and 2k+1 of data columns b
        # and b+1 in even columns, rows 2k-1 and 2k in odd ones, rows outside
        # 0 to 12 dropped. Data column 0 lies on W edges and data column 12 on
        # the east boundary.
        for r in range(model.ROUNDS):
            held = {}
            for edge in model.EDGES:
                if edge.round != r or edge.qubit is None:
                    continue
                for end in (edge.owner, edge.other):
                    if end != model.BOUNDARY:
                        held.setdefault(end, []).append(edge)
            for b in range(model.COLUMNS):
                for k in range(model.ROWS):
                    vertex = model.vertex_index(r, b, k)
                    rows = (2 * k - 1, 2 * k) if b % 2 else (2 * k, 2 * k + 1)
                    plaquette = sorted(13 * column + row for column in (b, b + 1)
                                       for row in rows if 0 <= row <= 12)
                    edges = held[vertex]
                    self.assertEqual(sorted(edge.qubit for edge in edges),
                                     plaquette, (r, b, k))
                    for edge in edges:
                        column = edge.qubit // 13
                        if column in (0, 12):
                            self.assertEqual(edge.other, model.BOUNDARY, (r, b, k))
                            self.assertIn(edge.slot,
                                          ("W0", "W1") if column == 0 else ("E0", "E1"))
                        else:
                            self.assertNotEqual(edge.other, model.BOUNDARY, (r, b, k))

    def test_sizes(self):
        self.assertEqual((model.ROUNDS, model.TILE_ROUNDS), (4, 2))
        self.assertEqual((model.TILE_EDGES, model.WEIGHT_WORDS), (146, 19))

    def test_hand_values(self):
        self.assertEqual(model.global_id(0, 2, 0), 14)
        self.assertEqual(model.global_id(2, 4, 3), 5 * 64 + 7 + 3)
        self.assertEqual(model.global_id(3, 4, 3), 5 * 64 + 21 + 7 + 3)
        self.assertEqual(model.global_id(1, 11, 6), 3 * 64 + 41)
        self.assertEqual(model.local_edge("T", 3, 11, 6), 73 + 52 + 14 + 6)
        self.assertEqual(model.local_edge("W1", 1, 0, 5), 73 + 51)
        self.assertEqual(model.data_qubit("E1", 10, 5), 13 * 11 + 11)
        self.assertEqual(model.data_qubit("E1", 11, 5), 13 * 12 + 9)
        self.assertEqual(model.data_qubit("E1", 11, 6), 13 * 12 + 11)
        self.assertEqual(model.data_qubit("E1", 1, 2), 29)
        self.assertEqual(model.data_qubit("W0", 0, 6), 12)
        self.assertEqual(model.local_edge("E1", 1, 5, 6), 73 + 21 + 12 + 5)
        self.assertEqual(model.local_edge("E1", 0, 4, 0), 21 + 6)
        self.assertEqual(model.EDGES[model.edge_number("E1", 0, 1, 2)].other,
                         model.vertex_index(0, 2, 1))
        self.assertEqual(model.EDGES[model.edge_number("E1", 0, 2, 2)].other,
                         model.vertex_index(0, 3, 3))
        self.assertNotIn((model.vertex_index(0, 1, 0), "E1"), model.OWN_EDGE)
        self.assertNotIn((model.vertex_index(0, 2, 6), "E1"), model.OWN_EDGE)

    def test_rank_order(self):
        ranks = model.RANKS[model.vertex_index(2, 0, 3)]
        slots = [(model.EDGES[p].slot,
                  model.vertex_position(model.EDGES[p].owner)) for p in ranks]
        self.assertEqual(slots, [("W0", (2, 0, 3)), ("W1", (2, 0, 3)),
                                 ("T", (1, 0, 3)), ("T", (2, 0, 3)),
                                 ("E0", (2, 0, 3)), ("E1", (2, 0, 3))])
        ranks = model.RANKS[model.vertex_index(3, 11, 6)]
        slots = [(model.EDGES[p].slot,
                  model.vertex_position(model.EDGES[p].owner)) for p in ranks]
        self.assertEqual(slots, [("E1", (3, 10, 5)), ("E0", (3, 10, 6)),
                                 ("T", (2, 11, 6)), ("T", (3, 11, 6)),
                                 ("E0", (3, 11, 6)), ("E1", (3, 11, 6))])
        self.assertEqual(model.EDGES[ranks[3]].other, model.BOUNDARY)
        self.assertEqual(model.EDGES[ranks[5]].other, model.BOUNDARY)

        # rank 2 of an even column is the E1 of the odd column west of it,
        # which comes down from the row above
        ranks = model.RANKS[model.vertex_index(1, 2, 3)]
        slots = [(model.EDGES[p].slot,
                  model.vertex_position(model.EDGES[p].owner)) for p in ranks]
        self.assertEqual(slots, [("E1", (1, 1, 4)), ("E0", (1, 1, 3)),
                                 ("T", (0, 2, 3)), ("T", (1, 2, 3)),
                                 ("E0", (1, 2, 3)), ("E1", (1, 2, 3))])
        ranks = model.RANKS[model.vertex_index(0, 2, 6)]
        slots = [(model.EDGES[p].slot,
                  model.vertex_position(model.EDGES[p].owner)) for p in ranks]
        self.assertEqual(slots, [("E0", (0, 1, 6)), ("T", (0, 2, 6)),
                                 ("E0", (0, 2, 6))])

    def test_words(self):
        self.assertEqual(model.correction_word(3, 3, 168), 0x40C003A8)
        self.assertEqual(model.trailer_word(257, 12, 40), 0x8040C028)
        self.assertEqual(model.trailer_word(0, 0, 5000) & 0xFFF, 4095)
        self.assertEqual(model.round_word(4095, 1 << 83),
                         (0xFFF << 84) | (1 << 83))

    def test_uniform_weights(self):
        words = model.weights_uniform(2)
        self.assertEqual(len(words), 152)
        self.assertEqual(words[0], 0x22222222)
        self.assertEqual(words[18], 0x00000022)
        self.assertEqual(words[19], 0x22222222)
        weights = model.weights_from_words(words)
        self.assertEqual(set(weights.values()), {2})
        self.assertEqual(model.weight_words(weights), words)


# ---------------------------------------------------------------------------
# Directed cases, worked by hand
# ---------------------------------------------------------------------------
class Directed(unittest.TestCase):

    def check(self, case, expected):
        results = decode(case)
        self.assertEqual(len(results), len(expected))
        for result, (corrections, carry, steps) in zip(results, expected):
            self.assertEqual(result.corrections, sorted(corrections))
            self.assertEqual(carried(result), carry)
            self.assertEqual(result.steps, steps)

    def test_ring_growth(self):
        # rings join at steps 3 and 5, the west boundary at step 7
        # the path goes W0 of (0, 0, 3), E1 to (0, 1, 4), E1 to (0, 2, 3)
        self.check(gen_cases.case_ring_growth(),
                   [([(0, 6), (0, 20), (0, 33)], [], 7)])

    def test_seam_clusters(self):
        # pair full at step 2, odd cluster takes (0, 1, 3) at step 5 and is
        # neutral at step 7; chain to W0
        self.check(gen_cases.case_seam_clusters(),
                   [([(0, 4), (0, 45)], [], 7),
                    ([(1, 6), (1, 19), (1, 32)], [], 7)])
        filled = filled_by_step(gen_cases.case_seam_clusters())
        self.assertEqual(filled, [{("E0", 0, 2, 3)}, set(), set(),
                                  {("E1", 0, 0, 2)}, set(), {("W0", 0, 0, 2)}])
        self.assertEqual(model.EDGES[model.edge_number("E0", 0, 1, 3)].other,
                         model.vertex_index(0, 2, 3))

    def test_double_join(self):
        # (1, 3, 4) joins level 1 over E1 of (1, 2, 3), and (1, 4, 3) peels
        # through it
        self.check(gen_cases.case_double_join(),
                   [([(1, 46), (1, 59)], [], 3)])
        filled = filled_by_step(gen_cases.case_double_join())
        self.assertEqual(filled, [set(), {("E0", 1, 2, 3), ("E1", 1, 2, 3)}])

    def test_boundary_and_union(self):
        self.check(gen_cases.case_boundary_and_union(),
                   [([(1, 6), (2, 19)], [], 3)])

    def test_seam_path(self):
        # the path peels into the 28 seam E0 edges of every second pair
        expected = [(r, 39 + 2 * k) for r in range(4) for k in range(7)]
        self.check(gen_cases.case_seam_path(), [(expected, [], 2)])

    def test_zero_weight(self):
        self.check(gen_cases.case_zero_weight(),
                   [([(1, 84), (2, 6)], [], 1)])

    def test_many_unions(self):
        # the forest grows from (1, 2, 2) through (1, 3, 3); T edges of
        # (0, 3, 3) and (2, 4, 3) peel unreported
        expected = [(1, q) for q in (44, 46, 60, 85, 86)]
        self.check(gen_cases.case_many_unions(), [(expected, [], 2)])
        size = load_clusters(gen_cases.case_many_unions())
        self.assertEqual(size((1, 4, 3)), 7)
        for position in gen_cases.MANY_UNION_SINGLES:
            self.assertEqual(size(position), 1)

    def test_largest_cluster(self):
        # lone defect goes up in time to the boundary; its carry is four
        # edges from the west and from the top, and goes west by rank
        results = decode(gen_cases.case_largest_cluster())
        self.assertEqual(results[0].corrections, [])
        self.assertEqual(carried(results[0]), [7 * 3 + 3])
        self.assertEqual(results[0].steps, 1)
        self.assertEqual(results[1].corrections,
                         [(0, 4), (0, 18), (0, 31), (0, 44)])
        self.assertEqual(carried(results[1]), [])
        self.assertEqual(results[1].steps, 1)
        self.assertEqual(results[2].steps, 1)

    def test_carry(self):
        # in the next window C joins through (0, 5, 4) by rank
        self.check(gen_cases.case_carry(),
                   [([], [7 * 4 + 3, 7 * 6 + 3], 3),
                    ([(0, 72), (0, 85)], [], 3)])

    def test_boundary_without_link(self):
        # P neutral at step 3, Q fills P-Q alone at step 7
        self.check(gen_cases.case_boundary_without_link(),
                   [([(0, 19)], [], 7)])

    def test_reenable(self):
        # A leaves a carry that DECODE_EN drops; B's carry alone makes
        # (0, 4, 3) a defect of C
        self.check(gen_cases.case_reenable_window(), [([(1, 71)], [7 * 8 + 2], 2)])
        case = gen_cases.case_reenable_carry()
        self.check(case, [([], [7 * 4 + 3], 2), ([(0, 71)], [], 2)])
        rounds = [checks for _, checks in case.rounds()]
        self.assertEqual(rounds[4] ^ rounds[3], 1 << (7 * 5 + 3))
        self.assertEqual(decode(case)[1].defects[0],
                         model.int_to_bits((1 << (7 * 4 + 3)) | (1 << (7 * 5 + 3))))

    def test_lone_data_error(self):
        # checks 9 and 15 from round 1 on: one defect pair in round 1, joined
        # by E1 of (1, 1, 2) at step 2
        case = gen_cases.case_lone_data_error()
        self.assertEqual([checks for _, checks in case.rounds()],
                         [0] + [(1 << 9) | (1 << 15)] * 3)
        self.check(case, [([(1, 29)], [], 2)])
        self.assertEqual(decode(case)[0].words,
                         [model.correction_word(0, 1, 29),
                          model.trailer_word(0, 1, 2)])


# ---------------------------------------------------------------------------
# Slot cases
# ---------------------------------------------------------------------------
def corrected_slots(case):
    slots = set()
    for result in decode(case):
        for position in model.corrected_edges(result.defects, case.weights):
            edge = model.EDGES[position]
            slots.add((edge.slot,) + model.vertex_position(edge.owner))
    return slots


def link_roots(case, window=0):
    # Roots by the link rule: the clusters that meet in one step take the
    # root of the largest (size, id) key, with the sizes of the step before.
    result = decode(case)[window]
    weight = model.weights_by_edge(case.weights)
    owner = list(range(model.WINDOW_CHECKS))
    growing = None
    clusters = model.Clusters(model.flatten_defects(result.defects))
    counter = [0] * len(model.EDGES)
    pending = list(range(len(model.EDGES)))
    while growing is None or any(growing):
        full = []
        left = []
        for position in pending:
            edge = model.EDGES[position]
            if growing is not None:
                step = growing[edge.owner]
                if edge.other != model.BOUNDARY:
                    step += growing[edge.other]
                counter[position] = min(weight[position], counter[position] + step)
            if counter[position] >= weight[position]:
                full.append(position)
            else:
                left.append(position)
        pending = left

        size = {}
        for vertex in range(model.WINDOW_CHECKS):
            size[owner[vertex]] = size.get(owner[vertex], 0) + 1
        for position in full:
            clusters.join(model.EDGES[position])
        winner = {}
        for vertex in range(model.WINDOW_CHECKS):
            key = (size[owner[vertex]], model.GLOBAL_ID[owner[vertex]])
            group = clusters.find(vertex)
            if group not in winner or key > winner[group][0]:
                winner[group] = (key, owner[vertex])
        owner = [winner[clusters.find(vertex)][1] for vertex in range(model.WINDOW_CHECKS)]
        growing = [clusters.grows(v) for v in range(model.WINDOW_CHECKS)]

    def root(position):
        return model.vertex_position(owner[model.vertex_index(*position)])

    def members(position):
        top = model.vertex_index(*position)
        return [model.vertex_position(vertex) for vertex in range(model.WINDOW_CHECKS)
                if owner[vertex] == top]

    return root, members


class Slots(unittest.TestCase):

    def test_boundary_slots(self):
        # every spatial boundary slot and every upper T slot of columns 1 to
        # 10 is corrected in one of the two cases
        corrected = (corrected_slots(gen_cases.case_boundary_slots(False))
                     | corrected_slots(gen_cases.case_boundary_slots(True)))
        for edge in model.EDGES:
            if edge.other != model.BOUNDARY:
                continue
            r, b, k = model.vertex_position(edge.owner)
            if edge.slot == "T" and b in (0, model.COLUMNS - 1):
                continue
            self.assertIn((edge.slot, r, b, k), corrected)

    def test_spine_children(self):
        corrected = corrected_slots(gen_cases.case_spine_children())
        for b in range(model.COLUMNS):
            for k in range(model.ROWS):
                self.assertIn(("T", 1, b, k), corrected)

    def test_cycle_roots(self):
        # A = (b-1, k) is the lowest vertex of its square, B = (b, k) holds
        # two vertices at load, and the path runs A, C, D with C the far end
        # of E1 of A
        case = gen_cases.case_cycle_roots()
        size = load_clusters(case)
        corrected = corrected_slots(case)
        for r in range(model.ROUNDS):
            for c in range(4):
                b = 3 * c + 1
                for k in (1, 3, 5):
                    a = (r, b - 1, k)
                    c_row = model.diagonal_row(b - 1, k)
                    square = [a, (r, b, k), (r, b, c_row), (r, b + 1, k)]
                    lowest = min(square, key=lambda position: model.global_id(*position))
                    self.assertEqual(lowest, a)
                    self.assertEqual(size((r, b, k)), 2)
                    self.assertEqual([size(a), size((r, b, c_row)), size((r, b + 1, k))],
                                     [1, 1, 1])
                    self.assertIn(("E1", r, b - 1, k), corrected)
                    self.assertIn(("E1", r, b, c_row), corrected)
                    self.assertNotIn(("E0", r, b - 1, k), corrected)
                    self.assertNotIn(("E0", r, b, k), corrected)

    def test_lowest_from_adds(self):
        # The root by the link rule is not the lowest vertex, and a search
        # from the root corrects other edges.
        case = gen_cases.case_lowest_from_adds()
        root, members = link_roots(case)
        squares = [((0, 10, 3), (0, 8, 3), [("E1", 0, 8, 3), ("E1", 0, 9, 4)]),
                   ((1, 10, 2), (1, 8, 2), [("E1", 1, 8, 2), ("E1", 1, 9, 3)]),
                   ((0, 1, 1), (0, 0, 1), [("E1", 0, 0, 1), ("E1", 0, 1, 2)])]
        corrected = corrected_slots(case)
        self.assertEqual(len(corrected), 6)
        for top, lowest, path in squares:
            self.assertEqual(root(lowest), top)
            self.assertEqual(len(members(top)), 4)
            self.assertEqual(min(members(top), key=lambda position: model.global_id(*position)),
                             lowest)
            for slot in path:
                self.assertIn(slot, corrected)
        self.assertEqual(model.tile_of(0, 10), 3)
        self.assertEqual(model.tile_of(0, 8), 2)
        self.assertEqual(model.global_id(0, 1, 1), 8)
        self.assertEqual(model.global_id(0, 0, 1), 1)

        # from the root, each square corrects two other edges
        saved = model.GLOBAL_ID
        try:
            model.GLOBAL_ID = list(saved)
            for top, _, _ in squares:
                model.GLOBAL_ID[model.vertex_index(*top)] = -1
            from_roots = corrected_slots(case)
        finally:
            model.GLOBAL_ID = saved
        self.assertEqual(len(from_roots), 6)
        self.assertFalse(corrected & from_roots)

    def test_tile3_roots(self):
        # every local vertex of tile 3 is the root of one square by the link
        # rule, and a search from it would correct other edges
        roots = []
        for case in gen_cases.cases_tile3_roots():
            root, members = link_roots(case)
            edges = model.corrected_edges(decode(case)[0].defects, case.weights)
            self.assertEqual(len(edges), 2 * len(case.squares))
            for square, _, _, pair in case.squares:
                top = model.vertex_position(square[0])
                cluster = sorted(model.vertex_index(*position) for position in members(top))
                self.assertEqual(cluster, sorted(square))
                for vertex in square:
                    self.assertEqual(root(model.vertex_position(vertex)), top)
                self.assertNotEqual(min(square, key=lambda v: model.GLOBAL_ID[v]), square[0])
                good = gen_cases.square_corrections(case.weights, pair)
                self.assertEqual(len(good), 2)
                self.assertTrue(set(good) <= set(edges))
                self.assertNotEqual(good, gen_cases.square_corrections(case.weights, pair, square[0]))
                roots.append(model.GLOBAL_ID[square[0]])
        self.assertEqual(sorted(roots), list(range(192, 192 + 42)))


# ---------------------------------------------------------------------------
# Protocol model cases
# ---------------------------------------------------------------------------
def load_clusters(case, window=0):
    # Clusters joined at load, as sizes keyed by one of their checks.
    result = decode(case)[window]
    weight = model.weights_by_edge(case.weights)
    clusters = model.Clusters(model.flatten_defects(result.defects))
    for position, edge in enumerate(model.EDGES):
        if weight[position] == 0:
            clusters.join(edge)
    sizes = {}
    for vertex in range(model.WINDOW_CHECKS):
        root = clusters.find(vertex)
        sizes[root] = sizes.get(root, 0) + 1
    return lambda position: sizes[clusters.find(model.vertex_index(*position))]


def filled_by_step(case, window=0):
    # Edges that become full in each step from step 2 on, as (slot, r, b, k)
    # of their owner, by the growth rule of the model.
    result = decode(case)[window]
    weight = model.weights_by_edge(case.weights)
    clusters = model.Clusters(model.flatten_defects(result.defects))
    counter = [0] * len(model.EDGES)
    pending = []
    for position, edge in enumerate(model.EDGES):
        if weight[position] == 0:
            clusters.join(edge)
        else:
            pending.append(position)
    steps = []
    growing = [clusters.grows(v) for v in range(model.WINDOW_CHECKS)]
    while any(growing):
        full = []
        left = []
        for position in pending:
            edge = model.EDGES[position]
            step = growing[edge.owner]
            if edge.other != model.BOUNDARY:
                step += growing[edge.other]
            counter[position] = min(weight[position], counter[position] + step)
            if counter[position] >= weight[position]:
                full.append(position)
            else:
                left.append(position)
        pending = left
        for position in full:
            clusters.join(model.EDGES[position])
        steps.append(set((model.EDGES[position].slot,)
                         + model.vertex_position(model.EDGES[position].owner)
                         for position in full))
        growing = [clusters.grows(v) for v in range(model.WINDOW_CHECKS)]
    return steps


class Protocol(unittest.TestCase):

    def check_fills(self, case, expected, window=0):
        # The edges named by the case fill alone in their steps.
        filled = filled_by_step(case, window)
        for step, edges in expected.items():
            self.assertEqual(filled[step - 2], set(edges), "step %d" % step)

    def check(self, case, expected):
        results = decode(case)
        self.assertEqual(len(results), len(expected))
        for result, (corrections, carry, steps) in zip(results, expected):
            self.assertEqual(result.corrections, sorted(corrections))
            self.assertEqual(carried(result), carry)
            self.assertEqual(result.steps, steps)

    def test_collision_steps(self):
        self.check_fills(gen_cases.case_dr3_chain(),
                         {2: [("E1", 1, 2, 3), ("E0", 1, 3, 3), ("T", 2, 3, 3)],
                          3: [("T", 3, 3, 3)]})
        self.check_fills(gen_cases.case_loser_named_twice(),
                         {2: [("E0", 0, 2, 3), ("E0", 0, 3, 3)],
                          3: [("E0", 0, 1, 3)], 4: [("E0", 0, 0, 3)],
                          5: [("W0", 0, 0, 3)]})
        self.check_fills(gen_cases.case_link_chain(),
                         {2: [("E0", 0, 0, 2)], 3: [("W0", 0, 0, 2)]})
        self.check_fills(gen_cases.case_lone_boundary(), {2: [("W0", 0, 0, 3)]})
        self.check_fills(gen_cases.case_cluster_beside_boundary(),
                         {2: [], 3: [("W0", 0, 0, 3)]})
        self.check_fills(gen_cases.case_pointer_chain(),
                         {2: [("E0", 1, 2, 3), ("T", 1, 3, 3)]})
        self.check_fills(gen_cases.case_seven_finds(),
                         {2: [("E0", 0, 2, 0), ("E0", 1, 2, 6)],
                          3: [("T", 0, b, k) for b in (2, 3)
                              for k in range(model.ROWS)]})
        case = gen_cases.case_queued_requests()
        for window, rows in enumerate(gen_cases.HUB_WINDOWS):
            self.check_fills(case,
                             {2: [("E0", 1, 2, 3)],
                              3: [tuple(edge) for edge in gen_cases.HUB_LINKS]
                                 + [("E0", 0, 0, k) for k in rows],
                              4: [("W0", 1, 0, 0)]}, window)

    def test_walk_race_edges(self):
        # both edges at P fill at step 2 in every window
        case = gen_cases.case_walk_race()
        for window in range(gen_cases.WALK_RACE_WINDOWS):
            filled = filled_by_step(case, window)[0]
            self.assertTrue({("T", 0, 3, 3), ("E0", 0, 2, 3)} <= filled)

    def test_boundary_routes(self):
        self.check(gen_cases.case_dr3_chain(), [([(1, 46), (1, 60)], [24], 3)])
        self.check(gen_cases.case_loser_named_twice(),
                   [([(0, 6), (0, 19), (0, 32), (0, 58)], [], 5)])
        self.check(gen_cases.case_link_chain(), [([(0, 4), (0, 17)], [], 3)])

    def test_lone_boundary(self):
        # W0 of (0, 0, 3) at step 2, then a window without defects
        self.check(gen_cases.case_lone_boundary(),
                   [([(0, 6)], [], 2), ([], [], 1)])

    def test_cluster_beside_boundary(self):
        self.check(gen_cases.case_cluster_beside_boundary(),
                   [([(0, 6)], [], 3)])

    def test_pointer_chain(self):
        # the T edge across the spine peels uncorrected on the port
        self.check(gen_cases.case_pointer_chain(), [([(1, 45)], [], 2)])

    def test_dr3_sizes(self):
        size = load_clusters(gen_cases.case_dr3_chain())
        self.assertEqual([size((1, 2, 3)), size((1, 4, 4)), size((3, 3, 3))],
                         [3, 4, 2])
        self.assertEqual(size((1, 2, 3)), size((2, 3, 3)))

    def test_loser_sizes(self):
        size = load_clusters(gen_cases.case_loser_named_twice())
        self.assertEqual([size((0, 3, 3)), size((0, 4, 3)), size((0, 2, 3))],
                         [1, 2, 2])

    def test_seven_finds_sizes(self):
        # X takes its tile-1 part by size, Y its tile-0 part
        size = load_clusters(gen_cases.case_seven_finds())
        self.assertEqual([size((0, 0, 0)), size((0, 3, 0)), size((1, 1, 0)),
                          size((1, 3, 0))], [21, 14, 14, 21])
        self.assertEqual(decode(gen_cases.case_seven_finds())[0].steps, 3)

    def test_queued_requests_sizes(self):
        # A beats C at step 2, and Y beats A and C together at step 3
        case = gen_cases.case_queued_requests()
        for window in range(len(gen_cases.HUB_WINDOWS)):
            size = load_clusters(case, window)
            a, c, y = size((1, 0, 0)), size((1, 3, 3)), size((1, 4, 4))
            self.assertGreater(a, c)
            self.assertGreater(y, a + c)
            self.assertEqual(size((2, 10, 3)), c)
            for slot, r, b, k in gen_cases.HUB_LINKS:
                edge = model.EDGES[model.edge_number(slot, r, b, k)]
                self.assertEqual(size(model.vertex_position(edge.owner)), c)
                self.assertEqual(size(model.vertex_position(edge.other)), y)
            self.assertEqual(sorted(model.EDGES[model.edge_number(*link)].tile
                                    for link in gen_cases.HUB_LINKS),
                             list(range(1, model.TILES)))

    def test_walk_race_core(self):
        # every window keeps P, Q and R as in loser_named_twice
        case = gen_cases.case_walk_race()
        for window in range(gen_cases.WALK_RACE_WINDOWS):
            size = load_clusters(case, window)
            self.assertEqual([size((0, 3, 3)), size((1, 4, 3)), size((0, 2, 3))],
                             [1, 2, 2])


# ---------------------------------------------------------------------------
# Stream cases
# ---------------------------------------------------------------------------
class Streams(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cases = gen_cases.all_cases()

    def test_endpoints(self):
        for case in self.cases:
            for result in decode(case):
                self.assertTrue(endpoints_match(result, case.weights),
                                "%s window %d" % (case.name, result.number))

    def test_peak_growth(self):
        case = [case for case in self.cases if case.name == "peak_1p0"][0]
        results = model.decode_stream(case.rounds(), case.weights,
                                      keep_trace=True)
        self.assertGreaterEqual(len(results), 4)
        for result in results:
            self.assertTrue(gen_cases.all_tiles_growing(result.trace))

    def test_sustained_size(self):
        case = [case for case in self.cases if case.name == "sustained_0p5"][0]
        self.assertGreaterEqual(len(decode(case)), 12)

    def test_case_files(self):
        # The committed files must decode to their own expect.hex.
        names = [case.name for case in self.cases]
        for name in names:
            folder = os.path.join(CASE_ROOT, name)
            self.assertTrue(os.path.isdir(folder), folder)
            rounds, weights = model.read_case(folder)
            results = model.decode_stream(rounds, weights)
            words = [word for result in results for word in result.words]
            self.assertEqual(model.read_hex(os.path.join(folder, "expect.hex")),
                             words, name)
            self.assertEqual(model.read_hex(os.path.join(folder, "count.hex")),
                             [len(rounds), len(words), len(results)], name)


if __name__ == "__main__":
    unittest.main()
