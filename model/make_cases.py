#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tessellator as model
from tessellator import Corner

CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

MAGIC = 0x7E55CA5E
POINT_LIMIT = 16384
TRIANGLE_LIMIT = 16384
PATCH_LIMIT = 1024
SEGMENT_LIMIT = 64
PAIR_LIMIT = 1024
IMMEDIATE = 0xFFFFFFFF

PIXEL = 1 << 12
SUBPIXEL = 1 << 8

# segments that a directed sequence of the run sends, after the others
DIRECTED = 0x80


def pixels(value):
    return int(round(value * PIXEL))


def offset_of(x_pixels, y_pixels):
    return (int(round(x_pixels * SUBPIXEL)), int(round(y_pixels * SUBPIXEL)))


def random_corners(rng, width=1920, height=1080, size=160):
    center_x = rng.uniform(-64, width + 64)
    center_y = rng.uniform(-64, height + 64)
    corners = []
    for _ in range(3):
        x = pixels(center_x + rng.uniform(-size, size))
        y = pixels(center_y + rng.uniform(-size, size))
        corners.append(Corner(x, y, rng.randrange(1 << 24)))
    return tuple(corners)


# another key in the triangle domain with the bank and set of (u, v)
def colliding_key(rng, u, v):
    target = model.domain_hash(u, v)
    while True:
        other_v = rng.randrange(model.ONE)
        low = rng.randrange(128)
        partial = model.domain_hash(low, other_v)
        high = (target ^ partial) & 0x1FF
        other_u = (high << 7) | low
        if (other_u, other_v) != (u, v) and other_u + other_v <= model.ONE:
            assert model.domain_hash(other_u, other_v) == target
            return other_u, other_v


def random_key(rng):
    while True:
        u = rng.randrange(model.ONE + 1)
        v = rng.randrange(model.ONE + 1)
        if u + v <= model.ONE:
            return u, v


class Case:
    def __init__(self, name):
        self.name = name
        self.points = []
        self.descriptors = []
        self.schedule = []
        self.segments = []
        self.pairs = []
        self.consistent = []
        self.triangles = None

    def segment(self, offset, phase=0):
        self.segments.append(dict(offset=offset, phase=phase, point_start=len(self.points),
                                  desc_start=len(self.descriptors)))

    def patch(self, corners, slot, words, trigger=None, delay=0, reserved=0, consistent=True):
        segment = self.segments[-1]
        first = len(self.points)
        if trigger is None:
            trigger_point = IMMEDIATE
        else:
            trigger_point = max(segment["point_start"], first + trigger)
        self.descriptors.append(model.pack_patch(corners, slot, reserved))
        self.consistent.append(consistent)
        self.schedule.append((trigger_point, delay))
        self.points.extend(words)
        return len(self.descriptors) - 1

    def grid(self, rng, factor, slot, corners=None, **options):
        if corners is None:
            corners = random_corners(rng)
        return self.patch(corners, slot, model.patch_points(factor, slot), **options)

    def finish(self):
        triangles = []
        for index, segment in enumerate(self.segments):
            end_point = len(self.points)
            end_desc = len(self.descriptors)
            if index + 1 < len(self.segments):
                end_point = self.segments[index + 1]["point_start"]
                end_desc = self.segments[index + 1]["desc_start"]
            segment["point_count"] = end_point - segment["point_start"]
            segment["desc_count"] = end_desc - segment["desc_start"]
            offset = segment["offset"]
            produced = model.expected_triangles(self.descriptors[segment["desc_start"]:end_desc],
                                                self.points[segment["point_start"]:end_point],
                                                lambda patch: offset)
            for triangle in produced:
                if self.consistent[segment["desc_start"] + triangle.patch]:
                    assert list(triangle.edges) == list(triangle.computed), "topology code inconsistent"
            segment["tri_start"] = len(triangles)
            segment["tri_count"] = len(produced)
            for triangle in produced:
                triangles.append(triangle._replace(patch=triangle.patch + segment["desc_start"]))
        self.triangles = triangles
        assert len(self.points) <= POINT_LIMIT
        assert len(triangles) <= TRIANGLE_LIMIT
        assert len(self.descriptors) <= PATCH_LIMIT
        assert len(self.segments) <= SEGMENT_LIMIT
        assert len(self.pairs) <= PAIR_LIMIT
        return triangles

    def write(self):
        def dump(suffix, words, digits):
            path = os.path.join(CASE_FOLDER, "%s_%s.hex" % (self.name, suffix))
            with open(path, "w") as handle:
                for word in words:
                    handle.write("%0*x\n" % (digits, word))

        segment_words = [(MAGIC << 224) | len(self.segments)]
        for segment in self.segments:
            word = segment["point_start"] << 224
            word |= segment["point_count"] << 192
            word |= segment["desc_start"] << 160
            word |= segment["desc_count"] << 128
            word |= segment["tri_start"] << 96
            word |= segment["tri_count"] << 64
            word |= segment["phase"] << 56
            word |= model.to_unsigned(segment["offset"][0], 24) << 32
            word |= model.to_unsigned(segment["offset"][1], 24)
            segment_words.append(word)
        dump("segments", segment_words, 64)
        dump("points", self.points, 16)
        dump("patches", self.descriptors, 64)
        dump("schedule", [(trigger << 32) | delay for trigger, delay in self.schedule], 16)
        dump("triangles", [triangle.word for triangle in self.triangles], 128)
        if self.pairs:
            pair_words = [(MAGIC << 32) | len(self.pairs)]
            for first, second, first_edge, second_edge, reversed_order in self.pairs:
                pair_words.append((first << 48) | (second << 32) | (first_edge << 24) | (second_edge << 16)
                                  | reversed_order)
            dump("pairs", pair_words, 16)


