#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py : eqcheck of a level's netlist against its RTL
# ----------------------------------------------------------------------------
"""Usage: equiv.py NETLIST

DESIGN, BUILD_DIR, RTL_FILES, LIB_FILES, BLACKBOXES and THREADS come from the
environment, as make passes them. Exit 0 only when eqcheck proves the netlist
equal; a difference, no answer or a run that can't start is a failure.
"""

import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["core_clk", "ring_clk"]
SCAN_OUTPUTS = ["scan_out"]
WALL_SECONDS = 1800


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def strip_outputs(netlist, top, ports, target):
    """Copies a netlist with the named outputs of its top turned into wires."""
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"equiv: module {top} not found in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(");") + 2
    header = body[:header_end]
    rest = body[header_end:]
    for port in ports:
        pattern = r"\s*\\?%s\b(\s*\[[^\]]*\])?\s*,?" % re.escape(port)
        header, count = re.subn(pattern, "", header, count=1)
        if count == 0:
            sys.exit(f"equiv: port {port} not found on {top} in {netlist}")
        rest, count = re.subn(r"\boutput(\s+wire)?(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port),
                              lambda m: "wire%s %s;" % (m.group(2) or "", port), rest, count=1)
        if count == 0:
            sys.exit(f"equiv: no output declaration of {port} in {netlist}")
    header = re.sub(r",\s*\)", ")", header)
    with open(target, "w") as out:
        out.write(text[:start.start()] + header + rest + text[end:])


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    netlist = sys.argv[1]
    design = os.environ["DESIGN"]
    build = os.path.realpath(os.environ["BUILD_DIR"])
    sources = [os.path.realpath(f) for f in os.environ["RTL_FILES"].split()]
    libraries = [os.path.realpath(f) for f in os.environ["LIB_FILES"].split()]
    boxes = os.environ.get("BLACKBOXES", "").split()
    threads = os.environ.get("THREADS", "4")
    for path in [netlist] + sources + libraries:
        if not os.path.isfile(path):
            sys.exit(f"equiv: missing {path}")

    # eqcheck refuses links and inputs in its own folder
    work = os.path.join(build, "equiv")
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # reference without the scan outputs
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
        sys.exit("equiv: the reference was not written")

    # netlist without the scan outputs
    candidate = os.path.join(inputs, "net.v")
    strip_outputs(netlist, design, SCAN_OUTPUTS, candidate)

    hints = []
    for folder in ("synth_stages", "synth_hints"):
        source = os.path.join(build, folder)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(inputs, folder))
            hints.append(f"'in/{folder}'")

    findings = open(os.path.join(inputs, "ref.findings")).read()
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"

    boxes_file = "in/ref.v.boxes"
    lines = [
        "input_paths:",
        f"  - ['in/ref.v', '{boxes_file}']",
        f"  - ['in/net.v', '{boxes_file}']",
        f"verilog_design1_top: '{design}'",
        f"verilog_design2_top: '{design}'",
        "liberty_files: [%s]" % ", ".join(f"'{lib}'" for lib in libraries),
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(CLOCKS),
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: [%s]" % ", ".join(hints),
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
    print(f"equiv: {design}: {verdicts.get(result, f'exit {result}')} ({work})")
    sys.exit(0 if result == 0 else 1)


if __name__ == "__main__":
    main()
