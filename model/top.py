# ---------------------------------------------------------------------------
# top.py  wave passes, lane mapping and result beats
# ---------------------------------------------------------------------------

from .queries import BOX_REGISTERS, TRIANGLE_REGISTERS, box_query, triangle_query

BOX = 0
TRIANGLE = 1
THREADS = 32
LANES = 16
ALL_LANES = (1 << LANES) - 1


def register_count(op):
    if op == BOX:
        return BOX_REGISTERS
    if op == TRIANGLE:
        return TRIANGLE_REGISTERS
    raise ValueError("op %r" % (op,))


def result_count(op):
    register_count(op)
    return 1 if op == BOX else 4


def enabled_lanes(enable_vector, lanes=LANES):
    if enable_vector >> lanes:
        raise ValueError("enable vector 0x%x has bits past lane %d" % (enable_vector, lanes - 1))
    enabled = [lane for lane in range(lanes) if (enable_vector >> lane) & 1]
    if not enabled:
        raise ValueError("no enabled lane")
    return enabled


# ---------------------------------------------------------------------------
# Passes
# ---------------------------------------------------------------------------

def passes(mask, enable_vector=ALL_LANES, lanes=LANES):
    # Returns a list of ({thread: lane}, write mask), one entry per pass.
    enabled = enabled_lanes(enable_vector, lanes)
    threads = [thread for thread in range(THREADS) if (mask >> thread) & 1]
    if not threads:
        return [({}, 0)]
    schedule = []
    for start in range(0, len(threads), len(enabled)):
        group = threads[start:start + len(enabled)]
        write_mask = 0
        for thread in group:
            write_mask |= 1 << thread
        schedule.append((dict(zip(group, enabled)), write_mask))
    return schedule


# ---------------------------------------------------------------------------
# Operand beats
# ---------------------------------------------------------------------------

def pack_beat(words):
    if len(words) != THREADS:
        raise ValueError("a beat holds %d words" % THREADS)
    data = 0
    for thread, word in enumerate(words):
        data |= (word & 0xFFFFFFFF) << (32 * thread)
    return data


def unpack_beat(data):
    return [(data >> (32 * thread)) & 0xFFFFFFFF for thread in range(THREADS)]


def _beats(op, registers):
    if len(registers) != register_count(op):
        raise ValueError("op %d takes %d registers, got %d" % (op, register_count(op), len(registers)))
    return [unpack_beat(beat) if isinstance(beat, int) else list(beat) for beat in registers]


def thread_words(op, registers, thread):
    return [beat[thread] & 0xFFFFFFFF for beat in _beats(op, registers)]


def thread_result(op, words):
    # Returns (result words, (invalid, overflow)) of one thread.
    if op == BOX:
        result, flags = box_query(words)
        return [result], flags
    if op == TRIANGLE:
        return triangle_query(words)
    raise ValueError("op %r" % (op,))


# ---------------------------------------------------------------------------
# Wave results
# ---------------------------------------------------------------------------

def wave_detail(op, mask, registers, enable_vector=ALL_LANES, lanes=LANES):
    beats = _beats(op, registers)
    results = {}
    flags = {}
    schedule = passes(mask, enable_vector, lanes)
    for mapping, _ in schedule:
        for thread, lane in mapping.items():
            words = [beat[thread] & 0xFFFFFFFF for beat in beats]
            results[thread], thread_flags = thread_result(op, words)
            invalid, overflow = flags.get(lane, (False, False))
            flags[lane] = (invalid or thread_flags[0], overflow or thread_flags[1])
    return schedule, results, flags


def wave_results(op, mask, registers, enable_vector=ALL_LANES, lanes=LANES):
    # Returns {thread: [result words]} for the active threads.
    return wave_detail(op, mask, registers, enable_vector, lanes)[1]


def lane_flags(op, mask, registers, enable_vector=ALL_LANES, lanes=LANES):
    # Returns {lane: (invalid, overflow)} over the threads that each lane served.
    return wave_detail(op, mask, registers, enable_vector, lanes)[2]


def result_beats(op, mask, registers, enable_vector=ALL_LANES, destination=0, tag=0, lanes=LANES):
    # Returns the write port beats of one query in order.
    schedule, results, _ = wave_detail(op, mask, registers, enable_vector, lanes)
    beats = []
    for _, write_mask in schedule:
        for index in range(result_count(op)):
            data = 0
            for thread in range(THREADS):
                if (write_mask >> thread) & 1:
                    data |= results[thread][index] << (32 * thread)
            beats.append({
                "mask": write_mask,
                "register": (destination + index) & 0xFF,
                "data": data,
                "tag": tag & 0xFF,
            })
    return beats