# workload: sustained factor-16 patches

def workload_case():
    rng = random.Random(16)
    case = Case("workload")
    case.segment(offset_of(10.5, 17.25))
    for slot in range(16):
        case.grid(rng, 16, slot)
    return case


# mixed factors with stray fields on the ignored bits

def mixed_case():
    rng = random.Random(1)
    case = Case("mixed")
    case.segment(offset_of(-3.75, 250.5))
    factors = [1, 5, 2, 16, 3, 64, 7, 1, 1, 12, 33, 4, 9, 2, 17, 8, 1, 6, 13, 11, 3, 2]
    for factor in factors:
        slot = rng.randrange(64)
        if rng.random() < 0.2:
            corners = random_corners(rng, width=60000, height=60000, size=3000)
            corners = tuple(corner._replace(x=corner.x - pixels(30000), y=corner.y - pixels(30000))
                            for corner in corners)
        else:
            corners = random_corners(rng, size=rng.choice([4, 40, 400]))

        def stray(position):
            return rng.randrange(64), rng.randrange(16)

        words = model.patch_points(factor, slot, stray)
        case.patch(corners, slot, words, reserved=rng.randrange(1024))
    return case


# neighbouring patches for the crack check

def crack_case():
    rng = random.Random(7)
    case = Case("crack")
    case.segment(offset_of(100.125, -20.375))

    def corner(x, y):
        return Corner(pixels(x) + rng.randrange(PIXEL), pixels(y) + rng.randrange(PIXEL), rng.randrange(1 << 24))

    mesh = [corner(10, 10), corner(90, 14), corner(40, 70), corner(130, 80), corner(70, 140),
            corner(150, 20), corner(5, 120), corner(200, 150), corner(260, 60), corner(210, 20)]
    groups = [
        (5, [(0, 1, 2), (2, 1, 3), (3, 4, 2), (1, 5, 3), (6, 0, 2), (2, 4, 6)]),
        (12, [(3, 7, 4), (8, 7, 3), (9, 8, 3), (5, 9, 3)]),
    ]
    slot = 0
    identities = []
    for factor, patches in groups:
        for corner_ids in patches:
            corners = tuple(mesh[index] for index in corner_ids)
            case.grid(rng, factor, slot, corners=corners)
            identities.append((factor, corner_ids))
            slot += 1
    triangles = case.finish()

    # geometric identity of every lattice point: its nonzero corner weights
    points_by_patch = []
    for factor, corner_ids in identities:
        entries = model.serpentine_entries(factor)
        points_by_patch.append((factor, corner_ids, entries))
    vertex_of_identity = {}
    edges = {}
    triangle_index = 0
    for patch, (factor, corner_ids, entries) in enumerate(points_by_patch):
        _, orders = model.encode_patch(entries, 0, True)
        for order in orders:
            if order is None:
                continue
            triangle = triangles[triangle_index]
            assert triangle.patch == patch
            ids = []
            for position, (i, j) in enumerate(order):
                weights = {corner_ids[0]: factor - i - j, corner_ids[1]: i, corner_ids[2]: j}
                identity = frozenset((key, weight) for key, weight in weights.items() if weight)
                ids.append(identity)
                seen = vertex_of_identity.setdefault(identity, triangle.vertices[position])
                assert seen == triangle.vertices[position], "crack between patches"
            for k in range(3):
                start, end = ids[k], ids[(k + 1) % 3]
                edges.setdefault(frozenset((start, end)), []).append((triangle_index, k, start, patch))
            triangle_index += 1
    for key, users in edges.items():
        patches = set(user[3] for user in users)
        if len(users) == 2 and len(patches) == 2:
            (first, first_edge, first_start, _), (second, second_edge, second_start, _) = users
            case.pairs.append((first, second, first_edge, second_edge, int(first_start != second_start)))
    assert len(case.pairs) == 6 * 5 + 3 * 12, len(case.pairs)
    return case


