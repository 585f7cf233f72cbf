#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# arith_unit.py : model vectors and simulation of the arithmetic units
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

import model  # noqa: E402

CELL_MODEL = os.path.join("platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
CAPACITY = 1 << 20

UNITS = {
    "dot": {
        "bench": "dot_unit_tb",
        "sources": ["rtu_dot", "rtu_multiplier", "rtu_lzc", "rtu_clock_gate"],
    },
    "addcmp": {
        "bench": "addcmp_unit_tb",
        "sources": ["rtu_addcmp", "rtu_lzc", "rtu_clock_gate"],
    },
    "clock_gate": {
        "bench": "clock_gate_unit_tb",
        "sources": ["rtu_clock_gate"],
    },
}

QUIET_NAN = 0x7FC00000
SPECIALS = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
    0x00000001, 0x807FFFFF, 0x00400000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000,
    0xBF800000, 0x3F7FFFFF, 0x00FFFFFF,
]


# ----------------------------------------------------------------------------
# Operand generators
# ----------------------------------------------------------------------------

def fraction(rng):
    style = rng.randrange(6)
    if style == 0:
        return 0
    if style == 1:
        bits = 0
        for _ in range(rng.randrange(1, 4)):
            bits |= 1 << rng.randrange(23)
        return bits
    if style == 2:
        bits = 0x7FFFFF
        for _ in range(rng.randrange(1, 4)):
            bits &= ~(1 << rng.randrange(23))
        return bits
    return rng.getrandbits(23)


def sparse(rng, exponent):
    bits = 0
    for _ in range(rng.randrange(0, 3)):
        bits |= 1 << rng.randrange(23)
    return model.pack(rng.getrandbits(1), exponent, bits)


def number(rng, exponent=None, sign=None):
    if exponent is None:
        exponent = rng.randrange(1, 255)
    if sign is None:
        sign = rng.getrandbits(1)
    return model.pack(sign, exponent, fraction(rng))


def special(rng):
    if rng.random() < 0.3:
        return rng.getrandbits(23) | (rng.getrandbits(1) << 31)
    if rng.random() < 0.2:
        return 0x7F800000 | rng.getrandbits(23) | (rng.getrandbits(1) << 31)
    return rng.choice(SPECIALS)


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def split_exponent(rng, total):
    # Two biased exponents in 1..254 that add up to total, or None.
    low = max(1, total - 254)
    high = min(254, total - 1)
    if low > high:
        return None
    first = rng.randrange(low, high + 1)
    return first, total - first


def distance(rng, limit):
    pick = rng.random()
    if pick < 0.4:
        return rng.randrange(0, 4)
    if pick < 0.7:
        return rng.randrange(limit - 4, limit + 4)
    return rng.randrange(0, limit + 12)


# ----------------------------------------------------------------------------
# Dot product vectors
# ----------------------------------------------------------------------------

