#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : shift a pattern through every scan chain
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = "platforms/asap7/verilog/stdcell"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"
CHAIN_LINE = re.compile(r"^(\d+) (\S+) (\d+) (\S+)$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
CLOCKS = ("core_clk", "ring_clk")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bh][01]$")
SEQUENTIAL = re.compile(r"^(?:DFF|SDF|DHL|DLL|ICG)")
HELD_SOURCES = {"scan_en"}
CONE_LIMIT = 64


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Chain order written by the stitch
# ------------------------------------------------------------------------------
def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        match = CHAIN_LINE.match(line)
        if not match:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain, clock, position, flop = int(match[1]), match[2], int(match[3]), match[4]
        if clock not in CLOCKS:
            raise CheckError(f"{path}:{number}: unknown clock {clock}")
        entry = chains.setdefault(chain, {"clock": clock, "flops": []})
        if entry["clock"] != clock:
            raise CheckError(f"{path}:{number}: chain {chain} changes clock to {clock}")
        if position != len(entry["flops"]):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
        entry["flops"].append(flop.replace("\\", ""))
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


# ------------------------------------------------------------------------------
# Netlist ports and cells
# ------------------------------------------------------------------------------
def module_ports(text, module):
    match = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"no module {module} in the netlist")
    ports = {}
    for line in match[1].splitlines():
        port = PORT_LINE.match(line)
        if port:
            width = int(port[2]) - int(port[3]) + 1 if port[2] else 1
            ports[port[4]] = (port[1], width)
    if not ports:
        raise CheckError(f"module {module}: no port declarations")
    return ports


def instance_names(text):
    return set(re.findall(r"^\s*\w+_ASAP7_75t_(?:R|L|SL)\s+\\?(\S+)\s+\(", text, re.M))


# The kit ships models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so the copy names every cell by its RVT twin.
def rvt_copy(source, target):
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text))
    return text


# ------------------------------------------------------------------------------
# Registers behind the held outputs
# ------------------------------------------------------------------------------
def net_name(text):
    return text.strip().lstrip("\\")


def cell_outputs(models):
    outputs = {}
    for model in models:
        for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", Path(model).read_text(), re.M | re.S):
            names = []
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", match[2], re.M):
                names += [name.strip() for name in declaration.split(",")]
            outputs[match[1]] = set(names)
    return outputs


def net_drivers(text, outputs):
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell = match[1]
        if cell not in outputs:
            continue
        pins = [(pin, net_name(net)) for pin, net in PIN.findall(match[3])]
        sources = [net for pin, net in pins if pin not in outputs[cell]]
        for pin, net in pins:
            if pin in outputs[cell]:
                drivers[net] = (net_name(match[2]), cell, pin, sources)
    for target, source in ASSIGN.findall(text):
        drivers[net_name(target)] = (None, "assign", None, [net_name(source)])
    return drivers


# The output's fan-in cone, cut at registers, must hold exactly one register
# and reach no input but scan_en, so that the port can follow that register.
def driving_register(port, drivers, inputs):
    registers, reached, seen, queue = [], set(), {port}, [port]
    while queue:
        net = queue.pop()
        if CONSTANT.match(net):
            continue
        if net in drivers:
            instance, cell, pin, sources = drivers[net]
            if SEQUENTIAL.match(cell):
                registers.append((instance, cell, pin))
                continue
            for source in sources:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
            if len(seen) > CONE_LIMIT:
                raise CheckError(f"{port}: fan-in cone over {CONE_LIMIT} nets")
        elif net.split("[")[0] in inputs:
            reached.add(net.split("[")[0])
        else:
            raise CheckError(f"{port}: net {net} is driven by no kit cell and no assign")
    if len(registers) != 1:
        found = ", ".join(instance for instance, _, _ in registers) or "none"
        raise CheckError(f"{port}: fan-in cone holds {len(registers)} registers ({found}), one expected")
    if reached - HELD_SOURCES:
        raise CheckError(f"{port}: fan-in cone reaches the inputs {', '.join(sorted(reached - HELD_SOURCES))}")
    return registers[0]


