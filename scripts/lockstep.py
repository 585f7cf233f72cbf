#!/usr/bin/env python3
# ==============================================================================
# lockstep.py : the top in four-state lockstep with release 1.0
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
TOP = ROOT / "rtl" / "rtu_top.sv"
BENCH = ROOT / "tb" / "rtu_top_tb.sv"
INSTANCE = "  rtu_top dut (.*);"
WRAPPER = "rtu_top_lockstep"
CLOCK = "core_clk"
RELEASE = "f44da61"
PREFIX = "release_"
KIT_MODELS = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")
SHOWN = 3

SUMMARY = re.compile(r"lockstep: (\d+) cycles compared, (\d+) mismatches$")
PORT_COUNT = re.compile(r"lockstep: (\w+) (\d+) mismatches$")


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


# ------------------------------------------------------------------------------
# Release sources
# ------------------------------------------------------------------------------
def git_show(commit, name):
    try:
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True, cwd=ROOT)
    except OSError as error:
        raise CheckError(f"git is not available ({error})")
    if shown.returncode != 0:
        raise CheckError(f"git show {commit}:{name} failed: {shown.stderr.strip()}")
    return shown.stdout


def prefixed(texts, prefix):
    """Sources with every module and package they define renamed, whole
    identifiers only, so that package references and imports follow."""
    declared = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:(?:automatic|static)\s+)?"
                          r"([A-Za-z_]\w*)", re.M)
    names = sorted({name for text in texts.values() for name in declared.findall(text)}, key=len, reverse=True)
    if not names:
        raise CheckError("the release sources define no module")
    pattern = re.compile(r"(?<![\w$])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")
    return {path: pattern.sub(lambda match: prefix + match.group(1), text) for path, text in texts.items()}, names


