#!/usr/bin/env python3
# ==============================================================================
# reset_sim.py : four-state reset of each clock domain
# ==============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCHES = {"rtu_top": "top_reset_tb", "rtu_lane": "lane_reset_tb"}
SCENARIOS = ("core", "ring")
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")


class CheckError(Exception):
    pass


def file_list(level, replacements, flow_home):
    design = ROOT / "designs" / f"{level}.json"
    if not design.is_file():
        raise CheckError(f"{design}: missing")
    try:
        files = json.loads(design.read_text())["files"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"{design}: no file list ({error})")
    unused = set(replacements) - set(files)
    if unused:
        raise CheckError(f"replaced files not in the design: {sorted(unused)}")
    files = [replacements.get(name, name) for name in files]

    # The RTL instantiates the kit's clock gate, whose model needs the
    # primitives of the INVBUF file.
    models = [Path(flow_home, "platforms/asap7/verilog/stdcell", name) for name in KIT_MODELS]
    bench = ROOT / "tests" / "reset" / f"{BENCHES[level]}.sv"
    for path in [*map(Path, files), *models, bench]:
        if not (ROOT / path).is_file():
            raise CheckError(f"{path}: missing")
    return [*files, *map(str, models), str(bench)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(BENCHES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that reads OUT/files.f")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    replacements = dict(item.split("=", 1) for item in args.replace)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = file_list(args.level, replacements, os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    (out / "files.f").write_text("\n".join(files) + "\n")

    failed = []
    for scenario in SCENARIOS:
        log = out / f"{scenario}.log"
        command = shlex.split(args.simulate) + [f"+test={scenario}"]
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        lines = log.read_text().splitlines()
        verdicts = [line for line in lines if line.startswith(("RESET PASS", "RESET FAIL"))]
        details = [line for line in lines if " unknown in " in line or " is unknown" in line]
        passed = status == 0 and len(verdicts) == 1 and verdicts[0].startswith(f"RESET PASS {scenario}:")
        for line in details + (verdicts or [f"no verdict in {log}"]):
            print(f"{args.level} {scenario}: {line}")
        if not passed:
            failed.append(f"{scenario} (exit {status})")

    if failed:
        print(f"reset: FAIL {args.level}: {', '.join(failed)}, logs in {out}")
        return 1
    print(f"reset: PASS {args.level}: {', '.join(SCENARIOS)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset: FAIL: {error}")
        sys.exit(1)
