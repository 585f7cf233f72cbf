#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_unit.py : block scenarios against the reference model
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
BOX, TRIANGLE = model.BOX, model.TRIANGLE
BEATS = {BOX: 32, TRIANGLE: 17}

FLAG_ORPHAN = 1
FLAG_BAD_LAST = 2
FLAG_MASK_CHANGE = 4
FLAG_SAME_CYCLE = 8

EVENT_RING_WRITE = 1
EVENT_RING_READ = 2
EVENT_CORE_RESET = 3
EVENT_RING_RESET = 4
EVENT_RING_SHIFT = 5

# sticky flags of the top ring segment
ORPHAN_BEAT, MASK_CHANGE, LENGTH_ERROR, NO_LANE = 1, 2, 4, 8

# cycles a core reset may still let result beats out, from the specification
RESET_DRAIN = 4


def package_constants():
    constants = {}
    with open(os.path.join(ROOT, "rtl", "rtu_pkg.sv")) as source:
        for line in source:
            found = re.match(r"\s*localparam int (\w+)\s*=\s*(\d+);", line)
            if found:
                constants[found.group(1)] = int(found.group(2))
    if "LANE_BOX_LATENCY" not in constants:
        sys.exit("rtu_pkg.sv lacks LANE_BOX_LATENCY")
    return constants


# ----------------------------------------------------------------------------
# Ring layout
# ----------------------------------------------------------------------------

def ring_lane_order(lanes):
    columns = lanes // 2
    return list(range(columns)) + list(range(lanes - 1, columns - 1, -1))


def ring_vector(lanes, disabled=0, clear_top=0, clear_lanes=False):
    # bit i is the ring bit i places after ring_in
    vector = clear_top & 0xF
    for position, lane in enumerate(ring_lane_order(lanes)):
        base = 4 + 3 * position
        if (disabled >> lane) & 1:
            vector |= 1 << base
        if clear_lanes:
            vector |= 3 << (base + 1)
    return vector


def ring_disabled(lanes, vector):
    disabled = 0
    for position, lane in enumerate(ring_lane_order(lanes)):
        if (vector >> (4 + 3 * position)) & 1:
            disabled |= 1 << lane
    return disabled


# ----------------------------------------------------------------------------
# Scripts
# ----------------------------------------------------------------------------

class Script:
    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.rng = rng
        self.queries = []
        self.events = []
        self.end = 0
        self.expected_flags = []
        self.lane_flags_read = None

    def query(self, op, mask, wait=0, gap=0, flags=0, kind="hit-biased"):
        _, registers = model.random_wave(self.rng, op, kind, mask)
        tag = len(self.queries)
        if tag > 255:
            sys.exit("a script holds at most 256 queries")
        self.queries.append({
            "op": op, "tag": tag, "dst": self.rng.randrange(256), "mask": mask,
            "wait": wait, "gap": gap, "flags": flags, "registers": registers,
        })
        return tag

    def event(self, cycle, kind, value=0):
        self.events.append((cycle, kind, value))

    def write(self, path):
        self.events.sort(key=lambda item: item[0])
        with open(path, "w") as handle:
            handle.write("%d %d %d\n" % (len(self.queries), len(self.events), self.end))
            for query in self.queries:
                handle.write("%d %d %d %08x %d %d %d\n" % (
                    query["op"], query["tag"], query["dst"], query["mask"], query["wait"], query["gap"],
                    query["flags"]))
                for beat in query["registers"]:
                    handle.write("%0256x\n" % model.pack_beat(beat))
            for cycle, kind, value in self.events:
                handle.write("%d %d %x\n" % (cycle, kind, value))


def random_mask(rng, count):
    threads = rng.sample(range(32), count)
    mask = 0
    for thread in threads:
        mask |= 1 << thread
    return mask