def held_registers(text, names, ports, chains, models):
    for name in names:
        if ports.get(name) != ("output", 1):
            raise CheckError(f"held output {name} is not a one-bit output of the netlist")
    outputs = cell_outputs(models)
    drivers = net_drivers(text, outputs)
    inputs = {name for name, (direction, _) in ports.items() if direction == "input"}
    places = {flop: (chain, position) for chain, entry in chains.items()
              for position, flop in enumerate(entry["flops"])}
    held = []
    for name in names:
        instance, cell, pin = driving_register(name, drivers, inputs)
        if instance not in places:
            raise CheckError(f"{name}: register {instance} is on no chain of the level")
        chain, position = places[instance]
        held.append({"name": name, "flop": instance, "cell": cell, "pin": pin,
                     "chain": chain, "position": position})
    return held


def write_held(path, held):
    slots = max(len(held), 1)
    names = ", ".join(f'"{entry["name"]}"' for entry in held) or '""'
    flops = ", ".join(f'"{entry["flop"]}"' for entry in held) or '""'
    chains = ", ".join(str(entry["chain"]) for entry in held) or "0"
    positions = ", ".join(str(entry["position"]) for entry in held) or "0"
    ports = ", ".join(entry["name"] for entry in reversed(held)) or "1'b0"
    # The register's value is its Q, or the complement of its QN.
    states = ", ".join(f"{'' if entry['pin'] == 'Q' else '~'}dut.\\{entry['flop']} .{entry['pin']}"
                       for entry in reversed(held)) or "1'b0"
    lines = [f"localparam int HELD = {len(held)};",
             f"localparam string HELD_NAME [{slots}] = '{{{names}}};",
             f"localparam string HELD_FLOP [{slots}] = '{{{flops}}};",
             f"localparam int HELD_CHAIN [{slots}] = '{{{chains}}};",
             f"localparam int HELD_POSITION [{slots}] = '{{{positions}}};",
             f"wire [{slots - 1}:0] held_port = {{{ports}}};",
             f"wire [{slots - 1}:0] held_state = {{{states}}};", ""]
    Path(path, "scan_held.svh").write_text("\n".join(lines))


# ------------------------------------------------------------------------------
# Expected chains of a level
# ------------------------------------------------------------------------------
def expected_chains(level, chains, tile_chains, columns):
    expected = {}
    if level == "rtu_lane":
        for chain, entry in chains.items():
            expected[chain] = (len(entry["flops"]), entry["clock"])
        return expected
    for column in range(columns):
        for index, entry in tile_chains.items():
            expected[3 * column + index] = (2 * len(entry["flops"]), entry["clock"])
    for chain, entry in chains.items():
        if chain in expected:
            raise CheckError(f"top chain {chain} is also a column chain")
        expected[chain] = (len(entry["flops"]), entry["clock"])
    return expected