# reuse cache: generations, slot reuse, read during write

def hazard_keys(rng):
    keys = []
    for distance in range(1, 10):
        key = random_key(rng)
        keys.append(key)
        keys.extend(random_key(rng) for _ in range(distance - 1))
        keys.append(colliding_key(rng, *key))
    for distance in range(1, 10):
        key = random_key(rng)
        keys.append(key)
        keys.extend(random_key(rng) for _ in range(distance - 1))
        keys.append(key)
    for distance in range(3, 9):
        key = random_key(rng)
        other = colliding_key(rng, *key)
        keys.append(key)
        keys.extend(random_key(rng) for _ in range(distance - 1))
        keys.append(other)
        keys.append(key)
    return keys


# keys one bit apart, close enough to meet in the in-flight table, with the bit rising and falling
def near_keys(rng):
    keys = []
    for bit in range(32):
        for distance in range(1, 7):
            for level in (0, 1):
                u = rng.randrange(0x800, 0x3800)
                v = rng.randrange(0x800, 0x3800)
                if bit < 16:
                    u = (u & ~(1 << bit)) | (level << bit)
                    other = (u ^ (1 << bit), v)
                else:
                    v = (v & ~(1 << (bit - 16))) | (level << (bit - 16))
                    other = (u, v ^ (1 << (bit - 16)))
                keys.append((u, v))
                keys.extend(random_key(rng) for _ in range(distance - 1))
                keys.append(other)
    return keys


def reuse_case():
    rng = random.Random(4)
    case = Case("reuse")
    case.segment(offset_of(32.5, 64.25))
    for slot in (0, 1, 2, 3, 4, 5, 6):
        case.grid(rng, 1, slot)
    for slot in (8, 8, 8, 0):
        case.grid(rng, 1, slot)
    case.grid(rng, 16, 10)
    case.grid(rng, 16, 10)
    case.patch(random_corners(rng, size=1000), 11, model.custom_points(hazard_keys(rng), 11))
    case.patch(random_corners(rng, size=600), 9, model.custom_points(near_keys(rng), 9))
    case.grid(rng, 2, 11)
    case.grid(rng, 16, 12)
    case.segment(offset_of(-7.0, 1.5))
    case.grid(rng, 16, 13)
    for slot in (13, 14, 13):
        case.grid(rng, 1, slot)
    return case


# four-state run: a set read in the cycle that it is written while its valid bit is on from an older record, in
# both orders. A key is written over a colliding key's record and read again while its own write is in W1; then a
# fresh colliding key is written over that key's record, and the key is read while that write is in W1. The
# distances run around the six cycles from L1 to W1. The macro defines no read data in that cycle, and the four-state
# simulation keeps it unknown, so any use of it reaches the triangle ports as unknown bits.
def held_set_hazards(rng):
    keys = []
    for distance in range(4, 9):
        key = random_key(rng)
        target = model.domain_hash(*key)

        def fillers(count):
            chosen = []
            while len(chosen) < count:
                filler = random_key(rng)
                if filler != key and model.domain_hash(*filler) != target:
                    chosen.append(filler)
            return chosen

        keys.extend(fillers(2))
        keys.append(colliding_key(rng, *key))
        keys.extend(fillers(7))
        keys.append(key)
        keys.extend(fillers(distance - 1))
        keys.append(key)
        keys.extend(fillers(7))
        keys.append(colliding_key(rng, *key))
        keys.extend(fillers(distance - 1))
        keys.append(key)
        keys.extend(fillers(7))
    return keys


