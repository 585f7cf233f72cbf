#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

TILE_UTILIZATION = (0.565, 0.595)   # floorplan stage, scan flops and taps in
PLACED_UTILIZATION_MAX = 0.68
CHANNEL_MAX = 10.0
EDGE_TOLERANCE = 0.2
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
LAYER_ORDER = [f"M{n}" for n in range(1, 10)]


class Failures(list):
    def check(self, condition, message):
        if not condition:
            self.append(message)
        return condition


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}, "class": None}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macros[macro]["class"] is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and pin not in macros[macro]["pins"]:
                values = [float(v) for v in words[1:5]]
                macros[macro]["pins"][pin] = (layer, values)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match[1] if match else ""

    components = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section("COMPONENTS"), re.M):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        status, x, y, orient = placed.groups() if placed else ("UNPLACED", 0, 0, "N")
        components[name] = {"master": master, "status": status,
                            "x": int(x) / units, "y": int(y) / units, "orient": orient}

    pins = {}
    for entry in section("PINS").split(";"):
        head = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not head[1].startswith(("VDD", "VSS")):
            pins[head[1]] = {"net": head[2], "layer": layer[1] if layer else None,
                             "x": int(placed[1]) / units if placed else None,
                             "y": int(placed[2]) / units if placed else None}

    nets = {}
    for entry in section("NETS").split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        nets[head[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])

    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section("SPECIALNETS")))
    return {"units": units, "die": die, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers}


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for name, key, value in re.findall(r"^set (\w+)\((\w+)\)\s+(.+)$", text, re.M):
        settings.setdefault(name, {})[key] = value.strip()
    for name, value in re.findall(r"^set (\w+)\s+(\S+)\s*$", text, re.M):
        settings[name] = value
    return settings


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99


# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------
def utilization(layout, macros, core):
    area = 0.0
    for component in layout["components"].values():
        master = macros.get(component["master"])
        if master and master["class"] == "CORE" and master["size"]:
            area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return area / core_area


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    if x is None:
        return None
    if abs(y - die[1]) <= EDGE_TOLERANCE:
        return "south"
    if abs(y - die[3]) <= EDGE_TOLERANCE:
        return "north"
    if abs(x - die[0]) <= EDGE_TOLERANCE:
        return "west"
    if abs(x - die[2]) <= EDGE_TOLERANCE:
        return "east"
    return "inside"


def tile_pin_rule(name):
    base = name.split("[")[0]
    if base in ("lane_enable", "core_rst_n", "scan_in") or base.startswith(("in_", "out_")):
        return {"south"}, {"M5"}
    if base in ("scan_out", "scan_en"):
        return {"north"}, {"M5"}
    if base in ("ring_in", "ring_clk", "ring_rst_n", "ring_shift", "ring_update"):
        return {"west"}, {"M4"}
    if base in ("ring_out", "ring_disable", "core_clk"):
        return {"east"}, {"M4"}
    return None, None


def top_pin_rule(name):
    base = name.split("[")[0]
    if base.startswith(("opd_", "res_")):
        return {"south"}, {"M5"}
    if base.startswith(("iss_", "ring_")) or base in ("core_clk", "core_rst_n"):
        return {"west"}, {"M6"}
    if base.startswith("scan_"):
        return {"north", "east"}, {"M6", "M7"}
    return None, None


