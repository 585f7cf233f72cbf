# ---------------------------------------------------------------------------
# arith.py  binary32 dot product, adder and compare
# ---------------------------------------------------------------------------

import struct

RNE = 0
RD = 1
RU = 2

SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
ONE = 0x3F800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

ZERO = 0
FINITE = 1
INFINITY = 2
NAN = 3

_HIDDEN = 1 << 23
_BIAS_SHIFT = 150


# ---------------------------------------------------------------------------
# Fields and classes
# ---------------------------------------------------------------------------

def fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def pack(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def flush(bits):
    bits &= 0xFFFFFFFF
    if bits & 0x7F800000 == 0:
        return bits & SIGN
    return bits


def negate(bits):
    return (bits ^ SIGN) & 0xFFFFFFFF


def is_nan(bits):
    return bits & 0x7F800000 == 0x7F800000 and bits & 0x7FFFFF != 0


def is_infinity(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def is_zero(bits):
    return bits & 0x7F800000 == 0


def is_subnormal(bits):
    return bits & 0x7F800000 == 0 and bits & 0x7FFFFF != 0


def classify(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return ZERO
    if exponent == 0xFF:
        return NAN if bits & 0x7FFFFF else INFINITY
    return FINITE


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", flush(bits)))[0]


def from_float(value):
    # Python floats round to nearest even here; values past the binary32
    # range saturate to infinity instead of raising.
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        bits = NEGATIVE_INFINITY if value < 0 else POSITIVE_INFINITY
    if is_nan(bits):
        return CANONICAL_NAN
    return bits


# ---------------------------------------------------------------------------
# Single rounding
# ---------------------------------------------------------------------------

def _overflow_result(sign, mode):
    if mode == RNE:
        return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY
    if mode == RD:
        return NEGATIVE_INFINITY if sign else MAX_FINITE
    return (SIGN | MAX_FINITE) if sign else POSITIVE_INFINITY


def round_exact(sign, magnitude, exponent, mode):
    # Rounds (-1)^sign * magnitude * 2^exponent, magnitude > 0, to binary32.
    # Returns (bits, overflow).
    shift = magnitude.bit_length() - 24
    if shift <= 0:
        significand = magnitude << -shift
    else:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        if remainder:
            if mode == RNE:
                half = 1 << (shift - 1)
                if remainder > half or (remainder == half and significand & 1):
                    significand += 1
            elif (mode == RD) == (sign == 1):
                significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1

    biased = exponent + shift + _BIAS_SHIFT
    if biased <= 0:
        return sign << 31, False
    if biased >= 0xFF:
        return _overflow_result(sign, mode), True
    return (sign << 31) | (biased << 23) | (significand - _HIDDEN), False


# ---------------------------------------------------------------------------
# Dot product
# ---------------------------------------------------------------------------

def _decode(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return ZERO, 0, 0
    if exponent == 0xFF:
        return (NAN if bits & 0x7FFFFF else INFINITY), 0, 0
    return FINITE, (bits & 0x7FFFFF) | _HIDDEN, exponent - _BIAS_SHIFT


def _product(x, y):
    sign = ((x ^ y) >> 31) & 1
    kind_x, significand_x, exponent_x = _decode(x)
    kind_y, significand_y, exponent_y = _decode(y)
    if kind_x == INFINITY or kind_y == INFINITY:
        if kind_x == ZERO or kind_y == ZERO:
            return NAN, sign, 0, 0
        return INFINITY, sign, 0, 0
    if kind_x == ZERO or kind_y == ZERO:
        return ZERO, sign, 0, 0
    return FINITE, sign, significand_x * significand_y, exponent_x + exponent_y


def dot(a, b, c, d, mode=RNE):
    # Returns (bits, invalid, overflow) of a*b + c*d rounded once.
    if mode not in (RNE, RD, RU):
        raise ValueError("rounding mode %r" % (mode,))
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    c &= 0xFFFFFFFF
    d &= 0xFFFFFFFF

    # NaN inputs
    for word in (a, b, c, d):
        if word & 0x7F800000 == 0x7F800000 and word & 0x7FFFFF:
            return CANONICAL_NAN, False, False

    kind_1, sign_1, magnitude_1, exponent_1 = _product(a, b)
    kind_2, sign_2, magnitude_2, exponent_2 = _product(c, d)

    # invalid and infinite products
    if kind_1 == NAN or kind_2 == NAN:
        return CANONICAL_NAN, True, False
    if kind_1 == INFINITY or kind_2 == INFINITY:
        if kind_1 == INFINITY and kind_2 == INFINITY and sign_1 != sign_2:
            return CANONICAL_NAN, True, False
        sign = sign_1 if kind_1 == INFINITY else sign_2
        return (NEGATIVE_INFINITY if sign else POSITIVE_INFINITY), False, False

    # zero products
    if kind_1 == ZERO and kind_2 == ZERO:
        if sign_1 == sign_2:
            return sign_1 << 31, False, False
        return (NEGATIVE_ZERO if mode == RD else POSITIVE_ZERO), False, False
    if kind_1 == ZERO:
        bits, overflow = round_exact(sign_2, magnitude_2, exponent_2, mode)
        return bits, False, overflow
    if kind_2 == ZERO:
        bits, overflow = round_exact(sign_1, magnitude_1, exponent_1, mode)
        return bits, False, overflow

    # exact sum of two finite products
    value_1 = -magnitude_1 if sign_1 else magnitude_1
    value_2 = -magnitude_2 if sign_2 else magnitude_2
    if exponent_1 >= exponent_2:
        total = (value_1 << (exponent_1 - exponent_2)) + value_2
        exponent = exponent_2
    else:
        total = value_1 + (value_2 << (exponent_2 - exponent_1))
        exponent = exponent_1
    if total == 0:
        return (NEGATIVE_ZERO if mode == RD else POSITIVE_ZERO), False, False
    if total < 0:
        bits, overflow = round_exact(1, -total, exponent, mode)
    else:
        bits, overflow = round_exact(0, total, exponent, mode)
    return bits, False, overflow


# ---------------------------------------------------------------------------
# Adder and compare
# ---------------------------------------------------------------------------

def add(x, y):
    return dot(x, ONE, y, ONE, RNE)


def sub(x, y):
    return dot(x, ONE, negate(y), ONE, RNE)


def addcmp(x, y, subtract=False):
    # Outputs of the adder-comparator: (sum, invalid, overflow, lt, eq, unordered).
    total, invalid, overflow = sub(x, y) if subtract else add(x, y)
    return (total, invalid, overflow) + compare(x, y)


def compare(x, y):
    # Returns (lt, eq, unordered) of x against y after the input flush.
    x = flush(x)
    y = flush(y)
    if is_nan(x) or is_nan(y):
        return False, False, True
    key_x = order_key(x)
    key_y = order_key(y)
    return key_x < key_y, key_x == key_y, False


def order_key(bits):
    # Sign-magnitude to a monotonic integer; both zeros map to 0.
    bits = flush(bits)
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits & SIGN else magnitude


def less(x, y):
    return compare(x, y)[0]


def equal(x, y):
    return compare(x, y)[1]


def greater(x, y):
    return compare(y, x)[0]


def less_equal(x, y):
    lt, eq, _ = compare(x, y)
    return lt or eq


def greater_equal(x, y):
    lt, eq, _ = compare(y, x)
    return lt or eq
