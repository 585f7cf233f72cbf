# ---------------------------------------------------------------------------
# queries.py  box and triangle query of one thread
# ---------------------------------------------------------------------------

from .arith import (
    RD, RU, ONE, POSITIVE_ZERO, CANONICAL_NAN, POSITIVE_INFINITY, NEGATIVE_INFINITY,
    dot, add, sub, compare, negate, flush, is_nan, is_infinity, order_key,
)

BOX_REGISTERS = 32
TRIANGLE_REGISTERS = 17

# box register map
BOX_ORIGIN = 0
BOX_INVERSE_DIRECTION = 3
BOX_T_MIN = 6
BOX_T_MAX = 7
BOX_CHILDREN = 8
BOX_CHILD_STRIDE = 6

# triangle register map
TRIANGLE_ORIGIN = 0
TRIANGLE_SHEAR = 3
TRIANGLE_PERMUTATION = 6
TRIANGLE_LIMIT = 7
TRIANGLE_VERTICES = 8


class Flags:

    def __init__(self):
        self.invalid = False
        self.overflow = False

    def take(self, result):
        bits, invalid, overflow = result
        self.invalid |= invalid
        self.overflow |= overflow
        return bits

    def pair(self):
        return self.invalid, self.overflow


def _check_length(words, length):
    if len(words) != length:
        raise ValueError("expected %d registers, got %d" % (length, len(words)))
    return [word & 0xFFFFFFFF for word in words]


# ---------------------------------------------------------------------------
# Box query
# ---------------------------------------------------------------------------

def plane_distance(plane, origin, inverse, near):
    # Returns (bits, invalid, overflow) of one slab plane.
    if is_infinity(inverse):
        plane = flush(plane)
        origin = flush(origin)
        if is_nan(plane) or is_nan(origin):
            return CANONICAL_NAN, False, False
        lt, eq, _ = compare(plane, origin)
        if eq:
            return (NEGATIVE_INFINITY if near else POSITIVE_INFINITY), False, False
        negative = lt != bool(inverse >> 31)
        return (NEGATIVE_INFINITY if negative else POSITIVE_INFINITY), False, False
    return dot(plane, inverse, origin, negate(inverse), RD if near else RU)


def box_detail(words):
    words = _check_length(words, BOX_REGISTERS)
    flags = Flags()
    origin = words[BOX_ORIGIN:BOX_ORIGIN + 3]
    inverse = words[BOX_INVERSE_DIRECTION:BOX_INVERSE_DIRECTION + 3]
    entries = [flush(words[BOX_T_MIN])] * 4
    exits = [flush(words[BOX_T_MAX])] * 4
    planes = []

    # planes in register order
    for register in range(BOX_CHILDREN, BOX_REGISTERS):
        child, offset = divmod(register - BOX_CHILDREN, BOX_CHILD_STRIDE)
        axis, is_max = divmod(offset, 2)
        near = bool(is_max) == bool(inverse[axis] >> 31)
        distance = flags.take(plane_distance(words[register], origin[axis], inverse[axis], near))
        planes.append((register, distance, near))
        if near:
            if compare(entries[child], distance)[0]:
                entries[child] = distance
        else:
            if compare(distance, exits[child])[0]:
                exits[child] = distance

    # hit test and ordering
    hits = []
    for child in range(4):
        lt, eq, _ = compare(entries[child], exits[child])
        if lt or eq:
            hits.append(child)
    order = sorted(hits, key=lambda child: (order_key(entries[child]), child))

    result = 0
    for slot, child in enumerate(order):
        result |= child << (2 * slot)
    for child in hits:
        result |= 1 << (8 + child)
    result |= len(hits) << 12

    return {
        "result": result,
        "flags": flags.pair(),
        "planes": planes,
        "entries": entries,
        "exits": exits,
        "order": order,
    }


def box_query(words):
    detail = box_detail(words)
    return detail["result"], detail["flags"]


def box_fields(result):
    # Splits a result word into (ordered children, hit mask, hit count).
    count = (result >> 12) & 7
    order = [(result >> (2 * slot)) & 3 for slot in range(count)]
    return order, (result >> 8) & 0xF, count


# ---------------------------------------------------------------------------
# Triangle query
# ---------------------------------------------------------------------------

def permutation_fields(word):
    return [min((word >> shift) & 3, 2) for shift in (0, 2, 4)]


def _is_zero_value(bits):
    return compare(bits, POSITIVE_ZERO)[1]


def triangle_detail(words):
    words = _check_length(words, TRIANGLE_REGISTERS)
    flags = Flags()
    origin = words[TRIANGLE_ORIGIN:TRIANGLE_ORIGIN + 3]
    shear_x, shear_y, scale_z = words[TRIANGLE_SHEAR:TRIANGLE_SHEAR + 3]
    kx, ky, kz = permutation_fields(words[TRIANGLE_PERMUTATION])
    limit = words[TRIANGLE_LIMIT]

    # translate
    translated = []
    for vertex in range(3):
        base = TRIANGLE_VERTICES + 3 * vertex
        translated.append([flags.take(sub(words[base + axis], origin[axis])) for axis in range(3)])

    # shear and scale
    sheared = []
    for point in translated:
        x = flags.take(dot(point[kx], ONE, negate(shear_x), point[kz]))
        y = flags.take(dot(point[ky], ONE, negate(shear_y), point[kz]))
        z = flags.take(dot(scale_z, point[kz], POSITIVE_ZERO, POSITIVE_ZERO))
        sheared.append((x, y, z))
    (ax, ay, az), (bx, by, bz), (cx, cy, cz) = sheared

    # edge functions
    u = flags.take(dot(cx, by, negate(cy), bx))
    v = flags.take(dot(ax, cy, negate(ay), cx))
    w = flags.take(dot(bx, ay, negate(by), ax))

    # determinant and distance
    partial = flags.take(add(u, v))
    determinant = flags.take(add(partial, w))
    distance_partial = flags.take(dot(u, az, v, bz))
    distance = flags.take(dot(w, cz, distance_partial, ONE))
    limit_margin = flags.take(dot(limit, determinant, negate(distance), ONE))

    # hit rule
    checked = (u, v, w, determinant, distance, limit_margin)
    hit = not any(is_nan(value) for value in checked) and not _is_zero_value(determinant)
    if hit:
        edges = (u, v, w)
        some_negative = any(compare(edge, POSITIVE_ZERO)[0] for edge in edges)
        some_positive = any(compare(POSITIVE_ZERO, edge)[0] for edge in edges)
        if some_negative and some_positive:
            hit = False
    if hit:
        if compare(POSITIVE_ZERO, determinant)[0]:
            hit = not compare(distance, POSITIVE_ZERO)[0] and not compare(limit_margin, POSITIVE_ZERO)[0]
        else:
            hit = not compare(POSITIVE_ZERO, distance)[0] and not compare(POSITIVE_ZERO, limit_margin)[0]

    if hit:
        result = [distance, determinant, u, v]
    else:
        result = [POSITIVE_ZERO] * 4

    return {
        "result": result,
        "flags": flags.pair(),
        "hit": hit,
        "translated": translated,
        "sheared": sheared,
        "u": u,
        "v": v,
        "w": w,
        "determinant": determinant,
        "distance_partial": distance_partial,
        "distance": distance,
        "limit_margin": limit_margin,
    }


def triangle_query(words):
    detail = triangle_detail(words)
    return detail["result"], detail["flags"]
