#!/usr/bin/env python3
# ==============================================================================
# lane_counts.py : the top's testbench at 12 and 14 lanes
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "rtu_top_tb.sv"
INSTANCE = "  rtu_top dut (.*);"
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
TESTS = ("masks", "workload")


class CheckError(Exception):
    pass


def design_files(replacements):
    design = ROOT / "designs" / "rtu_top.json"
    try:
        files = json.loads(design.read_text())["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{design}: no file list ({error})")
    unused = set(replacements) - set(files)
    if unused:
        raise CheckError(f"replaced files not in the design: {sorted(unused)}")
    return [replacements.get(name, name) for name in files]


def bench_copy(lanes, target):
    """The testbench with the top's lane count set, written to target."""
    text = BENCH.read_text() if BENCH.is_file() else None
    if text is None or text.count(INSTANCE) != 1:
        raise CheckError(f"{BENCH}: the line '{INSTANCE.strip()}' is not there exactly once")
    target.write_text(text.replace(INSTANCE, f"  rtu_top #(.LANES({lanes})) dut (.*);"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[12, 14])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that reads OUT/LANES/files.f")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    replacements = dict(item.split("=", 1) for item in args.replace)
    files = design_files(replacements)
    models = [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell", name)
              for name in KIT_MODELS]
    for path in [*map(Path, files), *models]:
        if not (ROOT / path).is_file():
            raise CheckError(f"{path}: missing")

    failed = []
    for lanes in args.lanes:
        out = Path(args.out) / str(lanes)
        out.mkdir(parents=True, exist_ok=True)
        bench = out / "rtu_top_tb.sv"
        bench_copy(lanes, bench)
        (out / "files.f").write_text("\n".join([*files, *map(str, models), str(bench.resolve())]) + "\n")
        simulate = args.simulate.replace("{lanes}", str(lanes))
        for test in TESTS:
            log = out / f"{test}.log"
            command = shlex.split(simulate) + [f"+test={test}"]
            try:
                with open(log, "w") as handle:
                    status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                            timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            lines = log.read_text().splitlines()
            verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
            passed = status == 0 and verdicts == ["BENCH PASS"]
            shown = [line for line in lines if line.startswith(("BENCH", "box latency"))][:4]
            for line in shown or [f"no verdict in {log}"]:
                print(f"{lanes} lanes {test}: {line}")
            if not passed:
                failed.append(f"{lanes} lanes {test} (exit {status})")

    if failed:
        print(f"lane counts: FAIL: {', '.join(failed)}, logs in {args.out}")
        return 1
    print(f"lane counts: PASS: {', '.join(TESTS)} at {', '.join(map(str, args.lanes))} lanes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"lane counts: FAIL: {error}")
        sys.exit(1)
