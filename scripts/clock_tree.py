#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py : clock insertion and skew across both levels
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import CheckError, ROOT, require, run_session  # noqa: E402

INSERTION_MAX = 595.0
SKEW_MAX = 100.0
CLOCK = "core_clk"
RING_CLOCK = "ring_clk"
CANDIDATES = 50

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(SDFH|DFFH|DFFL|SDFL)\w*_ASAP7_75t_(R|L|SL)$")


def clean(name):
    return name.strip().lstrip("\\")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        name, body = match[1], match[2]
        ports = set()
        drivers = {}
        sinks = []
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("wire"):
                continue
            port = PORT.match(statement)
            if port:
                if port[1] == "input":
                    ports.add(port[2])
                continue
            assign = ASSIGN.match(statement)
            if assign:
                drivers[clean(assign[1])] = ("alias", clean(assign[2]))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                raise CheckError(f"{path}: module {name}: unparsed statement '{statement[:80]}'")
            cell, instance_name = instance[1], clean(instance[2])
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(instance[3])}
            instances.append((cell, instance_name, pins))
            if REPEATER.match(cell) and "Y" in pins:
                drivers[pins["Y"]] = ("cell", instance_name, "Y", pins.get("A"), cell.startswith(("INV", "CKINV")))
            elif GATE.match(cell) and "GCLK" in pins:
                drivers[pins["GCLK"]] = ("cell", instance_name, "GCLK", pins.get("CLK"), False)
            elif FLOP.match(cell):
                if "CLK" not in pins:
                    raise CheckError(f"{path}: flop {instance_name} has no clock connection")
                sinks.append((instance_name, pins["CLK"]))
            else:
                for pin in ("Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"):
                    if pin in pins:
                        drivers.setdefault(pins[pin], ("other", instance_name, pin, None, False))
        modules[name] = {"ports": ports, "drivers": drivers, "sinks": sinks, "instances": instances}
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# Driver pins from a net up to a port of the module, with inversions
def trace(module, net):
    path = []
    for _ in range(256):
        if net in module["ports"]:
            return path, net
        driver = module["drivers"].get(net)
        if driver is None:
            return path, None
        if driver[0] == "alias":
            net = driver[1]
            continue
        kind, name, pin, upstream, inverting = driver
        path.append((f"{name}/{pin}", inverting))
        if kind != "cell" or upstream is None:
            return path, None
        net = upstream
    raise CheckError(f"clock path from {net} does not end")


def clock_sinks(top_modules, tile_modules, top, tile, clock=CLOCK):
    top_module = top_modules[top]
    tile_module = tile_modules.get(tile)
    if tile_module is None:
        raise CheckError(f"tile netlist has no module {tile}")
    sinks = {}
    unrooted = []

    for name, net in top_module["sinks"]:
        path, root = trace(top_module, net)
        if root == clock:
            sinks[f"{name}/CLK"] = ("top", path)
        elif root is None:
            unrooted.append(name)

    tile_paths = []
    for name, net in tile_module["sinks"]:
        path, root = trace(tile_module, net)
        if root == clock:
            tile_paths.append((name, path))
        elif root is None:
            unrooted.append(f"{tile}/{name}")
    tiles = [(instance, pins) for cell, instance, pins in top_module["instances"] if cell == tile]
    if not tiles:
        raise CheckError(f"no {tile} instance in {top}")
    for instance, pins in tiles:
        if clock not in pins:
            raise CheckError(f"{instance} has no {clock} connection")
        upper, root = trace(top_module, pins[clock])
        if root != clock:
            raise CheckError(f"{instance}/{clock} is not driven from the {clock} port")
        for name, path in tile_paths:
            local = [(f"{instance}/{pin}", inverting) for pin, inverting in path]
            sinks[f"{instance}/{name}/CLK"] = (instance, local + upper)
    if unrooted:
        raise CheckError(f"{len(unrooted)} flops with a clock from no port, such as {unrooted[0]}")
    if not sinks:
        raise CheckError(f"no flop on {clock}")
    return sinks


