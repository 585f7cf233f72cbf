#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_release.py : eqcheck of a netlist against a released RTL
# ----------------------------------------------------------------------------
"""Usage: equiv_release.py COMMIT NETLIST
       equiv_release.py --units COMMIT [UNIT ...]

Proves the current RTL equal to the RTL of the level at COMMIT, taken from
git. With NETLIST (the level's synthesized netlist) the whole level is
compared at once. With --units the units that changed are compared one by
one, each synthesized alone from the current RTL, and the rest of the level
must be unchanged but for the wiring between them; naming units runs only
those, and skips the check of the rest. DESIGN, BUILD_DIR,
LIB_FILES, BLACKBOXES and THREADS come from the environment.

Registers are compared as free registers after the reset, because the RTL
keeps decoded copies of the pass map in every column and has moved the route
registers into them. Data registers that no reset sets (operand and result
words, map orders, queue entries) may power up in each design as the other's
do (unset_registers: chosen_after_reset): without that the search found no
relation between the registers. Exit 0 only when eqcheck proves every
comparison equal.
"""

import json
import os
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from equiv import CLOCKS, SCAN_OUTPUTS, run, strip_outputs  # noqa: E402

WALL_SECONDS = 3600
RESET_CYCLES = 8

# Units of rtu_top that changed: top module, files at the released commit,
# current files. Wrappers from tests/cases join units whose ports between
# them changed.
CASES = "tests/cases/equiv_release"
UNITS = [
    ("rtu_operand_pins",
     ["rtl/rtu_clock_gate.sv", "rtl/rtu_operand_pins.sv"],
     ["rtl/rtu_clock_gate.sv", "rtl/rtu_operand_pins.sv"]),
    ("rtu_compaction",
     ["rtl/rtu_clock_gate.sv", "rtl/rtu_lane_map.sv", "rtl/rtu_compaction.sv"],
     ["rtl/rtu_clock_gate.sv", "rtl/rtu_lane_map.sv", "rtl/rtu_compaction_column.sv",
      "rtl/rtu_compaction.sv"]),
    ("rtu_result_path",
     ["rtl/rtu_clock_gate.sv", "rtl/rtu_pass_queue.sv", "rtl/rtu_expansion.sv",
      f"{CASES}/result_path_1_0.sv"],
     ["rtl/rtu_clock_gate.sv", "rtl/rtu_pass_queue.sv", "rtl/rtu_expansion_column.sv",
      "rtl/rtu_expansion.sv", f"{CASES}/result_path.sv"]),
]

# The top's own text may differ from the release only in these lines, which
# give the operand pins the lane count and wire the pass descriptor queue to
# the expansion.
TOP_WIRING = {
    "released": ["logic [THREADS-1:0][LANES-1:0] pass_route;",
                 ".head_route  (pass_route),", ".head_route     (pass_route),"],
    "current": [".LANES   (LANES),",
                "logic [LANES-1:0][4:0]         pass_thread;",
                "logic [LANES-1:0]              pass_active;",
                ".head_thread (pass_thread),", ".head_active (pass_active),",
                ".head_thread    (pass_thread),", ".head_active    (pass_active),"],
}


def git_file(commit, name):
    text = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
    if text.returncode != 0:
        sys.exit(f"equiv_release: {name} missing at {commit}")
    return text.stdout


def released_sources(commit, names, target):
    """Writes the files of the commit below target and lists them. A file
    under tests/cases is the project's own and is taken as it stands."""
    paths = []
    for name in names:
        path = os.path.join(target, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        if name.startswith(CASES):
            shutil.copy(name, path)
        else:
            with open(path, "wb") as out:
                out.write(git_file(commit, name))
        paths.append(path)
    return paths


def design_files(commit, design):
    listing = subprocess.run(["git", "show", f"{commit}:designs/{design}.json"],
                             capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"equiv_release: no design list of {design} at {commit}: {listing.stderr.strip()}")
    return json.loads(listing.stdout)["files"]


def reference(sources, top, libraries, boxes, threads, work, remove=()):
    path = os.path.join(work, "in", "ref.v")
    command = ["gatesyn", "ref", "--top", top, "-o", path,
               "--findings", os.path.join(work, "in", "ref.findings"), "--threads", threads]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    for port in remove:
        command += ["--remove-port", port]
    if run(command + sources, os.path.join(work, "ref.log")) != 0:
        print(open(os.path.join(work, "ref.log")).read()[-3000:])
        sys.exit(f"equiv_release: the reference of {top} was not written")


def synthesize(sources, top, libraries, threads, work):
    path = os.path.join(work, "in", "net.v")
    command = ["gatesyn", "--top", top, "--threads", threads, "--same-polarity", "-o", path]
    for library in libraries:
        command += ["--lib", library]
    if run(command + sources, os.path.join(work, "synth.log")) != 0:
        print(open(os.path.join(work, "synth.log")).read()[-3000:])
        sys.exit(f"equiv_release: {top} was not synthesized")


def prove(work, top, libraries, clocks, resets, threads):
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [%s]" % ", ".join(f"'{lib}'" for lib in libraries),
        "registers: free",
        "mode: reset",
        "reset: {%s}" % ", ".join(f"{name}: 0" for name in resets),
        f"reset_cycles: {RESET_CYCLES}",
        "unset_registers: chosen_after_reset",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(clocks),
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
    print(open(os.path.join(work, "run.log")).read()[-1500:])
    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "netlist refused",
                4: "job, library or reference refused", 5: "could not run"}
    return result, verdicts.get(result, f"exit {result}")


