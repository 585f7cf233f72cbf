# ---------------------------------------------------------------------------
# test_triangle.py  triangle query against hand-derived results
# ---------------------------------------------------------------------------

import unittest

from model import (
    ONE, MAX_FINITE, CANONICAL_NAN, POSITIVE_INFINITY, POSITIVE_ZERO, NEGATIVE_ZERO,
    from_float, negate, permutation_fields, triangle_query, triangle_detail,
)

MISS = [POSITIVE_ZERO] * 4


def triangle_words(origin, shear, permutation, limit, vertices):
    def word(value):
        return from_float(value) if isinstance(value, float) else value
    words = [word(value) for value in origin] + [word(value) for value in shear]
    words += [permutation, word(limit)]
    for vertex in vertices:
        words += [word(value) for value in vertex]
    return words


# Ray along +z from (1, 2, -1): kx = 0, ky = 1, kz = 2, Sx = Sy = 0, Sz = 1.
# Translated vertices are A' = (-1, -1, 2), B' = (3, -1, 2), C' = (-1, 3, 2), and
# the shear leaves x and y alone, so
#   U = Cx*By - Cy*Bx = 1 - 9 = -8
#   V = Ax*Cy - Ay*Cx = -3 - 1 = -4
#   W = Bx*Ay - By*Ax = -3 - 1 = -4
#   det = -16, T1 = U*2 + V*2 = -24, T = W*2 + T1 = -32 (t = T/det = 2)
#   D = 10*det - T = -128
ORIGIN = (1.0, 2.0, -1.0)
SHEAR = (0.0, 0.0, 1.0)
PERMUTATION = 0x24
VERTICES = [(0.0, 1.0, 1.0), (4.0, 1.0, 1.0), (0.0, 5.0, 1.0)]
EXPECTED = [0xC2000000, 0xC1800000, 0xC1000000, 0xC0800000]


class TriangleQueryTest(unittest.TestCase):

    def test_plain_hit(self):
        words = triangle_words(ORIGIN, SHEAR, PERMUTATION, 10.0, VERTICES)
        self.assertEqual(triangle_query(words), (EXPECTED, (False, False)))
        detail = triangle_detail(words)
        self.assertEqual(detail["w"], from_float(-4.0))
        self.assertEqual(detail["limit_margin"], from_float(-128.0))

    def test_permutation_fields(self):
        # a field of 3 selects component 2, and bits above 5 are ignored
        self.assertEqual(permutation_fields(0x34), [0, 1, 2])
        self.assertEqual(permutation_fields(0xFFFFFF24), [0, 1, 2])
        for permutation in (0x34, 0xFFFFFF24, 0x80000034):
            words = triangle_words(ORIGIN, SHEAR, permutation, 10.0, VERTICES)
            self.assertEqual(triangle_query(words), (EXPECTED, (False, False)))

    def test_limit(self):
        # t = 2: a limit of 1.5 gives D = -24 + 32 = 8 > 0 with det < 0, a miss
        words = triangle_words(ORIGIN, SHEAR, PERMUTATION, 1.5, VERTICES)
        self.assertEqual(triangle_query(words), (MISS, (False, False)))
        # a limit of exactly 2 gives D = +0, which passes D <= 0
        words = triangle_words(ORIGIN, SHEAR, PERMUTATION, 2.0, VERTICES)
        self.assertEqual(triangle_query(words), (EXPECTED, (False, False)))
        self.assertEqual(triangle_detail(words)["limit_margin"], POSITIVE_ZERO)

    def test_zero_determinant(self):
        # A = B: U = 4, V = -4, W = 1 - 1 = +0, so det = +0 and the query misses
        vertices = [VERTICES[0], VERTICES[0], VERTICES[2]]
        words = triangle_words(ORIGIN, SHEAR, PERMUTATION, 10.0, vertices)
        self.assertEqual(triangle_query(words), (MISS, (False, False)))
        detail = triangle_detail(words)
        self.assertEqual([detail["u"], detail["v"], detail["w"]], [from_float(4.0), from_float(-4.0), POSITIVE_ZERO])
        self.assertEqual(detail["determinant"], POSITIVE_ZERO)

    def test_edge_on_the_ray(self):
        # Ray along +z from the origin through edge AB in the plane x = 0:
        # A = (0, -1, 2), B = (0, 3, 2), C = (2, -1, 2).
        # W = 0*(-1) + (-3)*0 = (-0) + (-0) = -0, U = 6, V = 2, det = 8,
        # T1 = 12 + 4 = 16, T = -0*2 + 16 = 16, D = 80 - 16 = 64. A -0 edge is not
        # negative, so this is a hit on the edge.
        vertices = [(0.0, -1.0, 2.0), (0.0, 3.0, 2.0), (2.0, -1.0, 2.0)]
        words = triangle_words((0.0, 0.0, 0.0), SHEAR, PERMUTATION, 10.0, vertices)
        self.assertEqual(triangle_query(words), ([0x41800000, 0x41000000, 0x40C00000, 0x40000000], (False, False)))
        self.assertEqual(triangle_detail(words)["w"], NEGATIVE_ZERO)

    def test_ray_outside(self):
        # moving the origin to x = 11 puts the ray outside: U, V and W differ in sign
        origin = (11.0, 2.0, -1.0)
        words = triangle_words(origin, SHEAR, PERMUTATION, 10.0, VERTICES)
        detail = triangle_detail(words)
        self.assertFalse(detail["hit"])
        self.assertEqual(detail["result"], MISS)

    def test_behind_the_origin(self):
        # vertices at z = -3 from o_z = -1 give t = -2: det < 0 and T > 0, a miss
        vertices = [(x, y, -3.0) for x, y, _ in VERTICES]
        words = triangle_words(ORIGIN, SHEAR, PERMUTATION, 10.0, vertices)
        self.assertEqual(triangle_query(words), (MISS, (False, False)))
        self.assertEqual(triangle_detail(words)["distance"], from_float(32.0))

    def test_nan_vertex(self):
        # a NaN input propagates to U and V and gives a miss without the invalid flag
        vertices = [VERTICES[0], VERTICES[1], (CANONICAL_NAN, 5.0, 1.0)]
        words = triangle_words(ORIGIN, SHEAR, PERMUTATION, 10.0, vertices)
        self.assertEqual(triangle_query(words), (MISS, (False, False)))

    def test_invalid_shear(self):
        # Sx = +inf turns every x into -inf, and W = Bx*Ay - By*Ax = inf - inf
        shear = (POSITIVE_INFINITY, 0.0, 1.0)
        words = triangle_words(ORIGIN, shear, PERMUTATION, 10.0, VERTICES)
        result, (invalid, overflow) = triangle_query(words)
        self.assertEqual(result, MISS)
        self.assertTrue(invalid)
        self.assertFalse(overflow)

    def test_overflow_in_translation(self):
        # max - (-max) overflows to +inf in the first subtraction
        origin = (negate(MAX_FINITE), 2.0, -1.0)
        vertices = [(MAX_FINITE, 1.0, 1.0), VERTICES[1], VERTICES[2]]
        words = triangle_words(origin, SHEAR, PERMUTATION, 10.0, vertices)
        self.assertTrue(triangle_query(words)[1][1])
        self.assertEqual(triangle_detail(words)["translated"][0][0], POSITIVE_INFINITY)

    def test_register_count(self):
        with self.assertRaises(ValueError):
            triangle_query([ONE] * 16)


if __name__ == "__main__":
    unittest.main()