# read by the four-state bench (tools/four_state_bench.sv): one segment at the offset that the bench writes, its
# descriptors in distinct slots, sent ahead of the points
def four_state_case():
    rng = random.Random(34)
    case = Case("four_state")
    case.segment(offset_of(1.0, 2.0))
    case.grid(rng, 4, 0)
    case.patch(random_corners(rng, size=1000), 1, model.custom_points(held_set_hazards(rng), 1))
    case.grid(rng, 2, 2)
    return case


# descriptor and point ordering

def patch_order_case():
    rng = random.Random(3)
    case = Case("patch_order")
    case.segment(offset_of(0.75, -0.25))
    case.grid(rng, 4, 7)
    case.grid(rng, 3, 7, trigger=0, delay=0)
    case.grid(rng, 2, 40, trigger=0, delay=0)
    case.grid(rng, 2, 9, trigger=0, delay=6)
    burst = len(case.points)
    for factor, slot in ((1, 3), (2, 4), (1, 12), (1, 12), (2, 7), (1, 5), (1, 6), (2, 12), (1, 63), (1, 0),
                         (2, 1), (1, 2)):
        case.grid(rng, factor, slot, trigger=burst - len(case.points), delay=0)
    case.grid(rng, 16, 20)
    case.grid(rng, 2, 30)
    case.grid(rng, 2, 30)
    case.grid(rng, 1, 31, trigger=0, delay=0)
    return case


# offsets, rounding ties, saturation

def apb_case():
    rng = random.Random(5)
    case = Case("apb")
    case.segment((0, 0))
    case.grid(rng, 3, 0)
    case.segment((0x7FFFFF, 0x000001))
    case.grid(rng, 3, 1, corners=(Corner(pixels(32000), pixels(5), 1), Corner(pixels(32767), pixels(20), 2),
                                 Corner(pixels(30000), pixels(30), 3)))
    case.segment((-0x800000, -0x123456))
    case.grid(rng, 3, 2, corners=(Corner(-pixels(32000), pixels(-5), 0xFFFFFF), Corner(pixels(100), pixels(-20), 0),
                                 Corner(-pixels(200), pixels(9000), 0x800000)))

    # corners on odd multiples of half a subpixel give ties on both sides of zero
    case.segment((0x000080, -0x000080))
    ties = (Corner(8 * 1001, -8 * 37, 0x000001), Corner(8 * 1003, 8 * 2049, 0xFFFFFE),
            Corner(-8 * 999, 8 * 75, 0x7FFFFF))
    case.grid(rng, 1, 3, corners=ties)
    case.grid(rng, 8, 4, corners=ties)
    outside = [(0, 0), (model.ONE, 0), (model.ONE, model.ONE), (0xFFFF, 0xFFFF), (0x8001, 0), (0, 0x9000),
               (0xC000, 0x7FFF), (1, 0xFFFF)]
    case.patch(random_corners(rng, size=30000), 5, model.custom_points(outside, 5))
    case.segment(offset_of(-100.5, 3.0))
    case.grid(rng, 4, 6)

    # the first patch after power-up
    case.segment((0, 0), phase=DIRECTED)
    case.grid(rng, 3, 10)

    # each patch's FIRST point waits for its descriptor while the next offset is written
    for offset in ((0x000100, 0x000300), (0x004000, 0x000300), (0x00A000, 0x000700), (0x00A000, 0x001100),
                   (-0x000400, 0x001100), (-0x000400, -0x002000)):
        case.segment(offset, phase=DIRECTED)
        case.grid(rng, 2, 9)
    return case


# resets and the BIST run, each followed by traffic

def reset_core_case():
    rng = random.Random(11)
    case = Case("reset_core")
    first = offset_of(12.25, -4.5)
    second = offset_of(-33.0, 77.75)
    third = offset_of(5.5, 77.75)
    case.segment(first)
    case.grid(rng, 8, 0)
    case.grid(rng, 8, 1)
    case.grid(rng, 16, 2)
    case.segment(first)
    case.grid(rng, 6, 0)
    case.grid(rng, 16, 3)
    case.segment(second)
    case.grid(rng, 8, 4)
    case.grid(rng, 16, 5)
    case.segment(second)
    case.grid(rng, 16, 6)
    case.segment(third)
    case.grid(rng, 5, 0)
    case.grid(rng, 3, 1)
    case.segment(third)
    case.grid(rng, 4, 2)
    return case