def check_pins(layout, level, plan, limits, failures):
    die = layout["die"]
    top_layer = limits["routing"]["top_layer"]
    rule = top_pin_rule if level == "top" else tile_pin_rule
    for name, pin in layout["pins"].items():
        sides, layers = rule(name)
        side = side_of(pin, die)
        failures.check(sides is not None, f"pin {name}: no side is planned for it")
        if sides:
            failures.check(side in sides, f"pin {name}: on the {side} side, planned {'/'.join(sorted(sides))}")
        if layers:
            failures.check(pin["layer"] in layers, f"pin {name}: on {pin['layer']}, planned {'/'.join(sorted(layers))}")
        failures.check(layer_index(pin["layer"]) <= layer_index(top_layer),
                       f"pin {name}: on {pin['layer']}, above {top_layer}")

    if level == "tile":
        clock = layout["pins"].get("core_clk")
        if failures.check(clock is not None, "pin core_clk: missing"):
            middle = (die[1] + die[3]) / 2
            failures.check(abs(clock["y"] - middle) <= 0.02 * (die[3] - die[1]),
                           f"pin core_clk: at y {clock['y']:.2f}, not at mid-height {middle:.2f}")
        return

    # Operand and result bits of thread t below column t mod 8, the operand
    # mask in the first channel
    columns = plan["columns"]
    tile_width = plan["tile_size"][0]
    column_x = sorted({slot["x"] for slot in plan["slots"]})
    for name, pin in layout["pins"].items():
        match = re.match(r"(opd|res)_(data|mask)\[(\d+)\]", name)
        if not match:
            continue
        if name.startswith("opd_mask"):
            low = column_x[0] + tile_width
            failures.check(low <= pin["x"] <= low + plan["channel"],
                           f"pin {name}: at x {pin['x']:.2f}, outside the channel of columns 0 and 1")
            continue
        thread = int(match[3]) // 32 if match[2] == "data" else int(match[3])
        low = column_x[thread % columns] - 0.1
        failures.check(low <= pin["x"] <= low + tile_width + 0.2,
                       f"pin {name}: at x {pin['x']:.2f}, outside column {thread % columns}")
    clock = layout["pins"].get("core_clk")
    if failures.check(clock is not None, "pin core_clk: missing"):
        failures.check(clock["x"] <= 5.0 and clock["y"] <= 5.0,
                       f"pin core_clk: at ({clock['x']:.2f}, {clock['y']:.2f}), not at the south-west corner")


# ------------------------------------------------------------------------------
# Tiles and keep-outs
# ------------------------------------------------------------------------------
def tile_box(component, size):
    return (component["x"], component["y"], component["x"] + size[0], component["y"] + size[1])


