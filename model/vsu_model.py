#!/usr/bin/env python3
"""Reference model of the Pemba-VSU patch function.

A patch is decoded into segment counts and point sets, its rings are built
from the outside in, and each ring pair is stitched side by side, exactly as
the function page defines. Points are keyed by their (u, v) position, and a
triangle is a triple of positions, so the result does not depend on the
order in which the hardware emits anything.
"""

import argparse
import sys
from dataclasses import dataclass, field

ONE = 0x8000
HALF = 0x4000

QUAD = 0
TRIANGLE = 1

INTEGER = 0
FRACTIONAL_ODD = 1
FRACTIONAL_EVEN = 2

PARTITION_NAMES = {"integer": INTEGER, "odd": FRACTIONAL_ODD, "even": FRACTIONAL_EVEN}


# Patch word

@dataclass
class Patch:
    domain: int = QUAD
    partition: int = FRACTIONAL_ODD
    clockwise: bool = False
    new_draw: bool = False
    edge_factors: list = field(default_factory=lambda: [0x100] * 4)
    inside_factors: list = field(default_factory=lambda: [0x100] * 2)
    edge_ids: list = field(default_factory=lambda: [0] * 4)
    share: int = 0


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def decode_word(word):
    return Patch(
        domain=bits(word, 0, 2),
        partition=bits(word, 2, 2),
        clockwise=bool(bits(word, 4, 1)),
        new_draw=bool(bits(word, 5, 1)),
        edge_factors=[bits(word, 16 + 16 * i, 16) for i in range(4)],
        inside_factors=[bits(word, 80 + 16 * i, 16) for i in range(2)],
        edge_ids=[bits(word, 112 + 24 * i, 24) for i in range(4)],
        share=bits(word, 208, 4),
    )


def encode_word(patch):
    word = patch.domain | patch.partition << 2
    word |= int(patch.clockwise) << 4 | int(patch.new_draw) << 5
    for i, raw in enumerate(patch.edge_factors):
        word |= raw << (16 + 16 * i)
    for i, raw in enumerate(patch.inside_factors):
        word |= raw << (80 + 16 * i)
    for i, edge_id in enumerate(patch.edge_ids):
        word |= edge_id << (112 + 24 * i)
    return word | patch.share << 208


def make_patch(domain, partition, factors, clockwise=False):
    """Patch from factor values (edges, then insides) given as numbers like 9.5."""
    raw = [round(value * 256) for value in factors]
    edge_count = 3 if domain == TRIANGLE else 4
    edges = raw[:edge_count] + [0] * (4 - edge_count)
    insides = raw[edge_count:] + [0] * (2 - len(raw[edge_count:]))
    return Patch(domain=domain, partition=partition, clockwise=clockwise,
                 edge_factors=edges, inside_factors=insides)


# Factors and point sets

@dataclass(frozen=True)
class Factor:
    count: int
    effective: int
    step: int

    def positions(self):
        return point_set(self.count, self.step)


