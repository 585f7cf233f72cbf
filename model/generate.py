# ---------------------------------------------------------------------------
# generate.py  random box and triangle operands for tests
# ---------------------------------------------------------------------------

import math

from .arith import from_float, to_float, negate, is_zero, SIGN
from .queries import (
    BOX_REGISTERS, TRIANGLE_REGISTERS, BOX_ORIGIN, BOX_INVERSE_DIRECTION, BOX_T_MIN, BOX_T_MAX,
    BOX_CHILDREN, BOX_CHILD_STRIDE, TRIANGLE_ORIGIN, TRIANGLE_SHEAR, TRIANGLE_PERMUTATION,
    TRIANGLE_LIMIT, TRIANGLE_VERTICES,
)

KINDS = ("hit-biased", "corner", "random")

CORNER_WORDS = [
    0x00000000, 0x80000000,                      # zeros
    0x00000001, 0x807FFFFF, 0x00400000,          # subnormals that flush
    0x00800000, 0x80800000,                      # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF,                      # largest finite
    0x7F800000, 0xFF800000,                      # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,  # NaNs
    0x3F800000, 0xBF800000,
]


def _corner_word(rng):
    return rng.choice(CORNER_WORDS)


def _random_word(rng):
    if rng.random() < 0.2:
        return _corner_word(rng)
    return rng.getrandbits(32)


def _unit_vector(rng):
    while True:
        vector = [rng.gauss(0.0, 1.0) for _ in range(3)]
        length = math.sqrt(sum(component * component for component in vector))
        if length > 1e-3:
            return [component / length for component in vector]


def _check_kind(kind):
    if kind not in KINDS:
        raise ValueError("kind %r, expected one of %s" % (kind, ", ".join(KINDS)))


# ---------------------------------------------------------------------------
# Box operands
# ---------------------------------------------------------------------------

def _box_child(rng, origin, direction, t_low, t_high):
    if rng.random() < 0.65:
        # box around a point of the ray
        t = rng.uniform(t_low, t_high)
        center = [origin[axis] + t * direction[axis] + rng.uniform(-1.0, 1.0) for axis in range(3)]
        half = [rng.uniform(0.5, 8.0) for _ in range(3)]
    else:
        center = [rng.uniform(-128.0, 128.0) for _ in range(3)]
        half = [rng.uniform(0.1, 24.0) for _ in range(3)]
    planes = []
    for axis in range(3):
        planes.append(from_float(center[axis] - half[axis]))
        planes.append(from_float(center[axis] + half[axis]))
    return planes


def _hit_biased_box(rng):
    origin = [rng.uniform(-64.0, 64.0) for _ in range(3)]
    direction = _unit_vector(rng)
    if rng.random() < 0.1:
        direction[rng.randrange(3)] = rng.choice([0.0, -0.0])
    inverse = []
    for component in direction:
        if component == 0.0:
            inverse.append(negate(0x7F800000) if math.copysign(1.0, component) < 0 else 0x7F800000)
        else:
            inverse.append(from_float(1.0 / component))

    t_min = rng.choice([0.0, 0.0, rng.uniform(0.0, 4.0)])
    t_max = rng.choice([math.inf, rng.uniform(40.0, 200.0)])
    t_high = min(t_max, 150.0)

    words = [0] * BOX_REGISTERS
    words[BOX_ORIGIN:BOX_ORIGIN + 3] = [from_float(value) for value in origin]
    words[BOX_INVERSE_DIRECTION:BOX_INVERSE_DIRECTION + 3] = inverse
    words[BOX_T_MIN] = from_float(t_min)
    words[BOX_T_MAX] = from_float(t_max)
    for child in range(4):
        base = BOX_CHILDREN + BOX_CHILD_STRIDE * child
        words[base:base + BOX_CHILD_STRIDE] = _box_child(rng, origin, direction, t_min, t_high)

    # equal children for tied entries
    if rng.random() < 0.15:
        source, target = rng.sample(range(4), 2)
        source_base = BOX_CHILDREN + BOX_CHILD_STRIDE * source
        target_base = BOX_CHILDREN + BOX_CHILD_STRIDE * target
        words[target_base:target_base + BOX_CHILD_STRIDE] = words[source_base:source_base + BOX_CHILD_STRIDE]
    return words


BOX_CORNER_WEIGHTS = [3, 3, 1, 2, 1, 1, 2, 3, 1]


