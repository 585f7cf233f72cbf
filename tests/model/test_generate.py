# ---------------------------------------------------------------------------
# test_generate.py  operand generators and result word properties
# ---------------------------------------------------------------------------

import random
import unittest

from model import (
    KINDS, CORNER_WORDS, BOX, TRIANGLE, box_detail, box_fields, triangle_detail,
    random_box, random_triangle, random_wave, compare, is_nan, is_zero,
)

SAMPLES = 400


class GeneratorTest(unittest.TestCase):

    def test_shapes_and_repeatability(self):
        for kind in KINDS:
            first = random_box(random.Random(21), kind)
            self.assertEqual(len(first), 32)
            self.assertEqual(first, random_box(random.Random(21), kind))
            triangle = random_triangle(random.Random(22), kind)
            self.assertEqual(len(triangle), 17)
            self.assertTrue(all(0 <= word < 1 << 32 for word in first + triangle))
        with self.assertRaises(ValueError):
            random_box(random.Random(1), "dense")

    def test_hit_share(self):
        # hit-biased operands must hit often enough to exercise the ordering and the
        # result values, corner operands less often
        rng = random.Random(23)
        floors = {"hit-biased": (0.45, 0.5), "corner": (0.2, 0.15)}
        for kind, (box_floor, triangle_floor) in floors.items():
            child_hits = sum(box_detail(random_box(rng, kind))["result"] >> 12 & 7 for _ in range(SAMPLES))
            triangle_hits = sum(triangle_detail(random_triangle(rng, kind))["hit"] for _ in range(SAMPLES))
            self.assertGreater(child_hits / (4 * SAMPLES), box_floor, kind)
            self.assertGreater(triangle_hits / SAMPLES, triangle_floor, kind)

    def test_corner_coverage(self):
        # corner operands reach infinite and zero inverse directions, NaN and flushed
        # words, ties, and exact zero edge functions
        rng = random.Random(24)
        seen = set()
        for _ in range(SAMPLES):
            words = random_box(rng, "corner")
            inverse = words[3:6]
            if any(word & 0x7FFFFFFF == 0x7F800000 for word in inverse):
                seen.add("infinite direction")
            if any(is_zero(word) for word in inverse):
                seen.add("zero direction")
            if any(word in CORNER_WORDS and is_nan(word) for word in words):
                seen.add("nan")
            if any(word & 0x7F800000 == 0 and word & 0x7FFFFF for word in words):
                seen.add("subnormal")
            detail = box_detail(words)
            entries = [detail["entries"][child] for child in detail["order"]]
            if any(compare(left, right)[1] for left, right in zip(entries, entries[1:])):
                seen.add("tie")
            if any(detail["flags"]):
                seen.add("box flag")
            triangle = triangle_detail(random_triangle(rng, "corner"))
            if triangle["hit"] and any(is_zero(edge) for edge in (triangle["u"], triangle["v"], triangle["w"])):
                seen.add("zero edge")
            if is_zero(triangle["determinant"]):
                seen.add("zero determinant")
            if any(triangle["flags"]):
                seen.add("triangle flag")
        expected = {"infinite direction", "zero direction", "nan", "subnormal", "tie", "box flag",
                    "zero edge", "zero determinant", "triangle flag"}
        self.assertEqual(expected - seen, set())

    def test_wave_layout(self):
        rng = random.Random(25)
        mask, registers = random_wave(rng, TRIANGLE, "random", mask=0x1234)
        self.assertEqual(mask, 0x1234)
        self.assertEqual((len(registers), len(registers[0])), (17, 32))
        _, registers = random_wave(rng, BOX)
        self.assertEqual((len(registers), len(registers[0])), (32, 32))


class ResultWordTest(unittest.TestCase):

    def test_box_word_properties(self):
        # slots hold each hit child once, in ascending entry then index, and the
        # unused slots and bits 31..15 are zero
        rng = random.Random(26)
        for index in range(SAMPLES):
            detail = box_detail(random_box(rng, KINDS[index % len(KINDS)]))
            result = detail["result"]
            order, hit_mask, count = box_fields(result)
            self.assertEqual(result >> 15, 0)
            self.assertEqual(count, bin(hit_mask).count("1"))
            self.assertEqual(sorted(order), [child for child in range(4) if (hit_mask >> child) & 1])
            self.assertEqual(result & 0xFF, sum(child << (2 * slot) for slot, child in enumerate(order)))
            for left, right in zip(order, order[1:]):
                lt, eq, _ = compare(detail["entries"][left], detail["entries"][right])
                self.assertTrue(lt or (eq and left < right))

    def test_triangle_miss_is_zero(self):
        rng = random.Random(27)
        for index in range(SAMPLES):
            detail = triangle_detail(random_triangle(rng, KINDS[index % len(KINDS)]))
            if not detail["hit"]:
                self.assertEqual(detail["result"], [0, 0, 0, 0])
            else:
                self.assertFalse(is_zero(detail["determinant"]))


if __name__ == "__main__":
    unittest.main()