def reset_apb_case():
    rng = random.Random(12)
    case = Case("reset_apb")
    first = offset_of(8.0, 9.5)
    second = offset_of(-2.25, 0)
    third = offset_of(0, 40.75)
    case.segment(first)
    case.grid(rng, 5, 0)
    case.segment(first)
    case.grid(rng, 16, 1)
    case.segment(second)
    case.grid(rng, 4, 2)
    case.segment(second)
    case.grid(rng, 16, 3)
    case.segment(third)
    case.grid(rng, 6, 4)
    case.segment(offset_of(-300.0, 600.5))
    case.grid(rng, 5, 5)

    # pairs around both resets: a patch at a written offset, then one at offset zero
    for step in range(8):
        case.segment((0x012345 + 0x2000 * step, 0x054321 - 0x3000 * step), phase=DIRECTED)
        case.grid(rng, 2, 6 + step)
        case.segment((0, 0), phase=DIRECTED)
        case.grid(rng, 2, 20 + step)
    return case


def reset_phase_case():
    rng = random.Random(13)
    case = Case("reset_phase")
    offset = offset_of(1.5, 2.5)
    for index in range(18):
        phase = index % 6
        timing = index // 6
        case.segment(offset, phase=phase | (timing << 3))
        slot = index % 4
        if phase == 0:
            case.grid(rng, 4, slot)
        elif phase == 1:
            case.grid(rng, 3, slot, trigger=0, delay=100)
        elif phase == 2:
            case.grid(rng, 3, slot, trigger=0, delay=4)
        elif phase == 3:
            case.grid(rng, 2, slot)
            case.grid(rng, 2, slot)
        else:
            case.grid(rng, 4, slot)
    case.segment(offset, phase=7)
    case.grid(rng, 5, 9)
    case.grid(rng, 2, 9)
    return case


def bist_case():
    rng = random.Random(14)
    case = Case("bist")
    case.segment(offset_of(0.5, 0.5))
    case.grid(rng, 4, 0)
    case.grid(rng, 2, 0)
    return case


# every triangle sets up three new edges from random window entries
def unshared_points(rng, count, slot):
    words = []
    for position in range(count):
        u, v = random_key(rng)
        fields = dict(u=u, v=v, slot=slot, first=int(position == 0), last=int(position == count - 1), emit=0,
                      ref0=0, ref1=0, shared=model.NO_EDGE, row_op=model.ROW_NONE, row_edge=model.NO_EDGE,
                      column=0, half=0, reserved=0)
        if position >= 2:
            ref0, ref1 = rng.sample(range(min(position, model.WINDOW_DEPTH)), 2)
            fields.update(emit=1, ref0=ref0, ref1=ref1)
        words.append(model.pack_point(model.PointFields(**fields)))
    return words


# row buffer writes and reads a few triangles apart, on entries one bit apart
def row_hammer_points(rng, slot):
    keys = [random_key(rng) for _ in range(2)]
    operations = []
    for bit in range(7):
        first = (rng.randrange(2), rng.randrange(64))
        if bit < 6:
            second = (first[0], first[1] ^ (1 << bit))
        else:
            second = (first[0] ^ 1, first[1])
        operations += [(model.ROW_WRITE, first), (model.ROW_WRITE, second), (model.ROW_READ, first),
                       (model.ROW_READ, second), (model.ROW_WRITE, first), (model.ROW_READ, first), None,
                       (model.ROW_WRITE, second), None, None, (model.ROW_READ, second), None]
    keys += [random_key(rng) for _ in operations]
    words = model.custom_points(keys, slot)
    for index, operation in enumerate(operations):
        if operation is None:
            continue
        fields = model.unpack_point(words[index + 2])
        kind, (half, column) = operation
        edge = rng.choice((1, 2))
        if kind == model.ROW_WRITE and rng.random() < 0.3:
            edge = 0
        if kind == model.ROW_READ and rng.random() < 0.3:
            edge = 0
            fields = fields._replace(shared=model.NO_EDGE)
        words[index + 2] = model.pack_point(fields._replace(row_op=kind, row_edge=edge, half=half, column=column))
    return words