# ------------------------------------------------------------------------------
# Skew with the shared part of the tree credited
# ------------------------------------------------------------------------------
def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split(" ")
        try:
            arrivals[words[0]] = tuple(float(value) for value in words[1:5])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed arrivals '{line[:80]}'")
        if len(words) != 5:
            raise CheckError(f"{path}:{number}: unparsed arrivals '{line[:80]}'")
    return arrivals


def common_node(first, second):
    shared = None
    for (node, _), (other, _) in zip(reversed(first), reversed(second)):
        if node != other:
            break
        shared = node
    return shared


def credit(node, path, arrivals):
    if node is None:
        return 0.0
    inversions = 0
    for name, inverting in path:
        if name == node:
            break
        inversions += inverting
    late_rise, late_fall, early_rise, early_fall = arrivals[node]
    return late_fall - early_fall if inversions % 2 else late_rise - early_rise


# Late arrivals are derated up and early ones down. Only the delay below the
# last node that two flops share counts as skew, so the derate difference at
# that node is given back. The pairs tried are the latest and earliest flops
# overall and in each tile and the top.
def judge(sinks, arrivals, stage):
    late = {pin: arrivals[pin][0] for pin in sinks}
    early = {pin: arrivals[pin][2] for pin in sinks}
    groups = {}
    for pin, (group, _) in sinks.items():
        groups.setdefault(group, []).append(pin)

    candidates_late = set(sorted(late, key=late.get, reverse=True)[:CANDIDATES])
    candidates_early = set(sorted(early, key=early.get)[:CANDIDATES])
    for members in groups.values():
        candidates_late.add(max(members, key=late.get))
        candidates_early.add(min(members, key=early.get))
    worst = None
    for first in candidates_late:
        for second in candidates_early:
            node = common_node(sinks[first][1], sinks[second][1])
            shared = min(credit(node, sinks[first][1], arrivals), credit(node, sinks[second][1], arrivals))
            skew = late[first] - early[second] - shared
            if worst is None or skew > worst[0]:
                worst = (skew, first, second, node, shared)

    insertion_pin = max(late, key=late.get)
    earliest_pin = min(early, key=early.get)
    lines = [f"core_clk tree of {stage}, flat at SS with the 5% derates, in ps", "",
             f"{'group':<20} {'flops':>6} {'late max':>9} {'early min':>10} {'spread':>8}"]
    for group in sorted(groups, key=lambda name: (name != "top", name)):
        members = groups[group]
        highest = max(late[pin] for pin in members)
        lowest = min(early[pin] for pin in members)
        lines.append(f"{group:<20} {len(members):6d} {highest:9.1f} {lowest:10.1f} {highest - lowest:8.1f}")
    skew, first, second, node, shared = worst
    lines += ["",
              f"insertion  {late[insertion_pin]:7.1f}   at {insertion_pin}",
              f"earliest   {early[earliest_pin]:7.1f}   at {earliest_pin}",
              f"skew       {skew:7.1f}   {first} against {second}, {shared:.1f} ps credited "
              f"below {node or 'the clock port'}",
              f"skew with no credit {late[insertion_pin] - early[earliest_pin]:.1f}", ""]
    misses = []
    if late[insertion_pin] > INSERTION_MAX:
        misses.append(("clock_insertion", f"{late[insertion_pin]:.1f} ps at {insertion_pin}, "
                       f"at most {INSERTION_MAX:.0f} ps"))
    if skew > SKEW_MAX:
        misses.append(("clock_skew", f"{skew:.1f} ps between {first} and {second}, at most {SKEW_MAX:.0f} ps"))
    lines += [f"MISS {key}: {text}" for key, text in misses]
    lines.append(f"clock tree: {'FAIL' if misses else 'PASS'}, {len(sinks)} flops, {len(misses)} misses")
    return lines, misses