def dot_operands(rng):
    scenario = rng.randrange(12)

    if scenario == 0:
        return [rng.getrandbits(32) for _ in range(4)]

    if scenario == 1:
        operands = [number(rng) for _ in range(4)]
        for index in range(4):
            if rng.random() < 0.35:
                operands[index] = special(rng)
        return operands

    if scenario in (2, 3):
        # products a given exponent distance apart
        a = number(rng, rng.randrange(40, 215))
        b = number(rng, rng.randrange(40, 215))
        gap = distance(rng, 50)
        if rng.random() < 0.5:
            gap = -gap
        split = split_exponent(rng, exponent_of(a) + exponent_of(b) - gap)
        if split is None:
            return [a, b, number(rng), number(rng)]
        return [a, b, number(rng, split[0]), number(rng, split[1])]

    if scenario == 4:
        # near cancellation of equal products
        a = number(rng)
        b = number(rng, max(1, min(254, 254 - exponent_of(a) + rng.randrange(-10, 10))))
        c = a ^ 0x80000000
        d = b
        if rng.random() < 0.7:
            d ^= rng.getrandbits(rng.randrange(1, 8))
        if rng.random() < 0.3:
            c ^= rng.getrandbits(rng.randrange(1, 8))
        if rng.random() < 0.5:
            return [c, d, a, b]
        return [a, b, c, d]

    if scenario == 5:
        # residual of a rounded product
        a = number(rng, rng.randrange(30, 225))
        b = number(rng, max(1, min(254, 254 - exponent_of(a) + rng.randrange(-40, 40))))
        if rng.random() < 0.3:
            # significands just under 2 give a product just under 4 that can
            # round up to a power of two, two binades above the exact product
            a = (a & ~0x7FFFFF) | (0x7FFFFF - rng.getrandbits(rng.randrange(1, 12)))
            b = (b & ~0x7FFFFF) | (0x7FFFFF - rng.getrandbits(rng.randrange(1, 12)))
        rounded, _, _ = model.dot(a, b, 0, 0, rng.choice([model.RNE, model.RD, model.RU]))
        scale = rng.randrange(-3, 4)
        c = rounded ^ 0x80000000
        d = 0x3F800000
        if 0 < exponent_of(c) - scale < 255 and 0 < 127 + scale < 255:
            c = (c & ~0x7F800000) | ((exponent_of(c) - scale) << 23)
            d = (127 + scale) << 23
        return [a, b, c, d]

    if scenario == 6:
        # sparse significands, many exact ties
        operands = []
        for _ in range(4):
            operands.append(model.pack(rng.getrandbits(1), rng.randrange(100, 155), 0))
        for index in range(4):
            bits = 0
            for _ in range(rng.randrange(0, 3)):
                bits |= 1 << rng.randrange(23)
            if rng.random() < 0.3:
                bits |= 1 << rng.randrange(0, 3)
            operands[index] |= bits
        return operands

    if scenario == 7:
        # overflow boundary
        target = rng.randrange(250, 258) + 127
        split = split_exponent(rng, target)
        a, b = number(rng, split[0]), number(rng, split[1])
        if rng.random() < 0.5:
            a = (a & 0x80000000) | (a & 0x7F800000) | 0x7FFFFF
        return [a, b, number(rng, rng.randrange(1, 255)), number(rng, rng.randrange(100, 255))]

    if scenario == 8:
        # underflow boundary
        target = rng.randrange(-3, 4) + 127
        split = split_exponent(rng, target)
        a, b = number(rng, split[0]), number(rng, split[1])
        second = split_exponent(rng, target + rng.randrange(-3, 4))
        c, d = number(rng, second[0]), number(rng, second[1])
        if rng.random() < 0.4:
            c = a ^ 0x80000000
            d = b ^ rng.getrandbits(3)
        return [a, b, c, d]

    if scenario == 10:
        # a*1.5 of an odd significand is a tie, which a tiny second product breaks
        a = model.pack(rng.getrandbits(1), rng.randrange(60, 190), rng.getrandbits(23) | 1)
        b = model.pack(rng.getrandbits(1), rng.randrange(60, 190), 0x400000)
        pick = rng.random()
        if pick < 0.3:
            return [a, b, rng.choice([0, 0x80000000]), number(rng)]
        total = exponent_of(a) + exponent_of(b) - rng.randrange(22, 60)
        split = split_exponent(rng, total)
        if split is None:
            return [a, b, 0, 0]
        return [a, b, number(rng, split[0]), number(rng, split[1])]

    if scenario == 11:
        # sparse products at the edge of the alignment window, where the
        # sticky bit alone decides the rounding
        a = sparse(rng, rng.randrange(90, 165))
        b = sparse(rng, rng.randrange(90, 165))
        gap = rng.choice([rng.randrange(0, 6), rng.randrange(44, 58)])
        if rng.random() < 0.5:
            gap = -gap
        split = split_exponent(rng, exponent_of(a) + exponent_of(b) - gap)
        if split is None:
            return [a, b, 0, 0]
        return [a, b, sparse(rng, split[0]), sparse(rng, split[1])]

    # zero and infinite products of both signs
    operands = [number(rng) for _ in range(4)]
    for index in rng.sample(range(4), rng.randrange(1, 4)):
        operands[index] = rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00000005, 0x80400000])
    return operands


# ----------------------------------------------------------------------------
# Coverage tally
# ----------------------------------------------------------------------------

def finite_product(x, y):
    if model.classify(x) != 1 or model.classify(y) != 1:
        return None
    significand = ((x & 0x7FFFFF) | 0x800000) * ((y & 0x7FFFFF) | 0x800000)
    value = -significand if (x ^ y) >> 31 else significand
    return value, exponent_of(x) + exponent_of(y)