# Two opening points, then EMIT points whose triangles have the given numbers of new edges: 3 computes all, 2
# takes e0 from the previous triangle, 1 also reads e1 or e2 from the row buffer entry that the first writes.
# With reach set, the first triangle takes a vertex of the previous patch instead of the opening edge.
def burst_points(rng, slot, new_edges, keys=None, reach=False):
    if keys is None:
        keys = [random_key(rng) for _ in range(len(new_edges) + 2)]
    words = []
    for position, (u, v) in enumerate(keys):
        fields = dict(u=u, v=v, slot=slot, first=int(position == 0), last=int(position == len(keys) - 1), emit=0,
                      ref0=0, ref1=0, shared=model.NO_EDGE, row_op=model.ROW_NONE, row_edge=model.NO_EDGE,
                      column=0, half=0, reserved=0)
        if position >= 2:
            count = new_edges[position - 2]
            fields.update(emit=1, ref1=1)
            if count < 3:
                assert position > 2
                fields.update(shared=rng.randrange(3))
            if count == 1:
                fields.update(row_op=model.ROW_READ, row_edge=rng.choice((1, 2)), column=5)
            if position == 2 and 1 in new_edges:
                fields.update(row_op=model.ROW_WRITE, row_edge=1, column=5)
            if position == 2 and reach:
                fields.update(ref1=2)
        words.append(model.pack_point(model.PointFields(**fields)))
    return words


def edges_case():
    rng = random.Random(15)
    case = Case("edges")
    case.segment(offset_of(-0.125, 7.875))
    case.patch(random_corners(rng, size=300), 0, unshared_points(rng, 60, 0), consistent=False)
    case.grid(rng, 4, 1)
    case.patch(random_corners(rng, size=300), 2, row_hammer_points(rng, 2), consistent=False)
    case.patch(random_corners(rng, size=300), 3, unshared_points(rng, 20, 3), consistent=False)
    case.grid(rng, 16, 4)
    case.patch(random_corners(rng, size=300), 5, row_hammer_points(rng, 5), consistent=False)

    # bursts after idle
    case.segment(offset_of(-0.125, 7.875), phase=DIRECTED)
    keys = [(0x1000, 0), (0, 0x1000)] + [(0x2000 + 0x100 * i, 0x300 * i) for i in range(4)]
    case.patch(random_corners(rng, size=300), 5, burst_points(rng, 5, [3] * 4, keys), consistent=False)
    keys = [(0x1000, 0), (0, 0x1000)] + [(0x2000 + 0x100 * i, 0x300 * i) for i in range(6)]
    case.patch(random_corners(rng, size=300), 6, burst_points(rng, 6, [3] * 4 + [2] * 2, keys), consistent=False)
    bursts = [[3] * count for count in (1, 2, 3, 5, 6, 8, 12)]
    bursts += [[3] * 4 + [2] * count for count in (1, 3, 4)]
    bursts += [[3] * 3 + [2] * 3, [3] * 5 + [2] * 2, [3] * 6 + [2] * 2, [3] + [2] * 8, [3, 2] * 4, [3] + [2, 3] * 4,
               [3] * 4 + [1] * 4, [3, 1] * 4, [3] * 3 + [2, 1] * 3]
    slot = 7
    for new_edges in bursts:
        case.patch(random_corners(rng, size=300), slot, burst_points(rng, slot, new_edges), consistent=False)
        slot += 1
    for new_edges in ([3] * 4, [3] * 4 + [2] * 2, [3] * 6, [3] * 8):
        case.patch(random_corners(rng, size=300), slot, burst_points(rng, slot, new_edges, reach=True),
                   consistent=False)
        slot += 1

    # the FIRST point waits for its descriptor, which comes as the burst is released
    for new_edges in ([3] * 4, [3] * 4 + [2] * 2):
        case.patch(random_corners(rng, size=300), slot, burst_points(rng, slot, new_edges), trigger=1, delay=40,
                   consistent=False)
        slot += 1
    return case


def main():
    os.makedirs(CASE_FOLDER, exist_ok=True)
    builders = [workload_case, mixed_case, crack_case, reset_core_case, reset_apb_case, reset_phase_case,
                bist_case, reuse_case, patch_order_case, apb_case, edges_case, four_state_case]
    for builder in builders:
        case = builder()
        if case.triangles is None:
            case.finish()
        case.write()
        print("%-12s segments %2d  patches %4d  points %5d  triangles %5d  pairs %3d"
              % (case.name, len(case.segments), len(case.descriptors), len(case.points), len(case.triangles),
                 len(case.pairs)))


if __name__ == "__main__":
    main()
