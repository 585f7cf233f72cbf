# ---------------------------------------------------------------------------
# __init__.py  reference model package exports
# ---------------------------------------------------------------------------

from .arith import (
    RNE, RD, RU,
    SIGN, CANONICAL_NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY, MAX_FINITE,
    MIN_NORMAL, ONE, POSITIVE_ZERO, NEGATIVE_ZERO,
    fields, pack, flush, negate, is_nan, is_infinity, is_zero, is_subnormal,
    classify, to_float, from_float, round_exact, order_key,
    dot, add, sub, addcmp, compare, less, equal, greater, less_equal, greater_equal,
)
from .queries import (
    BOX_REGISTERS, TRIANGLE_REGISTERS,
    plane_distance, box_detail, box_query, box_fields,
    permutation_fields, triangle_detail, triangle_query,
)
from .top import (
    BOX, TRIANGLE, THREADS, LANES, ALL_LANES,
    register_count, result_count, enabled_lanes, passes,
    pack_beat, unpack_beat, thread_words, thread_result,
    wave_detail, wave_results, lane_flags, result_beats,
)
from .generate import KINDS, CORNER_WORDS, random_box, random_triangle, random_wave