def make_factor(count, effective):
    return Factor(count, effective, (1 << 23) // effective)


def clamp_and_round(raw, partition):
    if partition == INTEGER:
        clamped = min(max(raw, 0x100), 0x4000)
        count = -(-clamped // 256)
        return make_factor(count, count * 256)
    if partition == FRACTIONAL_ODD:
        clamped = min(max(raw, 0x100), 0x3F00)
        count = -(-clamped // 256)
        count += 1 - count % 2
        return make_factor(count, clamped)
    clamped = min(max(raw, 0x200), 0x4000)
    count = -(-clamped // 256)
    count += count % 2
    return make_factor(count, clamped)


def point_set(count, step):
    positions = []
    for i in range(count + 1):
        j = min(i, count - i)
        if count % 2 == 0 and 2 * j == count:
            distance = HALF
        elif count % 2 == 1 and 2 * j == count - 1:
            distance = HALF - step // 2
        else:
            distance = j * step
        positions.append(distance if i == j else ONE - distance)
    return positions


@dataclass
class Decoded:
    domain: int
    partition: int
    clockwise: bool
    culled: bool
    error: bool
    edges: list
    insides: list

    @property
    def sides(self):
        return 3 if self.domain == TRIANGLE else 4

    @property
    def rings(self):
        if self.culled:
            return 0
        if self.domain == TRIANGLE:
            return self.insides[0].count // 2
        return min(self.insides[0].count, self.insides[1].count) // 2


def decode(patch):
    culled_patch = Decoded(patch.domain, patch.partition, patch.clockwise, True, False, [], [])
    if patch.domain > TRIANGLE or patch.partition > FRACTIONAL_EVEN:
        culled_patch.error = True
        return culled_patch

    if patch.domain == TRIANGLE:
        used_edges = patch.edge_factors[:3]
        used_insides = patch.inside_factors[:1]
    else:
        used_edges = patch.edge_factors[:4]
        used_insides = patch.inside_factors[:2]
    if 0 in used_edges + used_insides:
        return culled_patch

    edges = [clamp_and_round(raw, patch.partition) for raw in used_edges]
    insides = [clamp_and_round(raw, patch.partition) for raw in used_insides]

    # picture frame
    if any(factor.count > 1 for factor in edges + insides):
        for i, factor in enumerate(insides):
            if factor.count == 1 and patch.partition == INTEGER:
                insides[i] = make_factor(2, 0x200)
            elif factor.count == 1:
                insides[i] = make_factor(3, 0x101)

    return Decoded(patch.domain, patch.partition, patch.clockwise, False, False, edges, insides)


# Rings

class Rings:
    """Positions, keys and point ownership of every ring of a decoded patch."""

    def __init__(self, decoded):
        self.decoded = decoded
        self.edge_sets = [factor.positions() for factor in decoded.edges]
        self.inside_sets = [factor.positions() for factor in decoded.insides]

    def widths(self, k):
        """Segment counts of the sides of ring k."""
        decoded = self.decoded
        if k == 0:
            return [factor.count for factor in decoded.edges]
        if decoded.domain == TRIANGLE:
            return [decoded.insides[0].count - 2 * k] * 3
        ax = decoded.insides[0].count - 2 * k
        ay = decoded.insides[1].count - 2 * k
        return [ax, ay, ax, ay]

    def is_proper(self, k):
        return min(self.widths(k)) > 0

    def along(self, k, side):
        """Point set that runs along a side of ring k."""
        if k == 0:
            return self.edge_sets[side]
        if self.decoded.domain == QUAD and side % 2 == 1:
            return self.inside_sets[1]
        return self.inside_sets[0]

    def key(self, k, side, j):
        return self.along(k, side)[k + j]

    def position(self, k, side, j):
        if self.decoded.domain == TRIANGLE:
            return self.triangle_position(k, side, j)
        if k == 0:
            t = self.edge_sets[side][j]
            return [(t, 0), (ONE, t), (ONE - t, ONE), (0, ONE - t)][side]
        x = self.inside_sets[0]
        y = self.inside_sets[1]
        if side == 0:
            return x[k + j], y[k]
        if side == 1:
            return ONE - x[k], y[k + j]
        if side == 2:
            return ONE - x[k + j], ONE - y[k]
        return x[k], ONE - y[k + j]

    def triangle_position(self, k, side, j):
        if k == 0:
            p = 0
            t = self.edge_sets[side][j]
        else:
            p = self.inside_sets[0][k]
            t = self.inside_sets[0][k + j]
        h = p * 43691 // 65536
        g = h // 2
        return [(ONE - t - g, t - g), (h, ONE - t - g), (t - g, h)][side]

    def owned(self, k):
        """Points owned by each side of ring k, as lists of side indices j."""
        sides = self.decoded.sides
        widths = self.widths(k)
        if self.is_proper(k):
            return [list(range(widths[side])) for side in range(sides)]
        if sides == 3:
            return [[0], [], []]
        ax, ay = widths[0], widths[1]
        if ax == 0 and ay > 0:
            return [[], list(range(ay)), [], [0]]
        if ay == 0 and ax > 0:
            return [list(range(ax)), [0], [], []]
        return [[0], [], [], []]

    def points(self, k):
        owned = self.owned(k)
        return [self.position(k, side, j) for side in range(self.decoded.sides) for j in owned[side]]

    def proper_chain(self, k, side):
        """Side of a proper ring with its end corner, as (position, key) pairs."""
        sides = self.decoded.sides
        width = self.widths(k)[side]
        chain = [(self.position(k, side, j), self.key(k, side, j)) for j in range(width)]
        corner = self.position(k, (side + 1) % sides, 0)
        chain.append((corner, self.key(k, side, width)))
        return chain

    def inner_chain(self, k, side):
        if self.is_proper(k):
            return self.proper_chain(k, side)
        if self.decoded.domain == TRIANGLE:
            return [(self.position(k, 0, 0), 0)]

        ax, ay = self.widths(k)[0], self.widths(k)[1]
        if ax == 0 and ay > 0:
            line = [self.position(k, 1, j) for j in range(ay)] + [self.position(k, 3, 0)]
            if side == 0:
                line = line[:1]
            elif side == 2:
                line = line[-1:]
            elif side == 3:
                line = line[::-1]
            return [(point, self.inside_sets[1][k + m]) for m, point in enumerate(line)]
        if ay == 0 and ax > 0:
            line = [self.position(k, 0, j) for j in range(ax)] + [self.position(k, 1, 0)]
            if side == 1:
                line = line[-1:]
            elif side == 2:
                line = line[::-1]
            elif side == 3:
                line = line[:1]
            return [(point, self.inside_sets[0][k + m]) for m, point in enumerate(line)]
        return [(self.position(k, 0, 0), 0)]

    def close_chains(self, k):
        """Outer and inner chain that close the inside of ring k, or None."""
        if not self.is_proper(k):
            return None
        widths = self.widths(k)
        if self.decoded.domain == TRIANGLE:
            if widths[0] != 1:
                return None
            outer = [(self.position(k, 0, 0), 0), (self.position(k, 1, 0), 0)]
            inner = [(self.position(k, 2, 0), 0)]
            return outer, inner

        ax, ay = widths[0], widths[1]
        if ax == 1:
            keys = self.along(k, 1)
            outer = self.proper_chain(k, 1)
            left = [self.position(k, 0, 0)] + [self.position(k, 3, j) for j in reversed(range(ay))]
            inner = [(point, keys[k + m]) for m, point in enumerate(left)]
            return outer, inner
        if ay == 1:
            keys = self.along(k, 0)
            outer = self.proper_chain(k, 0)
            top = [self.position(k, 3, 0)] + [self.position(k, 2, j) for j in reversed(range(ax))]
            inner = [(point, keys[k + m]) for m, point in enumerate(top)]
            return outer, inner
        return None


# Stitching

def stitch(outer, inner, clockwise=False):
    """Triangles between two chains of (position, key) pairs."""
    triangles = []
    last_outer = len(outer) - 1
    last_inner = len(inner) - 1
    p = 0
    q = 0
    while p < last_outer or q < last_inner:
        if q == last_inner or (p < last_outer and outer[p + 1][1] <= inner[q + 1][1]):
            triangle = (outer[p][0], outer[p + 1][0], inner[q][0])
            p += 1
        else:
            triangle = (outer[p][0], inner[q + 1][0], inner[q][0])
            q += 1
        if clockwise:
            triangle = (triangle[0], triangle[2], triangle[1])
        triangles.append(triangle)
    return triangles


@dataclass
class Mesh:
    points: dict
    triangles: list


def tessellate(patch):
    """Points of a patch, keyed by (u, v) with their (ring, side, j), and its triangles."""
    decoded = decode(patch)
    if decoded.culled:
        return Mesh({}, [])

    rings = Rings(decoded)
    ring_count = decoded.rings
    points = {}
    for k in range(ring_count + 1):
        owned = rings.owned(k)
        for side in range(decoded.sides):
            for j in owned[side]:
                points[rings.position(k, side, j)] = (k, side, j)

    triangles = []
    for k in range(1, ring_count + 1):
        for side in range(decoded.sides):
            outer = rings.proper_chain(k - 1, side)
            inner = rings.inner_chain(k, side)
            triangles += stitch(outer, inner, decoded.clockwise)

    closing = rings.close_chains(ring_count)
    if closing is not None:
        triangles += stitch(*closing, decoded.clockwise)
    return Mesh(points, triangles)


def counts(patch):
    """Number of points and triangles of a patch, from its counts alone."""
    decoded = decode(patch)
    if decoded.culled:
        return 0, 0

    edge_total = sum(factor.count for factor in decoded.edges)

    def widths(k):
        if k == 0:
            return [factor.count for factor in decoded.edges]
        return [factor.count - 2 * k for factor in decoded.insides]

    def perimeter(k):
        if k == 0:
            return edge_total
        return (3 if decoded.domain == TRIANGLE else 2) * sum(widths(k))

    # a degenerate ring is a line or the centre point
    ring_count = decoded.rings
    point_count = edge_total
    triangle_count = 0
    for k in range(1, ring_count + 1):
        if min(widths(k)) > 0:
            point_count += perimeter(k)
        else:
            point_count += perimeter(k) // 2 + 1
        triangle_count += perimeter(k - 1) + perimeter(k)

    # closing the centre
    innermost = widths(ring_count)
    if min(innermost) == 1:
        if decoded.domain == TRIANGLE:
            triangle_count += 1
        elif innermost[0] == 1:
            triangle_count += 2 * innermost[1]
        else:
            triangle_count += 2 * innermost[0]
    return point_count, triangle_count


# Command line

def parse_factor(text):
    if text.lower().startswith("0x"):
        return int(text, 16) / 256
    return float(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Pemba-VSU patch reference model")
    domain = parser.add_mutually_exclusive_group()
    domain.add_argument("--quad", action="store_true", help="quad domain (default)")
    domain.add_argument("--triangle", action="store_true", help="triangle domain")
    parser.add_argument("--partition", choices=sorted(PARTITION_NAMES), default="odd")
    parser.add_argument("--factors", nargs="+", type=parse_factor, metavar="F",
                        help="edge factors then inside factors (9.5 or 0x0980)")
    parser.add_argument("--clockwise", action="store_true", help="set the winding bit")
    parser.add_argument("--word", help="256-bit patch word in hex, instead of the fields")
    parser.add_argument("--dump", action="store_true", help="print every point and triangle")
    options = parser.parse_args(argv)

    if options.word:
        patch = decode_word(int(options.word, 16))
    else:
        domain_code = TRIANGLE if options.triangle else QUAD
        wanted = 4 if options.triangle else 6
        factors = options.factors or [1.0] * wanted
        if len(factors) != wanted:
            parser.error(f"expected {wanted} factors, got {len(factors)}")
        patch = make_patch(domain_code, PARTITION_NAMES[options.partition], factors,
                           options.clockwise)

    decoded = decode(patch)
    point_count, triangle_count = counts(patch)
    print(f"word 0x{encode_word(patch):064x}")
    if decoded.culled:
        print("culled" + (" (error)" if decoded.error else ""))
    else:
        edges = " ".join(f"{factor.count}/0x{factor.effective:04x}" for factor in decoded.edges)
        insides = " ".join(f"{factor.count}/0x{factor.effective:04x}" for factor in decoded.insides)
        print(f"edges {edges}  insides {insides}  rings {decoded.rings}")
    print(f"points {point_count}")
    print(f"triangles {triangle_count}")

    if options.dump:
        mesh = tessellate(patch)
        for (u, v), (k, side, j) in sorted(mesh.points.items(), key=lambda item: item[1]):
            print(f"point {u:04x} {v:04x} ring {k} side {side} index {j}")
        for triangle in mesh.triangles:
            print("triangle " + "  ".join(f"{u:04x} {v:04x}" for u, v in triangle))
    return 0


if __name__ == "__main__":
    sys.exit(main())
