# Reference model tests

import random
import unittest

from tess_model import (FRAC_EVEN, FRAC_ODD, INTEGER, ISOLINE, ONE, OUT_ONE, POW2, QUAD, RESERVED, TRIANGLE,
                        Descriptor, Factor, Patch, Record, fixed8, largest_back_reference, patch_streams,
                        run_form, signed_area)


# Fractional short segments can be a few units long, and rounding to 16 bits may then turn a sliver over
SLIVER_AREA = 2048


def coverage_error(patch):
    """Describe what is wrong with a patch's triangles, or return None when they tile the domain."""
    if patch.lines or not patch.primitives:
        return None
    target = 1.0 if patch.d.domain == QUAD else 0.5
    area = 0.0
    for primitive in patch.primitives:
        piece = signed_area(patch, primitive)
        if piece < -SLIVER_AREA:
            return f"clockwise triangle {primitive}"
        area += piece
    area /= OUT_ONE * OUT_ONE
    if abs(area - target) > 1e-3:
        return f"area {area:.6f}, expected {target}"
    return None


class FactorTests(unittest.TestCase):

    def test_fixed_point_rounding(self):
        bits = Record.float_bits
        self.assertEqual(fixed8(bits(1.0)), 256)
        self.assertEqual(fixed8(bits(64.0)), 16384)
        self.assertEqual(fixed8(bits(1.5)), 384)
        self.assertEqual(fixed8(bits(1.0 + 1.0 / 512)), 257)
        self.assertEqual(fixed8(bits(200.0)), 0x7fff)
        self.assertEqual(fixed8(1), 0)

    def test_positions_end_at_one(self):
        for mode in (INTEGER, POW2, FRAC_ODD, FRAC_EVEN):
            for fx in range(256, 16385, 97):
                positions = Factor.from_fixed(fx, mode).positions()
                self.assertEqual(positions[0], 0)
                self.assertEqual(positions[-1], ONE)
                self.assertTrue(all(b > a for a, b in zip(positions, positions[1:])))

    def test_culling(self):
        for bad in (float('nan'), 0.0, -0.0, -2.0, float('-inf')):
            record = Record.from_floats([4, bad, 4, 4], [4, 4], QUAD, INTEGER)
            self.assertTrue(Descriptor(record).culled)
        record = Record.from_floats([4, 4, 4, float('nan')], [4, 4], TRIANGLE, INTEGER)
        self.assertFalse(Descriptor(record).culled)
        record = Record.from_floats([4, 4, 4, 4], [4, 4], RESERVED, INTEGER)
        self.assertTrue(Descriptor(record).culled)

    def test_clamps(self):
        record = Record.from_floats([float('inf'), 1e-40, 100, 64], [0.2, float('nan')], QUAD, FRAC_ODD)
        counts = [f.n for f in Descriptor(record).factors]
        self.assertEqual(counts, [63, 1, 63, 63, 2, 2])
        record = Record.from_floats([40, 40, 40, 40], [40, 40], QUAD, POW2)
        self.assertEqual([f.n for f in Descriptor(record, max_factor=48).factors], [32] * 6)


class WalkTests(unittest.TestCase):

    def test_known_counts(self):
        cases = [
            (QUAD, INTEGER, 16, 289, 298, 512),
            (QUAD, INTEGER, 64, 4225, 4356, 8192),
            (TRIANGLE, INTEGER, 64, 3169, 3267, 6144),
            (QUAD, INTEGER, 1, 4, 4, 2),
            (TRIANGLE, INTEGER, 1, 3, 3, 1),
        ]
        for domain, mode, factor, points, vertices, primitives in cases:
            record = Record.from_floats([factor] * 4, [factor] * 2, domain, mode)
            patch, words, indices = patch_streams(record)
            self.assertEqual(len(set(patch.vertices)), points)
            self.assertEqual(len(words), vertices)
            self.assertEqual(len(patch.primitives), primitives)
            self.assertEqual(len(indices), 3 * primitives)

    def test_isoline(self):
        record = Record.from_floats([4, 7, 1, 1], [1, 1], ISOLINE, INTEGER)
        patch, words, indices = patch_streams(record)
        self.assertEqual(len(words), 4 * 8)
        self.assertEqual(len(indices), 2 * 4 * 7)

    def test_random_patches_tile_the_domain(self):
        rng = random.Random(7)
        print("checking 600 random patches")
        for _ in range(600):
            domain = rng.choice([TRIANGLE, QUAD, ISOLINE])
            mode = rng.randrange(4)
            edges = [rng.uniform(0.5, 66) for _ in range(4)]
            insides = [rng.uniform(0.5, 66) for _ in range(2)]
            patch = Patch(Descriptor(Record.from_floats(edges, insides, domain, mode)))
            self.assertIsNone(coverage_error(patch), (domain, mode, edges, insides))
            self.assertLessEqual(largest_back_reference(patch), 255)
            for _, a_list, b_list in patch.commands:
                run_form(a_list)
                if b_list:
                    run_form(b_list)

    def test_checker_rejects_a_flipped_triangle(self):
        patch = Patch(Descriptor(Record.from_floats([5] * 4, [5] * 2, QUAD, INTEGER)))
        a, b, c = patch.primitives[30]
        patch.primitives[30] = (a, c, b)
        self.assertIsNotNone(coverage_error(patch))

    def test_checker_rejects_a_missing_triangle(self):
        patch = Patch(Descriptor(Record.from_floats([5] * 4, [5] * 2, QUAD, INTEGER)))
        del patch.primitives[0]
        self.assertIsNotNone(coverage_error(patch))


if __name__ == "__main__":
    unittest.main(verbosity=2)