def scenario_passes(lanes, rng):
    # masks of 0, 1, 16, 17 and 32 threads for both query types, some issued
    # in the cycle of their first beat
    script = Script(lanes, rng)
    for op in (BOX, TRIANGLE):
        for count in (0, 1, 16, 17, 32, lanes - 1, lanes + 1):
            script.query(op, random_mask(rng, count))
        script.query(op, random_mask(rng, 17), flags=FLAG_SAME_CYCLE, gap=5)
        script.query(op, random_mask(rng, 1), flags=FLAG_SAME_CYCLE, gap=30)
    for _ in range(12):
        script.query(rng.choice((BOX, TRIANGLE)), rng.getrandbits(32), gap=rng.choice((0, 0, 1, 7)))
    script.end = 3500
    return script


def scenario_maps(lanes, rng):
    # random enable vectors written through the ring while queries stream
    script = Script(lanes, rng)
    for _ in range(60):
        script.query(rng.choice((BOX, BOX, TRIANGLE)), rng.getrandbits(32), gap=rng.choice((0, 0, 3)))
    cycle = 150
    for _ in range(7):
        disabled = rng.getrandbits(lanes)
        if disabled == (1 << lanes) - 1:
            disabled = 0
        script.event(cycle, EVENT_RING_WRITE, ring_vector(lanes, disabled))
        cycle += 600
    script.end = 6500
    return script


def scenario_errors(lanes, rng):
    # each protocol error once, read through the ring, then cleared
    script = Script(lanes, rng)
    script.query(BOX, rng.getrandbits(32))
    script.query(TRIANGLE, rng.getrandbits(32), flags=FLAG_MASK_CHANGE)
    script.query(BOX, rng.getrandbits(32), flags=FLAG_BAD_LAST)
    script.query(BOX, 0xFFFFFFFF, gap=100, flags=FLAG_ORPHAN)
    script.query(TRIANGLE, rng.getrandbits(32), wait=400, gap=10)
    script.query(BOX, rng.getrandbits(32))
    # a ring operation takes about 500 core cycles, and a flag needs two
    # ring cycles to reach the ring after it is set
    enabled = ring_vector(lanes, 0x0005)
    script.event(60, EVENT_RING_WRITE, enabled)
    script.event(700, EVENT_RING_READ)
    script.expected_flags.append(ORPHAN_BEAT | MASK_CHANGE | LENGTH_ERROR)
    # all lanes disabled: refused, the previous vector stays
    script.event(1300, EVENT_RING_WRITE, ring_vector(lanes, (1 << lanes) - 1))
    script.event(2000, EVENT_RING_READ)
    script.expected_flags.append(ORPHAN_BEAT | MASK_CHANGE | LENGTH_ERROR | NO_LANE)
    script.event(2600, EVENT_RING_WRITE, ring_vector(lanes, 0, clear_top=MASK_CHANGE | NO_LANE))
    script.event(3300, EVENT_RING_READ)
    script.expected_flags.append(ORPHAN_BEAT | LENGTH_ERROR)
    script.event(3900, EVENT_RING_WRITE, ring_vector(lanes, 0, clear_top=0xF))
    script.event(4600, EVENT_RING_READ)
    script.expected_flags.append(0)
    for _ in range(6):
        script.query(rng.choice((BOX, TRIANGLE)), rng.getrandbits(32), wait=300)
    script.end = 5300
    return script


def scenario_resets(lanes, rng):
    # a core reset and a ring reset, each alone in mid-traffic, with an
    # access in the first cycle after each
    script = Script(lanes, rng)
    for _ in range(10):
        script.query(rng.choice((BOX, TRIANGLE)), rng.getrandbits(32))
    script.query(BOX, rng.getrandbits(32), flags=FLAG_SAME_CYCLE)
    for _ in range(10):
        script.query(rng.choice((BOX, TRIANGLE)), rng.getrandbits(32))
    script.event(100, EVENT_RING_WRITE, ring_vector(lanes, 0x0102))
    script.event(250, EVENT_CORE_RESET, 5)
    script.event(900, EVENT_RING_WRITE, ring_vector(lanes, 0x0030))
    script.event(1500, EVENT_RING_RESET, 2)
    script.event(1500, EVENT_RING_SHIFT, rng.getrandbits(4 + 3 * lanes))
    script.event(2800, EVENT_RING_READ)
    script.expected_flags.append(0)
    script.end = 4000
    return script