def release_copy(commit, prefix, target):
    try:
        sources = json.loads(git_show(commit, "designs/rtu_top.json"))["files"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"designs/rtu_top.json of {commit}: no file list ({error})")
    texts = {name: git_show(commit, name) for name in sources}
    renamed, names = prefixed(texts, prefix)
    if "rtu_top" not in names:
        raise CheckError(f"no module rtu_top in the design of {commit}")
    paths = []
    for name, text in renamed.items():
        path = target / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        paths.append(str(path.resolve()))
    return paths, names


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
def matching(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise CheckError(f"{TOP}: unbalanced parentheses in the header")


def top_header():
    """Imports, parameter declarations and ports (direction, type, name) of rtu_top."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", TOP.read_text(), flags=re.S)
    found = re.search(r"\bmodule\s+rtu_top\b", text)
    if not found:
        raise CheckError(f"{TOP}: no module rtu_top")
    position = found.end()
    opening = text.index("(", position)
    imports = text[position:opening].rstrip().rstrip("#").strip()

    parameters = []
    if text[position:opening].rstrip().endswith("#"):
        closing = matching(text, opening)
        for item in filter(None, (part.strip() for part in text[opening + 1:closing].split(","))):
            name = re.match(r"(?:parameter\s+)?(?:[\w:]+\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*=", item)
            if not name:
                raise CheckError(f"{TOP}: parameter '{item}' not understood")
            parameters.append((" ".join(item.split()), name.group(1)))
        opening = text.index("(", closing)

    ports = []
    direction, kind = None, None
    for item in (part.strip() for part in text[opening + 1:matching(text, opening)].split(",")):
        port = re.fullmatch(r"(?:(input|output|inout)\s+)?(.*?)\s*\b([A-Za-z_]\w*)", item, re.S)
        if not port:
            raise CheckError(f"{TOP}: port '{item}' not understood")
        if port.group(1):
            direction, kind = port.group(1), " ".join(port.group(2).split()) or "logic"
        elif port.group(2):
            kind = " ".join(port.group(2).split())
        if direction is None:
            raise CheckError(f"{TOP}: port '{item}' has no direction")
        ports.append((direction, kind, port.group(3)))
    if not any(name == CLOCK and direction == "input" for direction, _, name in ports):
        raise CheckError(f"{TOP}: no input {CLOCK}")
    return imports, parameters, ports


def wrapper_text(imports, parameters, ports, prefix):
    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]
    if not outputs:
        raise CheckError(f"{TOP}: no output to compare")
    width = max(len(name) for _, _, name in ports)
    kinds = max(len(kind) for _, kind, _ in ports)
    lines = ["// " + "-" * 76,
             f"// {WRAPPER}.sv : written by scripts/lockstep.py",
             "// " + "-" * 76,
             "",
             "`timescale 1ns/1ps",
             "",
             f"module {WRAPPER}"]
    if imports:
        lines.append(f"  {imports}")
    if parameters:
        lines += ["#(", ",\n".join(f"  {declaration}" for declaration, _ in parameters), ") ("]
    else:
        lines.append("(")
    lines.append(",\n".join(f"  {direction:<6} {kind:<{kinds}} {name}" for direction, kind, name in ports))
    lines += [");", ""]

    overrides = ", ".join(f".{name}({name})" for _, name in parameters)
    overrides = f" #({overrides})" if overrides else ""
    lines += ["  // current top drives the outputs",
              f"  rtu_top{overrides} current (.*);", ""]

    lines.append("  // release 1.0 beside it")
    lines += [f"  {kind:<{kinds}} released_{name};" for kind, name in outputs]
    connections = [f"    .{name:<{width}} ({'released_' if direction == 'output' else ''}{name})"
                   for direction, _, name in ports]
    lines += [f"  {prefix}rtu_top{overrides} released (", ",\n".join(connections), "  );", ""]

    lines += ["  // comparison on every rising edge",
              f"  localparam int SHOWN = {SHOWN};",
              "  longint      cycles = 0;",
              f"  longint      mismatches [{len(outputs)}];",
              "",
              f"  always @(posedge {CLOCK}) begin",
              "    cycles++;"]
    for index, (_, name) in enumerate(outputs):
        lines += [f"    if ({name} !== released_{name}) begin",
                  f"      mismatches[{index}]++;",
                  f"      if (mismatches[{index}] <= SHOWN)",
                  f'        $display("lockstep: cycle %0d (%0.3f ns) {name} current %h release %h",',
                  f"                 cycles, $realtime, {name}, released_{name});",
                  "    end"]
    lines += ["  end", "",
              "  final begin",
              "    longint total;",
              "    total = 0;"]
    for index, (_, name) in enumerate(outputs):
        lines += [f"    if (mismatches[{index}] > 0)",
                  f'      $display("lockstep: {name} %0d mismatches", mismatches[{index}]);',
                  f"    total += mismatches[{index}];"]
    lines += ['    $display("lockstep: %0d cycles compared, %0d mismatches", cycles, total);',
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def bench_copy(target):
    """The testbench with the wrapper in place of the top, written to target."""
    text = BENCH.read_text() if BENCH.is_file() else None
    if text is None or text.count(INSTANCE) != 1:
        raise CheckError(f"{BENCH}: the line '{INSTANCE.strip()}' is not there exactly once")
    target.write_text(text.replace(INSTANCE, f"  {WRAPPER} dut (.*);"))


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def judge(log, status):
    """Problems of one run (none when it passed) and the lines to show."""
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("lockstep: ") and "cycles compared" in line]
    ports = [match.groups() for match in map(PORT_COUNT.match, lines) if match]
    details = [line for line in lines if line.startswith("lockstep: cycle ")]

    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if verdicts != ["BENCH PASS"]:
        problems.append("bench " + (verdicts[0] if verdicts else "gave no verdict"))
    if len(summaries) != 1 or summaries[0] is None:
        problems.append("no lockstep summary")
    else:
        cycles, total = map(int, summaries[0].groups())
        if cycles == 0:
            problems.append("no cycle compared")
        if total > 0:
            counted = ", ".join(f"{name} {count}" for name, count in ports)
            problems.append(f"{total} mismatches ({counted})")
    shown = verdicts[:1] + [line for line in lines if SUMMARY.match(line) or PORT_COUNT.match(line)] + details[:12]
    return problems, shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that reads {files}")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY")
    parser.add_argument("--release", default=RELEASE, help="commit of the release compared against")
    parser.add_argument("--tests", nargs="+", default=["all"],
                        help="bench runs, each a test name and its plusargs, or 'all' for the design's list")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    if "{files}" not in args.simulate:
        raise CheckError("the simulator command has no {files}")

    replacements = dict(item.split("=", 1) for item in args.replace)
    files = design_files(replacements)
    models = [Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell", name)
              for name in KIT_MODELS]
    for path in [*map(Path, files), *models]:
        if not (ROOT / path).is_file():
            raise CheckError(f"{path}: missing")

    tests = args.tests
    if tests == ["all"]:
        try:
            plusargs = json.loads((ROOT / "designs" / "rtu_top.json").read_text())["bench"]["plusargs"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"designs/rtu_top.json: no bench runs ({error})")
        tests = [item.replace("+test=", "", 1) for item in plusargs]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    released, names = release_copy(args.release, PREFIX, out / "release")
    wrapper = out / f"{WRAPPER}.sv"
    wrapper.write_text(wrapper_text(*top_header(), PREFIX))
    bench = out / "rtu_top_tb.sv"
    bench_copy(bench)
    listing = out / "files.f"
    listing.write_text("\n".join([*files, *released, str(wrapper.resolve()), *map(str, models),
                                  str(bench.resolve())]) + "\n")
    print(f"lockstep: {len(names)} modules and packages of {args.release} renamed to {PREFIX}*")

    failed, cycles = [], 0
    for test in tests:
        words = test.split()
        log = out / f"{words[0]}.log"
        command = shlex.split(args.simulate.replace("{files}", str(listing))) + [f"+test={words[0]}", *words[1:]]
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                        timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        problems, shown = judge(log, status)
        for line in shown or [f"no output in {log}"]:
            print(f"{words[0]}: {line}")
        if problems:
            failed.append(f"{words[0]} {', '.join(problems)}")
        else:
            cycles += int(next(filter(None, map(SUMMARY.match, log.read_text().splitlines()))).group(1))

    if failed:
        print(f"lockstep: FAIL: {'; '.join(failed)}; logs in {out}")
        return 1
    print(f"lockstep: PASS: {', '.join(test.split()[0] for test in tests)}, {cycles} cycles "
          f"equal to {args.release} in four states")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"lockstep: FAIL: {error}")
        sys.exit(1)