def exact_sum(terms):
    # terms: (signed significand, exponent); returns the sum and its exponent
    if not terms:
        return 0, 0
    low = min(exponent for _, exponent in terms)
    return sum(value << (exponent - low) for value, exponent in terms), low


def tally_rounding(coverage, total):
    magnitude = abs(total)
    shift = magnitude.bit_length() - 24
    if shift > 0:
        remainder = magnitude & ((1 << shift) - 1)
        if remainder == 1 << (shift - 1):
            coverage["tie"] = coverage.get("tie", 0) + 1
        elif remainder:
            coverage["inexact"] = coverage.get("inexact", 0) + 1


def tally(coverage, name, hit=True):
    if hit:
        coverage[name] = coverage.get(name, 0) + 1


def tally_dot(coverage, operands, value, invalid, overflow):
    tally(coverage, "subnormal input", any(model.is_subnormal(word) for word in operands))
    tally(coverage, "nan input", any(model.is_nan(word) for word in operands))
    tally(coverage, "invalid", invalid)
    tally(coverage, "overflow", overflow)
    tally(coverage, "infinite result", model.is_infinity(value) and not overflow)
    tally(coverage, "negative zero result", value == model.NEGATIVE_ZERO)
    first = finite_product(operands[0], operands[1])
    second = finite_product(operands[2], operands[3])
    terms = [term for term in (first, second) if term is not None]
    if len(terms) == 2 and not any(model.classify(word) >= 2 for word in operands):
        gap = abs(first[1] - second[1])
        tally(coverage, "distance 0..3", gap <= 3)
        tally(coverage, "distance 46..54", 46 <= gap <= 54)
        tally(coverage, "smaller below window", gap > 50)
        total, _ = exact_sum(terms)
        tally(coverage, "exact cancellation", total == 0)
        larger = max(abs(first[0]) << max(0, first[1] - second[1]), abs(second[0]) << max(0, second[1] - first[1]))
        tally(coverage, "loss of 24+ bits", total != 0 and abs(total).bit_length() + 24 <= larger.bit_length())
        tally(coverage, "flushed to zero", total != 0 and value & 0x7FFFFFFF == 0)
        tally_rounding(coverage, total)


def dot_vectors(rng, count, modes, coverage):
    for mode in modes:
        for _ in range(count):
            a, b, c, d = dot_operands(rng)
            value, invalid, overflow = model.dot(a, b, c, d, mode)
            tally_dot(coverage, (a, b, c, d), value, invalid, overflow)
            gap = rng.choice([1, 2, 3]) if rng.random() < 0.1 else 0
            stimulus = (gap << 132) | (mode << 128) | (a << 96) | (b << 64) | (c << 32) | d
            expected = (int(invalid) << 33) | (int(overflow) << 32) | value
            yield "%034x" % stimulus, "%09x" % expected


# ----------------------------------------------------------------------------
# Adder vectors
# ----------------------------------------------------------------------------

def add_operands(rng):
    scenario = rng.randrange(8)

    if scenario == 0:
        return rng.getrandbits(32), rng.getrandbits(32)

    if scenario == 1:
        x, y = number(rng), number(rng)
        if rng.random() < 0.5:
            x = special(rng)
        if rng.random() < 0.5:
            y = special(rng)
        return x, y

    if scenario in (2, 3):
        x = number(rng, rng.randrange(30, 226))
        gap = distance(rng, 26)
        if rng.random() < 0.5:
            gap = -gap
        exponent = min(254, max(1, exponent_of(x) + gap))
        return x, number(rng, exponent)

    if scenario == 4:
        # near cancellation
        x = number(rng)
        y = (x ^ 0x80000000) ^ rng.getrandbits(rng.randrange(1, 10))
        if rng.random() < 0.3:
            y = (y & ~0x7F800000) | (min(254, max(1, exponent_of(x) + rng.choice([-1, 1]))) << 23)
        return x, y

    if scenario == 5:
        # overflow boundary
        x = number(rng, rng.randrange(250, 255))
        y = number(rng, rng.randrange(220, 255), x >> 31)
        if rng.random() < 0.5:
            x |= 0x7FFFFF
        return x, y

    if scenario == 6:
        # underflow boundary
        x = number(rng, rng.randrange(1, 5))
        y = number(rng, rng.randrange(1, 5))
        return x, y

    x = number(rng, rng.randrange(120, 135))
    y = number(rng, rng.randrange(120, 135))
    for _ in range(2):
        if rng.random() < 0.3:
            x = rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00000003, 0x80700000])
        if rng.random() < 0.3:
            y = rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x00000003, 0x80700000])
    if rng.random() < 0.2:
        y = x if rng.random() < 0.5 else x ^ 0x80000000
    return x, y