def scenario_rate(lanes, rng):
    # back-to-back waves that fill whole passes
    script = Script(lanes, rng)
    full = (1 << (2 * lanes)) - 1
    for _ in range(12):
        script.query(BOX, full)
    for _ in range(12):
        script.query(TRIANGLE, full)
    script.end = 1700
    return script


def scenario_long_reset(lanes, rng):
    # a ring update while the core is held in reset is taken on the way out
    script = Script(lanes, rng)
    for _ in range(6):
        script.query(rng.choice((BOX, TRIANGLE)), rng.getrandbits(32))
    script.query(BOX, (1 << 32) - 1)
    for _ in range(12):
        script.query(rng.choice((BOX, TRIANGLE)), rng.getrandbits(32))
    script.event(200, EVENT_CORE_RESET, 800)
    script.event(260, EVENT_RING_WRITE, ring_vector(lanes, 0x0824 & ((1 << lanes) - 1)))
    script.end = 2600
    return script


def scenario_lane_flags(lanes, rng):
    # operands that raise invalid and overflow in some lanes, then every tile
    # segment read through the ring against the model's lane map
    script = Script(lanes, rng)
    for _ in range(16):
        script.query(rng.choice((BOX, TRIANGLE)), rng.getrandbits(32), kind=rng.choice(("corner", "random")))
    script.event(2000, EVENT_RING_READ)
    script.expected_flags.append(0)
    script.lane_flags_read = 0
    script.end = 2700
    return script


SCENARIOS = {
    "passes": scenario_passes,
    "maps": scenario_maps,
    "errors": scenario_errors,
    "resets": scenario_resets,
    "long_reset": scenario_long_reset,
    "lane_flags": scenario_lane_flags,
    "rate": scenario_rate,
}


# ----------------------------------------------------------------------------
# Log check
# ----------------------------------------------------------------------------

def parse_log(path):
    lines = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                lines.setdefault(fields[0], []).append(fields[1:])
    if "E" not in lines:
        return None
    return lines


