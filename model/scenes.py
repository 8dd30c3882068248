"""Test scenes for tests/cases/, all from fixed seeds."""

import contextlib
import math

import numpy as np

from . import bvh
from . import fixed
from . import floatmodel
from .fixed import (NO_HIT, Config, MapImage, beam_fields, box_child, pack_beam, pack_hyp,
                    ray_recip, run_hypothesis, run_scene, score_bin)
from .hexio import write_scene

U_PER_M = 500


def m(value):
    return int(round(value * U_PER_M))


class Mesh:
    def __init__(self):
        self.tris = []

    def tri(self, v0, v1, v2):
        self.tris.append(bvh.Triangle(v0, v1, v2, len(self.tris)))

    def quad(self, p0, p1, p2, p3):
        """Rectangle as a fan of three triangles around the middle of its far edge."""
        mid = tuple((p2[i] + p3[i]) // 2 for i in range(3))
        self.tri(p0, p1, mid)
        self.tri(p1, p2, mid)
        self.tri(p0, mid, p3)

    def wall(self, x0, y0, x1, y1, z0, z1, max_len=4.0):
        """Vertical rectangle from (x0, y0) to (x1, y1), in metres."""
        length = math.hypot(x1 - x0, y1 - y0)
        pieces = max(1, math.ceil(length / max_len - 1e-9))
        for k in range(pieces):
            a = (x0 + (x1 - x0) * k / pieces, y0 + (y1 - y0) * k / pieces)
            b = (x0 + (x1 - x0) * (k + 1) / pieces, y0 + (y1 - y0) * (k + 1) / pieces)
            self.quad((m(a[0]), m(a[1]), m(z0)), (m(b[0]), m(b[1]), m(z0)),
                      (m(b[0]), m(b[1]), m(z1)), (m(a[0]), m(a[1]), m(z1)))

    def wall_with_door(self, x0, y0, x1, y1, door_from, door_to, height, door_height):
        """Door between fractions door_from and door_to of the wall's length."""
        def point(f):
            return x0 + (x1 - x0) * f, y0 + (y1 - y0) * f
        a, b = point(door_from), point(door_to)
        self.wall(x0, y0, a[0], a[1], 0.0, height)
        self.wall(b[0], b[1], x1, y1, 0.0, height)
        self.wall(a[0], a[1], b[0], b[1], door_height, height)

    def slab(self, x0, y0, x1, y1, z, tile=4.0):
        """Horizontal rectangle at height z, split into tiles."""
        nx = max(1, math.ceil((x1 - x0) / tile - 1e-9))
        ny = max(1, math.ceil((y1 - y0) / tile - 1e-9))
        for i in range(nx):
            for j in range(ny):
                xa, xb = x0 + (x1 - x0) * i / nx, x0 + (x1 - x0) * (i + 1) / nx
                ya, yb = y0 + (y1 - y0) * j / ny, y0 + (y1 - y0) * (j + 1) / ny
                self.quad((m(xa), m(ya), m(z)), (m(xb), m(ya), m(z)),
                          (m(xb), m(yb), m(z)), (m(xa), m(yb), m(z)))

    def box(self, x0, y0, x1, y1, z0, z1):
        """Furniture block: four sides and a top."""
        self.wall(x0, y0, x1, y0, z0, z1)
        self.wall(x1, y0, x1, y1, z0, z1)
        self.wall(x1, y1, x0, y1, z0, z1)
        self.wall(x0, y1, x0, y0, z0, z1)
        self.slab(x0, y0, x1, y1, z1)

    def table(self, x0, y0, x1, y1, height):
        """Top and four thin legs; each leg is one diagonal rectangle of two triangles."""
        self.slab(x0, y0, x1, y1, height)
        half = 0.03
        for x, y in ((x0 + 0.04, y0 + 0.04), (x1 - 0.04, y0 + 0.04),
                     (x1 - 0.04, y1 - 0.04), (x0 + 0.04, y1 - 0.04)):
            p0 = (m(x - half), m(y - half), 0)
            p1 = (m(x + half), m(y + half), 0)
            p2 = (m(x + half), m(y + half), m(height))
            p3 = (m(x - half), m(y - half), m(height))
            self.tri(p0, p1, p2)
            self.tri(p0, p2, p3)


class Scene:
    def __init__(self, name, image, config, hyps):
        self.name = name
        self.image = image
        self.config = config
        self.hyps = hyps
        self.results, self.perf = run_scene(image, config, hyps)

    def write(self, root):
        write_scene(f"{root}/{self.name}", self.image, self.config, self.hyps,
                    [r.word() for r in self.results], self.perf)


def q14(value):
    return int(round(value * 16384))


def unit_q14(vector):
    length = math.sqrt(sum(c * c for c in vector))
    return tuple(q14(c / length) for c in vector)


# reference map and scan

REF_ORIGIN = (m(-8.1), m(-6.1), m(-0.1))
REF_BOX_SCALE = 5
REF_BIN_SHIFT = 8
REF_TRUE_POSE = (-4.9, -2.31, 0.45, math.radians(250.6))


def reference_mesh():
    """Four rooms with doors, tables on legs and two cabinets, mostly around
    the scanner in the south-west room. Floor and ceiling are left out: the
    scan is nearly level, and large horizontal surfaces would make the
    four-entry stack overflow on many rays."""
    mesh = Mesh()
    height = 2.5
    for x0, y0, x1, y1 in ((-8.0, -6.0, 8.0, -6.0), (8.0, -6.0, 8.0, 6.0),
                           (8.0, 6.0, -8.0, 6.0), (-8.0, 6.0, -8.0, -6.0)):
        mesh.wall(x0, y0, x1, y1, 0.0, height, max_len=2.0)
    mesh.wall_with_door(1.0, -6.0, 1.0, 6.0, 0.42, 0.5, height, 2.1)
    mesh.wall_with_door(-8.0, 1.0, 1.0, 1.0, 0.6, 0.7, height, 2.1)
    mesh.wall_with_door(1.0, -1.5, 8.0, -1.5, 0.2, 0.33, height, 2.1)
    mesh.table(-3.88, -2.3, -3.32, -1.5, 0.45)
    mesh.table(-7.52, -1.81, -5.78, -1.13, 0.75)
    mesh.box(-5.09, -3.85, -4.17, -2.99, 0.0, 1.9)
    mesh.table(-2.17, -4.49, -1.66, -2.98, 0.75)
    mesh.table(-6.17, -3.41, -5.45, -2.83, 0.75)
    mesh.table(-7.63, -2.95, -6.53, -2.13, 0.75)
    mesh.box(-7.37, -4.62, -6.18, -4.13, 0.0, 0.45)
    mesh.table(-5.94, 0.09, -4.55, 0.95, 0.45)
    mesh.table(-2.11, 0.26, -1.17, 0.95, 0.75)
    return mesh


def reference_beams():
    """64 beams, one every 5.625 degrees of azimuth, alternately 0.5 degrees
    below and above level."""
    beams = []
    for i in range(64):
        azimuth = math.radians(360.0 * i / 64 + 1.3)
        elevation = math.radians(-0.5 if i % 2 == 0 else 0.5)
        beams.append(unit_q14((math.cos(azimuth) * math.cos(elevation),
                               math.sin(azimuth) * math.cos(elevation),
                               math.sin(elevation))))
    return beams


def likelihood_table(bin_shift, sigma_u=12.0, short_rate=0.15, floor=0.02):
    """Log-likelihood of each residual bin, scaled to 16 bits; bin 63 is no return."""
    width = (1 << bin_shift) / 16.0
    density = []
    for b in range(63):
        residual = (b - 32 + 0.5) * width
        hit = math.exp(-0.5 * (residual / sigma_u) ** 2)
        short = short_rate * math.exp(residual / 400.0) if residual < 0 else 0.0
        density.append(hit + short + floor)
    density.append(floor * 2)
    low = math.log(floor)
    high = math.log(max(density))
    return [int(round(65535 * (math.log(p) - low) / (high - low))) for p in density]


def measured_ranges(image, origin_m, yaw, beams, seed, noise_u=5.0):
    """Float casts at the true pose, plus Gaussian noise, in u."""
    fmap = floatmodel.FloatMap(image)
    rng = np.random.default_rng(seed)
    origin = tuple(float(m(c)) for c in origin_m)
    c, s = math.cos(yaw), math.sin(yaw)
    ranges = []
    for bx, by, bz in beams:
        d = ((c * bx - s * by) / 16384.0, (s * bx + c * by) / 16384.0, bz / 16384.0)
        best, _ = floatmodel.brute_force(fmap, origin, d)
        if best == math.inf:
            ranges.append(65535)
        else:
            ranges.append(int(min(max(round(best + rng.normal(0.0, noise_u)), 0), 65535)))
    return ranges


def hypotheses_around(pose, count, seed, spread_m=0.25, spread_deg=8.0, first_id=0x100):
    rng = np.random.default_rng(seed)
    x, y, z, yaw = pose
    hyps = []
    for i in range(count):
        if i == 0:
            dx = dy = dyaw = 0.0
        else:
            dx, dy = rng.uniform(-spread_m, spread_m, 2)
            dyaw = math.radians(rng.uniform(-spread_deg, spread_deg))
        angle = yaw + dyaw
        hyps.append(pack_hyp((m(x + dx), m(y + dy), m(z)), q14(math.cos(angle)),
                             q14(math.sin(angle)), first_id + i))
    return hyps


_reference_cache = {}


def reference_image():
    """Nodes, triangles, beams and likelihood table of the reference map."""
    if "image" not in _reference_cache:
        image = bvh.build(reference_mesh().tris, REF_ORIGIN, REF_BOX_SCALE).image
        beams = reference_beams()
        x, y, z, yaw = REF_TRUE_POSE
        ranges = measured_ranges(image, (x, y, z), yaw, beams, seed=11)
        for i, (direction, measured) in enumerate(zip(beams, ranges)):
            image.write(2, i, pack_beam(direction, measured))
        for i, entry in enumerate(likelihood_table(REF_BIN_SHIFT)):
            image.write(3, i, entry)
        _reference_cache["image"] = image
    return _reference_cache["image"]


def reference():
    image = reference_image()
    config = Config(REF_ORIGIN, REF_BOX_SCALE, 63, REF_BIN_SHIFT)
    return Scene("reference", image, config, hypotheses_around(REF_TRUE_POSE, 24, seed=21))


def single_beam():
    image = reference_image()
    config = Config(REF_ORIGIN, REF_BOX_SCALE, 0, REF_BIN_SHIFT)
    hyps = hypotheses_around(REF_TRUE_POSE, 64, seed=22, spread_m=0.5, spread_deg=180.0,
                             first_id=0x200)
    return Scene("single_beam", image, config, hyps)


def reconfig():
    image = reference_image()
    config = Config(REF_ORIGIN, REF_BOX_SCALE, 31, REF_BIN_SHIFT - 1)
    hyps = hypotheses_around(REF_TRUE_POSE, 8, seed=23, first_id=0x300)
    return Scene("reconfig", image, config, hyps)


# probes

def probe(count):
    """One beam along +x into a leaf of `count` parallel plates, farthest first."""
    tris = []
    for k in range(count):
        x = 1200 - 100 * k
        tris.append(bvh.Triangle((x, -200, -200), (x, 200, -200), (x, -200, 200), k))
    origin = (-16, -256, -256)
    built = bvh.build_from_tree((tris, None), origin, 3)
    image = built.image
    image.write(2, 0, pack_beam((16384, 0, 0), 1200 - 100 * (count - 1)))
    for i in range(64):
        image.write(3, i, 1000 + 17 * i)
    config = Config(origin, 3, 0, 4)
    hyps = [pack_hyp((0, -60, -40), 16384, 0, 0x400 + count)]
    return Scene(f"probe{count}", image, config, hyps)


# stack overflow

def overflow():
    """A chain of nodes whose far child is always a leaf, so a ray along the
    chain pushes one entry per level. The small plates cover the lower half
    of their box (y + z <= 0). The first plate is large and covers the upper
    half, so a ray there can hit only it, but its entry is the one that the
    overflow drops."""
    levels = 7
    chain = []
    for k in range(levels + 1):
        x = 1500 - 150 * k
        if k == 0:
            chain.append([bvh.Triangle((x, 400, 400), (x, -400, 400), (x, 400, -400), 0)])
        else:
            chain.append([bvh.Triangle((x, -100, -100), (x, 100, -100), (x, -100, 100), k)])
    spec = chain[levels]
    for k in range(levels - 1, -1, -1):
        spec = (chain[k], spec)
    origin = (-64, -512, -512)
    built = bvh.build_from_tree(spec, origin, 2)
    image = built.image
    beams = [(16384, 0, 0), unit_q14((1.0, 0.02, 0.02)), unit_q14((1.0, -0.03, 0.01)),
             (-16384, 0, 0)]
    for i, (direction, measured) in enumerate(zip(beams, (450, 1500, 600, 0))):
        image.write(2, i, pack_beam(direction, measured))
    for i in range(64):
        image.write(3, i, 5000 + 300 * i)
    config = Config(origin, 2, 3, 6)
    starts = [(0, -50, -50), (0, 50, 50), (0, 30, -60), (0, -90, 90), (0, 0, 0), (10, 95, 95)]
    hyps = [pack_hyp(start, 16384, 0, 0x500 + i) for i, start in enumerate(starts)]
    return Scene("overflow", image, config, hyps)


# saturation

def _bins(image, config, hyp_word):
    result = run_hypothesis(image, config, hyp_word, keep_rays=True)
    bins = []
    for beam_index, ray in enumerate(result.rays):
        measured = beam_fields(image.beam[beam_index])[1]
        bins.append(score_bin(ray.best, measured, config.bin_shift))
    return bins


def saturation():
    """Four beams of the reference map with table entries just under a
    quarter of the ceiling, so totals land within a few counts of 2**24."""
    reference = reference_image()
    image = MapImage()
    image.node = list(reference.node)
    image.tri_a = list(reference.tri_a)
    image.tri_b = list(reference.tri_b)
    image.beam = list(reference.beam)
    quarter = 1 << 22
    for b in range(63):
        image.write(3, b, quarter - 1 + (b * 5) % 3)
    image.write(3, 63, (1 << 24) - 1)
    config = Config(REF_ORIGIN, REF_BOX_SCALE, 3, REF_BIN_SHIFT)

    candidates = hypotheses_around(REF_TRUE_POSE, 80, seed=24, spread_m=0.6,
                                   spread_deg=40.0, first_id=0x600)
    by_total = {}
    for word in candidates:
        total = sum(image.lut[b] for b in _bins(image, config, word))
        by_total.setdefault(total, []).append(word)
    ceiling = (1 << 24) - 1
    if ceiling not in by_total or ceiling + 1 not in by_total:
        raise RuntimeError("saturation candidates miss the 2**24 edge")
    hyps = []
    for total in sorted(by_total):
        hyps.extend(by_total[total][:2])
    # outside the building looking out: every beam misses and takes bin 63
    hyps.append(pack_hyp((m(9.5), m(0.0), m(0.45)), 16384, 0, 0x6FF))
    return Scene("saturation", image, config, hyps)


# extremes

def _plate(axis, level, centre, half, tri_id):
    """Square plate normal to `axis` at `level`, as two triangles."""
    def point(a, b):
        p = [0, 0, 0]
        p[axis] = level
        others = [i for i in range(3) if i != axis]
        p[others[0]] = centre[0] + a
        p[others[1]] = centre[1] + b
        return tuple(p)
    return [bvh.Triangle(point(-half, -half), point(half, -half), point(half, half), tri_id),
            bvh.Triangle(point(-half, -half), point(half, half), point(-half, half), tri_id + 1)]


def extremes():
    """Boxes on both edges of the map grid, axis-aligned rays with zero
    direction components, triangles with det = 0, measured ranges of 0 and
    65535 and all 64 beams."""
    scale = 6
    low = -16383
    high = low + (511 << scale)
    origin = (low, low, low)
    tris = []
    tris += _plate(0, low, (0, 0), 1000, 0)
    tris += _plate(0, high, (0, 0), 1000, 2)
    tris += _plate(1, low, (0, 0), 1000, 4)
    tris += _plate(1, high, (0, 0), 1000, 6)
    tris += _plate(2, low, (0, 0), 1000, 8)
    tris += _plate(2, high, (0, 0), 1000, 10)
    # in the plane y = 0, which holds every ray along x from the centre
    tris.append(bvh.Triangle((2000, 0, -500), (3000, 0, -500), (2000, 0, 500), 12))
    # collinear vertices
    tris.append(bvh.Triangle((4000, 10, 10), (4500, 10, 10), (5000, 10, 10), 13))
    tris += _plate(0, 6000, (0, 0), 300, 14)
    image = bvh.build(tris, origin, scale).image

    axis_beams = [(16384, 0, 0), (0, 16384, 0), (0, 0, 16384),
                  (-16384, 0, 0), (0, -16384, 0), (0, 0, -16384)]
    rng = np.random.default_rng(31)
    beams = list(axis_beams)
    while len(beams) < 64:
        v = rng.normal(size=3)
        beams.append(unit_q14(v))
    ranges = [0, 65535, 16000, 65535, 0, 32704] + [int(r) for r in rng.integers(0, 65536, 58)]
    ranges[10] = 0
    ranges[11] = 65535
    for i, (direction, measured) in enumerate(zip(beams, ranges)):
        image.write(2, i, pack_beam(direction, measured))
    for i in range(64):
        image.write(3, i, (i * 40503) % 65536)
    config = Config(origin, scale, 63, 15)

    hyps = [pack_hyp((0, 0, 0), 16384, 0, 0x700),
            pack_hyp((0, 0, 0), 0, 16384, 0x701),
            pack_hyp((0, 0, 0), -16384, 0, 0x702),
            pack_hyp((0, 0, 0), 0, -16384, 0x703),
            pack_hyp((3500, 0, 0), 16384, 0, 0x704),
            pack_hyp((-16383, -16383, -16383), 11585, 11585, 0x705),
            pack_hyp((16383, 16383, 16383), 16384, 0, 0x706),
            pack_hyp((high, 0, 0), 0, 16384, 0x707)]
    return Scene("extremes", image, config, hyps)


def _small_map(name, scale, origin, span):
    """A few plates inside one grid span, cast from the centre."""
    centre = tuple(origin[i] + span // 2 for i in range(3))
    half = min(max(span // 8, 2), 1000)
    tris = []
    tris += _plate(0, origin[0], (centre[1], centre[2]), half, 0)
    tris += _plate(0, origin[0] + span, (centre[1], centre[2]), half, 2)
    tris += _plate(1, origin[1] + span, (centre[0], centre[2]), half, 4)
    tris += _plate(2, origin[2], (centre[0], centre[1]), half, 6)
    image = bvh.build(tris, origin, scale).image
    beams = [(16384, 0, 0), (-16384, 0, 0), (0, 16384, 0), (0, 0, -16384),
             unit_q14((1.0, 0.1, -0.05)), unit_q14((-1.0, -0.02, 0.03)),
             unit_q14((0.05, 1.0, 0.02)), unit_q14((0.01, -0.04, -1.0))]
    for i, direction in enumerate(beams):
        image.write(2, i, pack_beam(direction, span // 2))
    for i in range(64):
        image.write(3, i, 4096 * (i + 1) - 7 * i * i)
    config = Config(origin, scale, len(beams) - 1, 3 + scale)
    offsets = [(0, 0, 0), (span // 16, -span // 20, span // 24), (-span // 10, span // 12, 0)]
    hyps = []
    for i, offset in enumerate(offsets):
        start = tuple(centre[k] + offset[k] for k in range(3))
        hyps.append(pack_hyp(start, q14(math.cos(0.3 * i)), q14(math.sin(0.3 * i)),
                             0x800 + 16 * scale + i))
    return Scene(name, image, config, hyps)


def extremes_scale0():
    return _small_map("extremes_scale0", 0, (-200, 150, -300), 511)


def extremes_scale7():
    return _small_map("extremes_scale7", 7, (-16383, -16383, -16383), 32766)


# box edges

EDGE_LOW = 200
EDGE_HIGH = 300


def _edge_directions():
    """Twelve directions, each with one large component and two small ones
    of equal size. Equal small components give equal reciprocals on their
    two axes, so a slab entry on one of them can equal the exit on the other
    exactly."""
    sizes = (260, 301, 347, 389, 433, 478, 521, 577, 613, 671, 733, 797)
    directions = []
    for axis in range(3):
        first, second = [a for a in range(3) if a != axis]
        for signs in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
            small = sizes[len(directions)]
            large = int(round(math.sqrt(16384 ** 2 - 2 * small * small)))
            d = [0, 0, 0]
            d[first] = signs[0] * small
            d[second] = signs[1] * small
            d[axis] = large if signs[0] == signs[1] else -large
            directions.append((tuple(d), axis, first, second))
    return directions


def _edge_origin(direction, entering, leaving, along, distance):
    """Origin from which a ray meets the box edge where the slab of
    `entering` starts and the slab of `leaving` ends, `distance` u before
    each plane, with the meeting point half-way up the third axis."""
    origin = [0, 0, 0]
    sign_in = 1 if direction[entering] > 0 else -1
    sign_out = 1 if direction[leaving] > 0 else -1
    origin[entering] = (EDGE_LOW if sign_in > 0 else EDGE_HIGH) - sign_in * distance
    origin[leaving] = (EDGE_HIGH if sign_out > 0 else EDGE_LOW) - sign_out * distance
    run = abs(direction[along]) * distance / abs(direction[entering])
    sign_along = 1 if direction[along] > 0 else -1
    origin[along] = (EDGE_LOW + EDGE_HIGH) // 2 - sign_along * int(round(run))
    return tuple(origin)


def edges():
    """Rays that touch a box edge, so that tnear equals tfar exactly and the
    box is hit. Both children of the root have the same box, so every touch
    is made on child 0 and on child 1 in one step. Each of the twelve
    directions touches the edge both ways round (entry on the first small
    axis and exit on the second, and the reverse), from three distances."""
    low, high = EDGE_LOW, EDGE_HIGH
    first = bvh.Triangle((low, low, low), (high, high, low), (high, low, high), 0x0E0)
    second = bvh.Triangle((high, high, high), (low, low, high), (low, high, low), 0x0E1)
    origin = (0, 0, 0)
    built = bvh.build_from_tree(([first], [second]), origin, 0)
    image = built.image
    directions = _edge_directions()
    rng = np.random.default_rng(41)
    for i, (direction, _, _, _) in enumerate(directions):
        image.write(2, i, pack_beam(direction, int(rng.integers(0, 40000))))
    for i in range(64):
        image.write(3, i, (i * 52021 + 7717) % 65536)
    config = Config(origin, 0, len(directions) - 1, 9)

    hyps = []
    root = image.node[0]
    records = (root & ((1 << 64) - 1), root >> 64)
    for beam, (direction, along, axis_a, axis_b) in enumerate(directions):
        for entering, leaving in ((axis_a, axis_b), (axis_b, axis_a)):
            for distance in rng.integers(5, 220, 3):
                start = _edge_origin(direction, entering, leaving, along, int(distance))
                recips = [ray_recip(c) for c in direction]
                for record in records:
                    hit, tnear, tfar = box_child(record, start, recips, origin, 0, NO_HIT)
                    if not (hit and tnear == tfar and tnear > 0):
                        raise RuntimeError(f"beam {beam} from {start} does not touch the edge")
                hyps.append(pack_hyp(start, 16384, 0, 0x900 + len(hyps)))
    return Scene("edges", image, config, hyps)


# pop steps

def leaf_chain():
    """Four plates across +x. The root holds the farthest as a leaf beside
    an inner node, which holds the next as a leaf beside a node of the two
    nearest. A ray along +x pushes the far leaves under the inner nodes, takes
    the two nearest leaves in one entry and leaves a leaf on top of its
    stack, so its last box step is a pop step. Four hypotheses of 64 beams
    each keep every ray slot busy, since each ray needs eight triangle
    tests."""
    levels = (2000, 2600, 3200, 3800)
    leaves = [_plate(0, x, (0, 0), 600, 0xC00 + 2 * k) for k, x in enumerate(levels)]
    spec = (leaves[3], (leaves[2], (leaves[0], leaves[1])))
    origin = (0, -1024, -1024)
    built = bvh.build_from_tree(spec, origin, 3)
    image = built.image
    rng = np.random.default_rng(43)
    for i in range(64):
        azimuth = math.radians(-5.0 + 10.0 * i / 63)
        elevation = math.radians(rng.uniform(-5.0, 5.0))
        direction = unit_q14((math.cos(azimuth) * math.cos(elevation),
                              math.sin(azimuth) * math.cos(elevation), math.sin(elevation)))
        image.write(2, i, pack_beam(direction, int(2000 + rng.integers(-40, 41))))
    for i in range(64):
        image.write(3, i, 3000 + 211 * i)
    config = Config(origin, 3, 63, 7)
    hyps = []
    for i in range(4):
        yaw = math.radians(rng.uniform(-1.0, 1.0))
        start = (int(rng.integers(-100, 101)), int(rng.integers(-100, 101)),
                 int(rng.integers(-100, 101)))
        hyps.append(pack_hyp(start, q14(math.cos(yaw)), q14(math.sin(yaw)), 0xA00 + i))
    scene = Scene("leaf_chain", image, config, hyps)
    for hyp in hyps:
        for ray in run_hypothesis(image, config, hyp, keep_rays=True).rays:
            if ray.box_steps != 4 or ray.tri_tests != 8:
                raise RuntimeError("a leaf_chain ray misses a plate")
    return scene


# launches against a busy box tester

LAUNCH_CHAIN = 80


def launch():
    """A chain of inner nodes with one box, no triangles. Child 0 of each node
    but the last is the next node and child 1 is empty, so a ray that enters
    the box takes one box step per node and nothing else. The ten beams fan out along +x.
    The first hypothesis looks along +x, so its ten rays each take 80 box
    steps, and the others look along -x, so their rays miss the root's child
    and end after one step."""
    origin = (-8192, -8192, -8192)
    scale = 5
    qmin, qmax = bvh.quantize((1024, -2048, -1024), (4096, 2048, 1024), origin, scale)
    image = MapImage()
    for node in range(LAUNCH_CHAIN - 1):
        image.write(0, node, bvh.child_record(qmin, qmax, node + 1, 0))
    image.write(0, LAUNCH_CHAIN - 1, 0)
    rng = np.random.default_rng(47)
    for i in range(10):
        azimuth = math.radians(-13.5 + 3.0 * i)
        elevation = math.radians(rng.uniform(-4.0, 4.0))
        direction = unit_q14((math.cos(azimuth) * math.cos(elevation),
                              math.sin(azimuth) * math.cos(elevation), math.sin(elevation)))
        image.write(2, i, pack_beam(direction, int(rng.integers(500, 4000))))
    for i in range(64):
        image.write(3, i, 2500 + 97 * i)
    config = Config(origin, scale, 9, 6)
    hyps = [pack_hyp((0, 0, 0), 16384, 0, 0xB00),
            pack_hyp((0, 0, 0), -16384, 0, 0xB01),
            pack_hyp((-300, 200, 50), q14(math.cos(math.radians(170.0))),
                     q14(math.sin(math.radians(170.0))), 0xB02)]
    scene = Scene("launch", image, config, hyps)
    steps = [[ray.box_steps for ray in run_hypothesis(image, config, hyp, keep_rays=True).rays]
             for hyp in hyps]
    if steps[0] != [LAUNCH_CHAIN] * 10 or any(s != [1] * 10 for s in steps[1:]):
        raise RuntimeError(f"launch rays take {steps} box steps")
    return scene


# reciprocal seed table

SEED_PLANE_X = 12301
SEED_RANGE = 17000
SEED_PLATES = ((-512, -1400, 2047, 1023), (-512, 300, 2039, 1017))


def seed_changes(index):
    """The values that a fault in one table entry is checked against: the
    entry +-1 and +-2, and the entry with one of its 11 stored bits flipped.
    Bit 11 of every entry is a constant 1 in the RTL, so it is left out."""
    seed = fixed.SEED[index]
    return sorted({seed + d for d in (-2, -1, 1, 2)} | {seed ^ (1 << b) for b in range(11)})


@contextlib.contextmanager
def seed_entry(index, value):
    """The model with table entry `index` changed to `value`."""
    old = fixed.SEED[index]
    fixed.SEED[index] = value
    try:
        yield
    finally:
        fixed.SEED[index] = old


def _seed_plates():
    return [bvh.Triangle((SEED_PLANE_X, y0, z0), (SEED_PLANE_X, y0 + along_y, z0),
                         (SEED_PLANE_X, y0, z0 + along_z), 0x600 + k)
            for k, (y0, z0, along_y, along_z) in enumerate(SEED_PLATES)]


def _det_mantissa(det):
    lead = det.bit_length() - 1
    return det >> (lead - 17) if lead >= 17 else det << (17 - lead)


def seed_table():
    """Every entry of the reciprocal's seed table seen at the score. Two
    right triangles lie in the plane x = SEED_PLANE_X, one above the other,
    in one leaf under the root. The one beam points along +x, and each
    hypothesis turns it by its own yaw, with cos from 0.5 to 1.0, and stands
    SEED_RANGE u from the centre of one triangle's inner quarter. The
    triangle test's determinant is the triangle's two edge lengths times
    cos, so over the yaws its mantissa sweeps every table entry. For each
    entry the hypotheses are picked so that every value in seed_changes
    alters the reciprocal of at least one of them. The bin shift is 0, so
    each u/16 of distance from the measured range is a bin of its own with
    its own table value, and every distance falls well inside the 63 bins.
    The scene checks in the model that each hit is on its triangle and that
    each change of each entry alters at least one score."""
    plates = _seed_plates()
    stored = [bvh.orient(t) for t in plates]
    origin = (-16384, -16384, -16384)
    built = bvh.build_from_tree((plates, None), origin, 7)
    image = built.image
    image.write(2, 0, pack_beam((16384, 0, 0), SEED_RANGE))
    for b in range(64):
        image.write(3, b, 0x1000 * (b + 1) + b)
    config = Config(origin, 7, 0, 0)

    def recip_with(mant, seed):
        with seed_entry((mant >> 10) & 127, seed):
            return fixed.recip(mant)

    # candidates by table entry: (changes seen, plate, cos)
    candidates = {}
    for k, tri in enumerate(stored):
        for cos in range(8192, 16385):
            sin = int(round(math.sqrt(16384 ** 2 - cos * cos)))
            det = abs(fixed.tri_test((0, 0, 0), (cos, sin, 0), tri.e1, tri.e2, tri.v0,
                                     NO_HIT)["det"])
            mant = _det_mantissa(det)
            index = (mant >> 10) & 127
            plain = fixed.recip(mant)
            seen = frozenset(v for v in seed_changes(index) if recip_with(mant, v) != plain)
            candidates.setdefault(index, []).append((seen, k, cos))

    picks = []
    for index in range(128):
        wanted = set(seed_changes(index))
        while wanted:
            seen, k, cos = max(candidates.get(index, []), key=lambda c: len(c[0] & wanted),
                               default=(frozenset(), 0, 0))
            if not seen & wanted:
                raise RuntimeError(f"seed_table: no yaw shows entry {index} as {sorted(wanted)}")
            picks.append((index, k, cos))
            wanted -= seen

    hyps = []
    target = SEED_RANGE << 4
    for n, (index, k, cos) in enumerate(picks):
        y0, z0, along_y, along_z = SEED_PLATES[k]
        sin = int(round(math.sqrt(16384 ** 2 - cos * cos)))
        if n % 2:
            sin = -sin
        aim_y = y0 + along_y // 4
        aim_z = z0 + along_z // 4
        # The distance in u/16 is about (SEED_PLANE_X - x) * 2**18 / cos, and
        # rounding moves it by a few tens more, so the x nearest the measured
        # range is taken from the model.
        def hyp_at(x):
            y = aim_y - int(round((SEED_PLANE_X - x) * sin / cos))
            return pack_hyp((x, y, aim_z), cos, sin, 0x6000 + n)

        def error(x):
            best = run_hypothesis(image, config, hyp_at(x), keep_rays=True).rays[0].best
            return abs(best - target)

        start = SEED_PLANE_X - int(round(target * cos / (1 << 18)))
        hyps.append(hyp_at(min(range(start - 2, start + 3), key=error)))

    scene = Scene("seed_table", image, config, hyps)
    plain = run_scene(image, config, hyps)[0]
    for n, (index, k, cos) in enumerate(picks):
        ray = run_hypothesis(image, config, hyps[n], keep_rays=True).rays[0]
        bin_ = score_bin(ray.best, SEED_RANGE, 0)
        if ray.tri_id != plates[k].tri_id or not 4 <= bin_ <= 58:
            raise RuntimeError(f"seed_table: hypothesis {n} hits {ray.tri_id:#x} in bin {bin_}")
    for index in range(128):
        mine = [n for n, pick in enumerate(picks) if pick[0] == index]
        for value in seed_changes(index):
            with seed_entry(index, value):
                changed = [run_hypothesis(image, config, hyps[n]).word() for n in mine]
            if changed == [plain[n].word() for n in mine]:
                raise RuntimeError(f"seed_table: entry {index} as {value} changes no score")
    return scene


SCENES = {
    "reference": reference,
    "single_beam": single_beam,
    "probe1": lambda: probe(1),
    "probe2": lambda: probe(2),
    "probe3": lambda: probe(3),
    "overflow": overflow,
    "saturation": saturation,
    "extremes": extremes,
    "extremes_scale0": extremes_scale0,
    "extremes_scale7": extremes_scale7,
    "reconfig": reconfig,
    "edges": edges,
    "leaf_chain": leaf_chain,
    "launch": launch,
    "seed_table": seed_table,
}


