#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_unit.py : lane tile passes against the reference model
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
CAPACITY = 1 << 16
SOURCES = [
    "rtu_pkg", "rtu_lane", "rtu_sequencer", "rtu_staging", "rtu_slab_rule", "rtu_select", "rtu_sort4",
    "rtu_result", "rtu_lane_ring", "rtu_sync", "rtu_dot", "rtu_multiplier", "rtu_lzc", "rtu_addcmp",
    "rtu_clock_gate",
]
BOX, TRIANGLE, RESET = 0, 1, 2
BEATS = {BOX: 32, TRIANGLE: 17}


# ----------------------------------------------------------------------------
# Lane timing from the package
# ----------------------------------------------------------------------------

def package_constants():
    path = os.path.join(ROOT, "rtl", "rtu_pkg.sv")
    constants = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*localparam int (\w+)\s*=\s*(\d+);", line)
            if found:
                constants[found.group(1)] = int(found.group(2))
    names = ("LANE_BOX_LATENCY", "LANE_TRI_LATENCY", "GAP_BOX_TO_TRI", "GAP_TRI_TO_BOX", "TRI_IDLE", "GAP_TRI_TO_TRI")
    missing = [name for name in names if name not in constants]
    if missing:
        sys.exit("rtu_pkg.sv lacks %s" % ", ".join(missing))
    return constants


def least_gap(constants, previous, op):
    if previous is None:
        return 0
    if previous == BOX and op == BOX:
        return 0
    if previous == BOX:
        return constants["GAP_BOX_TO_TRI"]
    if op == BOX:
        return constants["GAP_TRI_TO_BOX"]
    return constants["TRI_IDLE"]


def legal_gap(constants, previous, op, gap):
    # triangles either keep the 20-cycle grid or leave the longer gap
    if previous == TRIANGLE and op == TRIANGLE and gap != constants["TRI_IDLE"]:
        return max(gap, constants["GAP_TRI_TO_TRI"])
    return max(gap, least_gap(constants, previous, op))


# ----------------------------------------------------------------------------
# Pass sequence
# ----------------------------------------------------------------------------

def infinite_box(rng):
    # an infinite inverse direction on one axis, with slabs beside, around
    # and touching the origin on that axis
    words = model.random_box(rng, "hit-biased")
    axis = rng.randrange(3)
    origin = model.to_float(words[axis])
    words[3 + axis] = rng.choice([model.POSITIVE_INFINITY, model.NEGATIVE_INFINITY])
    for child in range(4):
        base = 8 + 6 * child + 2 * axis
        low, high = sorted(rng.uniform(0.25, 4.0) for _ in range(2))
        placement = rng.randrange(4)
        if placement == 0:
            pair = [origin + low, origin + high]
        elif placement == 1:
            pair = [origin - high, origin - low]
        elif placement == 2:
            pair = [origin - low, origin + high]
        else:
            pair = [origin, origin + high] if rng.random() < 0.5 else [origin - high, origin]
        words[base:base + 2] = [model.from_float(value) for value in pair]
        if placement == 3:
            words[base + (0 if pair[0] == origin else 1)] = words[axis]
    return words


def operands(rng, op, kind):
    if op == BOX:
        if kind == "infinite":
            return infinite_box(rng)
        return model.random_box(rng, kind)
    if kind == "infinite":
        kind = "hit-biased"
    return model.random_triangle(rng, kind)


def scenario(rng, count, kinds):
    # Returns a list of (op, gap, active, enable, enable_after, kind).
    steps = []
    for _ in range(4):
        steps.append((BOX, 0, True, True, True, "infinite"))
    for _ in range(4):
        steps.append((BOX, 0, True, True, True, "hit-biased"))
    for _ in range(5):
        steps.append((TRIANGLE, 0, True, True, True, "hit-biased"))
    for _ in range(2):
        steps.append((BOX, 0, True, True, True, kinds[-1]))
    steps.append((TRIANGLE, 0, True, True, True, kinds[-1]))
    steps.append((TRIANGLE, 9, True, True, True, kinds[-1]))
    steps.append((TRIANGLE, 0, False, True, True, kinds[-1]))
    steps.append((TRIANGLE, 0, True, True, True, kinds[-1]))
    steps.append((BOX, 0, False, True, True, kinds[-1]))
    steps.append((BOX, 0, True, True, True, kinds[-1]))
    # core reset within a box pass and just after a triangle pass, each
    # followed by a pass in the first cycle after the reset
    steps.append((BOX, 0, True, True, True, "hit-biased"))
    steps.append((RESET, -20, 6, True, True, None))
    steps.append((TRIANGLE, 0, True, True, True, "hit-biased"))
    steps.append((TRIANGLE, 0, True, True, True, "hit-biased"))
    steps.append((RESET, 0, 3, True, True, None))
    steps.append((BOX, 0, True, True, True, "hit-biased"))
    for _ in range(count):
        op = rng.choice([BOX, TRIANGLE])
        gap = 0 if rng.random() < 0.6 else rng.randrange(1, 30)
        active = rng.random() > 0.15
        kind = rng.choice(kinds)
        steps.append((op, gap, active, True, True, kind))
    # lane disabled right after a pass, passes ignored, a core reset of the
    # drained lane, enabled with a pass
    steps.append((BOX, 0, True, True, False, "hit-biased"))
    steps.append((TRIANGLE, 4, True, False, False, "hit-biased"))
    steps.append((RESET, 30, 4, False, False, None))
    steps.append((BOX, 60, True, True, True, "hit-biased"))
    steps.append((TRIANGLE, 0, True, True, False, kinds[-1]))
    steps.append((TRIANGLE, 0, True, True, False, "hit-biased"))
    return steps