class Checker:
    def __init__(self, script, constants, log):
        self.script = script
        self.lanes = script.lanes
        self.constants = constants
        self.log = log
        self.errors = []
        self.figures = {}
        self.unfinished = 0
        self.end = int(log["E"][0][0])

    def fail(self, text):
        if len(self.errors) < 40:
            self.errors.append(text)

    def run(self):
        for fields in self.log.get("X", []):
            self.fail("testbench: %s at cycle %s" % (fields[1], fields[0]))
        resets = [int(fields[0]) for fields in self.log.get("C", [])]
        passes = self.stream_passes()
        self.check_queries(passes, resets)
        self.check_lane_buses(passes)
        self.check_resets(resets)
        self.check_ring()
        self.check_vectors()
        return not self.errors

    def stream_passes(self):
        # {query: [(first beat cycle, last beat cycle, replay at the last beat, enable)]}
        passes = {}
        enables = {}
        for cycle, query, _ in ((int(f[0]), int(f[1]), f[2]) for f in self.log.get("Q", [])):
            enables[(query, cycle)] = int(_, 16)
        current = {}
        for fields in self.log.get("B", []):
            cycle, query, index, beat, replay = (int(value) for value in fields)
            op = self.script.queries[query]["op"]
            if beat == 0:
                current[query] = (cycle, enables[(query, cycle)])
            if beat == BEATS[op] - 1 and query in current:
                first, enable = current.pop(query)
                passes.setdefault(query, []).append((first, cycle, replay, enable))
        return passes

    def check_queries(self, passes, resets):
        results = {}
        for fields in self.log.get("R", []):
            cycle = int(fields[0])
            results.setdefault(int(fields[2]), []).append(
                (cycle, int(fields[1], 16), int(fields[3]), int(fields[4], 16)))
        issued = {int(fields[1]): int(fields[0]) for fields in self.log.get("I", [])}
        latencies = []
        for query in self.script.queries:
            tag = query["tag"]
            beats = results.pop(tag, [])
            if query["flags"] & FLAG_ORPHAN:
                if beats:
                    self.fail("query %d: orphan stream wrote results" % tag)
                continue
            streamed = passes.get(tag, [])
            if not streamed:
                if beats:
                    self.fail("query %d: results without a stream" % tag)
                continue
            if len(streamed) < len(model.passes(query["mask"], streamed[0][3], self.lanes)) \
                    and streamed[-1][1] > self.end - 100:
                self.unfinished += 1
                continue
            enable = streamed[0][3]
            if any(item[3] != enable for item in streamed):
                self.fail("query %d: lane vector changed within the query" % tag)
            if enable == 0:
                self.fail("query %d: no lane enabled" % tag)
                continue
            schedule = model.passes(query["mask"], enable, self.lanes)
            expected = model.result_beats(query["op"], query["mask"], query["registers"], enable,
                                          query["dst"], tag, self.lanes)
            # a core reset between issue and the last result may drop the rest
            start = issued.get(tag, streamed[0][0])
            cut = [reset for reset in resets if reset >= start]
            if cut and (len(streamed) < len(schedule) or not beats or beats[-1][0] > cut[0]
                        or len(beats) < len(expected)):
                late = [beat for beat in beats if beat[0] > cut[0] + RESET_DRAIN]
                if late:
                    self.fail("query %d: %d result beats later than %d cycles after the core reset"
                              % (tag, len(late), RESET_DRAIN))
                expected = expected[:len(beats)]
            else:
                if len(streamed) != len(schedule):
                    self.fail("query %d: %d passes streamed, %d expected" % (tag, len(streamed), len(schedule)))
                for index, item in enumerate(streamed):
                    want = 1 if index < len(schedule) - 1 else 0
                    if item[2] != want:
                        self.fail("query %d pass %d: opd_replay %d at the last beat" % (tag, index, item[2]))
            if len(beats) != len(expected):
                self.fail("query %d: %d result beats, %d expected" % (tag, len(beats), len(expected)))
            for index, (got, want) in enumerate(zip(beats, expected)):
                cycle, mask, register, data = got
                if mask != want["mask"]:
                    self.fail("query %d beat %d: res_mask %08x, expected %08x" % (tag, index, mask, want["mask"]))
                if register != want["register"]:
                    self.fail("query %d beat %d: res_reg %d, expected %d" % (tag, index, register, want["register"]))
                if data != want["data"]:
                    wrong = [t for t in range(32) if ((data ^ want["data"]) >> (32 * t)) & 0xFFFFFFFF]
                    self.fail("query %d beat %d: res_data differs in threads %s" % (tag, index, wrong))
            if query["op"] == BOX:
                for index, beat in enumerate(beats):
                    if index < len(streamed):
                        latencies.append(beat[0] - streamed[index][1])
        for tag in results:
            self.fail("results with unknown tag %d" % tag)
        if self.unfinished:
            self.figures["unfinished_at_end"] = self.unfinished
        cycles = sorted(int(fields[0]) for fields in self.log.get("R", []))
        if len(cycles) != len(set(cycles)):
            self.fail("two result beats in one cycle")
        if latencies:
            self.figures["box_latency"] = (min(latencies), max(latencies))
            if max(latencies) > 19:
                self.fail("box latency %d cycles, over 19" % max(latencies))
        starts = sorted((item[0], self.script.queries[query]["op"])
                        for query, items in passes.items() for item in items)
        for op, name in ((BOX, "box"), (TRIANGLE, "triangle")):
            gaps = [b[0] - a[0] for a, b in zip(starts, starts[1:]) if a[1] == op and b[1] == op]
            if gaps:
                self.figures[name + "_pass_period"] = min(gaps)

    def check_lane_buses(self, passes):
        # beat 0 of every pass on the lane buses, three cycles after the port
        buses = {}
        for fields in self.log.get("L", []):
            buses.setdefault(int(fields[0]), {})[int(fields[1])] = (int(fields[2]), int(fields[3], 16))
        for tag, items in passes.items():
            query = self.script.queries[tag]
            if query["flags"] & FLAG_ORPHAN:
                continue
            schedule = model.passes(query["mask"], items[0][3], self.lanes)
            for index, item in enumerate(items[:len(schedule)]):
                mapping = schedule[index][0]
                seen = buses.get(item[0] + 3, {})
                by_lane = {lane: thread for thread, lane in mapping.items()}
                for lane in range(self.lanes):
                    member = (item[3] >> lane) & 1
                    if not member:
                        if lane in seen:
                            self.fail("query %d pass %d: disabled lane %d got a beat" % (tag, index, lane))
                        continue
                    if lane not in seen:
                        self.fail("query %d pass %d: lane %d got no beat" % (tag, index, lane))
                        continue
                    active, data = seen[lane]
                    if active != (lane in by_lane):
                        self.fail("query %d pass %d: lane %d in_active %d" % (tag, index, lane, active))
                    elif active and data != query["registers"][0][by_lane[lane]]:
                        self.fail("query %d pass %d: lane %d carries the wrong thread" % (tag, index, lane))

    def check_resets(self, resets):
        # an unknown level from a four-state simulator reads as -1
        def level(text):
            return -1 if "x" in text.lower() or "z" in text.lower() else int(text)
        ready = [tuple(level(value) for value in f[:4]) for f in self.log.get("P", [])]
        released = next((c for c, _, _, pin in ready if pin == 1), None)
        for fields in self.log.get("P", []):
            unknown = any("x" in value.lower() or "z" in value.lower() for value in fields[1:])
            if released is not None and int(fields[0]) > released + 8 and unknown:
                self.fail("control output unknown at cycle %s" % fields[0])
                break
        issues = sorted(int(fields[0]) for fields in self.log.get("I", []))
        beats = sorted(int(fields[0]) for fields in self.log.get("B", []))
        for reset in resets:
            released = next((c for c, _, _, pin in ready if c > reset and pin == 1), None)
            if released is None:
                self.fail("core reset at %d never released" % reset)
                continue
            low = [c for c, iss, opd, _ in ready if reset + RESET_DRAIN < c <= released and (iss or opd)]
            if low:
                self.fail("ready high during the core reset at cycle %d" % low[0])
            first_issue_ready = next(c for c, iss, _, _ in ready if c > released and iss)
            first_beat_ready = next(c for c, _, opd, _ in ready if c > released and opd)
            issue = next((c for c in issues if c > reset), None)
            beat = next((c for c in beats if c > reset), None)
            self.figures["reset_to_ready"] = (first_issue_ready - released, first_beat_ready - released)
            if issue != first_issue_ready:
                self.fail("first issue after the core reset at %s, iss_ready rose at %d" % (issue, first_issue_ready))
            if beat != first_beat_ready:
                self.fail("first beat after the core reset at %s, opd_ready rose at %d" % (beat, first_beat_ready))

    def check_ring(self):
        reads = [int(fields[1], 16) for fields in self.log.get("G", [])]
        if len(reads) != len(self.script.expected_flags):
            self.fail("%d ring reads, %d expected" % (len(reads), len(self.script.expected_flags)))
        for index, (read, flags) in enumerate(zip(reads, self.script.expected_flags)):
            if read & 0xF != flags:
                self.fail("ring read %d: top flags %x, expected %x" % (index, read & 0xF, flags))
        if self.script.lane_flags_read is not None and len(reads) > self.script.lane_flags_read:
            self.check_lane_flags(reads[self.script.lane_flags_read])
        for fields in self.log.get("H", []):
            shifted = [value for cycle, kind, value in self.script.events if kind == EVENT_RING_SHIFT]
            if int(fields[1], 16) != shifted[0]:
                self.fail("ring shift after the ring reset came out as %s" % fields[1])

    def check_lane_flags(self, read):
        # every query of the script has finished before this read
        enables = {int(f[1]): int(f[2], 16) for f in self.log.get("Q", [])}
        expected = {}
        for query in self.script.queries:
            if query["tag"] not in enables:
                self.fail("query %d never streamed before the flag read" % query["tag"])
                continue
            flags = model.lane_flags(query["op"], query["mask"], query["registers"], enables[query["tag"]],
                                     self.lanes)
            for lane, (invalid, overflow) in flags.items():
                seen = expected.get(lane, (False, False))
                expected[lane] = (seen[0] or invalid, seen[1] or overflow)
        raised = 0
        for position, lane in enumerate(ring_lane_order(self.lanes)):
            bits = (read >> (4 + 3 * position)) & 7
            invalid, overflow = expected.get(lane, (False, False))
            want = (int(invalid) << 1) | (int(overflow) << 2)
            raised += int(invalid) + int(overflow)
            if bits != want:
                self.fail("lane %d segment reads %d, expected %d" % (lane, bits, want))
        self.figures["lane_flags_raised"] = raised

    def check_vectors(self):
        # every applied vector is all-enabled or one that the ring wrote
        written = {(1 << self.lanes) - 1}
        for cycle, kind, value in self.script.events:
            if kind == EVENT_RING_WRITE:
                enable = ~ring_disabled(self.lanes, value) & ((1 << self.lanes) - 1)
                if enable:
                    written.add(enable)
        applied = [int(fields[2], 16) for fields in self.log.get("Q", [])]
        for enable in applied:
            if enable not in written:
                self.fail("applied lane vector %x was never written" % enable)
        self.figures["vectors_applied"] = len(set(applied))


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(work, lanes):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set; the clock gate cell model is needed")
    cell_model = os.path.join(flow_home, CELL_MODEL)
    if not os.path.isfile(cell_model):
        sys.exit("cell model not found: %s" % cell_model)
    rtl = os.path.join(ROOT, "rtl")
    sources = [os.path.join(rtl, "rtu_pkg.sv")]
    sources += sorted(os.path.join(rtl, name) for name in os.listdir(rtl)
                      if name.endswith(".sv") and name != "rtu_pkg.sv")
    sources += [os.path.join(ROOT, "tests", "unit", "top_tb.sv"), cell_model]
    folder = os.path.join(work, "top_tb_%d" % lanes)
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "--top-module", "top_tb", "-GLANES=%d" % lanes,
        "-Mdir", folder, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
    ] + sources
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0:
        sys.stdout.write(run.stdout[-4000:])
        sys.exit("verilator build of top_tb failed")
    return os.path.join(folder, "Vtop_tb")


