from dataclasses import dataclass
from fractions import Fraction
import math

EDGE_BITS = 42
PLANE_BITS = 49
COORDINATE_MAX = 32767
WINDOW_SIZE = 8
TILE_ROWS = 4
TILE_COLUMNS = 4
LANE_COUNT = 4
QUADS_PER_GROUP = 4
BARY_ONE = 0x8000
DEPTH_MAX = (1 << 24) - 1

PRIMITIVE_BITS = 672
QUAD_BITS = 272
PIXEL_BITS = 58

# clock edges after a primitive is taken and after a window issues
ISSUE_AFTER_TAKE = 3
RECORD_AFTER_ISSUE = 4
LANES_AFTER_RECORD = 2

WEST_ORDER = tuple((row, column) for row in range(TILE_ROWS) for column in (0, 1))
EAST_ORDER = tuple((row, column) for row in range(TILE_ROWS) for column in (2, 3))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def checked(value, bits):
    if not fits(value, bits):
        raise OverflowError(f"{value} does not fit {bits} signed bits")
    return value


def round_half_even(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def encode(value, width, signed):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) - 1 if signed else (1 << width) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} is outside a {width}-bit field")
    return value & ((1 << width) - 1)


def decode(bits, width, signed):
    if signed and bits >> (width - 1):
        return bits - (1 << width)
    return bits


@dataclass(frozen=True)
class Primitive:
    edge_a: tuple
    edge_b: tuple
    edge_c: tuple
    depth_p0: int = 0
    depth_dx: int = 0
    depth_dy: int = 0
    bary0_p0: int = 0
    bary0_dx: int = 0
    bary0_dy: int = 0
    bary1_p0: int = 0
    bary1_dx: int = 0
    bary1_dy: int = 0
    xmin: int = 0
    xmax: int = 0
    ymin: int = 0
    ymax: int = 0
    zmin: int = 0
    zmax: int = DEPTH_MAX
    tag: int = 0

    @property
    def x0(self):
        return self.xmin & ~(WINDOW_SIZE - 1)

    @property
    def y0(self):
        return self.ymin & ~(WINDOW_SIZE - 1)

    def bary_plane(self, index):
        if index == 0:
            return self.bary0_p0, self.bary0_dx, self.bary0_dy
        return self.bary1_p0, self.bary1_dx, self.bary1_dy


def _primitive_layout():
    for k in range(3):
        yield "edge_a", k, 88 * k, 24, True
        yield "edge_b", k, 88 * k + 24, 24, True
        yield "edge_c", k, 88 * k + 48, 40, True
    yield "depth_p0", None, 264, 32, True
    yield "depth_dx", None, 296, 32, True
    yield "depth_dy", None, 328, 32, True
    for j, base in ((0, 360), (1, 456)):
        yield f"bary{j}_p0", None, base, 32, True
        yield f"bary{j}_dx", None, base + 32, 32, True
        yield f"bary{j}_dy", None, base + 64, 32, True
    yield "xmin", None, 552, 15, False
    yield "xmax", None, 567, 15, False
    yield "ymin", None, 582, 15, False
    yield "ymax", None, 597, 15, False
    yield "zmin", None, 612, 24, False
    yield "zmax", None, 636, 24, False
    yield "tag", None, 660, 12, False


PRIMITIVE_LAYOUT = tuple(_primitive_layout())


def pack_primitive(primitive):
    record = 0
    for name, index, lsb, width, signed in PRIMITIVE_LAYOUT:
        value = getattr(primitive, name)
        if index is not None:
            value = value[index]
        record |= encode(value, width, signed) << lsb
    return record


def unpack_primitive(record):
    if not 0 <= record < 1 << PRIMITIVE_BITS:
        raise ValueError("primitive record wider than 672 bits")
    fields = {"edge_a": [0] * 3, "edge_b": [0] * 3, "edge_c": [0] * 3}
    for name, index, lsb, width, signed in PRIMITIVE_LAYOUT:
        value = decode((record >> lsb) & ((1 << width) - 1), width, signed)
        if index is None:
            fields[name] = value
        else:
            fields[name][index] = value
    for name in ("edge_a", "edge_b", "edge_c"):
        fields[name] = tuple(fields[name])
    return Primitive(**fields)


