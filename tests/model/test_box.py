# ---------------------------------------------------------------------------
# test_box.py  box query against hand-derived results
# ---------------------------------------------------------------------------

import unittest

from model import (
    RD, RU, ONE, MAX_FINITE, CANONICAL_NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY,
    POSITIVE_ZERO, NEGATIVE_ZERO,
    from_float, negate, dot, plane_distance, box_query, box_detail, box_fields,
)


def box_words(origin, inverse, t_min, t_max, children):
    words = [from_float(value) if isinstance(value, float) else value for value in origin]
    words += [from_float(value) if isinstance(value, float) else value for value in inverse]
    words += [from_float(t_min) if isinstance(t_min, float) else t_min]
    words += [from_float(t_max) if isinstance(t_max, float) else t_max]
    for child in children:
        words += [from_float(value) if isinstance(value, float) else value for value in child]
    return words


def cube(low, high):
    return (low, high, low, high, low, high)


MISS_BEHIND = cube(-5.0, -4.0)


class PlaneDistanceTest(unittest.TestCase):

    def test_directed_rounding(self):
        # (1 + 2^-23) * 0x3EAAAAAB needs 48 bits, so the near (RD) and far (RU)
        # distances of the same plane are one ulp apart
        plane, inverse = 0x3F800001, 0x3EAAAAAB
        near = plane_distance(plane, POSITIVE_ZERO, inverse, True)
        far = plane_distance(plane, POSITIVE_ZERO, inverse, False)
        self.assertEqual(near, dot(plane, inverse, POSITIVE_ZERO, negate(inverse), RD))
        self.assertEqual(far, dot(plane, inverse, POSITIVE_ZERO, negate(inverse), RU))
        self.assertEqual(far[0], near[0] + 1)

    def test_overflow(self):
        # max * 2^127 overflows: a near plane rounds down to max finite, a far plane to +inf
        self.assertEqual(plane_distance(MAX_FINITE, POSITIVE_ZERO, 0x7F000000, True), (MAX_FINITE, False, True))
        self.assertEqual(plane_distance(MAX_FINITE, POSITIVE_ZERO, 0x7F000000, False), (POSITIVE_INFINITY, False, True))

    def test_infinite_inverse_direction(self):
        # p == o (also -0 against +0) gives -inf on a near plane and +inf on a far plane
        self.assertEqual(plane_distance(NEGATIVE_ZERO, POSITIVE_ZERO, POSITIVE_INFINITY, True),
                         (NEGATIVE_INFINITY, False, False))
        self.assertEqual(plane_distance(NEGATIVE_ZERO, POSITIVE_ZERO, NEGATIVE_INFINITY, False),
                         (POSITIVE_INFINITY, False, False))
        # otherwise the sign of p - o, flipped by a negative direction
        self.assertEqual(plane_distance(from_float(2.0), ONE, POSITIVE_INFINITY, True)[0], POSITIVE_INFINITY)
        self.assertEqual(plane_distance(from_float(2.0), ONE, NEGATIVE_INFINITY, True)[0], NEGATIVE_INFINITY)
        self.assertEqual(plane_distance(POSITIVE_ZERO, ONE, POSITIVE_INFINITY, False)[0], NEGATIVE_INFINITY)
        # infinite planes compare exactly too
        self.assertEqual(plane_distance(POSITIVE_INFINITY, POSITIVE_INFINITY, POSITIVE_INFINITY, False)[0],
                         POSITIVE_INFINITY)
        # a NaN operand gives NaN and no flag
        self.assertEqual(plane_distance(CANONICAL_NAN, ONE, POSITIVE_INFINITY, True), (CANONICAL_NAN, False, False))
        self.assertEqual(plane_distance(ONE, 0xFFC00000, NEGATIVE_INFINITY, False), (CANONICAL_NAN, False, False))


