# ---------------------------------------------------------------------------
# test_arith.py  dot product, adder and compare against hand cases
# ---------------------------------------------------------------------------

import random
import unittest
from fractions import Fraction

from model import (
    RNE, RD, RU, ONE, CANONICAL_NAN, MAX_FINITE, POSITIVE_INFINITY, NEGATIVE_INFINITY,
    POSITIVE_ZERO, NEGATIVE_ZERO, MIN_NORMAL, SIGN,
    dot, add, sub, addcmp, compare, flush, negate, pack,
)

TWO = 0x40000000


def power(exponent):
    return pack(0, exponent + 127, 0)


# ---------------------------------------------------------------------------
# Independent rounding from exact fractions
# ---------------------------------------------------------------------------

def exact_value(bits):
    sign, exponent, fraction = (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF
    if exponent == 0:
        value = Fraction(0)
    else:
        value = Fraction(0x800000 | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if sign else value


def fraction_round(value, mode):
    # value != 0; returns (bits, overflow)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if mode == RNE:
        if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
            whole += 1
    elif mode == RD and sign == 1 and rest > 0:
        whole += 1
    elif mode == RU and sign == 0 and rest > 0:
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31, False
    if exponent > 127:
        if mode == RNE or (mode == RD and sign) or (mode == RU and not sign):
            return (sign << 31) | 0x7F800000, True
        return (sign << 31) | MAX_FINITE, True
    return (sign << 31) | ((exponent + 127) << 23) | (whole - 0x800000), False


def fraction_dot(a, b, c, d, mode):
    words = [flush(word) for word in (a, b, c, d)]
    nans = [(word >> 23) & 0xFF == 0xFF and word & 0x7FFFFF != 0 for word in words]
    if any(nans):
        return CANONICAL_NAN, False, False
    infinite = [word & 0x7FFFFFFF == 0x7F800000 for word in words]
    zero = [word & 0x7FFFFFFF == 0 for word in words]
    signs = [word >> 31 for word in words]
    product_signs = [signs[0] ^ signs[1], signs[2] ^ signs[3]]
    infinite_products = []
    for first, second in ((0, 1), (2, 3)):
        if (infinite[first] and zero[second]) or (infinite[second] and zero[first]):
            return CANONICAL_NAN, True, False
        infinite_products.append(infinite[first] or infinite[second])
    if all(infinite_products) and product_signs[0] != product_signs[1]:
        return CANONICAL_NAN, True, False
    for index in (0, 1):
        if infinite_products[index]:
            return (product_signs[index] << 31) | 0x7F800000, False, False
    values = [exact_value(word) for word in words]
    total = values[0] * values[1] + values[2] * values[3]
    if total == 0:
        first_zero = values[0] * values[1] == 0
        second_zero = values[2] * values[3] == 0
        if first_zero and second_zero and product_signs[0] == product_signs[1]:
            return product_signs[0] << 31, False, False
        return (NEGATIVE_ZERO if mode == RD else POSITIVE_ZERO), False, False
    bits, overflow = fraction_round(total, mode)
    return bits, False, overflow


# ---------------------------------------------------------------------------
# Hand cases
# ---------------------------------------------------------------------------

class RoundingTest(unittest.TestCase):

    def test_nearest_ties_to_even(self):
        # 1 + 2^-24 is halfway between 1 and 1 + 2^-23, so RNE keeps the even 1.0
        self.assertEqual(dot(ONE, ONE, power(-24), ONE, RNE), (ONE, False, False))
        # 1 + 2^-23 + 2^-24 sits between an odd and an even significand, so it goes up
        self.assertEqual(dot(0x3F800001, ONE, power(-24), ONE, RNE), (0x3F800002, False, False))

    def test_directed_positive_and_negative(self):
        # 1 + 2^-30 lies strictly inside one ulp above 1.0
        self.assertEqual(dot(ONE, ONE, power(-30), ONE, RD)[0], ONE)
        self.assertEqual(dot(ONE, ONE, power(-30), ONE, RU)[0], 0x3F800001)
        self.assertEqual(dot(ONE, ONE, power(-30), ONE, RNE)[0], ONE)
        # -(1 + 2^-30): RD grows the magnitude, RU shrinks it
        minus_one = negate(ONE)
        self.assertEqual(dot(minus_one, ONE, negate(power(-30)), ONE, RD)[0], 0xBF800001)
        self.assertEqual(dot(minus_one, ONE, negate(power(-30)), ONE, RU)[0], 0xBF800000)

    def test_overflow_per_mode(self):
        # 2 * max finite = (2 - 2^-23) * 2^128, past the range in every mode
        self.assertEqual(dot(MAX_FINITE, TWO, 0, 0, RNE), (POSITIVE_INFINITY, False, True))
        self.assertEqual(dot(MAX_FINITE, TWO, 0, 0, RD), (MAX_FINITE, False, True))
        self.assertEqual(dot(MAX_FINITE, TWO, 0, 0, RU), (POSITIVE_INFINITY, False, True))
        minus_max = negate(MAX_FINITE)
        self.assertEqual(dot(minus_max, TWO, 0, 0, RNE), (NEGATIVE_INFINITY, False, True))
        self.assertEqual(dot(minus_max, TWO, 0, 0, RD), (NEGATIVE_INFINITY, False, True))
        self.assertEqual(dot(minus_max, TWO, 0, 0, RU), (minus_max, False, True))

    def test_overflow_boundary(self):
        # max + half an ulp (2^103) ties, and the odd all-ones significand rounds up to 2^128
        self.assertEqual(dot(MAX_FINITE, ONE, power(103), ONE, RNE), (POSITIVE_INFINITY, False, True))
        # RD truncates the same value back to max finite, which is no overflow
        self.assertEqual(dot(MAX_FINITE, ONE, power(103), ONE, RD), (MAX_FINITE, False, False))
        self.assertEqual(dot(MAX_FINITE, ONE, power(103), ONE, RU), (POSITIVE_INFINITY, False, True))

    def test_flush_below_minimum_normal(self):
        # 1.5 * 2^-63 * -2^-64 = -1.5 * 2^-127, below 2^-126, so -0 with the exact sign
        operand = pack(0, 127 - 63, 0x400000)
        for mode in (RNE, RD, RU):
            self.assertEqual(dot(operand, negate(power(-64)), 0, 0, mode), (NEGATIVE_ZERO, False, False))
        self.assertEqual(dot(operand, power(-64), 0, 0, RU), (POSITIVE_ZERO, False, False))

    def test_round_up_to_minimum_normal(self):
        # 2^-126 - 2^-151 = (2 - 2^-24) * 2^-127: 24 ones and a tie bit, so RNE and RU
        # carry to exactly 2^-126, which is normal and kept; RD truncates below it to +0
        arguments = (power(-63), power(-63), negate(power(-75)), power(-76))
        self.assertEqual(dot(*arguments, RNE), (MIN_NORMAL, False, False))
        self.assertEqual(dot(*arguments, RU), (MIN_NORMAL, False, False))
        self.assertEqual(dot(*arguments, RD), (POSITIVE_ZERO, False, False))

    def test_subnormal_inputs_read_as_zero(self):
        # 0x00000001 is +0 on input, so the product with 2^127 is +0
        self.assertEqual(dot(0x00000001, 0x7F000000, 0, 0, RNE), (POSITIVE_ZERO, False, False))
        # a negative subnormal keeps its sign as -0
        self.assertEqual(dot(0x807FFFFF, ONE, 0x807FFFFF, ONE, RNE), (NEGATIVE_ZERO, False, False))
        # a flushed subnormal times infinity is inf * 0
        self.assertEqual(dot(0x00000001, POSITIVE_INFINITY, 0, 0, RNE), (CANONICAL_NAN, True, False))


class ZeroSignTest(unittest.TestCase):

    def test_cancelling_products(self):
        # x*y + (-x)*y is an exact zero from nonzero products: +0, and -0 under RD
        x, y = 0x40490FDB, 0x3DCCCCCD
        self.assertEqual(dot(x, y, negate(x), y, RNE), (POSITIVE_ZERO, False, False))
        self.assertEqual(dot(x, y, negate(x), y, RU), (POSITIVE_ZERO, False, False))
        self.assertEqual(dot(x, y, negate(x), y, RD), (NEGATIVE_ZERO, False, False))

    def test_zero_products(self):
        # (-0)*1 + (-0)*1: both products are -0, so -0 in every mode
        for mode in (RNE, RD, RU):
            self.assertEqual(dot(NEGATIVE_ZERO, ONE, NEGATIVE_ZERO, ONE, mode), (NEGATIVE_ZERO, False, False))
        # (+0)*1 + (-0)*1: zeros of opposite sign follow the mode
        self.assertEqual(dot(POSITIVE_ZERO, ONE, NEGATIVE_ZERO, ONE, RNE)[0], POSITIVE_ZERO)
        self.assertEqual(dot(POSITIVE_ZERO, ONE, NEGATIVE_ZERO, ONE, RD)[0], NEGATIVE_ZERO)
        # add(-0, -0) = -0 and sub(+0, +0) = +0
        self.assertEqual(add(NEGATIVE_ZERO, NEGATIVE_ZERO)[0], NEGATIVE_ZERO)
        self.assertEqual(sub(POSITIVE_ZERO, POSITIVE_ZERO)[0], POSITIVE_ZERO)
        self.assertEqual(sub(NEGATIVE_ZERO, POSITIVE_ZERO)[0], NEGATIVE_ZERO)


class NanTest(unittest.TestCase):

    def test_invalid_operations(self):
        # inf * 0 and inf - inf make a NaN from non-NaN inputs
        self.assertEqual(dot(POSITIVE_INFINITY, POSITIVE_ZERO, ONE, ONE, RNE), (CANONICAL_NAN, True, False))
        self.assertEqual(dot(POSITIVE_INFINITY, ONE, NEGATIVE_INFINITY, ONE, RU), (CANONICAL_NAN, True, False))
        self.assertEqual(add(POSITIVE_INFINITY, NEGATIVE_INFINITY), (CANONICAL_NAN, True, False))
        self.assertEqual(sub(POSITIVE_INFINITY, POSITIVE_INFINITY), (CANONICAL_NAN, True, False))

    def test_infinities_that_stay_valid(self):
        # inf + inf of one sign is that infinity, with no overflow flag
        self.assertEqual(add(POSITIVE_INFINITY, POSITIVE_INFINITY), (POSITIVE_INFINITY, False, False))
        self.assertEqual(dot(NEGATIVE_INFINITY, TWO, MAX_FINITE, TWO, RNE), (NEGATIVE_INFINITY, False, False))

    def test_propagation(self):
        # any NaN input gives the canonical NaN without the invalid flag
        self.assertEqual(dot(0xFFFFFFFF, ONE, ONE, ONE, RNE), (CANONICAL_NAN, False, False))
        self.assertEqual(dot(ONE, ONE, ONE, 0x7F800001, RD), (CANONICAL_NAN, False, False))
        self.assertEqual(dot(0x7FA00000, ONE, POSITIVE_INFINITY, 0, RU), (CANONICAL_NAN, False, False))
        self.assertEqual(sub(ONE, 0xFFC00000), (CANONICAL_NAN, False, False))


class CancellationTest(unittest.TestCase):

    def test_full_product_width(self):
        # (1 + 2^-23)^2 - (1 + 2^-22) = 2^-46, which needs all 48 product bits
        self.assertEqual(dot(0x3F800001, 0x3F800001, negate(0x3F800002), ONE, RNE), (power(-46), False, False))
        # (1 + 2^-23)(1 - 2^-24) - 1 = 2^-24 - 2^-47 = (2^23 - 1) * 2^-47, exact
        self.assertEqual(dot(0x3F800001, 0x3F7FFFFF, negate(ONE), ONE, RD), (0x337FFFFE, False, False))
        self.assertEqual(dot(0x3F800001, 0x3F7FFFFF, negate(ONE), ONE, RU), (0x337FFFFE, False, False))

    def test_far_apart_exponents(self):
        # 2^100 - 2^-100 keeps only the sticky bit: RD steps one ulp below 2^100
        self.assertEqual(dot(power(100), ONE, negate(power(-100)), ONE, RNE)[0], power(100))
        self.assertEqual(dot(power(100), ONE, negate(power(-100)), ONE, RD)[0], pack(0, 126 + 100, 0x7FFFFF))
        self.assertEqual(dot(power(100), ONE, negate(power(-100)), ONE, RU)[0], power(100))


class CompareTest(unittest.TestCase):

    def test_adder_comparator_outputs(self):
        # 1 - 2 = -1 and 1 < 2; inf - inf is invalid while inf == inf
        self.assertEqual(addcmp(ONE, TWO, True), (0xBF800000, False, False, True, False, False))
        self.assertEqual(addcmp(POSITIVE_INFINITY, POSITIVE_INFINITY, True),
                         (CANONICAL_NAN, True, False, False, True, False))

    def test_ordering(self):
        self.assertEqual(compare(ONE, TWO), (True, False, False))
        self.assertEqual(compare(TWO, ONE), (False, False, False))
        self.assertEqual(compare(negate(TWO), negate(ONE)), (True, False, False))
        self.assertEqual(compare(NEGATIVE_INFINITY, negate(MAX_FINITE)), (True, False, False))

    def test_zeros_and_nan(self):
        self.assertEqual(compare(NEGATIVE_ZERO, POSITIVE_ZERO), (False, True, False))
        # a subnormal reads as zero, so it equals -0
        self.assertEqual(compare(0x00000005, NEGATIVE_ZERO), (False, True, False))
        self.assertEqual(compare(CANONICAL_NAN, ONE), (False, False, True))
        self.assertEqual(compare(ONE, 0xFF800001), (False, False, True))
        self.assertEqual(compare(CANONICAL_NAN, CANONICAL_NAN), (False, False, True))


# ---------------------------------------------------------------------------
# Random and edge-biased inputs
# ---------------------------------------------------------------------------

SPECIAL_WORDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFF800001,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
]


def edge_word(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice(SPECIAL_WORDS)
    if choice < 0.3:
        exponent = rng.choice([1, 2, 3, 60, 61, 62, 63, 64, 65, 66, 190, 191, 192, 193, 252, 253, 254])
        return pack(rng.getrandbits(1), exponent, rng.getrandbits(23))
    if choice < 0.4:
        return pack(rng.getrandbits(1), rng.randrange(100, 155), rng.choice([0, 1, 0x7FFFFF, 0x400000]))
    return pack(rng.getrandbits(1), rng.randrange(1, 255), rng.getrandbits(23))


def edge_quad(rng):
    a, b, c, d = (edge_word(rng) for _ in range(4))
    shape = rng.random()
    if shape < 0.25:
        # near cancellation: c*d close to -(a*b)
        c = negate(a) ^ rng.choice([0, 1, 2, 3])
        d = b ^ rng.choice([0, 1])
    elif shape < 0.35:
        # products straddling the flush threshold
        a = pack(rng.getrandbits(1), rng.randrange(60, 68), rng.getrandbits(23))
        b = pack(rng.getrandbits(1), rng.randrange(60, 68), rng.getrandbits(23))
    elif shape < 0.45:
        # products straddling the overflow threshold
        a = pack(rng.getrandbits(1), rng.randrange(188, 196), rng.getrandbits(23))
        b = pack(rng.getrandbits(1), rng.randrange(188, 196), rng.getrandbits(23))
    return a, b, c, d


class RandomAgainstFractionsTest(unittest.TestCase):

    def run_mode(self, mode, seed):
        rng = random.Random(seed)
        for index in range(2000):
            if index % 2:
                quad = tuple(rng.getrandbits(32) for _ in range(4))
            else:
                quad = edge_quad(rng)
            expected = fraction_dot(*quad, mode)
            self.assertEqual(dot(*quad, mode), expected, "mode %d inputs %s" % (mode, [hex(w) for w in quad]))

    def test_nearest(self):
        self.run_mode(RNE, 11)

    def test_down(self):
        self.run_mode(RD, 12)

    def test_up(self):
        self.run_mode(RU, 13)

    def test_adder_matches_dot(self):
        rng = random.Random(14)
        for _ in range(2000):
            x, y = edge_word(rng), edge_word(rng)
            self.assertEqual(add(x, y), fraction_dot(x, ONE, y, ONE, RNE))
            self.assertEqual(sub(x, y), fraction_dot(x, ONE, y ^ SIGN, ONE, RNE))


if __name__ == "__main__":
    unittest.main()