# ring_clk has no insertion or skew limit, so its tree is only reported.
def report_ring(sinks, arrivals, stage):
    late = {pin: arrivals[pin][0] for pin in sinks}
    early = {pin: arrivals[pin][2] for pin in sinks}
    groups = {}
    for pin, (group, _) in sinks.items():
        groups.setdefault(group, []).append(pin)
    lines = [f"{RING_CLOCK} tree of {stage}, flat at SS with the 5% derates, in ps, not judged", "",
             f"{'group':<20} {'flops':>6} {'late max':>9} {'early min':>10} {'spread':>8}"]
    for group in sorted(groups, key=lambda name: (name != "top", name)):
        members = groups[group]
        highest = max(late[pin] for pin in members)
        lowest = min(early[pin] for pin in members)
        lines.append(f"{group:<20} {len(members):6d} {highest:9.1f} {lowest:10.1f} {highest - lowest:8.1f}")
    insertion_pin = max(late, key=late.get)
    earliest_pin = min(early, key=early.get)
    lines += ["",
              f"insertion  {late[insertion_pin]:7.1f}   at {insertion_pin}",
              f"earliest   {early[earliest_pin]:7.1f}   at {earliest_pin}",
              f"{RING_CLOCK}: {len(sinks)} flops, spread {late[insertion_pin] - early[earliest_pin]:.1f} ps", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="4_cts")
    parser.add_argument("--top", default="rtu_top")
    parser.add_argument("--tile", default="rtu_lane")
    parser.add_argument("--top-dir", help="folder of the top's stage files; default: BUILD/TOP")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--top-netlist", help="netlist in place of one written from the database")
    parser.add_argument("--top-spef", help="extracted parasitics, read with the stage's netlists; "
                        "default: estimated from the database")
    parser.add_argument("--tile-spef")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)
    folders = {args.tile: build / args.tile, args.top: Path(args.top_dir) if args.top_dir else build / args.top}
    libraries = os.environ.get("LIB_SLOW", "")
    if not libraries.split():
        raise CheckError("no slow libraries in LIB_SLOW")

    # Netlists and parasitics from the databases after the clock tree
    views = {}
    extracted = {args.tile: args.tile_spef, args.top: args.top_spef}
    for level in (args.tile, args.top):
        if extracted[level]:
            views[level] = (require(folders[level] / f"{args.stage}.v"), require(extracted[level]))
            continue
        netlist, spef = out / f"{level}.v", out / f"{level}.spef"
        environment = {"DATABASE": require(folders[level] / f"{args.stage}.odb"), "SPEF": spef,
                       "NETLIST": netlist, "SDC": require(ROOT / "constraints" / f"{level}.func.sdc"),
                       "PROPAGATED": 1}
        if level == args.top:
            environment["TILE_VIEWS"] = build / args.tile / args.tile
        run_session(args.run, ROOT / "scripts" / "estimate_spef.tcl", environment, out / f"{level}.spef.log",
                    args.timeout)
        views[level] = (require(netlist), require(spef))
    if args.top_netlist:
        views[args.top] = (require(args.top_netlist), views[args.top][1])

    top_modules, tile_modules = read_modules(views[args.top][0]), read_modules(views[args.tile][0])
    sinks = clock_sinks(top_modules, tile_modules, args.top, args.tile)
    ring_sinks = clock_sinks(top_modules, tile_modules, args.top, args.tile, RING_CLOCK)
    pins = sorted(set(sinks) | set(ring_sinks)
                  | {node for _, path in list(sinks.values()) + list(ring_sinks.values()) for node, _ in path})
    (out / "pins.txt").write_text("\n".join(pins) + "\n")

    environment = {"LIBRARIES": libraries, "TOP": args.top, "TILE": args.tile,
                   "TOP_NETLIST": views[args.top][0], "TILE_NETLIST": views[args.tile][0],
                   "TOP_SPEF": views[args.top][1], "TILE_SPEF": views[args.tile][1],
                   "SDC": require(ROOT / "constraints" / f"{args.top}.func.sdc"),
                   "PINS": out / "pins.txt", "ARRIVALS": out / "arrivals.txt"}
    run_session(args.run, ROOT / "scripts" / "clock_arrivals.tcl", environment, out / "arrivals.log", args.timeout)
    arrivals = read_arrivals(out / "arrivals.txt")
    missing = [pin for pin in pins if pin not in arrivals]
    if missing:
        raise CheckError(f"no arrival for {len(missing)} pins, such as {missing[0]}")

    lines, misses = judge(sinks, arrivals, args.stage)
    lines = report_ring(ring_sinks, arrivals, args.stage) + lines
    (out / "clock_tree.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock tree: FAIL: {error}")
        sys.exit(1)
