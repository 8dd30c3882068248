"""Model self-checks (python3 -m model selftest)."""

import os
import random
import re
import unittest

from . import bvh, fixed, floatmodel, hexio, scenes

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class Rounding(unittest.TestCase):
    def test_rne(self):
        cases = {(5, 1): 2, (7, 1): 4, (-5, 1): -2, (-7, 1): -4, (6, 2): 2,
                 (10, 2): 2, (14, 2): 4, (-6, 2): -2, (-10, 2): -2, (9, 0): 9}
        for (value, shift), expected in cases.items():
            self.assertEqual(fixed.rne(value, shift), expected, (value, shift))


class Reciprocal(unittest.TestCase):
    def test_seed_table(self):
        for i, seed in enumerate(fixed.SEED):
            exact = 4096 / (1 + (2 * i + 1) / 256)
            self.assertLessEqual(abs(seed - exact), 0.5, i)
            self.assertLess(seed, 1 << 12)

    def test_rtl_seed_table(self):
        path = os.path.join(ROOT, "rtl", "rayl_recip.sv")
        entries = {}
        with open(path) as source:
            for match in re.finditer(r"7'd(\d+):\s*seed\s*=\s*12'd(\d+);", source.read()):
                entries[int(match.group(1))] = int(match.group(2))
        self.assertEqual(entries, dict(enumerate(fixed.SEED)))

    def test_every_mantissa(self):
        worst = 0.0
        for mant in range(1 << 17, 1 << 18):
            seed = fixed.SEED[(mant >> 10) & 127]
            self.assertTrue(0 <= ((1 << 30) - mant * seed) >> 12 < (1 << 18), mant)
            r = fixed.recip(mant)
            self.assertTrue((1 << 16) <= r < (1 << 17), mant)
            exact = (1 << 34) / mant
            worst = max(worst, abs(r - exact) / exact)
        self.assertLess(worst, 2.0 ** -15)

    def test_ray_reciprocal(self):
        for d in range(-16384, 16385):
            sign, exponent, mantissa = fixed.ray_recip(d)
            magnitude = (1 + mantissa / 8192) * 2.0 ** (exponent - 1)
            if d == 0:
                self.assertEqual((sign, exponent, mantissa), (0, 15, 8191))
                continue
            self.assertEqual(sign, int(d < 0))
            exact = 16384 / abs(d)
            self.assertLess(abs(magnitude - exact) / exact, 2.0 ** -12.5, d)


def _random_triangle(rng):
    """A triangle facing the origin across a random direction, with the hit
    point well inside it."""
    while True:
        d = [rng.uniform(-1, 1) for _ in range(3)]
        length = sum(c * c for c in d) ** 0.5
        if length > 0.3:
            break
    unit = [c / length for c in d]
    d_q = tuple(int(round(c * 16384)) for c in unit)
    distance = rng.uniform(300, 12000)
    hit = [unit[i] * distance for i in range(3)]
    helper = [0.0, 0.0, 1.0] if abs(unit[2]) < 0.9 else [1.0, 0.0, 0.0]
    side = [unit[1] * helper[2] - unit[2] * helper[1], unit[2] * helper[0] - unit[0] * helper[2],
            unit[0] * helper[1] - unit[1] * helper[0]]
    norm = sum(c * c for c in side) ** 0.5
    side = [c / norm for c in side]
    other = [unit[1] * side[2] - unit[2] * side[1], unit[2] * side[0] - unit[0] * side[2],
             unit[0] * side[1] - unit[1] * side[0]]
    size = rng.uniform(600, 1150)
    tilt = rng.uniform(-0.4, 0.4)
    corners = []
    for a, b in ((-0.4, -0.4), (0.8, -0.3), (-0.3, 0.8)):
        corners.append(tuple(int(round(hit[i] + size * (a * side[i] + b * other[i])
                                       + tilt * size * a * unit[i])) for i in range(3)))
    return d_q, corners