def write_harness(path, ports, expected, dut):
    chains = max(expected) + 1
    lines = [f"localparam int CHAINS = {chains};"]
    lengths = ", ".join(str(expected.get(c, (0, ""))[0]) for c in range(chains))
    rings = ", ".join("1" if expected.get(c, (0, ""))[1] == "ring_clk" else "0" for c in range(chains))
    lines += [f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
              f"localparam bit ON_RING [CHAINS] = '{{{rings}}};", ""]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCKS or name in ("scan_in", "scan_out", "scan_en"):
            connections.append(f"    .{name}({name})")
            continue
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"logic {declared}{name} = '0;")
        else:
            lines.append(f"wire {declared}{name};")
        connections.append(f"    .{name}({name})")
    Path(path, "scan_chains.svh").write_text("\n".join(lines[:3]) + "\n")
    instance = lines[4:] + ["", f"{dut} dut (", ",\n".join(connections), ");", ""]
    Path(path, "scan_dut.svh").write_text("\n".join(instance))


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]}: no end after {timeout} s, see {log}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rtu_lane", "rtu_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command that reads OUT/files.f")
    parser.add_argument("--held-low", default="", metavar="PORT,...",
                        help="outputs that must read 0 while shifting and follow their register otherwise")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()
    held_names = [name for name in args.held_low.split(",") if name]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = sorted(Path(flow_home, KIT_MODELS).glob("asap7sc7p5t_*.v")) + [Path(flow_home, KIT_MODELS, "empty.v")]
    if len(models) < 6 or not all(model.is_file() for model in models):
        raise CheckError(f"kit cell models missing under {flow_home}/{KIT_MODELS}")

    # Netlists and chains
    for path in [args.netlist, args.tile_netlist]:
        if path and not Path(path).is_file():
            raise CheckError(f"{path}: missing")
    chains = read_chains(args.chains)
    sources = [out / "netlist.v"]
    text = rvt_copy(args.netlist, sources[0])
    names = instance_names(text)
    tile_chains = {}
    if args.level == "rtu_top":
        if not (args.tile_netlist and args.tile_chains):
            raise CheckError("the top needs the tile's netlist and chains")
        tile_chains = read_chains(args.tile_chains)
        sources.append(out / "tile_netlist.v")
        tile_text = rvt_copy(args.tile_netlist, sources[1])
        module_ports(tile_text, "rtu_lane")
        tile_names = instance_names(tile_text)
        for entry in tile_chains.values():
            missing = [flop for flop in entry["flops"] if flop not in tile_names]
            if missing:
                raise CheckError(f"tile chain flop {missing[0]} not in {args.tile_netlist}")
    for chain, entry in chains.items():
        missing = [flop for flop in entry["flops"] if flop not in names]
        if missing:
            raise CheckError(f"chain {chain}: flop {missing[0]} not in {args.netlist}")

    ports = module_ports(text, args.level)
    expected = expected_chains(args.level, chains, tile_chains, args.columns)
    width = ports.get("scan_in", (None, 0))[1]
    if width != ports.get("scan_out", (None, -1))[1] or sorted(expected) != list(range(width)):
        raise CheckError(f"chains {sorted(expected)} do not match the {width} scan ports")
    write_harness(out, ports, expected, args.level)
    held = held_registers(sources[0].read_text(), held_names, ports, chains, models) if held_names else []
    write_held(out, held)
    for entry in held:
        print(f"held {entry['name']}: driven by {entry['flop']} ({entry['cell']} {entry['pin']}), "
              f"chain {entry['chain']} flop {entry['position']}")

    # Simulation
    files = out / "files.f"
    files.write_text("\n".join([f"+incdir+{out}", str(BENCH), *map(str, sources), *map(str, models)]) + "\n")
    status = run(shlex.split(args.simulate), out / "run.log", args.timeout)
    report = (out / "run.log").read_text()
    print("\n".join(line for line in report.splitlines() if line.startswith(("chain", "SCAN", "held"))))
    passed = any(line.startswith("SCAN PASS") for line in report.splitlines())
    results = {name: (shift, capture) for name, _, shift, capture in
               re.findall(r"^held (\w+): (PASS|FAIL) shift (.*?); capture (.*)$", report, re.M)}
    missing = [name for name in held_names if name not in results]
    shifting = [name for name in held_names if name in results and not results[name][0].startswith("0 in all")]
    following = [name for name in held_names if name in results and not results[name][1].startswith("follows")]
    problems = []
    if shifting:
        problems.append(f"{', '.join(shifting)} not held low while shifting")
    if following:
        problems.append(f"{', '.join(following)} not following the register")
    if missing:
        problems.append(f"no result for {', '.join(missing)}")
    if status != 0 or not passed or "SCAN FAIL" in report or problems:
        details = "".join(f", {problem}" for problem in problems)
        raise CheckError(f"{args.level}: the scan shift failed (exit {status}){details}, see {out / 'run.log'}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        sys.exit(1)
