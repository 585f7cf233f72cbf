#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_release.py : eqcheck of a netlist against a released RTL
# ----------------------------------------------------------------------------
"""Usage: equiv_release.py COMMIT NETLIST

Proves NETLIST (the level's synthesized netlist of the current RTL) equal to
the RTL of the level at COMMIT, taken from git. DESIGN, BUILD_DIR, LIB_FILES,
BLACKBOXES and THREADS come from the environment, as make passes them.

Registers are compared as free registers after the reset, because the RTL
now keeps copies of the pass map in every column and has moved the route
registers into them. Exit 0 only when eqcheck proves the two equal.
"""

import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import CLOCKS, SCAN_OUTPUTS, run, strip_outputs  # noqa: E402

WALL_SECONDS = 3600
RESETS = {"core_rst_n": 0, "ring_rst_n": 0}
RESET_CYCLES = 8


def released_sources(commit, design, target):
    """Writes the level's RTL of the commit below target and lists it."""
    listing = subprocess.run(["git", "show", f"{commit}:designs/{design}.json"],
                             capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"equiv_release: no design list of {design} at {commit}: {listing.stderr.strip()}")
    files = json.loads(listing.stdout)["files"]
    paths = []
    for name in files:
        text = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if text.returncode != 0:
            sys.exit(f"equiv_release: {name} missing at {commit}")
        path = os.path.join(target, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "wb") as out:
            out.write(text.stdout)
        paths.append(path)
    return paths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    commit, netlist = sys.argv[1], os.path.realpath(sys.argv[2])
    design = os.environ["DESIGN"]
    build = os.path.realpath(os.environ["BUILD_DIR"])
    libraries = [os.path.realpath(f) for f in os.environ["LIB_FILES"].split()]
    boxes = os.environ.get("BLACKBOXES", "").split()
    threads = os.environ.get("THREADS", "4")
    for path in [netlist] + libraries:
        if not os.path.isfile(path):
            sys.exit(f"equiv_release: missing {path}")

    # eqcheck refuses links and inputs in its own folder
    work = os.path.join(build, "equiv_release")
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    sources = released_sources(commit, design, os.path.join(work, "released"))

    # released RTL as the golden, without the scan outputs
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", design, "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", threads]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    if run(command + sources, os.path.join(work, "ref.log")) != 0:
        print(open(os.path.join(work, "ref.log")).read()[-3000:])
        sys.exit("equiv_release: the reference was not written")

    candidate = os.path.join(inputs, "net.v")
    strip_outputs(netlist, design, SCAN_OUTPUTS, candidate)

    boxes_file = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes_file}']",
        f"  - ['in/net.v', '{boxes_file}']",
        f"verilog_design1_top: '{design}'",
        f"verilog_design2_top: '{design}'",
        "liberty_files: [%s]" % ", ".join(f"'{lib}'" for lib in libraries),
        "registers: free",
        "mode: reset",
        "reset: {%s}" % ", ".join(f"{name}: {level}" for name, level in RESETS.items()),
        f"reset_cycles: {RESET_CYCLES}",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(CLOCKS),
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {threads}",
        f"budget_wall_s: {WALL_SECONDS}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as out:
        out.write("\n".join(lines) + "\n")

    result = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    text = open(os.path.join(work, "run.log")).read()
    print(text[-2000:])
    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
                4: "job, library or reference refused", 5: "could not run"}
    print(f"equiv_release: {design} against {commit}: {verdicts.get(result, f'exit {result}')} ({work})")
    sys.exit(0 if result == 0 else 1)


if __name__ == "__main__":
    main()