def _box_corner(rng, words):
    axis = rng.randrange(3)
    child = rng.randrange(4)
    plane = BOX_CHILDREN + BOX_CHILD_STRIDE * child + 2 * axis + rng.randrange(2)
    origin = words[BOX_ORIGIN + axis]
    choice = rng.choices(range(len(BOX_CORNER_WEIGHTS)), BOX_CORNER_WEIGHTS)[0]
    if choice == 0:
        # any register to a corner value
        words[rng.randrange(BOX_REGISTERS)] = _corner_word(rng)
    elif choice == 1:
        # infinite inverse direction; most slabs hold the origin, some with a plane on it
        words[BOX_INVERSE_DIRECTION + axis] = rng.choice([0x7F800000, 0xFF800000])
        for index in range(4):
            base = BOX_CHILDREN + BOX_CHILD_STRIDE * index + 2 * axis
            if rng.random() < 0.7:
                low = from_float(to_float(origin) - rng.uniform(0.0, 4.0))
                high = from_float(to_float(origin) + rng.uniform(0.0, 4.0))
                words[base:base + 2] = [low, high]
            if rng.random() < 0.4:
                on_plane = origin ^ (SIGN if is_zero(origin) and rng.random() < 0.5 else 0)
                words[base + rng.randrange(2)] = on_plane
    elif choice == 2:
        # zero inverse direction, which leaves an exit of at most zero
        words[BOX_INVERSE_DIRECTION + axis] = rng.choice([0x00000000, 0x80000000, 0x00000001, 0x807FFFFF])
        words[BOX_T_MIN] = rng.choice([0x00000000, 0x80000000, 0xFF800000])
    elif choice == 3:
        # NaN or infinite interval ends
        register = rng.choice([BOX_T_MIN, BOX_T_MAX])
        words[register] = rng.choice([0x7FC00000, 0xFF800001, 0x7F800000, 0xFF800000, 0x80000000])
    elif choice == 4:
        # empty interval at a point
        words[BOX_T_MAX] = words[BOX_T_MIN]
    elif choice == 5:
        # flushed operand against a zero of the other sign
        words[BOX_ORIGIN + axis] = rng.choice([0x00000001, 0x807FFFFF])
        words[plane] = rng.choice([0x00000000, 0x80000000])
    elif choice == 6:
        # plane at a corner value
        words[plane] = _corner_word(rng)
    elif choice == 7:
        # tie between two children
        source, target = rng.sample(range(4), 2)
        source_base = BOX_CHILDREN + BOX_CHILD_STRIDE * source
        target_base = BOX_CHILDREN + BOX_CHILD_STRIDE * target
        words[target_base:target_base + BOX_CHILD_STRIDE] = words[source_base:source_base + BOX_CHILD_STRIDE]
    else:
        # huge planes that overflow the directed distance
        words[plane] = rng.choice([0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000])
        words[BOX_INVERSE_DIRECTION + axis] = rng.choice([0x7F000000, 0xFF000000])
    return words


def random_box(rng, kind="hit-biased"):
    _check_kind(kind)
    if kind == "random":
        return [_random_word(rng) for _ in range(BOX_REGISTERS)]
    words = _hit_biased_box(rng)
    if kind == "corner":
        for _ in range(rng.randint(1, 2)):
            words = _box_corner(rng, words)
    return words


# ---------------------------------------------------------------------------
# Triangle operands
# ---------------------------------------------------------------------------

def _shear_constants(direction):
    kz = max(range(3), key=lambda axis: abs(direction[axis]))
    kx = (kz + 1) % 3
    ky = (kx + 1) % 3
    if direction[kz] < 0.0:
        kx, ky = ky, kx
    shear = [
        from_float(direction[kx] / direction[kz]),
        from_float(direction[ky] / direction[kz]),
        from_float(1.0 / direction[kz]),
    ]
    return shear, (kx, ky, kz)


def _permutation_word(rng, axes):
    fields = list(axes)
    word = 0
    for index, field in enumerate(fields):
        if field == 2 and rng.random() < 0.3:
            field = 3
        word |= field << (2 * index)
    if rng.random() < 0.3:
        word |= rng.getrandbits(26) << 6
    return word


def _triangle_words(origin, shear, permutation, limit, vertices):
    words = [0] * TRIANGLE_REGISTERS
    words[TRIANGLE_ORIGIN:TRIANGLE_ORIGIN + 3] = origin
    words[TRIANGLE_SHEAR:TRIANGLE_SHEAR + 3] = shear
    words[TRIANGLE_PERMUTATION] = permutation
    words[TRIANGLE_LIMIT] = limit
    for index, vertex in enumerate(vertices):
        base = TRIANGLE_VERTICES + 3 * index
        words[base:base + 3] = vertex
    return words