def check_tiles(layout, plan, macros, failures):
    tile = plan["tile"]
    size = macros[tile]["size"]
    columns = plan["columns"]
    tiles = {name: c for name, c in layout["components"].items() if c["master"] == tile}
    failures.check(len(tiles) == 2 * columns, f"tiles: {len(tiles)} placed, expected {2 * columns}")

    by_lane = {}
    for name, component in tiles.items():
        match = re.search(r"\[(\d+)", name)
        if failures.check(match is not None, f"tile {name}: no lane index in its name"):
            by_lane[int(match[1])] = component
    column_x = sorted({round(c["x"], 3) for c in tiles.values()})
    row_y = sorted({round(c["y"], 3) for c in tiles.values()})
    if not failures.check(len(column_x) == columns and len(row_y) == 2,
                          f"tiles: {len(column_x)} columns and {len(row_y)} rows, expected {columns} and 2"):
        return

    # Lane c in the south row of column c, lane c+8 north; even columns R0, odd MY
    for lane, component in sorted(by_lane.items()):
        column = lane % columns
        row = 0 if lane < columns else 1
        failures.check(abs(component["x"] - column_x[column]) < 0.01 and abs(component["y"] - row_y[row]) < 0.01,
                       f"tile lane {lane}: not in column {column} of the {'south' if row == 0 else 'north'} row")
        expected = "N" if column % 2 == 0 else "FN"
        failures.check(component["orient"] == expected,
                       f"tile lane {lane}: orientation {component['orient']}, expected {expected}")
        failures.check(component["status"] in ("FIXED", "FIRM"), f"tile lane {lane}: not fixed")

    for column in range(columns - 1):
        gap = column_x[column + 1] - column_x[column] - size[0]
        failures.check(0 < gap <= CHANNEL_MAX + 0.06, f"tiles: channel {column}|{column + 1} is {gap:.3f} um")
    gap = row_y[1] - row_y[0] - size[1]
    failures.check(0 < gap <= CHANNEL_MAX + 0.06, f"tiles: channel between the rows is {gap:.3f} um")

    # Clock pins of columns 2k and 2k+1 meet in the channel between them
    layer, rect = macros[tile]["pins"]["core_clk"]
    for column in range(0, columns - 1, 2):
        left, right = by_lane.get(column), by_lane.get(column + 1)
        if left is None or right is None:
            continue
        left_x = left["x"] + (rect[0] + rect[2]) / 2 if left["orient"] == "N" else left["x"] + size[0] - (rect[0] + rect[2]) / 2
        right_x = right["x"] + (rect[0] + rect[2]) / 2 if right["orient"] == "N" else right["x"] + size[0] - (rect[0] + rect[2]) / 2
        channel = (left["x"] + size[0] - 0.1, right["x"] + 0.1)
        failures.check(channel[0] <= left_x <= channel[1] and channel[0] <= right_x <= channel[1],
                       f"tiles: clock pins of columns {column} and {column + 1} do not face the channel between them")

    # Top cells only in the strip and the channels
    boxes = [tile_box(c, size) for c in tiles.values()]
    intruders = []
    for name, component in layout["components"].items():
        if component["master"] == tile:
            continue
        master = macros.get(component["master"])
        width, height = master["size"] if master and master["size"] else (0, 0)
        x0, y0 = component["x"], component["y"]
        for box in boxes:
            if x0 < box[2] and x0 + width > box[0] and y0 < box[3] and y0 + height > box[1]:
                intruders.append(name)
                break
    failures.check(not intruders, f"keep-out: {len(intruders)} top cells on tiles, such as {intruders[:3]}")


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def check_chains(layout, settings, design, failures):
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {name: pin["net"] for name, pin in layout["pins"].items()}
    driver = {}
    loads = {}
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def is_scan(instance):
        return components.get(instance, {}).get("master", "").startswith("SDFH")

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for i, p in nets.get(net, []) if i == "PIN"]
            if ports:
                return ports[0]
            cell = driver.get(net)
            if cell is None:
                return None
            master = components[cell[0]]["master"]
            if master.startswith("ICG"):
                net = net_of.get((cell[0], "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((cell[0], "A"))
            else:
                return None
        return None

    asynchronous = set(settings["asynchronous_inputs"].get(design, "").strip("{}").split())

    def crossing_receiver(instance, root):
        # D straight from an asynchronous input, through buffers or inverters
        net = net_of.get((instance, "D"))
        for _ in range(16):
            ports = [p for i, p in nets.get(net, []) if i == "PIN"]
            if ports:
                if ports[0] in asynchronous:
                    return True
                break
            cell = driver.get(net)
            if cell is None or not re.match(r"(BUF|INV|HB)", components[cell[0]]["master"]):
                break
            net = net_of.get((cell[0], "A"))
        frontier = [net_of.get((instance, "D"))]
        seen = set()
        for _ in range(6):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                cell = driver.get(net)
                if cell is None:
                    continue
                master = components[cell[0]]["master"]
                if master.startswith(("SDFH", "DFF")):
                    if clock_root(cell[0]) != root:
                        return True
                    continue
                if not re.search(r"_ASAP7_75t_", master):
                    continue
                following += [net_of[(cell[0], p)] for (i, p) in nets_by_instance.get(cell[0], [])
                              if p not in OUTPUT_PINS and (cell[0], p) in net_of]
            frontier = following
        return False

    nets_by_instance = {}
    for (instance, pin) in net_of:
        nets_by_instance.setdefault(instance, []).append((instance, pin))

    # SI loads of a net, also behind buffers that repair put on it
    def scan_loads(net):
        found, reached, frontier = [], set(), [net]
        while frontier:
            current = frontier.pop()
            if current is None or current in reached:
                continue
            reached.add(current)
            for instance, pin in loads.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if pin == "SI" and is_scan(instance):
                    found.append(instance)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    frontier.append(net_of.get((instance, "Y")))
        return found, reached

    limit = int(settings["chain_limit"][design])
    specs = re.findall(r"\{(\w+) (\d+) (\d+)\}", settings["scan_chains"][design])
    on_chain = set()
    for clock, first, count in specs:
        for index in range(int(first), int(first) + int(count)):
            name = f"scan_in[{index}]"
            if not failures.check(name in pin_net, f"chain {index}: no port {name}"):
                continue
            net = pin_net[name]
            order = []
            while True:
                next_flops, end_net = scan_loads(net)
                if not next_flops:
                    net = end_net
                    break
                if not failures.check(len(next_flops) == 1, f"chain {index}: net {net} feeds {len(next_flops)} SI pins"):
                    break
                flop = next_flops[0]
                if flop in on_chain or flop in order:
                    failures.append(f"chain {index}: {flop} seen twice")
                    break
                order.append(flop)
                net = net_of.get((flop, "QN"))
            end_port = f"scan_out[{index}]"
            end_nets = net if isinstance(net, set) else {net}
            failures.check(pin_net.get(end_port) in end_nets,
                           f"chain {index}: does not end on {end_port}")
            failures.check(0 < len(order) <= limit, f"chain {index}: {len(order)} flops, limit {limit}")
            roots = {clock_root(flop) for flop in order}
            failures.check(roots == {clock}, f"chain {index}: clocks {sorted(map(str, roots))}, expected {clock}")
            if order:
                failures.check(not crossing_receiver(order[-1], clock),
                               f"chain {index}: ends on a synchronizer first stage {order[-1]}")
            on_chain.update(order)
            print(f"chain {index}: {len(order)} flops on {clock}")

    # Every scan flop and clock gate takes scan_en, also through the repair tree
    reached, frontier = set(), [pin_net.get("scan_en")]
    while frontier:
        net = frontier.pop()
        if net is None or net in reached:
            continue
        reached.add(net)
        for instance, pin in loads.get(net, []):
            if pin == "A" and re.match(r"(BUF|INV|HB)", components.get(instance, {}).get("master", "")):
                frontier.append(net_of.get((instance, "Y")))
    unreached = [name for name, c in components.items()
                 if c["master"].startswith(("SDFH", "ICG")) and net_of.get((name, "SE")) not in reached]
    failures.check(not unreached, f"scan enable: {len(unreached)} scan flops or clock gates off scan_en, such as {unreached[:3]}")
    gates = sum(1 for c in components.values() if c["master"].startswith("ICG"))
    print(f"scan enable: reaches {len(reached)} nets, {gates} clock gates")

    scan_flops = {name for name in components if is_scan(name)}
    missing = scan_flops - on_chain
    failures.check(not missing, f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, help="design name")
    parser.add_argument("--build", required=True, help="folder with floorplan.json, 2_floorplan.def, 3_place.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default=str(Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"))
    parser.add_argument("--limits", help="sign-off limits file (default signoff/LEVEL.limits.toml)")
    args = parser.parse_args()

    build = Path(args.build)
    failures = Failures()
    required = [build / "floorplan.json", build / "2_floorplan.def", build / "3_place.def", Path(args.settings)]
    absent = [str(p) for p in required if not p.is_file()]
    if absent:
        print(f"check_floorplan: FAIL, missing {', '.join(absent)}")
        return 1

    plan = json.loads((build / "floorplan.json").read_text())
    limits_path = Path(args.limits) if args.limits else \
        Path(__file__).resolve().parent.parent / "signoff" / f"{args.level}.limits.toml"
    limits = tomllib.loads(limits_path.read_text())
    settings = read_settings(args.settings)
    macros = read_lefs(args.lef)
    placed = read_def(build / "3_place.def")
    level = plan["level"]

    # Outline and utilization
    failures.check(placed["die"] == plan["die"], f"outline: die {placed['die']} differs from the plan {plan['die']}")
    if level == "tile":
        floorplan = read_def(build / "2_floorplan.def")
        start = utilization(floorplan, macros, plan["core"])
        failures.check(TILE_UTILIZATION[0] <= start <= TILE_UTILIZATION[1],
                       f"utilization: {100 * start:.1f}% at the floorplan, planned 58%")
        end = utilization(placed, macros, plan["core"])
        failures.check(end <= PLACED_UTILIZATION_MAX, f"utilization: {100 * end:.1f}% placed, over {100 * PLACED_UTILIZATION_MAX:.0f}%")
        print(f"utilization: {100 * start:.1f}% at the floorplan, {100 * end:.1f}% placed")
    else:
        check_tiles(placed, plan, macros, failures)

    unplaced = [n for n, c in placed["components"].items() if c["status"] == "UNPLACED"]
    failures.check(not unplaced, f"placement: {len(unplaced)} cells unplaced, such as {unplaced[:3]}")

    # Routing layers of the flow and of the grid
    top_layer = limits["routing"]["top_layer"]
    signal = settings["signal_layers"].get(args.level, "")
    failures.check(bool(signal), f"routing: no signal layers set for {args.level}")
    if signal:
        failures.check(layer_index(signal.split("-")[-1]) <= layer_index(top_layer),
                       f"routing: signal layers {signal} reach above {top_layer}")
    clock_layers = settings["clock_layers"].get(args.level, "")
    if clock_layers:
        failures.check(layer_index(clock_layers.split("-")[-1]) <= layer_index(top_layer),
                       f"routing: clock layers {clock_layers} reach above {top_layer}")
    supply_top = limits["routing"].get("top_supply_layer")
    if supply_top:
        high = max(placed["special_layers"], key=layer_index, default="M1")
        failures.check(layer_index(high) <= layer_index(supply_top), f"grid: supply wires on {high}, above {supply_top}")
    if level == "top":
        failures.check({"M8"} <= placed["special_layers"], "grid: no M8 mesh")

    check_pins(placed, level, plan, limits, failures)
    check_chains(placed, settings, args.level, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan {args.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
