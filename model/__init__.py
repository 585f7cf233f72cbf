# ---------------------------------------------------------------------------
# __init__.py  reference model package exports
# ---------------------------------------------------------------------------

from .arith import (
    RNE, RD, RU,
    SIGN, CANONICAL_NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY, MAX_FINITE,
    MIN_NORMAL, ONE, POSITIVE_ZERO, NEGATIVE_ZERO,
    fields, pack, flush, negate, is_nan, is_infinity, is_zero, is_subnormal,
    classify, to_float, from_float, round_exact,
    dot, add, sub, compare, less, equal, greater, less_equal, greater_equal,
)