def addcmp_vectors(rng, count, modes, coverage):
    del modes
    for _ in range(count):
        x, y = add_operands(rng)
        subtract = rng.getrandbits(1)
        value, invalid, overflow = (model.sub if subtract else model.add)(x, y)
        lt, eq, unordered = model.compare(x, y)
        addend = model.negate(y) if subtract else y
        tally_dot(coverage, (x, model.ONE, addend, model.ONE), value, invalid, overflow)
        tally(coverage, "compare lt", lt)
        tally(coverage, "compare eq", eq)
        tally(coverage, "compare unordered", unordered)
        tally(coverage, "compare of zeros", model.is_zero(x) and model.is_zero(y))
        gap = rng.choice([1, 2, 3]) if rng.random() < 0.1 else 0
        stimulus = (gap << 68) | (subtract << 64) | (x << 32) | y
        flags = (int(invalid) << 4) | (int(overflow) << 3) | (int(lt) << 2) | (int(eq) << 1) | int(unordered)
        expected = (flags << 32) | value
        yield "%018x" % stimulus, "%010x" % expected


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build(unit, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set; the clock gate cell model is needed")
    cell_model = os.path.join(flow_home, CELL_MODEL)
    if not os.path.isfile(cell_model):
        sys.exit("cell model not found: %s" % cell_model)
    bench = UNITS[unit]["bench"]
    sources = [os.path.join(ROOT, "tests", "unit", bench + ".sv")]
    sources += [os.path.join(ROOT, "rtl", name + ".sv") for name in UNITS[unit]["sources"]]
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--top-module", bench,
        "-Mdir", os.path.join(work, bench), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
    ] + sources + [cell_model]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        sys.stdout.write(run.stdout[-4000:])
        sys.exit("verilator build of %s failed" % bench)
    return os.path.join(work, bench, "V" + bench)


def simulate(unit, work, binary, vectors):
    stimulus_file = os.path.join(work, unit + "_stimulus.hex")
    expected_file = os.path.join(work, unit + "_expected.hex")
    with open(stimulus_file, "w") as stimulus, open(expected_file, "w") as expected:
        for stimulus_line, expected_line in vectors:
            stimulus.write(stimulus_line + "\n")
            expected.write(expected_line + "\n")
    with open(stimulus_file) as stimulus:
        total = sum(1 for _ in stimulus)
    if total > CAPACITY:
        sys.exit("%d vectors exceed the testbench capacity of %d" % (total, CAPACITY))
    command = [binary, "+vectors=%d" % total, "+stimulus=" + stimulus_file, "+expected=" + expected_file]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
    sys.stdout.write(run.stdout)
    passed = re.search(r"^PASS checked=(\d+)$", run.stdout, re.MULTILINE)
    if run.returncode != 0 or not passed or int(passed.group(1)) != total:
        return False, total
    return True, total


def main():
    parser = argparse.ArgumentParser(description="Check an arithmetic unit against the reference model.")
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000, help="vectors per rounding mode (dot) or in all (addcmp)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "arith"))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    rng = random.Random(arguments.seed)
    binary = build(arguments.unit, arguments.work)
    if arguments.unit == "clock_gate":
        run = subprocess.run([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
        sys.stdout.write(run.stdout)
        passed = run.returncode == 0 and re.search(r"^PASS checked=\d+$", run.stdout, re.MULTILINE)
        print("clock_gate %s" % ("passed" if passed else "FAILED"))
        return 0 if passed else 1
    coverage = {}
    if arguments.unit == "dot":
        vectors = dot_vectors(rng, arguments.count, [model.RNE, model.RD, model.RU], coverage)
    else:
        vectors = addcmp_vectors(rng, arguments.count, None, coverage)
    passed, total = simulate(arguments.unit, arguments.work, binary, vectors)
    for name in sorted(coverage):
        print("  %-24s %8d" % (name, coverage[name]))
    print("%s %s seed=%d vectors=%d" % (arguments.unit, "passed" if passed else "FAILED", arguments.seed, total))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
