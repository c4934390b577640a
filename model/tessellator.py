from collections import deque
from collections import namedtuple

ONE = 0x8000
WINDOW_DEPTH = 8
NO_EDGE = 3

ROW_NONE = 0
ROW_WRITE = 1
ROW_READ = 2

XY_MIN = -(1 << 23)
XY_MAX = (1 << 23) - 1
Z_MAX = (1 << 24) - 1

Corner = namedtuple("Corner", "x y z")
Vertex = namedtuple("Vertex", "x y z")
Edge = namedtuple("Edge", "a b c")


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = to_unsigned(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def rne(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, low, high):
    return max(low, min(high, value))


# patch descriptor

def pack_patch(corners, slot, reserved=0):
    word = 0
    for index, corner in enumerate(corners):
        base = 80 * index
        word |= to_unsigned(corner.x, 28) << base
        word |= to_unsigned(corner.y, 28) << (base + 28)
        word |= to_unsigned(corner.z, 24) << (base + 56)
    word |= (slot & 0x3F) << 240
    word |= (reserved & 0x3FF) << 246
    return word


def unpack_patch(word):
    corners = []
    for index in range(3):
        base = 80 * index
        x = to_signed(field(word, base, 28), 28)
        y = to_signed(field(word, base + 28, 28), 28)
        z = field(word, base + 56, 24)
        corners.append(Corner(x, y, z))
    return tuple(corners), field(word, 240, 6)


# domain point

PointFields = namedtuple(
    "PointFields",
    "u v slot first last emit ref0 ref1 shared row_op row_edge column half reserved",
)


def pack_point(fields):
    word = fields.u & 0xFFFF
    word |= (fields.v & 0xFFFF) << 16
    word |= (fields.slot & 0x3F) << 32
    word |= (fields.first & 1) << 38
    word |= (fields.last & 1) << 39
    word |= (fields.emit & 1) << 40
    word |= (fields.ref0 & 7) << 41
    word |= (fields.ref1 & 7) << 44
    word |= (fields.shared & 3) << 47
    word |= (fields.row_op & 3) << 49
    word |= (fields.row_edge & 3) << 51
    word |= (fields.column & 0x3F) << 53
    word |= (fields.half & 1) << 59
    word |= (fields.reserved & 0xF) << 60
    return word


def unpack_point(word):
    return PointFields(
        u=field(word, 0, 16),
        v=field(word, 16, 16),
        slot=field(word, 32, 6),
        first=field(word, 38, 1),
        last=field(word, 39, 1),
        emit=field(word, 40, 1),
        ref0=field(word, 41, 3),
        ref1=field(word, 44, 3),
        shared=field(word, 47, 2),
        row_op=field(word, 49, 2),
        row_edge=field(word, 51, 2),
        column=field(word, 53, 6),
        half=field(word, 59, 1),
        reserved=field(word, 60, 4),
    )


def domain_hash(u, v):
    value = (u >> 7) & 0x1FF
    value ^= (((v >> 7) & 0xF) << 5) | ((v >> 11) & 0x1F)
    value ^= u & 0x7F
    value ^= (v & 0x7F) << 2
    return value & 0x1FF


def hash_bank(u, v):
    return domain_hash(u, v) & 7


def hash_set(u, v):
    return domain_hash(u, v) >> 3


# evaluation and snapping

def weights(u, v):
    return (ONE - u - v, u, v)


def corner_coordinates(corners, name):
    return [getattr(corner, name) for corner in corners]


def canonical_key(corners, index):
    corner = corners[index]
    return (corner.y, corner.x, corner.z, index)


def evaluate_general(corners, u, v):
    result = []
    for name in ("x", "y", "z"):
        values = corner_coordinates(corners, name)
        result.append(sum(weight * value for weight, value in zip(weights(u, v), values)))
    return tuple(result)


def evaluate_edge(corners, u, v, ends):
    # the endpoint that sorts first is the base, the other carries the parameter
    first, second = sorted(ends, key=lambda index: canonical_key(corners, index))
    parameter = weights(u, v)[second]
    result = []
    for name in ("x", "y", "z"):
        base = getattr(corners[first], name)
        other = getattr(corners[second], name)
        result.append(ONE * base + parameter * (other - base))
    return tuple(result)


def evaluate(corners, u, v):
    general = evaluate_general(corners, u, v)
    nonzero = [index for index, weight in enumerate(weights(u, v)) if weight != 0]
    if len(nonzero) == 2:
        on_edge = evaluate_edge(corners, u, v, nonzero)
        assert on_edge == general
    return general


def snap(sums, offset):
    sum_x, sum_y, sum_z = sums
    offset_x, offset_y = offset
    x = saturate(rne(sum_x + (offset_x << 19), 19), XY_MIN, XY_MAX)
    y = saturate(rne(sum_y + (offset_y << 19), 19), XY_MIN, XY_MAX)
    z = saturate(rne(sum_z, 15), 0, Z_MAX)
    return Vertex(x, y, z)


def vertex_of(corners, offset, u, v):
    return snap(evaluate(corners, u, v), offset)


# edges and triangles

def edge_of(start, end):
    return Edge(start.y - end.y, end.x - start.x, start.x * end.y - end.x * start.y)


def negate(edge):
    return Edge(-edge.a, -edge.b, -edge.c)


def pack_triangle(edges, vertices, slot, first, last):
    word = 0
    for index, edge in enumerate(edges):
        base = 98 * index
        word |= to_unsigned(edge.a, 25) << base
        word |= to_unsigned(edge.b, 25) << (base + 25)
        word |= to_unsigned(edge.c, 48) << (base + 50)
    for index, vertex in enumerate(vertices):
        word |= to_unsigned(vertex.z, 24) << (294 + 24 * index)
    xs = [vertex.x for vertex in vertices]
    ys = [vertex.y for vertex in vertices]
    word |= to_unsigned(min(xs), 24) << 366
    word |= to_unsigned(max(xs), 24) << 390
    word |= to_unsigned(min(ys), 24) << 414
    word |= to_unsigned(max(ys), 24) << 438
    word |= (slot & 0x3F) << 462
    word |= (first & 1) << 468
    word |= (last & 1) << 469
    return word


def unpack_triangle_edge(word, index):
    base = 98 * index
    return Edge(
        to_signed(field(word, base, 25), 25),
        to_signed(field(word, base + 25, 25), 25),
        to_signed(field(word, base + 50, 48), 48),
    )


def unpack_triangle_depth(word, index):
    return field(word, 294 + 24 * index, 24)


# point generator

def grid_coordinate(step, factor):
    # no ties occur for factors up to 64, so this rounding is symmetric and
    # the coordinates of an edge point seen from either end add up to 0x8000
    return (2 * ONE * step + factor) // (2 * factor)


StreamEntry = namedtuple("StreamEntry", "identity u v triangle row")
RowOperation = namedtuple("RowOperation", "operation ends half column")


def serpentine_entries(factor):
    def entry(i, j, triangle=None, row=None):
        return StreamEntry((i, j), grid_coordinate(i, factor), grid_coordinate(j, factor), triangle, row)

    def up(i, band):
        return ((i, band), (i + 1, band), (i, band + 1))

    def down(i, band):
        return ((i + 1, band), (i + 1, band + 1), (i, band + 1))

    def top_edge(i, band):
        if band + 1 >= factor:
            return None
        return RowOperation(ROW_WRITE, ((i, band + 1), (i + 1, band + 1)), band % 2, i)

    def bottom_edge(i, band):
        if band == 0:
            return None
        return RowOperation(ROW_READ, ((i, band), (i + 1, band)), (band - 1) % 2, i)

    entries = []

    # band 0 as a plain strip
    entries.append(entry(0, 0))
    entries.append(entry(0, 1))
    for i in range(factor):
        entries.append(entry(i + 1, 0, up(i, 0), bottom_edge(i, 0)))
        if i + 1 < factor:
            entries.append(entry(i + 1, 1, down(i, 0), top_edge(i, 0)))

    # later bands start from the previous band's top row
    for band in range(1, factor):
        count = factor - band
        if band % 2:
            entries.append(entry(count - 1, band + 1, up(count - 1, band), bottom_edge(count - 1, band)))
            for i in range(count - 2, -1, -1):
                entries.append(entry(i, band + 1, down(i, band), top_edge(i, band)))
                entries.append(entry(i, band, up(i, band), bottom_edge(i, band)))
        else:
            entries.append(entry(0, band + 1, up(0, band), bottom_edge(0, band)))
            for i in range(1, count):
                entries.append(entry(i, band + 1, down(i - 1, band), top_edge(i - 1, band)))
                entries.append(entry(i + 1, band, up(i, band), bottom_edge(i, band)))
    return entries


def strip_entries(keys):
    entries = []
    for position, (u, v) in enumerate(keys):
        triangle = None
        if position >= 2:
            triangle = (position - 2, position - 1, position)
        entries.append(StreamEntry(position, u, v, triangle, None))
    return entries


def lattice_area(vertices):
    (ax, ay), (bx, by), (cx, cy) = vertices
    return (bx - ax) * (cy - ay) - (cx - ax) * (by - ay)


def triangle_edges(ordered):
    return [(ordered[0], ordered[1]), (ordered[1], ordered[2]), (ordered[2], ordered[0])]


# stray_slot(position), where given, fills the ignored SLOT and reserved fields of later points
def encode_patch(entries, slot, lattice, stray_slot=None):
    words = []
    orders = []
    history = []
    previous = None
    for position, item in enumerate(entries):
        code = dict(u=item.u, v=item.v, slot=slot, first=int(position == 0),
                    last=int(position == len(entries) - 1), emit=0, ref0=0, ref1=0,
                    shared=NO_EDGE, row_op=ROW_NONE, row_edge=NO_EDGE, column=0, half=0, reserved=0)
        if position and stray_slot is not None:
            code["slot"], code["reserved"] = stray_slot(position)
        order = None
        if item.triangle is not None:
            assert item.identity in item.triangle
            old = [identity for identity in item.triangle if identity != item.identity]
            assert len(old) == 2
            shared = NO_EDGE
            if previous is not None:
                for index, (start, end) in enumerate(triangle_edges(previous)):
                    if {start, end} == set(old):
                        old = [end, start]
                        shared = index
            if shared == NO_EDGE and lattice and lattice_area((old[0], old[1], item.identity)) < 0:
                old = [old[1], old[0]]
            order = (old[0], old[1], item.identity)
            if lattice:
                assert lattice_area(order) > 0, "winding"
            if previous is not None:
                common = set(previous) & set(order)
                assert len(common) < 2 or shared != NO_EDGE, "shared edge is not the old pair"
            ages = []
            for identity in old:
                recent = history[-WINDOW_DEPTH:]
                matches = [age for age, seen in enumerate(reversed(recent)) if seen == identity]
                assert matches, "window reference out of reach"
                ages.append(matches[0])
            code.update(emit=1, ref0=ages[0], ref1=ages[1], shared=shared)
            if item.row is not None:
                ends = set(item.row.ends)
                indexes = [k for k, edge in enumerate(triangle_edges(order)) if set(edge) == ends]
                assert len(indexes) == 1
                assert not (item.row.operation == ROW_READ and indexes[0] == 0 and shared != NO_EDGE)
                code.update(row_op=item.row.operation, row_edge=indexes[0],
                            column=item.row.column, half=item.row.half)
            previous = order
        words.append(pack_point(PointFields(**code)))
        orders.append(order)
        history.append(item.identity)
    return words, orders


def patch_points(factor, slot, stray_slot=None):
    entries = serpentine_entries(factor)
    words, _ = encode_patch(entries, slot, True, stray_slot)
    return words


def custom_points(keys, slot):
    words, _ = encode_patch(strip_entries(keys), slot, False)
    return words


# back end

Triangle = namedtuple("Triangle", "word vertices edges computed patch slot")


# the pipeline between two core resets
class BackEnd:
    def __init__(self):
        self.pending = {}
        self.row_buffer = {}
        self.window = deque(maxlen=WINDOW_DEPTH)
        self.patch = -1
        self.corners = None
        self.offset = None
        self.slot = 0
        self.previous = None
        self.first_emit = False

    def load(self, descriptor):
        corners, slot = unpack_patch(descriptor)
        self.pending.setdefault(slot, deque()).append(corners)

    def point(self, word, offset_of_patch):
        fields = unpack_point(word)
        if fields.first:
            self.patch += 1
            self.slot = fields.slot
            self.corners = self.pending[fields.slot].popleft()
            self.offset = offset_of_patch(self.patch)
            self.previous = None
            self.first_emit = True
        vertex = vertex_of(self.corners, self.offset, fields.u, fields.v)
        triangle = None
        if fields.emit:
            vertices = (self.window[fields.ref0], self.window[fields.ref1], vertex)
            computed = [edge_of(vertices[0], vertices[1]), edge_of(vertices[1], vertices[2]),
                        edge_of(vertices[2], vertices[0])]
            edges = [None, None, None]
            if fields.shared != NO_EDGE:
                edges[0] = negate(self.previous[fields.shared])
            if fields.row_op == ROW_READ and fields.row_edge != NO_EDGE and edges[fields.row_edge] is None:
                edges[fields.row_edge] = negate(self.row_buffer[(fields.half, fields.column)])
            for index in range(3):
                if edges[index] is None:
                    edges[index] = computed[index]
            if fields.row_op == ROW_WRITE and fields.row_edge != NO_EDGE:
                self.row_buffer[(fields.half, fields.column)] = edges[fields.row_edge]
            word_out = pack_triangle(edges, vertices, self.slot, int(self.first_emit), fields.last)
            triangle = Triangle(word_out, vertices, tuple(edges), tuple(computed), self.patch, self.slot)
            self.previous = edges
            self.first_emit = False
        self.window.appendleft(vertex)
        return triangle


def expected_triangles(descriptors, points, offset_of_patch):
    back_end = BackEnd()
    for descriptor in descriptors:
        back_end.load(descriptor)
    triangles = []
    for word in points:
        triangle = back_end.point(word, offset_of_patch)
        if triangle is not None:
            triangles.append(triangle)
    return triangles


# self checks

def check_serpentine(factor):
    entries = serpentine_entries(factor)
    assert len(entries) == factor * factor + 2
    assert sum(1 for item in entries if item.triangle is not None) == factor * factor
    covered = set(frozenset(item.triangle) for item in entries if item.triangle is not None)
    domain = set()
    for band in range(factor):
        for i in range(factor - band):
            domain.add(frozenset(((i, band), (i + 1, band), (i, band + 1))))
        for i in range(factor - band - 1):
            domain.add(frozenset(((i + 1, band), (i + 1, band + 1), (i, band + 1))))
    assert covered == domain, "serpentine coverage"
    for item in entries:
        i, j = item.identity
        assert item.u + item.v <= ONE
        if i + j == factor:
            assert item.u + item.v == ONE
        assert grid_coordinate(factor - i, factor) == ONE - item.u

    # writes precede reads, each row edge is written once and read once
    writes = {}
    reads = 0
    for item in entries:
        if item.row is None:
            continue
        key = (item.row.half, item.row.column, frozenset(item.row.ends))
        if item.row.operation == ROW_WRITE:
            assert key not in writes
            writes[key] = 0
        else:
            assert writes.get(key) == 0, "read before write"
            writes[key] = 1
            reads += 1
    assert reads == len(writes) == (factor - 1) * factor // 2

    # edges computed once over the patch
    words, _ = encode_patch(entries, 0, True)
    corners = (Corner(0x123456, -0x0345678, 0x10000), Corner(0x5321000, 0x0123000, 0x7FFFFF),
               Corner(-0x0777777, 0x4000000, 0xFFFFFF))
    triangles = expected_triangles([pack_patch(corners, 0)], words, lambda patch: (0x1234, -0x4321))
    assert len(triangles) == factor * factor
    for triangle in triangles:
        assert list(triangle.edges) == list(triangle.computed), "reused edge differs from its recomputation"
    new_edges = edge_count(words)
    assert new_edges == 3 * factor * (factor + 1) // 2, new_edges
    return triangles


def edge_count(words):
    total = 0
    for word in words:
        fields = unpack_point(word)
        if not fields.emit:
            continue
        reused = set()
        if fields.shared != NO_EDGE:
            reused.add(0)
        if fields.row_op == ROW_READ and fields.row_edge != NO_EDGE:
            reused.add(fields.row_edge)
        total += 3 - len(reused)
    return total


def self_check():
    for factor in range(1, 65):
        check_serpentine(factor)
    words = patch_points(16, 0)
    assert len(words) == 258
    assert edge_count(words) == 408
    assert rne(0b1011, 1) == 0b110 and rne(0b1001, 1) == 0b100 and rne(0b1010, 1) == 0b101
    assert rne(-3, 1) == -2 and rne(-1, 1) == 0 and rne(-5, 2) == -1
    assert domain_hash(0, 0) == 0
    print("model self check passed: factors 1 to 64")


if __name__ == "__main__":
    self_check()
