#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_equiv.py : eqcheck of surviving mutants against the RTL
# ----------------------------------------------------------------------------
"""Usage: mutant_equiv.py [--expect equivalent|different] [--wall S] NAME..

NAME is a mutant of the table below, or "all" for every survivor. BUILD,
LIB_FILES and THREADS come from the environment, as make passes them. Exit 0
only when every mutant gets the expected verdict; a run that can't start, a
time-out or no answer is a failure either way.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import CLOCKS, SCAN_OUTPUTS, run, strip_outputs  # noqa: E402

# ============================================================================
# Mutants
# ============================================================================
# Each mutant is a list of edits (file, text, replacement) made in a copy of
# the level's RTL, each text found exactly once. A top mutant names the lane
# whose tile it changes.

SYNC_INVERTED = [
    ("rtl/rtu_sync.sv", "parameter int WIDTH = 1\n",
     "parameter int WIDTH = 1,\n  parameter bit INVERT = 1'b0\n"),
    ("rtl/rtu_sync.sv", "second <= first;", "second <= first ^ {WIDTH{INVERT}};"),
    ("rtl/rtu_lane_ring.sv", "rtu_sync #(.WIDTH(1)) toggle_sync",
     "rtu_sync #(.WIDTH(1), .INVERT(1'b1)) toggle_sync"),
]

SLOT_AXIS_STUCK = [
    ("rtl/rtu_staging.sv", "slot_axis[s][0] = word[STAGE+6][2*s+:2] == 2'd0;",
     "slot_axis[s][0] = word[STAGE+6][2*s+:2] == 2'd0 || s == 1;"),
]

DOT_VALID_STUCK = [
    ("rtl/rtu_dot.sv", "valid_3 <= valid_2;", "valid_3 <= 1'b1;"),
    ("rtl/rtu_dot.sv", ".enable(valid_2), ", ".enable(1'b1),    "),
]

SEQUENCER_BUSY_STUCK = [
    ("rtl/rtu_sequencer.sv", "assign busy = beat_valid || (|token);", "assign busy = 1'b1;"),
]

RESULT_LOAD_STUCK = [
    ("rtl/rtu_result.sv", "assign load = box_valid | (|beat);", "assign load = 1'b1;"),
]

LAST_PLANE_STUCK = [
    ("rtl/rtu_select.sv", "        pipe[i] <= pipe[i-1];\n      hit_valid",
     "        pipe[i] <= pipe[i-1];\n      pipe[DOT_RETURN].last <= 1'b1;\n      hit_valid"),
]

MUTANTS = {
    "lane-8":   {"level": "rtu_lane", "edits": SYNC_INVERTED},
    "lane-99":  {"level": "rtu_lane", "edits": SLOT_AXIS_STUCK, "reset": True},
    "lane-102": {"level": "rtu_lane", "edits": DOT_VALID_STUCK, "reset": True},
    "top-16":   {"level": "rtu_top", "lane": 5, "edits": SYNC_INVERTED},
    "top-109":  {"level": "rtu_top", "lane": 2, "edits": SEQUENCER_BUSY_STUCK, "reset": True},
    "top-110":  {"level": "rtu_top", "lane": 9, "edits": RESULT_LOAD_STUCK, "reset": True},
    "top-4":    {"level": "rtu_top", "lane": 15, "edits": LAST_PLANE_STUCK, "reset": True},
}

SURVIVORS = list(MUTANTS)

# The top's tile survivors in the tile alone, whose testbench fails them.
# lane-110 shows at out_valid and serves as the failure test.
MUTANTS["lane-109"] = {"level": "rtu_lane", "edits": SEQUENCER_BUSY_STUCK}
MUTANTS["lane-110"] = {"level": "rtu_lane", "edits": RESULT_LOAD_STUCK}

# A tile survivor in one lane of the top, whose compaction keeps to the tile
# protocol that the tile's own proof can't assume
MUTANTS["top-lane-99"] = {"level": "rtu_top", "lane": 0, "edits": SLOT_AXIS_STUCK, "reset": True}

# The shortest core reset that the interface allows (Peccary-RTU Interface,
# section 10.1)
RESETS       = ["core_rst_n", "ring_rst_n"]
RESET_CYCLES = 8

VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
            4: "job, library or reference refused", 5: "could not run"}

# ============================================================================
# RTL copies
# ============================================================================


def level_files(level):
    with open(f"designs/{level}.json") as design:
        return json.load(design)["files"]


def edit(path, text, replacement):
    source = open(path).read()
    count = source.count(text)
    if count != 1:
        sys.exit(f"mutant-equiv: {text!r} found {count} times in {path}")
    with open(path, "w") as target:
        target.write(source.replace(text, replacement))


def open_lane(folder, lane):
    """Gives lane `lane` a renamed copy of the tile, so that it is built
    inside the top while the other fifteen stay black boxes."""
    source = open(os.path.join(folder, "rtl/rtu_lane.sv")).read()
    copy, count = re.subn(r"^module rtu_lane\b", "module rtu_lane_open", source, flags=re.M)
    if count != 1:
        sys.exit("mutant-equiv: module rtu_lane not found")
    with open(os.path.join(folder, "rtl/rtu_lane_open.sv"), "w") as target:
        target.write(copy)

    top = os.path.join(folder, "rtl/rtu_top.sv")
    text = open(top).read()
    match = re.search(r"^([ \t]*)rtu_lane tile \((.*?)\n[ \t]*\);\n", text, flags=re.M | re.S)
    if not match:
        sys.exit("mutant-equiv: the tile instance was not found in rtu_top.sv")
    indent = match.group(1)
    ports = match.group(2)
    block = (f"{indent}if (lane == {lane}) begin : g_open\n"
             f"{indent}  rtu_lane_open tile ({ports}\n{indent}  );\n"
             f"{indent}end else begin : g_boxed\n"
             f"{indent}  rtu_lane tile ({ports}\n{indent}  );\n"
             f"{indent}end\n")
    with open(top, "w") as target:
        target.write(text[:match.start()] + block + text[match.end():])


def copy_rtl(folder, level, lane, edits):
    """Copies the level's files into folder/rtl and returns their paths."""
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    files = []
    for path in level_files(level):
        target = os.path.join(folder, path)
        shutil.copyfile(path, target)
        files.append(target)
    if lane is not None:
        open_lane(folder, lane)
        files.insert(files.index(os.path.join(folder, "rtl/rtu_lane.sv")) + 1,
                     os.path.join(folder, "rtl/rtu_lane_open.sv"))
    for path, text, replacement in edits:
        edit(os.path.join(folder, path), text, replacement)
    return [os.path.realpath(f) for f in files]