def simulate(work, binary, name, script, constants):
    script_path = os.path.join(work, name + ".script")
    log_path = os.path.join(work, name + ".log")
    script.write(script_path)
    if os.path.exists(log_path):
        os.remove(log_path)
    run = subprocess.run([binary, "+script=" + script_path, "+log=" + log_path],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
    if run.returncode != 0 or not os.path.exists(log_path):
        sys.stdout.write(run.stdout[-3000:])
        print("FAIL %s: simulation ended with code %d" % (name, run.returncode))
        return False
    log = parse_log(log_path)
    if log is None:
        print("FAIL %s: log ends early" % name)
        return False
    checker = Checker(script, constants, log)
    passed = checker.run()
    figures = ", ".join("%s %s" % item for item in sorted(checker.figures.items()))
    print("%s %s: %d queries; %s" % ("PASS" if passed else "FAIL", name, len(script.queries), figures))
    for text in checker.errors:
        print("  " + text)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run block scenarios against the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="+", default=[16, 14, 12])
    parser.add_argument("--only", nargs="*", default=None, help="scenario names")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "top"))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    constants = package_constants()
    passed = failed = 0
    for lanes in arguments.lanes:
        binary = build(arguments.work, lanes)
        for index, (name, maker) in enumerate(SCENARIOS.items()):
            if arguments.only and name not in arguments.only:
                continue
            rng = random.Random(arguments.seed * 1000 + lanes * 10 + index)
            script = maker(lanes, rng)
            if simulate(arguments.work, binary, "%s_%d" % (name, lanes), script, constants):
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