@dataclass(frozen=True)
class Pixel:
    depth: int
    bary0: int
    bary1: int
    outer: bool
    inner: bool


@dataclass(frozen=True)
class Quad:
    pixels: tuple
    quad_x: int
    quad_y: int
    tag: int


def pack_pixels(pixels):
    record = 0
    for k, pixel in enumerate(pixels):
        bits = (encode(pixel.depth, 24, False)
                | encode(pixel.bary0, 16, False) << 24
                | encode(pixel.bary1, 16, False) << 40
                | int(pixel.outer) << 56
                | int(pixel.inner) << 57)
        record |= bits << (PIXEL_BITS * k)
    return record


def pack_quad(quad):
    return (pack_pixels(quad.pixels)
            | encode(quad.quad_x, 14, False) << 232
            | encode(quad.quad_y, 14, False) << 246
            | encode(quad.tag, 12, False) << 260)


def unpack_quad(record):
    pixels = []
    for k in range(4):
        bits = record >> (PIXEL_BITS * k)
        pixels.append(Pixel(depth=bits & 0xFFFFFF,
                            bary0=(bits >> 24) & 0xFFFF,
                            bary1=(bits >> 40) & 0xFFFF,
                            outer=bool((bits >> 56) & 1),
                            inner=bool((bits >> 57) & 1)))
    return Quad(pixels=tuple(pixels),
                quad_x=(record >> 232) & 0x3FFF,
                quad_y=(record >> 246) & 0x3FFF,
                tag=(record >> 260) & 0xFFF)


# setup unit

def sixteenths(value):
    scaled = Fraction(value) * 16
    if scaled.denominator != 1:
        raise ValueError(f"{value} is not on the 1/16 pixel grid")
    return int(scaled)