# ============================================================================
# Synthesis and proof
# ============================================================================


def synthesize(work, level, files, libraries, boxes, threads):
    environment = dict(os.environ, DESIGN=level, BUILD_DIR=work, RTL_FILES=" ".join(files),
                       LIB_FILES=" ".join(libraries), BLACKBOXES=" ".join(boxes),
                       SDC_FUNC=f"constraints/{level}.func.sdc", THREADS=threads, CLOCK_GATING="0")
    log = os.path.join(work, "1_synth.log")
    with open(log, "w") as out:
        result = subprocess.run(["gatesyn", "tools/synth.tcl"], stdout=out,
                                stderr=subprocess.STDOUT, env=environment).returncode
    netlist = os.path.join(work, "1_synth.v")
    if result != 0 or not os.path.isfile(netlist):
        print(open(log).read()[-3000:])
        sys.exit(f"mutant-equiv: synthesis failed ({log})")
    return netlist


def prove(work, level, golden, netlist, libraries, boxes, reset, threads, wall):
    """Runs eqcheck of the netlist against the golden RTL and returns its exit."""
    proof = os.path.join(work, "equiv")
    shutil.rmtree(proof, ignore_errors=True)
    inputs = os.path.join(proof, "in")
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", level, "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", threads]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    if run(command + golden, os.path.join(proof, "ref.log")) != 0:
        print(open(os.path.join(proof, "ref.log")).read()[-3000:])
        sys.exit("mutant-equiv: the reference was not written")

    strip_outputs(netlist, level, SCAN_OUTPUTS, os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.join(work, "synth_stages"), os.path.join(inputs, "synth_stages"))

    findings = open(os.path.join(inputs, "ref.findings")).read()
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        "liberty_files: [%s]" % ", ".join(f"'{lib}'" for lib in libraries),
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(CLOCKS),
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/synth_stages']",
        f"threads: {threads}",
        f"budget_wall_s: {wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    if reset:
        lines.append("reset: {%s}" % ", ".join(f"{port}: 0" for port in RESETS))
        lines.append(f"reset_cycles: {RESET_CYCLES}")
    with open(os.path.join(proof, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")

    result = run(["eqcheck", "--config", "job.yaml"], os.path.join(proof, "run.log"), cwd=proof)
    for line in open(os.path.join(proof, "run.log")):
        if "Verdict:" in line or "Found difference" in line:
            print("  " + line.strip())
    return result


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("names", nargs="+")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    parser.add_argument("--wall", type=int, default=1200)
    options = parser.parse_args()

    names = SURVIVORS if options.names == ["all"] else options.names
    for name in names:
        if name not in MUTANTS:
            sys.exit(f"mutant-equiv: no mutant {name} (known: {', '.join(MUTANTS)})")

    build = os.path.realpath(os.environ.get("BUILD", "build"))
    libraries = [os.path.realpath(f) for f in os.environ["LIB_FILES"].split()]
    threads = os.environ.get("THREADS", "3")
    expected = 0 if options.expect == "equivalent" else 1

    failed = []
    for name in names:
        mutant = MUTANTS[name]
        level = mutant["level"]
        lane = mutant.get("lane")
        boxes = ["rtu_lane"] if level == "rtu_top" else []
        work = os.path.join(build, "mutants", name)
        start = time.time()

        # golden and mutated copies, the same but for the edits
        golden = copy_rtl(os.path.join(work, "golden"), level, lane, [])
        mutated = copy_rtl(os.path.join(work, "mutated"), level, lane, mutant["edits"])
        netlist = synthesize(work, level, mutated, libraries, boxes, threads)
        built = time.time()

        result = prove(work, level, golden, netlist, libraries, boxes, mutant.get("reset"),
                       threads, options.wall)
        verdict = VERDICTS.get(result, f"exit {result}")
        print(f"mutant-equiv: {name}: {verdict}, synthesis {built - start:.0f} s, "
              f"proof {time.time() - built:.0f} s ({work}/equiv)")
        if result != expected:
            failed.append(name)

    if failed:
        sys.exit(f"mutant-equiv: not {options.expect}: {' '.join(failed)}")


if __name__ == "__main__":
    main()