def vectors(rng, constants, count, kinds):
    stimulus = []
    expected = []
    invalid = overflow = False
    in_flight = []
    previous = None
    enabled = True

    def idle(cycles, reset=0):
        for _ in range(cycles):
            stimulus.append({"enable": enabled, "valid": 0, "op": 0, "beat": 0, "active": 0, "data": 0,
                             "reset": reset, "flight": reset})

    idle(3)
    for op, gap, active, enable, enable_after, kind in scenario(rng, count, kinds):
        if op == RESET:
            # gap is the reset start from the end of the last pass (negative
            # cuts that pass short), active holds the reset length; beats
            # after the reset edge and all flags so far are lost
            del stimulus[len(stimulus) + min(gap, 0):]
            idle(max(gap, 0))
            edge = len(stimulus)
            idle(active, reset=1)
            expected = [(cycle, word) for cycle, word in expected if cycle <= edge]
            in_flight = [(start, min(end, edge)) for start, end in in_flight if start < edge]
            invalid = overflow = False
            previous = None
            continue
        gap = legal_gap(constants, previous, op, gap)
        idle(gap)
        enabled = enable
        words = operands(rng, op, kind)
        start = len(stimulus)
        for beat, word in enumerate(words):
            stimulus.append({"enable": enable, "valid": 1, "op": op, "beat": beat, "active": int(active), "data": word})
        if enable and active:
            if op == BOX:
                result, flags = model.box_query(words)
                first = start + 31 + constants["LANE_BOX_LATENCY"]
                beats = [result]
            else:
                beats, flags = model.triangle_query(words)
                first = start + 16 + constants["LANE_TRI_LATENCY"]
            for index, word in enumerate(beats):
                expected.append((first + index, word))
            in_flight.append((start, first + len(beats) - 1))
            invalid |= flags[0]
            overflow |= flags[1]
        enabled = enable_after
        previous = op
    idle(80)

    for start, end in in_flight:
        for cycle in range(start, end + 1):
            if cycle < len(stimulus):
                stimulus[cycle]["flight"] = 1
    expected.sort()
    return stimulus, expected, invalid, overflow


def encode(beat):
    value = beat["data"] & 0xFFFFFFFF
    value |= beat["beat"] << 32
    value |= beat["op"] << 37
    value |= beat["valid"] << 38
    value |= beat["active"] << 39
    value |= int(beat["enable"]) << 40
    value |= beat.get("flight", 0) << 41
    value |= beat.get("reset", 0) << 42
    return "%011x" % value


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def build(work, bench="lane_tb", sources=SOURCES):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set; the clock gate cell model is needed")
    cell_model = os.path.join(flow_home, CELL_MODEL)
    if not os.path.isfile(cell_model):
        sys.exit("cell model not found: %s" % cell_model)
    files = [os.path.join(ROOT, "rtl", name + ".sv") for name in sources]
    files += [os.path.join(ROOT, "tests", "unit", bench + ".sv")]
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--top-module", bench,
        "-Mdir", os.path.join(work, bench), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
    ] + files + [cell_model]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        sys.stdout.write(run.stdout[-4000:])
        sys.exit("verilator build of %s failed" % bench)
    return os.path.join(work, bench, "V" + bench)


def ring_check(work):
    binary = build(work, "lane_ring_tb", ["rtu_lane_ring", "rtu_sync"])
    run = subprocess.run([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    sys.stdout.write(run.stdout[-3000:])
    return run.returncode == 0 and re.search(r"^PASS ring$", run.stdout, re.MULTILINE) is not None


def simulate(work, binary, stimulus, expected, invalid, overflow):
    if len(stimulus) > CAPACITY or len(expected) > CAPACITY:
        sys.exit("run exceeds the testbench capacity of %d" % CAPACITY)
    stimulus_file = os.path.join(work, "lane_stimulus.hex")
    expected_file = os.path.join(work, "lane_expected.hex")
    with open(stimulus_file, "w") as handle:
        handle.writelines(encode(beat) + "\n" for beat in stimulus)
    with open(expected_file, "w") as handle:
        handle.writelines("%08x%08x\n" % (cycle, word) for cycle, word in expected)
    command = [
        binary, "+stimulus=" + stimulus_file, "+expected=" + expected_file,
        "+cycles=%d" % len(stimulus), "+results=%d" % len(expected),
        "+invalid=%d" % int(invalid), "+overflow=%d" % int(overflow),
    ]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    sys.stdout.write(run.stdout[-6000:])
    passed = re.search(r"^PASS results=(\d+)", run.stdout, re.MULTILINE)
    return run.returncode == 0 and passed is not None and int(passed.group(1)) == len(expected)


def main():
    parser = argparse.ArgumentParser(description="Run random lane passes against the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=60, help="random passes after the directed ones")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lane"))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    constants = package_constants()
    binary = build(arguments.work)

    # The mixed run sets both flags early; the clean run keeps to operands
    # that raise none, so a flag from an overridden plane shows.
    runs = {
        "mixed": ("hit-biased", "infinite", "random", "corner"),
        "clean": ("hit-biased", "infinite"),
    }
    passed = failed = 0
    for index, (name, kinds) in enumerate(runs.items()):
        rng = random.Random(arguments.seed * len(runs) + index)
        stimulus, expected, invalid, overflow = vectors(rng, constants, arguments.count, kinds)
        print("run %s: %d cycles, %d results, invalid %d, overflow %d"
              % (name, len(stimulus), len(expected), invalid, overflow))
        if simulate(arguments.work, binary, stimulus, expected, invalid, overflow):
            passed += 1
        else:
            failed += 1
    if ring_check(arguments.work):
        passed += 1
    else:
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
