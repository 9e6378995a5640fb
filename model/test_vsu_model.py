"""Properties of the Pemba-VSU reference model over many patches."""

import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vsu_model as vm  # noqa: E402

ONE = vm.ONE
PARTITIONS = [vm.INTEGER, vm.FRACTIONAL_ODD, vm.FRACTIONAL_EVEN]
DOMAINS = [vm.QUAD, vm.TRIANGLE]


def twice_area(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def make(domain, partition, edges, insides, clockwise=False):
    return vm.Patch(domain=domain, partition=partition, clockwise=clockwise,
                    edge_factors=list(edges) + [0] * (4 - len(edges)),
                    inside_factors=list(insides) + [0] * (2 - len(insides)))


def random_patch(rng, low=1, high=0x4400):
    domain = rng.choice(DOMAINS)
    edge_count = 3 if domain == vm.TRIANGLE else 4
    inside_count = 1 if domain == vm.TRIANGLE else 2
    return make(domain, rng.choice(PARTITIONS),
                [rng.randint(low, high) for _ in range(edge_count)],
                [rng.randint(low, high) for _ in range(inside_count)],
                clockwise=rng.random() < 0.5)


def ring0_boundary(rings, sides):
    """Directed segments of ring 0, counter-clockwise."""
    ring = [rings.position(0, side, j) for side in range(sides) for j in rings.owned(0)[side]]
    return {(ring[i], ring[(i + 1) % len(ring)]) for i in range(len(ring))}


def check_patch(patch):
    """Every property of one patch's mesh; returns the mesh."""
    decoded = vm.decode(patch)
    mesh = vm.tessellate(patch)
    point_count, triangle_count = vm.counts(patch)
    assert len(mesh.points) == point_count
    assert len(mesh.triangles) == triangle_count
    if decoded.culled:
        return mesh

    rings = vm.Rings(decoded)
    sides = decoded.sides

    # every point once, at a distinct position
    listed = [point for k in range(decoded.rings + 1) for point in rings.points(k)]
    assert len(listed) == len(set(listed)) == point_count

    # winding and no zero-area triangle
    sign = -1 if patch.clockwise else 1
    total = 0
    directed = set()
    for triangle in mesh.triangles:
        for vertex in triangle:
            assert vertex in mesh.points
        area = sign * twice_area(*triangle)
        assert area > 0, f"triangle {triangle} has twice-area {area * sign}"
        total += area
        a, b, c = triangle if sign > 0 else (triangle[0], triangle[2], triangle[1])
        for edge in ((a, b), (b, c), (c, a)):
            assert edge not in directed, f"edge {edge} used twice in one direction"
            directed.add(edge)

    # the triangles tile the domain
    assert total == (2 * ONE * ONE if decoded.domain == vm.QUAD else ONE * ONE)
    unpaired = {edge for edge in directed if (edge[1], edge[0]) not in directed}
    assert unpaired == ring0_boundary(rings, sides)
    assert triangle_count == 2 * point_count - len(rings.points(0)) - 2
    return mesh


# Point sets

def check_point_set(factor, partition):
    positions = factor.positions()
    count = factor.count
    assert positions[0] == 0 and positions[-1] == ONE
    for i in range(count):
        assert positions[i] < positions[i + 1], f"P[{i}] >= P[{i + 1}] for {factor}"
    for i in range(count + 1):
        assert positions[count - i] == ONE - positions[i]
    if partition == vm.FRACTIONAL_ODD:
        assert count % 2 == 1
    if partition == vm.FRACTIONAL_EVEN:
        assert count % 2 == 0
        assert positions[count // 2] == 0x4000


@pytest.mark.parametrize("partition", PARTITIONS)
def test_point_sets_in_steps_of_1_256(partition):
    for raw in range(1, 0x4400):
        factor = vm.clamp_and_round(raw, partition)
        check_point_set(factor, partition)
        assert factor.step == (1 << 23) // factor.effective


def test_clamp_and_round():
    assert vm.clamp_and_round(0x0080, vm.INTEGER) == vm.make_factor(1, 0x0100)
    assert vm.clamp_and_round(0x0101, vm.INTEGER) == vm.make_factor(2, 0x0200)
    assert vm.clamp_and_round(0x4400, vm.INTEGER) == vm.make_factor(64, 0x4000)
    assert vm.clamp_and_round(0x0101, vm.FRACTIONAL_ODD) == vm.make_factor(3, 0x0101)
    assert vm.clamp_and_round(0x0300, vm.FRACTIONAL_ODD) == vm.make_factor(3, 0x0300)
    assert vm.clamp_and_round(0x0301, vm.FRACTIONAL_ODD) == vm.make_factor(5, 0x0301)
    assert vm.clamp_and_round(0x4000, vm.FRACTIONAL_ODD) == vm.make_factor(63, 0x3F00)
    assert vm.clamp_and_round(0x0100, vm.FRACTIONAL_EVEN) == vm.make_factor(2, 0x0200)
    assert vm.clamp_and_round(0x0201, vm.FRACTIONAL_EVEN) == vm.make_factor(4, 0x0201)
    assert vm.clamp_and_round(0xFFFF, vm.FRACTIONAL_EVEN) == vm.make_factor(64, 0x4000)
    assert vm.make_factor(1, 0x0100).step == 0x8000


# Review cases: mirrored index times step crossing at mid-edge

def test_fractional_odd_9_5_stays_in_order():
    factor = vm.clamp_and_round(0x0980, vm.FRACTIONAL_ODD)
    assert (factor.count, factor.step) == (11, 3449)

    # plain index times step from both ends would put point 5 past point 6
    assert 5 * factor.step > ONE - 5 * factor.step
    positions = factor.positions()
    assert positions[5] == 0x4000 - factor.step // 2
    assert positions[6] == 0x4000 + factor.step // 2
    check_point_set(factor, vm.FRACTIONAL_ODD)


def test_fractional_even_9_0_has_half_in_the_middle():
    factor = vm.clamp_and_round(0x0900, vm.FRACTIONAL_EVEN)
    assert factor.count == 10
    assert 5 * factor.step != 0x4000
    assert factor.positions()[5] == 0x4000
    check_point_set(factor, vm.FRACTIONAL_EVEN)


@pytest.mark.parametrize("domain", DOMAINS)
@pytest.mark.parametrize("partition,raw", [(vm.FRACTIONAL_ODD, 0x0980), (vm.FRACTIONAL_EVEN, 0x0900)])
def test_review_factors_give_a_clean_mesh(domain, partition, raw):
    check_patch(make(domain, partition, [raw] * 4, [raw] * 2))
    check_patch(make(domain, partition, [0x0100, raw, 0x2000, raw], [raw, 0x0300]))


# Stitch rule, worked by hand

def test_stitch_tie_advances_the_outer_chain():
    outer = [("o0", 0), ("o1", 10), ("o2", 20)]
    inner = [("i0", 0), ("i1", 10)]
    assert vm.stitch(outer, inner) == [("o0", "o1", "i0"), ("o1", "i1", "i0"), ("o1", "o2", "i1")]
    assert vm.stitch(outer, inner, clockwise=True)[1] == ("o1", "i0", "i1")


def test_stitch_of_bottom_side():
    # edge 0 has three segments, ring 1 of a 4 by 4 quad has two
    mesh = vm.tessellate(make(vm.QUAD, vm.INTEGER, [0x300, 0x100, 0x100, 0x100], [0x400, 0x400]))
    o = [(0, 0), (10923, 0), (21845, 0), (ONE, 0)]
    i = [(8192, 8192), (16384, 8192), (24576, 8192)]
    assert mesh.triangles[:5] == [(o[0], o[1], i[0]), (o[1], i[1], i[0]), (o[1], o[2], i[1]),
                                  (o[2], i[2], i[1]), (o[2], o[3], i[2])]


# Meshes

@pytest.mark.parametrize("domain", DOMAINS)
@pytest.mark.parametrize("partition", PARTITIONS)
def test_inside_factors_in_steps_of_1_256(domain, partition):
    for raw in range(0x0880, 0x0A80):
        check_patch(make(domain, partition, [raw, 0x0100, raw + 0x0333, 0x0600], [raw, 0x1000 - raw]))


@pytest.mark.parametrize("domain", DOMAINS)
@pytest.mark.parametrize("partition", PARTITIONS)
def test_small_factors_in_steps_of_1_256(domain, partition):
    rng = random.Random(partition * 2 + domain)
    for raw in range(0x0001, 0x0500, 3):
        edges = [rng.randint(1, 0x0600) for _ in range(4)]
        check_patch(make(domain, partition, edges, [raw, rng.randint(1, 0x0600)]))


def test_every_small_integer_quad():
    rng = random.Random(1)
    for nx in range(1, 11):
        for ny in range(1, 11):
            edges = [rng.randint(1, 12) * 256 for _ in range(4)]
            check_patch(make(vm.QUAD, vm.INTEGER, edges, [nx * 256, ny * 256]))
            check_patch(make(vm.QUAD, vm.INTEGER, [0x100] * 4, [nx * 256, ny * 256]))


def test_every_small_integer_triangle():
    rng = random.Random(2)
    for n in range(1, 17):
        edges = [rng.randint(1, 20) * 256 for _ in range(3)]
        check_patch(make(vm.TRIANGLE, vm.INTEGER, edges, [n * 256]))
        check_patch(make(vm.TRIANGLE, vm.INTEGER, [n * 256] * 3, [n * 256]))


def test_random_patches():
    rng = random.Random(2024)
    for _ in range(300):
        check_patch(random_patch(rng, high=0x2000))


def test_random_large_patches():
    rng = random.Random(7)
    for _ in range(20):
        check_patch(random_patch(rng, low=0x2000, high=0xFFFF))


@pytest.mark.parametrize("domain", DOMAINS)
@pytest.mark.parametrize("partition", PARTITIONS)
def test_factor_corners(domain, partition):
    corners = [0x0001, 0x0080, 0x00FF, 0x0100, 0x0101, 0x01FF, 0x0200, 0x0201, 0x02FF,
               0x0300, 0x0301, 0x3EFF, 0x3F00, 0x3F01, 0x4000, 0x4001, 0x4400, 0xFFFF]
    rng = random.Random(domain * 3 + partition)
    for inside in corners:
        check_patch(make(domain, partition, [inside] * 4, [inside, inside]))
        for _ in range(2):
            check_patch(make(domain, partition, rng.sample(corners, 4), [inside, rng.choice(corners)]))


@pytest.mark.parametrize("clockwise", [False, True])
def test_winding_bit_swaps_two_vertices(clockwise):
    patch = make(vm.QUAD, vm.FRACTIONAL_ODD, [0x0980] * 4, [0x0700, 0x0C40], clockwise)
    mesh = check_patch(patch)
    for triangle in mesh.triangles:
        assert (twice_area(*triangle) < 0) == clockwise


# Rings and counts

def test_ring_widths_and_points():
    rng = random.Random(5)
    for _ in range(200):
        patch = random_patch(rng, high=0x1800)
        decoded = vm.decode(patch)
        if decoded.culled:
            continue
        rings = vm.Rings(decoded)
        counts = [factor.count for factor in decoded.insides]
        assert decoded.rings == min(counts) // 2
        for k in range(1, decoded.rings + 1):
            widths = [count - 2 * k for count in counts]
            points = len(rings.points(k))
            if decoded.domain == vm.TRIANGLE:
                assert points == (3 * widths[0] if widths[0] else 1)
            elif min(widths) > 0:
                assert points == 2 * sum(widths)
            else:
                assert points == max(widths) + 1
        assert min(rings.widths(decoded.rings)) in (0, 1)


def test_positions_strictly_monotonic_along_every_side():
    rng = random.Random(11)
    for _ in range(150):
        decoded = vm.decode(random_patch(rng, high=0x2000))
        if decoded.culled:
            continue
        rings = vm.Rings(decoded)
        for k in range(decoded.rings + 1):
            if not rings.is_proper(k):
                continue
            for side in range(decoded.sides):
                chain = rings.proper_chain(k, side)
                keys = [key for _, key in chain]
                assert all(a < b for a, b in zip(keys, keys[1:]))
                us = [point[0] for point, _ in chain]
                vs = [point[1] for point, _ in chain]
                if decoded.domain == vm.QUAD:
                    along = [us, vs, [-u for u in us], [-v for v in vs]][side]
                else:
                    along = [vs, [-v for v in vs], us][side]
                assert all(a < b for a, b in zip(along, along[1:])), (k, side, chain)


@pytest.mark.parametrize("domain,partition,factors,expected", [
    (vm.QUAD, vm.FRACTIONAL_ODD, [8] * 6, (100, 162)),
    (vm.QUAD, vm.INTEGER, [64] * 6, (65 * 65, 2 * 64 * 64)),
    (vm.QUAD, vm.INTEGER, [1] * 6, (4, 2)),
    (vm.TRIANGLE, vm.INTEGER, [1] * 4, (3, 1)),
    (vm.TRIANGLE, vm.FRACTIONAL_EVEN, [2] * 4, (7, 6)),
    (vm.TRIANGLE, vm.INTEGER, [3] * 4, (12, 13)),
    (vm.QUAD, vm.INTEGER, [4, 4, 4, 4, 1, 4], (19, 20)),
    (vm.QUAD, vm.FRACTIONAL_ODD, [1, 1, 1, 1, 1, 2], (8, 10)),
    (vm.QUAD, vm.FRACTIONAL_ODD, [0, 8, 8, 8, 8, 8], (0, 0)),
])
def test_counts(domain, partition, factors, expected):
    patch = vm.make_patch(domain, partition, factors)
    assert vm.counts(patch) == expected
    check_patch(patch)


def test_picture_frame():
    decoded = vm.decode(vm.make_patch(vm.QUAD, vm.FRACTIONAL_ODD, [1, 1, 1, 1, 1, 5]))
    assert decoded.insides[0] == vm.make_factor(3, 0x0101)
    decoded = vm.decode(vm.make_patch(vm.QUAD, vm.INTEGER, [1, 1, 1, 2, 1, 1]))
    assert decoded.insides == [vm.make_factor(2, 0x0200)] * 2
    decoded = vm.decode(vm.make_patch(vm.QUAD, vm.INTEGER, [1, 1, 1, 1, 1, 1]))
    assert decoded.rings == 0


def test_culling():
    assert vm.decode(vm.Patch(domain=2)).culled and vm.decode(vm.Patch(domain=2)).error
    assert vm.decode(vm.Patch(partition=3)).error
    triangle = make(vm.TRIANGLE, vm.INTEGER, [0x100] * 3, [0x100])
    assert not vm.decode(triangle).culled
    triangle.inside_factors[1] = 0
    triangle.edge_factors[3] = 0
    assert not vm.decode(triangle).culled
    triangle.edge_factors[2] = 0
    assert vm.decode(triangle).culled and not vm.decode(triangle).error


# Neighbours across an edge

@pytest.mark.parametrize("partition", PARTITIONS)
def test_shared_edge_points_coincide_in_reverse(partition):
    rng = random.Random(partition)
    for _ in range(40):
        raw = rng.randint(1, 0x4400)
        left = make(vm.QUAD, partition, [0x300, raw, 0x500, 0x700], [0x400, 0x600])
        right = make(vm.QUAD, partition, [0x200, 0x900, 0x300, raw], [0x500, 0x500])
        left_edge = vm.Rings(vm.decode(left)).edge_sets[1]
        right_edge = vm.Rings(vm.decode(right)).edge_sets[3]
        assert [ONE - v for v in reversed(right_edge)] == left_edge


# Patch word and command line

def test_word_round_trip():
    rng = random.Random(3)
    for _ in range(100):
        word = rng.getrandbits(212)
        word &= ~(((1 << 10) - 1) << 6)
        patch = vm.decode_word(word)
        assert vm.encode_word(patch) == word


def test_command_line():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "vsu_model.py")
    result = subprocess.run([sys.executable, script, "--quad", "--partition", "odd",
                             "--factors", "8", "8", "8", "8", "8", "8"],
                            capture_output=True, text=True, check=True)
    assert "points 100" in result.stdout
    assert "triangles 162" in result.stdout