class BoxQueryTest(unittest.TestCase):

    def test_simple_hit_and_order(self):
        # o = 0, r = 1 makes every distance equal to its plane value. Entries are
        # child 0: 1, child 1: misses (y exit -2), child 2: 0.5, child 3: 1 (ties child 0).
        # Order 2, 0, 3 = 0b110010, mask 0b1101, count 3.
        words = box_words(
            (0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 100.0,
            [cube(1.0, 2.0), (5.0, 6.0, -3.0, -2.0, 1.0, 2.0), cube(0.5, 3.0), cube(1.0, 4.0)],
        )
        self.assertEqual(box_query(words), (0x3D32, (False, False)))
        self.assertEqual(box_fields(0x3D32), ([2, 0, 3], 0xD, 3))

    def test_miss(self):
        # boxes behind the origin: exit -4 is below entry t_min = 0
        words = box_words((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 100.0, [MISS_BEHIND] * 4)
        self.assertEqual(box_query(words), (0x0000, (False, False)))

    def test_equal_entries_take_lower_child_first(self):
        # child 1 and child 3 both enter at 1, child 0 at 2: order 1, 3, 0
        words = box_words(
            (0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 100.0,
            [cube(2.0, 3.0), cube(1.0, 2.0), MISS_BEHIND, cube(1.0, 5.0)],
        )
        self.assertEqual(box_query(words), (0x3B0D, (False, False)))

    def test_infinite_inverse_direction_positive(self):
        # r_x = +inf from o_x = 1, min plane near. Child 0 x [1, 2]: near p == o gives -inf.
        # Child 1 x [0, 1]: far p == o gives +inf. Child 2 x [2, 3]: entry +inf, miss.
        # Child 3 x [-1, 0.5]: exit -inf, miss. Children 0 and 1 both enter at t_min 0.
        yz = (0.0, 1.0, 0.0, 1.0)
        children = [(1.0, 2.0) + yz, (0.0, 1.0) + yz, (2.0, 3.0) + yz, (-1.0, 0.5) + yz]
        words = box_words((1.0, 0.5, 0.5), (POSITIVE_INFINITY, 1.0, 1.0), 0.0, 100.0, children)
        self.assertEqual(box_query(words), (0x2304, (False, False)))
        detail = box_detail(words)
        self.assertEqual(detail["planes"][0], (8, NEGATIVE_INFINITY, True))
        self.assertEqual(detail["planes"][7], (15, POSITIVE_INFINITY, False))

    def test_infinite_inverse_direction_negative(self):
        # r_x = -inf: the max plane is near. Child 0 x [1, 2]: far p == o gives +inf.
        # Child 1 x [0, 1]: near p == o gives -inf. Children 2 and 3 miss as before.
        yz = (0.0, 1.0, 0.0, 1.0)
        children = [(1.0, 2.0) + yz, (0.0, 1.0) + yz, (2.0, 3.0) + yz, (-1.0, 0.5) + yz]
        words = box_words((1.0, 0.5, 0.5), (NEGATIVE_INFINITY, 1.0, 1.0), 0.0, 100.0, children)
        self.assertEqual(box_query(words), (0x2304, (False, False)))
        detail = box_detail(words)
        self.assertEqual(detail["planes"][6], (14, POSITIVE_INFINITY, False))
        self.assertEqual(detail["planes"][7], (15, NEGATIVE_INFINITY, True))

    def test_origin_inside_slab_with_negative_zero_direction(self):
        # Direction x = -0 gives r_x = -inf, so the max plane is near. From o_x = 0
        # the near plane x = 1 gives -inf and the far plane x = -1 gives +inf, so
        # child 0 keeps entry t_min 0 and exit 1 from y and z, and is hit. Child 1
        # enters at 2 in y and z. Child 2 (x 1 to 2) lies above the origin: both x
        # planes give -inf and its exit is -inf. Child 3 (x -2 to -1) lies below:
        # both give +inf and its entry is +inf. Order 0, 1, mask 0b0011, count 2.
        children = [cube(-1.0, 1.0), (-1.0, 1.0, 2.0, 3.0, 2.0, 3.0),
                    (1.0, 2.0, -1.0, 1.0, -1.0, 1.0), (-2.0, -1.0, 1.0, 2.0, 1.0, 2.0)]
        words = box_words((0.0, 0.0, 0.0), (NEGATIVE_INFINITY, 1.0, 1.0), 0.0, POSITIVE_INFINITY, children)
        self.assertEqual(box_query(words), (0x2304, (False, False)))
        detail = box_detail(words)
        self.assertEqual(detail["planes"][0], (8, POSITIVE_INFINITY, False))
        self.assertEqual(detail["planes"][1], (9, NEGATIVE_INFINITY, True))
        self.assertEqual(detail["entries"][0], POSITIVE_ZERO)
        self.assertEqual(detail["exits"][0], from_float(1.0))
        self.assertEqual(detail["exits"][2], NEGATIVE_INFINITY)
        self.assertEqual(detail["entries"][3], POSITIVE_INFINITY)

    def test_zero_inverse_direction(self):
        # r_x = +0 makes every x distance a zero: -0 (RD) or +0 (RU) for a positive plane,
        # so exit is at most +0 and only entry 0 can hit. Children 0 and 1 hit with entry 0.
        # Child 2 has x max +inf, inf * 0 is NaN: that plane is skipped and invalid is set.
        # Child 3 enters y at 1.5 > exit 0 and misses. Order 0, 1, 2 by index.
        yz = (0.0, 1.0, 0.0, 1.0)
        children = [(0.0, 1.0) + yz, (2.0, 3.0) + yz, (0.0, POSITIVE_INFINITY) + yz,
                    (0.0, 1.0, 2.0, 3.0, 0.0, 1.0)]
        words = box_words((0.5, 0.5, 0.5), (POSITIVE_ZERO, 1.0, 1.0), 0.0, 100.0, children)
        self.assertEqual(box_query(words), (0x3724, (True, False)))
        detail = box_detail(words)
        self.assertEqual(detail["planes"][0], (8, NEGATIVE_ZERO, True))
        self.assertEqual(detail["planes"][1], (9, POSITIVE_ZERO, False))
        self.assertEqual(detail["planes"][13], (21, CANONICAL_NAN, False))

    def test_nan_interval(self):
        # a NaN t_min never updates and fails entry <= exit, so every child misses
        children = [cube(1.0, 2.0)] * 4
        words = box_words((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), CANONICAL_NAN, 100.0, children)
        self.assertEqual(box_query(words), (0x0000, (False, False)))
        words = box_words((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 0xFFC00001, children)
        self.assertEqual(box_query(words), (0x0000, (False, False)))

    def test_nan_plane_is_skipped(self):
        # a NaN x plane changes nothing; child 0 still enters at 1 from its y and z planes
        children = [(CANONICAL_NAN, 2.0, 1.0, 2.0, 1.0, 2.0)] + [MISS_BEHIND] * 3
        words = box_words((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 100.0, children)
        detail = box_detail(words)
        self.assertEqual(detail["result"], 0x1100)
        self.assertEqual(detail["entries"][0], from_float(1.0))

    def test_touching_interval(self):
        # entry == exit counts as a hit: box [1, 1] on x
        children = [(1.0, 1.0, 0.0, 3.0, 0.0, 3.0)] + [MISS_BEHIND] * 3
        words = box_words((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 100.0, children)
        self.assertEqual(box_query(words), (0x1100, (False, False)))

    def test_register_count(self):
        with self.assertRaises(ValueError):
            box_query([0] * 31)


if __name__ == "__main__":
    unittest.main()