class TriangleTest(unittest.TestCase):
    def test_against_float(self):
        rng = random.Random(5)
        for _ in range(400):
            d_q, (v0, v1, v2) = _random_triangle(rng)
            e1 = tuple(v1[i] - v0[i] for i in range(3))
            e2 = tuple(v2[i] - v0[i] for i in range(3))
            result = fixed.tri_test((0, 0, 0), d_q, e1, e2, v0, fixed.NO_HIT)
            d_f = tuple(c / 16384 for c in d_q)
            exact = floatmodel.moller_trumbore((0.0, 0.0, 0.0), d_f, tuple(map(float, v0)),
                                               tuple(map(float, e1)), tuple(map(float, e2)))
            self.assertIsNotNone(exact)
            self.assertTrue(result["nearer"], (d_q, v0, e1, e2))
            edge = min(sum(c * c for c in e1) ** 0.5, sum(c * c for c in e2) ** 0.5)
            bound = 0.5 + 2.0 * 1774.0 / edge + exact * 2.0 ** -13
            self.assertLess(abs(result["dist"] / 16 - exact), bound, (d_q, v0, e1, e2))

    def test_miss_and_det_zero(self):
        d = (16384, 0, 0)
        self.assertFalse(fixed.tri_test((0, 0, 0), d, (0, 0, 500), (0, 500, 0),
                                        (1000, 100, 100), fixed.NO_HIT)["valid"])
        flat = fixed.tri_test((0, 0, 0), d, (1000, 0, 0), (0, 0, 1000), (2000, 0, -500),
                              fixed.NO_HIT)
        self.assertEqual(flat["det"], 0)
        self.assertFalse(flat["nearer"])


class Builder(unittest.TestCase):
    def _random_map(self, rng, count):
        tris = []
        for k in range(count):
            v0 = [rng.randint(-14000, 14000) for _ in range(3)]
            v1 = [v0[i] + rng.randint(-2000, 2000) for i in range(3)]
            v2 = [v0[i] + rng.randint(-2000, 2000) for i in range(3)]
            tris.append(bvh.Triangle(v0, v1, v2, 1000 + k))
        return tris

    def check_invariants(self, built, tris):
        image = built.image
        self.assertLessEqual(len(built.nodes), bvh.MAX_NODES)
        seen = []

        def walk(node):
            word = image.node[node]
            self.assertIsNotNone(word)
            under = []
            for record in (word & ((1 << 64) - 1), word >> 64):
                qmin, qmax, index, kind = fixed.child_fields(record)
                if kind == 0 and index == 0:
                    continue
                lower = [built.origin[i] + (qmin[i] << built.box_scale) for i in range(3)]
                upper = [built.origin[i] + (qmax[i] << built.box_scale) for i in range(3)]
                below = walk(index) if kind == 0 else list(range(index, index + kind))
                if kind:
                    seen.extend(below)
                under.extend(below)
                for tri in below:
                    e1, e2, v0, _ = fixed.tri_fields(image.tri_a[tri], image.tri_b[tri])
                    for vertex in (v0, [v0[i] + e1[i] for i in range(3)],
                                   [v0[i] + e2[i] for i in range(3)]):
                        for i in range(3):
                            self.assertTrue(lower[i] <= vertex[i] <= upper[i])
            return under

        walk(0)
        self.assertEqual(sorted(seen), list(range(len(tris))))
        ids = sorted(fixed.tri_fields(image.tri_a[t], image.tri_b[t])[3] for t in seen)
        self.assertEqual(ids, sorted(t.tri_id for t in tris))

    def test_random_maps(self):
        rng = random.Random(9)
        for count in (1, 2, 3, 4, 17, 256):
            tris = self._random_map(rng, count)
            built = bvh.build(tris, (-16383, -16383, -16383), 6)
            self.check_invariants(built, tris)

    def test_tight_boxes(self):
        rng = random.Random(10)
        tris = self._random_map(rng, 40)
        built = bvh.build(tris, (-16383, -16383, -16383), 6)
        for node, refs in enumerate(built.nodes):
            word = built.image.node[node]
            for slot, (kind, index) in enumerate(refs):
                record = (word >> (64 * slot)) & ((1 << 64) - 1)
                qmin, qmax, _, _ = fixed.child_fields(record)
                under = built.order[index:index + kind] if kind else None
                if under:
                    lower, upper = bvh.bounds(under)
                    for i in range(3):
                        self.assertEqual(qmin[i], (lower[i] + 16383) >> 6)
                        self.assertEqual(qmax[i], -((-16383 - upper[i]) >> 6))

    def test_refusals(self):
        good = bvh.Triangle((0, 0, 0), (100, 0, 0), (0, 100, 0), 0)
        long_edge = bvh.Triangle((0, 0, 0), (2048, 0, 0), (0, 100, 0), 1)
        far = bvh.Triangle((16384, 0, 0), (16300, 0, 0), (16300, 10, 0), 2)
        for bad in (long_edge, far):
            with self.assertRaises(bvh.MapError):
                bvh.build([good, bad], (-16383, -16383, -16383), 6)
        with self.assertRaises(bvh.MapError):
            bvh.build([good], (10, 0, 0), 0)
        with self.assertRaises(bvh.MapError):
            bvh.build([good], (-600, 0, 0), 0)
        with self.assertRaises(bvh.MapError):
            bvh.build([bvh.Triangle((0, 0, k), (10, 0, k), (0, 10, k), k) for k in range(257)],
                      (-16383, -16383, -16383), 6)