def fresh(folder):
    # eqcheck refuses links and inputs in its own folder
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "in"))
    return folder


def whole_level(commit, netlist, design, build, libraries, boxes, threads):
    work = fresh(os.path.join(build, "equiv_release"))
    sources = released_sources(commit, design_files(commit, design), os.path.join(work, "released"))
    reference(sources, design, libraries, boxes, threads, work, SCAN_OUTPUTS)
    strip_outputs(netlist, design, SCAN_OUTPUTS, os.path.join(work, "in", "net.v"))
    result, verdict = prove(work, design, libraries, CLOCKS, ["core_rst_n", "ring_rst_n"], threads)
    print(f"equiv_release: {design} against {commit}: {verdict} ({work})")
    return result == 0


def without(text, lines):
    """The text's lines less one occurrence of each given line, and the given
    lines that were not found."""
    kept = text.splitlines()
    missing = []
    for line in lines:
        found = [index for index, item in enumerate(kept) if item.strip() == line]
        if found:
            del kept[found[0]]
        else:
            missing.append(line)
    return kept, missing


def top_wiring_unchanged(commit):
    released, missing_released = without(git_file(commit, "rtl/rtu_top.sv").decode(), TOP_WIRING["released"])
    current, missing_current = without(open("rtl/rtu_top.sv").read(), TOP_WIRING["current"])
    if missing_released or missing_current:
        print(f"equiv_release: queue wiring not found in rtu_top: {missing_released + missing_current}")
        return False
    if released != current:
        print("equiv_release: rtu_top differs from the release beyond the queue wiring")
        return False
    print("equiv_release: rtu_top equals the release but for the operand pins' lane count and the queue wiring")
    return True


def by_units(commit, design, build, libraries, threads, only):
    if design != "rtu_top":
        sys.exit("equiv_release: units are listed for rtu_top only")
    unknown = set(only) - {top for top, _, _ in UNITS}
    if unknown:
        sys.exit(f"equiv_release: no unit {sorted(unknown)}")
    released_names = design_files(commit, design)
    current_names = json.load(open(f"designs/{design}.json"))["files"]
    changed = {name for name in set(released_names) | set(current_names)
               if name not in released_names or name not in current_names
               or git_file(commit, name) != open(name, "rb").read()}
    covered = {name for _, old, new in UNITS for name in old + new} | {"rtl/rtu_top.sv"}
    if changed - covered and not only:
        print(f"equiv_release: files changed outside the units: {sorted(changed - covered)}")
        return False
    if changed - covered:
        print(f"equiv_release: not compared, changed outside the named units: {sorted(changed - covered)}")
    passed = top_wiring_unchanged(commit) if not only else True
    for top, old, new in UNITS:
        if only and top not in only:
            continue
        work = fresh(os.path.join(build, "equiv_release", top))
        reference(released_sources(commit, old, os.path.join(work, "released")),
                  top, libraries, [], threads, work)
        synthesize(new, top, libraries, threads, work)
        result, verdict = prove(work, top, libraries, ["clock"], ["reset_n"], threads)
        print(f"equiv_release: {top} against {commit}: {verdict} ({work})")
        passed = passed and result == 0
    return passed


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 2 or (arguments[0] != "--units" and len(arguments) != 2):
        sys.exit(__doc__)
    design = os.environ["DESIGN"]
    build = os.path.realpath(os.environ["BUILD_DIR"])
    libraries = [os.path.realpath(f) for f in os.environ["LIB_FILES"].split()]
    boxes = os.environ.get("BLACKBOXES", "").split()
    threads = os.environ.get("THREADS", "4")
    for path in libraries:
        if not os.path.isfile(path):
            sys.exit(f"equiv_release: missing {path}")

    if arguments[0] == "--units":
        passed = by_units(arguments[1], design, build, libraries, threads, arguments[2:])
    else:
        commit, netlist = arguments[0], os.path.realpath(arguments[1])
        if not os.path.isfile(netlist):
            sys.exit(f"equiv_release: missing {netlist}")
        passed = whole_level(commit, netlist, design, build, libraries, boxes, threads)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