def _hit_biased_triangle(rng):
    origin = [rng.uniform(-64.0, 64.0) for _ in range(3)]
    direction = _unit_vector(rng)
    shear, axes = _shear_constants(direction)
    t = rng.uniform(0.5, 100.0)
    point = [origin[axis] + t * direction[axis] for axis in range(3)]

    scale = rng.uniform(0.2, 10.0)
    vertices = [[point[axis] + rng.uniform(-scale, scale) for axis in range(3)] for _ in range(3)]
    if rng.random() < 0.7:
        # move the triangle so that the ray point lies inside it
        weights = [rng.uniform(0.05, 1.0) for _ in range(3)]
        total = sum(weights)
        weights = [weight / total for weight in weights]
        centroid = [sum(weights[index] * vertices[index][axis] for index in range(3)) for axis in range(3)]
        vertices = [[vertex[axis] + point[axis] - centroid[axis] for axis in range(3)] for vertex in vertices]

    limit_choice = rng.random()
    if limit_choice < 0.7:
        limit = rng.uniform(1.05 * t, 200.0)
    elif limit_choice < 0.85:
        limit = rng.uniform(0.0, 0.95 * t)
    else:
        limit = math.inf

    return _triangle_words(
        [from_float(value) for value in origin],
        shear,
        _permutation_word(rng, axes),
        from_float(limit),
        [[from_float(value) for value in vertex] for vertex in vertices],
    )


def _axis_ray_triangle(rng):
    # Ray along one axis with an edge in a coordinate plane through it, so one
    # edge function is an exact zero and the hit lies on that edge.
    origin = [float(rng.randint(-16, 16)) for _ in range(3)]
    kz = rng.randrange(3)
    sign = rng.choice([1.0, -1.0])
    kx = (kz + 1) % 3
    ky = (kx + 1) % 3
    if sign < 0:
        kx, ky = ky, kx
    depth = origin[kz] + sign * rng.randint(1, 32)
    low, high = -float(rng.randint(1, 8)), float(rng.randint(1, 8))
    side = rng.choice([1.0, -1.0]) * rng.randint(1, 8)
    first = [0.0] * 3
    second = [0.0] * 3
    third = [0.0] * 3
    for vertex, offset_x, offset_y in ((first, 0.0, low), (second, 0.0, high), (third, side, low)):
        vertex[kx] = origin[kx] + offset_x
        vertex[ky] = origin[ky] + offset_y
        vertex[kz] = depth
    vertices = [first, second, third]
    rng.shuffle(vertices)
    shear = [from_float(0.0), from_float(0.0), from_float(sign)]
    return _triangle_words(
        [from_float(value) for value in origin],
        shear,
        _permutation_word(rng, (kx, ky, kz)),
        from_float(rng.choice([64.0, math.inf, 1.0])),
        [[from_float(value) for value in vertex] for vertex in vertices],
    )


def _triangle_corner(rng, words):
    choice = rng.randrange(7)
    vertex = rng.randrange(3)
    base = TRIANGLE_VERTICES + 3 * vertex
    if choice == 0:
        # any register to a corner value
        words[rng.randrange(TRIANGLE_REGISTERS)] = _corner_word(rng)
    elif choice == 1:
        # degenerate triangle, zero determinant
        other = TRIANGLE_VERTICES + 3 * ((vertex + 1) % 3)
        words[other:other + 3] = words[base:base + 3]
    elif choice == 2:
        # NaN vertex component
        words[base + rng.randrange(3)] = rng.choice([0x7FC00000, 0xFFFFFFFF, 0x7F800001])
    elif choice == 3:
        # t limit at a corner value
        words[TRIANGLE_LIMIT] = rng.choice([0x00000000, 0x80000000, 0x7F800000, 0x7FC00000, 0x00000001])
    elif choice == 4:
        # flushed vertex components
        words[base + rng.randrange(3)] = rng.choice([0x00000001, 0x807FFFFF])
    elif choice == 5:
        # permutation fields of 3 and stray upper bits
        words[TRIANGLE_PERMUTATION] |= rng.getrandbits(26) << 6
    else:
        # huge vertex that overflows the translation
        words[base + rng.randrange(3)] = rng.choice([0x7F7FFFFF, 0xFF7FFFFF])
    return words


def random_triangle(rng, kind="hit-biased"):
    _check_kind(kind)
    if kind == "random":
        return [_random_word(rng) for _ in range(TRIANGLE_REGISTERS)]
    if kind == "corner" and rng.random() < 0.4:
        words = _axis_ray_triangle(rng)
    else:
        words = _hit_biased_triangle(rng)
    if kind == "corner":
        for _ in range(rng.randint(0, 2)):
            words = _triangle_corner(rng, words)
    return words


# ---------------------------------------------------------------------------
# Waves
# ---------------------------------------------------------------------------

def random_wave(rng, op, kind="hit-biased", mask=None):
    # Returns (mask, registers) with registers[index][thread].
    if mask is None:
        mask = rng.getrandbits(32)
    count = BOX_REGISTERS if op == 0 else TRIANGLE_REGISTERS
    maker = random_box if op == 0 else random_triangle
    threads = [maker(rng, kind) for _ in range(32)]
    registers = [[threads[thread][index] for thread in range(32)] for index in range(count)]
    return mask, registers
