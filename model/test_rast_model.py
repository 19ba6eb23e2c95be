import json
import random
from dataclasses import replace
from fractions import Fraction
from pathlib import Path

import pytest

import make_cases
import rast_model as rm

CASES = json.loads((Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_cases.json").read_text(),
                   parse_float=Fraction)


def triangle(name):
    entry = CASES["triangles"][name]
    return rm.primitive_from_vertices(entry["vertices"], scissor=entry.get("scissor", (0, 0, 32767, 32767)))


def flat_primitive(**fields):
    return replace(triangle("one_tile"), **fields)


# setup and box rule

@pytest.mark.parametrize("case", CASES["setup"], ids=lambda case: case["triangle"])
def test_setup(case):
    primitive = triangle(case["triangle"])
    assert [primitive.xmin, primitive.xmax, primitive.ymin, primitive.ymax] == case["box"]
    for name in ("edge_a", "edge_b", "edge_c"):
        if name in case:
            assert list(getattr(primitive, name)) == case[name]
    if "twice_area" in case:
        assert rm.twice_area(primitive) == case["twice_area"]


def test_touching_pixel_needs_ceil_minus_one():
    leftmost = min(x for x, _ in CASES["triangles"]["right"]["vertices"])
    primitive = triangle("right")
    assert primitive.xmin == leftmost - 1 == 7
    assert rm.coverage(primitive, 7, 3) == (True, False)


# edge tests

@pytest.mark.parametrize("case", CASES["coverage"],
                         ids=lambda case: f"{case['triangle']}-{case['pixel'][0]}-{case['pixel'][1]}")
def test_coverage(case):
    primitive = triangle(case["triangle"])
    assert rm.coverage(primitive, *case["pixel"]) == (case["outer"], case["inner"])


def test_zero_at_corner_is_outer_not_inner():
    primitive = triangle("right")
    far = rm.outer_corner(primitive.edge_a[2], primitive.edge_b[2], 7, 3)
    assert rm.edge_value(primitive, 2, *far) == 0
    assert rm.coverage(primitive, 7, 3) == (True, False)

    near = rm.inner_corner(primitive.edge_a[0], primitive.edge_b[0], 8, 2)
    assert rm.edge_value(primitive, 0, *near) == 0
    assert rm.coverage(primitive, 8, 2) == (True, False)


def test_zero_coefficients_pick_either_corner():
    primitive = triangle("right")
    assert primitive.edge_a[0] == 0 and primitive.edge_b[2] == 0
    for py in range(primitive.ymin, primitive.ymax + 1):
        for px in range(primitive.xmin, primitive.xmax + 1):
            corners = [(px + i, py + j) for i in (0, 1) for j in (0, 1)]
            values = [[rm.edge_value(primitive, k, *corner) for corner in corners] for k in range(3)]
            outer = all(max(edge) >= 0 for edge in values)
            inner = all(min(edge) > 0 for edge in values)
            assert rm.coverage(primitive, px, py) == (outer, inner)


def closed_half_plane_clip(polygon, start, end):
    def side(point):
        return (end[0] - start[0]) * (point[1] - start[1]) - (end[1] - start[1]) * (point[0] - start[0])

    clipped = []
    for index, current in enumerate(polygon):
        following = polygon[(index + 1) % len(polygon)]
        here, there = side(current), side(following)
        if here >= 0:
            clipped.append(current)
        if (here >= 0) != (there >= 0):
            t = here / (here - there)
            clipped.append((current[0] + t * (following[0] - current[0]),
                            current[1] + t * (following[1] - current[1])))
    return clipped


def test_coverage_against_polygon_clipping():
    generator = random.Random(1)
    checked = 0
    while checked < 150:
        vertices = [(Fraction(generator.randint(16, 192), 16), Fraction(generator.randint(16, 192), 16))
                    for _ in range(3)]
        (xa, ya), (xb, yb), (xc, yc) = vertices
        if (xb - xa) * (yc - ya) - (yb - ya) * (xc - xa) < 0:
            vertices = [vertices[0], vertices[2], vertices[1]]
        primitive = rm.primitive_from_vertices(vertices)
        if rm.is_degenerate(primitive):
            continue
        checked += 1
        for py in range(max(primitive.ymin - 1, 0), primitive.ymax + 2):
            for px in range(max(primitive.xmin - 1, 0), primitive.xmax + 2):
                square = [(Fraction(px), Fraction(py)), (Fraction(px + 1), Fraction(py)),
                          (Fraction(px + 1), Fraction(py + 1)), (Fraction(px), Fraction(py + 1))]
                region = square
                for k in range(3):
                    region = closed_half_plane_clip(region, vertices[k], vertices[(k + 1) % 3]) if region else []
                inside = all((vertices[(k + 1) % 3][0] - vertices[k][0]) * (y - vertices[k][1])
                             - (vertices[(k + 1) % 3][1] - vertices[k][1]) * (x - vertices[k][0]) > 0
                             for k in range(3) for x, y in square)
                assert rm.coverage(primitive, px, py) == (bool(region), inside), (vertices, px, py)


# cull

@pytest.mark.parametrize("case", CASES["degenerate"], ids=lambda case: case["triangle"])
def test_degenerate(case):
    assert rm.is_degenerate(triangle(case["triangle"])) == case["culled"]


# rounding and clamping

@pytest.mark.parametrize("case", CASES["rounding"], ids=lambda case: case["why"])
def test_round_half_even(case):
    assert rm.round_half_even(case["value"], case["shift"]) == case["expected"]


@pytest.mark.parametrize("case", CASES["depth"], ids=lambda case: case["why"])
def test_depth(case):
    primitive = flat_primitive(depth_p0=case["p0"], depth_dx=0, depth_dy=0, zmin=case["zmin"], zmax=case["zmax"])
    assert rm.depth_value(primitive, 1, 1) == case["expected"]


@pytest.mark.parametrize("case", CASES["bary"], ids=lambda case: case["why"])
def test_bary(case):
    primitive = flat_primitive(bary0_p0=case["p0"], bary0_dx=0, bary0_dy=0,
                               bary1_p0=case["p0"], bary1_dx=0, bary1_dy=0)
    assert rm.bary_value(primitive, 0, 1, 1) == case["expected"]
    assert rm.bary_value(primitive, 1, 1, 1) == case["expected"]


def test_depth_uses_pixel_offsets_from_the_reference_corner():
    primitive = flat_primitive(xmin=13, xmax=20, ymin=9, ymax=9, depth_p0=64 * 10, depth_dx=4096, depth_dy=3 * 4096)
    assert (primitive.x0, primitive.y0) == (8, 8)
    assert rm.depth_value(primitive, 13, 9) == 10 + 5 + 3


# widths

def test_largest_box():
    primitive = triangle("largest")
    assert rm.window_count(primitive) == 4096 * 4096
    walk = rm.windows(primitive)
    assert [next(walk), next(walk)] == [(0, 0), (8, 0)]
    assert rm.edge_value(primitive, 1, 32768, 32768) == 256 * 32767 * (32767 - 2 * 32768)
    assert rm.coverage(primitive, 32767, 32767) == (False, False)


def test_extreme_fields_fit_the_datapath():
    primitive = flat_primitive(edge_a=(-(1 << 23),) * 3, edge_b=(-(1 << 23),) * 3, edge_c=(-(1 << 39),) * 3,
                               xmin=0, xmax=32767, ymin=0, ymax=32767,
                               depth_p0=-(1 << 31), depth_dx=-(1 << 31), depth_dy=-(1 << 31),
                               bary0_p0=-(1 << 31), bary0_dx=-(1 << 31), bary0_dy=-(1 << 31))
    assert rm.edge_value(primitive, 0, 32768, 32768) == -(1 << 40)
    assert rm.fits(3 * -(1 << 39), rm.EDGE_BITS)
    assert rm.depth_value(primitive, 32767, 32767) == primitive.zmin
    assert rm.bary_value(primitive, 0, 32767, 32767) == 0
    assert rm.pack_primitive(primitive) >> 671 == 0


def test_width_check_rejects_one_past_the_range():
    assert rm.checked((1 << 41) - 1, rm.EDGE_BITS) == (1 << 41) - 1
    with pytest.raises(OverflowError):
        rm.checked(1 << 41, rm.EDGE_BITS)
    with pytest.raises(OverflowError):
        rm.checked(-(1 << 48) - 1, rm.PLANE_BITS)


# walk, packer and timing

def test_walk_order():
    primitive = flat_primitive(xmin=13, xmax=20, ymin=7, ymax=8)
    assert list(rm.windows(primitive)) == [(8, 0), (16, 0), (8, 8), (16, 8)]
    assert rm.window_count(primitive) == 4


@pytest.mark.parametrize("case", CASES["packing"], ids=lambda case: f"{len(case['tiles'])}-quads")
def test_packing_order(case):
    tiles = {tuple(tile) for tile in case["tiles"]}
    assert rm.pack_groups(tiles) == [[tuple(tile) for tile in group] for group in case["groups"]]
    assert rm.window_cycles(len(tiles)) == case["cycles"]


def test_group_puts_quad_k_on_lane_k():
    primitive = triangle("full_window")
    groups = rm.window_groups(primitive, 0, 0)
    assert [len(group) for group in groups] == [4, 4, 4, 4]
    valid, data = rm.lane_bus(groups[2])
    assert valid == 0b1111
    assert [rm.unpack_quad(data >> (272 * lane)) for lane in range(4)] == list(groups[2])
    assert [(quad.quad_x, quad.quad_y) for quad in groups[2]] == [(2, 0), (3, 0), (2, 1), (3, 1)]


def test_window_without_quads_takes_a_cycle():
    primitive = triangle("sliver")
    assert rm.window_quads(primitive, 24, 0) == {}
    assert rm.window_cycles(0) == 1


def test_back_to_back_schedule():
    stream = [triangle("full_window"), triangle("one_tile"), triangle("collinear"), triangle("one_tile_east")]
    ideal = rm.ideal_cycles(stream)
    assert ideal == 4 + 1 + 1
    schedule = rm.lane_schedule(stream, taken_edges=[100, 101, 102, 103])
    # the culled primitive leaves the walker idle for one edge, and that bubble is held while the full window drains
    assert [group.edge for group in schedule] == [109, 110, 111, 112, 113, 115]
    assert schedule[-1].edge == 100 + 8 + ideal + 1
    assert [group.primitive for group in schedule] == [0, 0, 0, 0, 1, 3]


def test_bubble_held_behind_a_draining_window():
    # a one-window primitive two edges behind a 16-quad window: the bubble between them is held, not squeezed
    stream = [triangle("full_window"), triangle("one_tile")]
    schedule = rm.lane_schedule(stream, taken_edges=[100, 102])
    assert [group.edge for group in schedule] == [109, 110, 111, 112, 114]


def test_spaced_schedule_keeps_nine_edges():
    stream = [triangle("one_tile"), triangle("one_tile_east")] * 3
    taken = [10 + 2 * index for index in range(len(stream))]
    assert [group.edge for group in rm.lane_schedule(stream, taken)] == [edge + 9 for edge in taken]


# records

@pytest.mark.parametrize("case", CASES["primitive_layout"], ids=lambda case: f"{case['field']}{case.get('index', '')}")
def test_primitive_layout(case):
    value = -1 if case["signed"] else (1 << case["width"]) - 1
    if "index" in case:
        vector = [0, 0, 0]
        vector[case["index"]] = value
        value = tuple(vector)
    primitive = replace(rm.Primitive(edge_a=(0, 0, 0), edge_b=(0, 0, 0), edge_c=(0, 0, 0), zmax=0),
                        **{case["field"]: value})
    record = rm.pack_primitive(primitive)
    assert record == ((1 << case["width"]) - 1) << case["lsb"]
    assert rm.unpack_primitive(record) == primitive


def test_layout_covers_every_bit_once():
    used = 0
    for _, _, lsb, width, _ in rm.PRIMITIVE_LAYOUT:
        field = ((1 << width) - 1) << lsb
        assert used & field == 0
        used |= field
    assert used == (1 << rm.PRIMITIVE_BITS) - 1


@pytest.mark.parametrize("case", CASES["quad_records"], ids=lambda case: f"{case['field']}{case.get('pixel', '')}")
def test_quad_layout(case):
    empty = rm.Pixel(depth=0, bary0=0, bary1=0, outer=False, inner=False)
    pixels = [empty] * 4
    quad = rm.Quad(pixels=tuple(pixels), quad_x=0, quad_y=0, tag=0)
    if "pixel" in case:
        pixels[case["pixel"]] = replace(empty, **{case["field"]: case["value"]})
        quad = replace(quad, pixels=tuple(pixels))
    else:
        quad = replace(quad, **{case["field"]: case["value"]})
    record = rm.pack_quad(quad)
    assert record == int(case["bits"], 16)
    assert rm.unpack_quad(record) == quad


def test_record_round_trip():
    generator = random.Random(2)
    for _ in range(200):
        record = generator.getrandbits(rm.PRIMITIVE_BITS)
        assert rm.pack_primitive(rm.unpack_primitive(record)) == record
        quad_record = generator.getrandbits(rm.QUAD_BITS)
        assert rm.pack_quad(rm.unpack_quad(quad_record)) == quad_record


# tile view

@pytest.mark.parametrize("name", ["right", "right_scissored", "big", "full_window", "sliver", "one_tile_east"])
def test_tile_view_matches_pixel_view(name):
    primitive = rm.primitive_from_vertices(CASES["triangles"][name]["vertices"],
                                           scissor=CASES["triangles"][name].get("scissor", (0, 0, 32767, 32767)),
                                           vertex_depths=(100, 5000, 70000), barycentrics=True, tag=7)
    for wx, wy in rm.windows(primitive):
        operands = rm.window_operands(primitive, wx, wy)
        sent = rm.window_quads(primitive, wx, wy)
        for row in range(rm.TILE_ROWS):
            for column in range(rm.TILE_COLUMNS):
                quad = sent.get((row, column))
                expected = None if quad is None else rm.pack_pixels(quad.pixels)
                assert rm.tile_output(operands, row, column) == expected


def test_uncovered_pixels_of_a_sent_quad_carry_values():
    primitive = rm.primitive_from_vertices(CASES["triangles"]["right"]["vertices"],
                                           vertex_depths=(1000, 50000, 900000), barycentrics=True)
    quad = rm.window_quads(primitive, 8, 0)[(2, 1)]
    assert [pixel.outer for pixel in quad.pixels] == [True, False, False, False]
    assert [pixel.depth for pixel in quad.pixels] == [593500, 605750, 818250, 830500]


# generated bench inputs

def test_generated_cases_are_current():
    primitives = [make_cases.build_primitive(case) for case in make_cases.load_cases()]
    assert make_cases.PRIMITIVES.read_text() == make_cases.render_primitives(primitives)
    assert make_cases.LANES.read_text() == make_cases.render_lanes(primitives)