def touched_range(low, high, scissor_low, scissor_high):
    first = max(-(-low // 16) - 1, scissor_low)
    last = min(high // 16, scissor_high)
    return first, last


def fit_plane(points, values, x0, y0, p0_fraction_bits, step_fraction_bits):
    (xa, ya), (xb, yb), (xc, yc) = [(Fraction(x, 16), Fraction(y, 16)) for x, y in points]
    za, zb, zc = (Fraction(v) for v in values)
    determinant = (xb - xa) * (yc - ya) - (xc - xa) * (yb - ya)
    if determinant == 0:
        return 0, 0, 0
    slope_x = ((zb - za) * (yc - ya) - (zc - za) * (yb - ya)) / determinant
    slope_y = ((zc - za) * (xb - xa) - (zb - za) * (xc - xa)) / determinant
    centre = za + slope_x * (x0 + Fraction(1, 2) - xa) + slope_y * (y0 + Fraction(1, 2) - ya)
    return (round_fraction(centre, p0_fraction_bits),
            round_fraction(slope_x, step_fraction_bits),
            round_fraction(slope_y, step_fraction_bits))


def round_fraction(value, fraction_bits):
    scaled = value * (1 << fraction_bits)
    floor = math.floor(scaled)
    rest = scaled - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor & 1):
        floor += 1
    return floor


def primitive_from_vertices(vertices, scissor=(0, 0, COORDINATE_MAX, COORDINATE_MAX),
                            depth=None, vertex_depths=None, bary0=None, bary1=None,
                            barycentrics=False, zmin=None, zmax=None, tag=0):
    points = [(sixteenths(x), sixteenths(y)) for x, y in vertices]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    xmin, xmax = touched_range(min(xs), max(xs), scissor[0], scissor[2])
    ymin, ymax = touched_range(min(ys), max(ys), scissor[1], scissor[3])

    # an empty box is sent as any xmin > xmax, which the fields can always hold
    if xmin > xmax or ymin > ymax:
        xmin, xmax, ymin, ymax = 1, 0, 1, 0

    x0 = xmin & ~(WINDOW_SIZE - 1)
    y0 = ymin & ~(WINDOW_SIZE - 1)
    edge_a, edge_b, edge_c = [], [], []
    for k in range(3):
        xk, yk = points[k]
        xn, yn = points[(k + 1) % 3]
        edge_a.append(-16 * (yn - yk))
        edge_b.append(16 * (xn - xk))
        edge_c.append((xn - xk) * (16 * y0 - yk) - (yn - yk) * (16 * x0 - xk))

    if vertex_depths is not None:
        depth = fit_plane(points, vertex_depths, x0, y0, 6, 12)
        rounded = [round_fraction(Fraction(z), 0) for z in vertex_depths]
        zmin = min(rounded) if zmin is None else zmin
        zmax = max(rounded) if zmax is None else zmax
    if barycentrics:
        bary0 = fit_plane(points, (1, 0, 0), x0, y0, 28, 28)
        bary1 = fit_plane(points, (0, 1, 0), x0, y0, 28, 28)
    depth = depth or (0, 0, 0)
    bary0 = bary0 or (0, 0, 0)
    bary1 = bary1 or (0, 0, 0)

    return Primitive(edge_a=tuple(edge_a), edge_b=tuple(edge_b), edge_c=tuple(edge_c),
                     depth_p0=depth[0], depth_dx=depth[1], depth_dy=depth[2],
                     bary0_p0=bary0[0], bary0_dx=bary0[1], bary0_dy=bary0[2],
                     bary1_p0=bary1[0], bary1_dx=bary1[1], bary1_dy=bary1[2],
                     xmin=xmin, xmax=xmax, ymin=ymin, ymax=ymax,
                     zmin=0 if zmin is None else zmin,
                     zmax=DEPTH_MAX if zmax is None else zmax,
                     tag=tag)


# cull

def twice_area(primitive):
    return checked(sum(primitive.edge_c), EDGE_BITS)


def is_degenerate(primitive):
    empty = primitive.xmin > primitive.xmax or primitive.ymin > primitive.ymax
    return twice_area(primitive) <= 0 or empty


# pixel tests

def edge_value(primitive, k, x, y):
    value = (primitive.edge_c[k]
             + primitive.edge_a[k] * (x - primitive.x0)
             + primitive.edge_b[k] * (y - primitive.y0))
    return checked(value, EDGE_BITS)


def outer_corner(a, b, px, py):
    return px + (a > 0), py + (b > 0)


def inner_corner(a, b, px, py):
    return px + (a < 0), py + (b < 0)


def in_box(primitive, px, py):
    return primitive.xmin <= px <= primitive.xmax and primitive.ymin <= py <= primitive.ymax


def coverage(primitive, px, py):
    if not in_box(primitive, px, py):
        return False, False
    outer = all(edge_value(primitive, k, *outer_corner(primitive.edge_a[k], primitive.edge_b[k], px, py)) >= 0
                for k in range(3))
    inner = outer and all(
        edge_value(primitive, k, *inner_corner(primitive.edge_a[k], primitive.edge_b[k], px, py)) > 0
        for k in range(3))
    return outer, inner


# planes

def clamp_depth(full, zmin, zmax):
    depth = round_half_even(checked(full, PLANE_BITS), 12)
    depth = max(depth, zmin)
    return min(depth, zmax)


def clamp_bary(full):
    bary = round_half_even(checked(full, PLANE_BITS), 13)
    return min(max(bary, 0), BARY_ONE)


def depth_value(primitive, px, py):
    full = (primitive.depth_p0 * 64
            + primitive.depth_dx * (px - primitive.x0)
            + primitive.depth_dy * (py - primitive.y0))
    return clamp_depth(full, primitive.zmin, primitive.zmax)


def bary_value(primitive, index, px, py):
    p0, step_x, step_y = primitive.bary_plane(index)
    full = p0 + step_x * (px - primitive.x0) + step_y * (py - primitive.y0)
    return clamp_bary(full)


# window walk

def windows(primitive):
    for wy in range(primitive.y0, primitive.ymax + 1, WINDOW_SIZE):
        for wx in range(primitive.x0, primitive.xmax + 1, WINDOW_SIZE):
            yield wx, wy


def window_count(primitive):
    columns = (primitive.xmax >> 3) - (primitive.xmin >> 3) + 1
    rows = (primitive.ymax >> 3) - (primitive.ymin >> 3) + 1
    return max(columns, 0) * max(rows, 0)


def quad_pixels(qx, qy):
    return [(2 * qx + (k & 1), 2 * qy + (k >> 1)) for k in range(4)]


def quad_at(primitive, wx, wy, row, column):
    qx = wx // 2 + column
    qy = wy // 2 + row
    flags = [coverage(primitive, px, py) for px, py in quad_pixels(qx, qy)]
    if not any(outer for outer, _ in flags):
        return None
    pixels = tuple(Pixel(depth=depth_value(primitive, px, py),
                         bary0=bary_value(primitive, 0, px, py),
                         bary1=bary_value(primitive, 1, px, py),
                         outer=outer, inner=inner)
                   for (px, py), (outer, inner) in zip(quad_pixels(qx, qy), flags))
    return Quad(pixels=pixels, quad_x=qx, quad_y=qy, tag=primitive.tag)


def window_quads(primitive, wx, wy):
    sent = {}
    for row in range(TILE_ROWS):
        for column in range(TILE_COLUMNS):
            quad = quad_at(primitive, wx, wy, row, column)
            if quad is not None:
                sent[(row, column)] = quad
    return sent


# packer

def pack_groups(tiles):
    west = [tile for tile in WEST_ORDER if tile in tiles]
    east = [tile for tile in EAST_ORDER if tile in tiles]
    groups = []
    while west or east:
        from_west = min(QUADS_PER_GROUP, len(west))
        from_east = min(QUADS_PER_GROUP - from_west, len(east))
        groups.append(west[:from_west] + east[:from_east])
        west = west[from_west:]
        east = east[from_east:]
    return groups


def window_cycles(quad_count):
    return max(1, -(-quad_count // QUADS_PER_GROUP))


def lane_bus(quads):
    valid = 0
    data = 0
    for lane, quad in enumerate(quads):
        valid |= 1 << lane
        data |= pack_quad(quad) << (QUAD_BITS * lane)
    return valid, data


# stream timing

@dataclass(frozen=True)
class Group:
    edge: int
    primitive: int
    window: tuple
    quads: tuple


def window_groups(primitive, wx, wy):
    sent = window_quads(primitive, wx, wy)
    return [tuple(sent[tile] for tile in group) for group in pack_groups(sent)]


def ideal_cycles(primitives):
    total = 0
    for primitive in primitives:
        if is_degenerate(primitive):
            continue
        for wx, wy in windows(primitive):
            total += window_cycles(len(window_quads(primitive, wx, wy)))
    return total


def lane_schedule(primitives, taken_edges):
    # While a window drains, hold freezes every stage behind the packer, empty ones too, so a bubble in the
    # pipeline is kept and not squeezed out. Times are therefore counted in unheld edges (virtual time) and
    # mapped back: window w with o groups enters the record registers at edge R and holds edges R+1 to R+o-1.
    issued = []
    schedule = []
    next_issue = None

    def real_edge(virtual):
        return virtual + sum(cycles - 1 for start, cycles in issued if start + RECORD_AFTER_ISSUE < virtual)

    def unheld_edges(edge):
        held = 0
        for start, cycles in issued:
            record = real_edge(start + RECORD_AFTER_ISSUE)
            held += max(0, min(edge, record + cycles - 1) - record)
        return edge - held

    for index, (primitive, taken) in enumerate(zip(primitives, taken_edges)):
        if is_degenerate(primitive):
            continue
        earliest = unheld_edges(taken) + ISSUE_AFTER_TAKE
        issue = earliest if next_issue is None else max(earliest, next_issue)
        for wx, wy in windows(primitive):
            groups = window_groups(primitive, wx, wy)
            cycles = window_cycles(sum(len(quads) for quads in groups))
            record = real_edge(issue + RECORD_AFTER_ISSUE)
            for offset, quads in enumerate(groups):
                schedule.append(Group(edge=record + LANES_AFTER_RECORD + offset,
                                      primitive=index, window=(wx, wy), quads=quads))
            issued.append((issue, cycles))
            issue += 1
        next_issue = issue
    return schedule


# tile view of a window

@dataclass(frozen=True)
class WindowOperands:
    win_e: tuple
    win_ea: tuple
    win_eb: tuple
    win_depth: int
    win_depth_dx: int
    win_depth_dy: int
    win_bary: tuple
    win_bary_dx: tuple
    win_bary_dy: tuple
    win_cols: int
    win_rows: int
    win_zmin: int
    win_zmax: int

    def win_active(self, row, column):
        columns = (self.win_cols >> (2 * column)) & 3
        rows = (self.win_rows >> (2 * row)) & 3
        return bool(columns and rows)


def window_operands(primitive, wx, wy):
    offset_x = wx - primitive.x0
    offset_y = wy - primitive.y0
    columns = sum(1 << i for i in range(WINDOW_SIZE) if primitive.xmin <= wx + i <= primitive.xmax)
    rows = sum(1 << i for i in range(WINDOW_SIZE) if primitive.ymin <= wy + i <= primitive.ymax)
    bary = []
    for index in range(2):
        p0, step_x, step_y = primitive.bary_plane(index)
        bary.append(checked(p0 + step_x * offset_x + step_y * offset_y, PLANE_BITS))
    return WindowOperands(
        win_e=tuple(edge_value(primitive, k, wx, wy) for k in range(3)),
        win_ea=primitive.edge_a,
        win_eb=primitive.edge_b,
        win_depth=checked(primitive.depth_p0 * 64 + primitive.depth_dx * offset_x
                          + primitive.depth_dy * offset_y, PLANE_BITS),
        win_depth_dx=primitive.depth_dx,
        win_depth_dy=primitive.depth_dy,
        win_bary=tuple(bary),
        win_bary_dx=(primitive.bary0_dx, primitive.bary1_dx),
        win_bary_dy=(primitive.bary0_dy, primitive.bary1_dy),
        win_cols=columns,
        win_rows=rows,
        win_zmin=primitive.zmin,
        win_zmax=primitive.zmax)


def tile_output(operands, row, column):
    if not operands.win_active(row, column):
        return None
    pixels = []
    for k in range(4):
        lx = 2 * column + (k & 1)
        ly = 2 * row + (k >> 1)
        inside = bool((operands.win_cols >> lx) & 1 and (operands.win_rows >> ly) & 1)
        outer = inner = inside
        for e, a, b in zip(operands.win_e, operands.win_ea, operands.win_eb):
            far_x, far_y = outer_corner(a, b, lx, ly)
            near_x, near_y = inner_corner(a, b, lx, ly)
            outer = outer and checked(e + a * far_x + b * far_y, EDGE_BITS) >= 0
            inner = inner and checked(e + a * near_x + b * near_y, EDGE_BITS) > 0
        depth = clamp_depth(operands.win_depth + operands.win_depth_dx * lx
                            + operands.win_depth_dy * ly, operands.win_zmin, operands.win_zmax)
        bary = [clamp_bary(operands.win_bary[j] + operands.win_bary_dx[j] * lx
                           + operands.win_bary_dy[j] * ly) for j in range(2)]
        pixels.append(Pixel(depth=depth, bary0=bary[0], bary1=bary[1], outer=outer, inner=inner))
    if not any(pixel.outer for pixel in pixels):
        return None
    return pack_pixels(pixels)