class Traversal(unittest.TestCase):
    def test_stack_overflow_drops_bottom(self):
        plates = [[bvh.Triangle((1500, 400, 400), (1500, -400, 400), (1500, 400, -400), 0)]]
        for k in range(1, 7):
            x = 1500 - 150 * k
            plates.append([bvh.Triangle((x, -100, -100), (x, 100, -100), (x, -100, 100), k)])
        spec = plates[-1]
        for plate in reversed(plates[:-1]):
            spec = (plate, spec)
        built = bvh.build_from_tree(spec, (-64, -512, -512), 2)
        config = fixed.Config((-64, -512, -512), 2, 0, 0)
        near = fixed.cast(built.image, config, (0, -50, -50), (16384, 0, 0))
        self.assertTrue(near.overflow)
        self.assertEqual(near.tri_id, 6)
        # through the open halves only the first plate is in the way, and its
        # entry is the one that the overflow dropped
        open_ray = fixed.cast(built.image, config, (0, 50, 50), (16384, 0, 0))
        self.assertTrue(open_ray.overflow)
        self.assertEqual(open_ray.best, fixed.NO_HIT)
        unlimited = fixed.cast(built.image, config, (0, 50, 50), (16384, 0, 0), stack_depth=None)
        self.assertNotEqual(unlimited.best, fixed.NO_HIT)
        self.assertEqual(unlimited.tri_id, 0)

    def test_leaf_pairs_and_pop_step(self):
        tris = [bvh.Triangle((x, -100, -100), (x, 100, -100), (x, -100, 100), x)
                for x in (300, 400, 500, 600)]
        spec = (([tris[0]], [tris[1]]), ([tris[2]], [tris[3]]))
        built = bvh.build_from_tree(spec, (0, -128, -128), 2)
        config = fixed.Config((0, -128, -128), 2, 0, 0)
        ray = fixed.cast(built.image, config, (0, -50, -50), (16384, 0, 0), trace=True)
        self.assertEqual(ray.tri_id, 300)
        self.assertEqual(ray.log[0]["leaves"], [])
        self.assertEqual(ray.log[1]["leaves"], [(0, 1), (1, 1)])
        self.assertEqual(ray.box_steps, 3)


class Scenes(unittest.TestCase):
    def test_written_scenes_match(self):
        names = [n for n in sorted(os.listdir(CASES))
                 if os.path.isfile(os.path.join(CASES, n, "map.hex"))]
        self.assertTrue(names, "no scene in tests/cases")
        for name in names:
            if name == "reference":
                continue
            image, config, hyps, scores, perf = hexio.read_scene(os.path.join(CASES, name))
            results, model_perf = fixed.run_scene(image, config, hyps)
            self.assertEqual([r.word() for r in results], scores, name)
            self.assertEqual(list(model_perf), perf, name)

    def test_seed_table_sees_every_entry(self):
        """Each change that scenes.seed_changes lists, of each entry of the
        seed table, alters a score of the written seed_table scene. Only the
        hypotheses whose hit takes its reciprocal from that entry are run."""
        image, config, hyps, scores, _ = hexio.read_scene(os.path.join(CASES, "seed_table"))
        by_entry = {}
        for n, hyp in enumerate(hyps):
            fields = fixed.hyp_fields(hyp)
            beam, _ = fixed.beam_fields(image.beam[0])
            d = fixed.rotate(fields["cos"], fields["sin"], beam)
            ray = fixed.cast(image, config, fields["origin"], d, trace=True)
            hits = [test for entry in ray.log for test in entry["tests"] if test["valid"]]
            self.assertEqual(len(hits), 1, n)
            lead = hits[0]["det"].bit_length() - 1
            by_entry.setdefault((hits[0]["det"] >> (lead - 17) >> 10) & 127, []).append(n)
        self.assertEqual(sorted(by_entry), list(range(128)))
        for index, mine in sorted(by_entry.items()):
            for value in scenes.seed_changes(index):
                with scenes.seed_entry(index, value):
                    changed = [fixed.run_hypothesis(image, config, hyps[n]).word() for n in mine]
                self.assertNotEqual(changed, [scores[n] for n in mine], (index, value))


if __name__ == "__main__":
    unittest.main()
