#!/usr/bin/env python3
# ==============================================================================
# top_cells.py : the top's cells, wire and power by kind and column
# ==============================================================================

import argparse
import bisect
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TILE = "rtu_lane"
NETWORK_UNITS = ("compaction", "expansion", "pass_queue")

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
UNIT = re.compile(r"^([A-Za-z]\w*)[./]")
GATE_COPY = re.compile(r"^(.+)_node\d+$")
WIRE_REPAIR = re.compile(r"^wire\d+$")
DELAY_CELL = re.compile(r"^HB\d")

# Names that the flow's own steps give to the cells they add
ADDED = (
    (re.compile(r"^rebuffer\d+$"), "rebuffer"),
    (re.compile(r"^(load_slew|max_cap)\d+$"), "load_slew"),
    (re.compile(r"^max_length\d+$"), "max_length"),
    (re.compile(r"^(input\d+|output\d+|port_\w+)$"), "port"),
    (re.compile(r"^remap\d+$"), "remap"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^clock_(trunk|htree|node)\w*$"), "clock_node"),
    (re.compile(r"^clkbuf_\w+$"), "clock_buffer"),
    (re.compile(r"^clock_pad\d+$"), "clock_pad"),
    (re.compile(r"^scan_enable_root$"), "scan_root"),
)

# ------------------------------------------------------------------------------
# Kinds and groups
# ------------------------------------------------------------------------------
REGISTERS = "Registers"
CLOCK = "Clock tree and clock gates"
NETWORK = "Network logic"
LOGIC = "Other logic"
REPAIR = "Design and setup repair buffers"
HOLD = "Hold buffers"
TIES = "Tie cells"
OTHER = "Other"
GROUPS = (REGISTERS, CLOCK, NETWORK, LOGIC, REPAIR, HOLD, TIES, OTHER)

# Logic kinds are split by the network rule, so each has two rows.
KINDS = (
    ("register", "Registers", REGISTERS),
    ("clock_gate", "Clock gates", CLOCK),
    ("gate_copy", "Clock gate copies", CLOCK),
    ("clock_node", "Clock trunk, H-tree and nodes", CLOCK),
    ("clock_buffer", "Clock tree buffers", CLOCK),
    ("clock_pad", "Clock balance pads", CLOCK),
    ("logic/network", "Synthesized logic, networks", NETWORK),
    ("remap/network", "Rebuilt logic, networks", NETWORK),
    ("logic/other", "Synthesized logic, other", LOGIC),
    ("remap/other", "Rebuilt logic, other", LOGIC),
    ("rebuffer", "Design and setup repair", REPAIR),
    ("load_slew", "Design repair, slew and load", REPAIR),
    ("max_length", "Long-wire repeaters", REPAIR),
    ("port", "Port buffers", REPAIR),
    ("hold", "Hold buffers", HOLD),
    ("tie", "Tie cells", TIES),
    ("scan_root", "Scan-enable root", OTHER),
)
KIND_GROUP = {key: group for key, _, group in KINDS}

STAGE_LABELS = {
    "1_synth": "Synthesized", "2_floorplan": "Floorplan", "3_place": "Placed", "4_cts": "Clock tree",
    "5_1_grt": "Global route", "5_2_route": "Routed", "5_4_vt": "Vt recovery", "6_final": "Final",
}

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT = re.compile(r"^- (\S+) (\S+)(\s|;|$)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")

REPORT_FIGURES = ("placed_cells", "cell_area_um2", "wire_length_um", "vias", "power_mw", "macro_power_mw")
OUTPUTS = ("top_cells.txt", "kinds.csv", "groups.csv", "columns.csv", "wire.csv")


class CountError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def require(path):
    if not Path(path).is_file():
        raise CountError(f"{path}: missing")
    return Path(path)


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------
def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for number, line in enumerate(require(path).read_text().splitlines(), start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise CountError(f"{path}:{number}: unparsed SIZE line")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
            elif macro and words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not sizes:
        raise CountError("no macro sizes in the LEF files")
    return sizes, outputs


# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------
def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits_of(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CountError(f"unparsed concatenation '{expression[:60]}'")
        return [bit for part in split_top_level(expression[1:-1]) for bit in bits_of(part, widths)]
    constant = re.fullmatch(r"(\d+)'[bodhBODH][0-9a-fA-FxXzZ_]+", expression)
    if constant:
        return [None] * int(constant[1])
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        high = int(select[2])
        low = high if select[3] is None else int(select[3])
        return [f"{select[1]}[{index}]" for index in span(high, low)]
    if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", expression):
        raise CountError(f"unparsed net '{expression[:60]}'")
    name = clean(expression)
    if name in widths:
        return [f"{name}[{index}]" for index in span(*widths[name])]
    return [name]


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read_modules(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", require(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+([^\s(]+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
        ports, widths, instances = {}, {}, []
        for statement in match[3].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            if declared:
                for net in (clean(word.strip()) for word in declared[4].split(",")):
                    if declared[1] != "wire":
                        ports[net] = declared[1]
                    if declared[2] is not None:
                        widths[net] = (int(declared[2]), int(declared[3]))
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise CountError(f"{path}: module {match[1]}: unparsed statement '{statement[:80]}'")
            connections = []
            for connection in split_top_level(instance[3]):
                found = re.fullmatch(r"\.(\\\S+|\w+)\s*\((.*)\)", connection, re.S)
                if not found:
                    raise CountError(f"{path}: {clean(instance[2])}: unparsed connection '{connection[:60]}'")
                connections.append((found[1], found[2]))
            instances.append((instance[1], clean(instance[2]), connections))
        modules[match[1]] = (ports, widths, instances)
    return modules


def read_netlist(path, top):
    """Cells and connections of the top, with kept modules flattened into
    names of the form instance/cell, as placement gives them."""
    modules = read_modules(path)
    if top not in modules:
        raise CountError(f"{path}: no module {top}")
    cells = {}
    nets = defaultdict(list)

    def visit(module, prefix, outer):
        _, widths, instances = modules[module]
        for master, name, connections in instances:
            full = prefix + name
            if master in modules:
                inner_ports, inner_widths, _ = modules[master]
                inner = {}
                for pin, expression in connections:
                    if clean(pin) not in inner_ports:
                        raise CountError(f"{full}: {master} has no port {clean(pin)}")
                    formal = bits_of(pin, inner_widths)
                    actual = bits_of(expression, widths)
                    if len(formal) != len(actual):
                        raise CountError(f"{full}: {len(actual)} bits on port {pin} of {len(formal)}")
                    inner.update((bit, outer.get(net, prefix + net))
                                 for bit, net in zip(formal, actual) if net is not None)
                visit(master, full + "/", inner)
                continue
            cells[full] = master
            for pin, expression in connections:
                bits = bits_of(expression, widths)
                for position, net in enumerate(bits):
                    if net is not None:
                        bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        nets[outer.get(net, prefix + net)].append((full, bit_pin))

    try:
        visit(top, "", {})
    except CountError as error:
        raise CountError(f"{path}: {error}")
    ports, widths, _ = modules[top]
    for port in ports:
        for bit in bits_of(port, widths):
            if bit in nets:
                nets[bit].append(("PIN", bit))
    return cells, ports, nets


def port_direction(ports, net):
    return ports.get(net) or ports.get(re.sub(r"\[\d+\]$", "", net))


# ------------------------------------------------------------------------------
# Stage DEF
# ------------------------------------------------------------------------------
def statements(lines, path):
    parts = []
    start = None
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            if parts:
                raise CountError(f"{path}:{number}: statement from line {start} has no ';'")
            return
        if not parts:
            start = number
        parts.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(parts)
            parts = []
    raise CountError(f"{path}: ends inside a section")


def read_components(body, path):
    cells = {}
    for number, text in body:
        match = COMPONENT.match(text)
        if not match:
            raise CountError(f"{path}:{number}: unparsed component '{text[:80]}'")
        placed = PLACEMENT.search(text)
        name = clean(match[1])
        if placed:
            cells[name] = (match[2], int(placed[2]), int(placed[3]), placed[4])
        else:
            cells[name] = (match[2], None, None, None)
    return cells


def read_pins(body, path):
    ports = {}
    for number, text in body:
        match = re.match(r"^- (\S+) ", text)
        direction = DIRECTION.search(text)
        if not match or not direction:
            raise CountError(f"{path}:{number}: unparsed pin '{text[:80]}'")
        ports[clean(match[1])] = direction[1].lower()
    return ports


class Wiring:
    def __init__(self, bounds, units):
        self.bounds = bounds
        self.units = units
        self.layers = Counter()
        self.columns = Counter()
        self.clock = 0
        self.vias = 0

    def add(self, layer, start, end, clock):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        self.layers[layer] += length
        self.columns[column_of(self.bounds, (start[0] + end[0]) / 2 / self.units)] += length
        if clock:
            self.clock += length


def route(tokens, index, wiring, clock, where):
    layer = previous = None
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer, previous = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = index + 3 if tokens[index + 3] == ")" else index + 4
            values = tokens[index + 1:close]
            if tokens[close] != ")" or layer is None:
                raise CountError(f"{where}: unparsed routing point at '{' '.join(tokens[index:index + 5])}'")
            try:
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                raise CountError(f"{where}: unparsed routing point '{' '.join(tokens[index:close + 1])}'")
            if previous is not None:
                wiring.add(layer, previous, (x, y), clock)
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise CountError(f"{where}: unparsed RECT in the routing")
            index += 7
        elif token == "VIRTUAL":
            previous = None
            index += 1
        elif token in ("+", ";"):
            return index
        elif previous is not None:
            wiring.vias += 1
            index += 2 if index + 1 < count and tokens[index + 1] in ORIENTS else 1
        else:
            raise CountError(f"{where}: unparsed routing word '{token}'")
    return index


def read_nets(body, path, wiring):
    nets = {}
    for number, text in body:
        # Without wiring to measure, only the connections before the first option are read.
        if wiring is None:
            text = text.split(" + ", 1)[0]
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        where = f"{path}:{number}"
        try:
            if tokens[0] != "-":
                raise IndexError
            name = clean(tokens[1])
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                if tokens[index + 3] != ")":
                    raise IndexError
                pins.append((clean(tokens[index + 1]), tokens[index + 2]))
                index += 4
            if index < len(tokens) and tokens[index] not in ("+", ";"):
                raise IndexError
            nets[name] = pins
            if wiring is None:
                continue
            clock = "CLOCK" in tokens and tokens[tokens.index("CLOCK") - 1] == "USE"
            while index < len(tokens) and tokens[index] != ";":
                if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = route(tokens, index + 1, wiring, clock, where)
                else:
                    index += 1
        except IndexError:
            raise CountError(f"{where}: unparsed net '{text[:80]}'")
    return nets


def read_def(path, columns=None):
    """With columns (LEF sizes and the tile's name), also measure the routed
    wire by column."""
    path = require(path)
    units = die = None
    cells = ports = nets = wiring = None
    with path.open() as handle:
        lines = enumerate(handle, start=1)
        for number, line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                words = text.split()
                if len(words) < 4 or not words[3].isdigit():
                    raise CountError(f"{path}:{number}: unparsed UNITS line")
                units = int(words[3])
            elif text.startswith("DIEAREA"):
                match = DIEAREA.match(text)
                if not match:
                    raise CountError(f"{path}:{number}: unparsed DIEAREA")
                die = tuple(int(value) for value in match.groups())
            elif text.startswith("COMPONENTS "):
                cells = read_components(statements(lines, path), path)
                check_declared(path, "components", text, len(cells))
                if columns is not None:
                    if units is None or die is None:
                        raise CountError(f"{path}: COMPONENTS before UNITS or DIEAREA")
                    wiring = Wiring(columns_of(units, die, cells, *columns), units)
            elif text.startswith("PINS "):
                ports = read_pins(statements(lines, path), path)
                check_declared(path, "pins", text, len(ports))
            elif text.startswith("NETS "):
                nets = read_nets(statements(lines, path), path, wiring)
                check_declared(path, "nets", text, len(nets))
    for value, what in ((units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (cells, "COMPONENTS"),
                        (ports, "PINS"), (nets, "NETS")):
        if value is None:
            raise CountError(f"{path}: no {what}")
    return {"units": units, "die": die, "cells": cells, "ports": ports, "nets": nets, "wiring": wiring}


def check_declared(path, what, header, found):
    words = header.split()
    if len(words) < 2 or not words[1].isdigit() or int(words[1]) != found:
        raise CountError(f"{path}: {found} {what} read, '{header}' declared")


# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------
def unit_of(name):
    match = UNIT.match(name)
    return match[1] if match else None


def base_kind(name, master, synthesized, tile):
    if master == tile:
        return "tile"
    if TAP.match(master):
        return "tap"
    if FILL.match(master):
        return "fill"
    if TIE.match(master):
        return "tie"
    if CLOCK_GATE.match(master):
        if name in synthesized:
            return "clock_gate"
        copy = GATE_COPY.match(name)
        if copy and copy[1] in synthesized:
            return "gate_copy"
        raise CountError(f"no kind for clock gate {name} ({master}): neither synthesized nor a copy")
    if name in synthesized:
        return "register" if SEQUENTIAL.match(master) else "logic"
    if SEQUENTIAL.match(master):
        raise CountError(f"no kind for register {name} ({master}): not in the synthesized netlist")
    base = name.rsplit("/", 1)[-1]
    # The repair on extracted wires names its cells wire<n>, delay cells for
    # hold and buffers for setup alike.
    if WIRE_REPAIR.match(base):
        return "hold" if DELAY_CELL.match(master) else "rebuffer"
    for pattern, kind in ADDED:
        if pattern.match(base):
            return kind
    raise CountError(f"no kind for {name} ({master})")


def network_reach(cells, kinds, nets, ports, outputs, units):
    """Bit i of a cell's mask is set if its output reaches a register or clock
    gate of network unit i, and the last bit if it reaches any other endpoint."""
    outside = 1 << len(units)
    endpoint = {}
    for name, kind in kinds.items():
        if kind in ("register", "clock_gate", "gate_copy"):
            unit = unit_of(name)
            endpoint[name] = 1 << units.index(unit) if unit in units else outside
        elif kind == "tile":
            endpoint[name] = outside

    masks = Counter()
    drivers = defaultdict(set)
    for net, pins in nets.items():
        driver = None
        for instance, pin in pins:
            if instance == "PIN":
                if port_direction(ports, pin) == "input":
                    driver = "PIN"
            elif instance not in cells:
                raise CountError(f"net {net} connects {instance}, which is not a cell")
            elif pin in outputs.get(cells[instance], ()):
                driver = instance
        if driver is None or driver == "PIN" or driver in endpoint:
            continue
        for instance, pin in pins:
            if instance == driver:
                continue
            if instance == "PIN":
                if port_direction(ports, pin) == "output":
                    masks[driver] |= outside
            elif instance in endpoint:
                masks[driver] |= endpoint[instance]
            else:
                drivers[instance].add(driver)

    work = list(masks)
    while work:
        load = work.pop()
        for driver in drivers.get(load, ()):
            if masks[load] & ~masks[driver]:
                masks[driver] |= masks[load]
                work.append(driver)
    return masks


def classify(cells, synthesized, nets, ports, outputs, tile, units):
    kinds = {name: base_kind(name, master, synthesized, tile) for name, master in cells.items()}
    masks = network_reach(cells, kinds, nets, ports, outputs, units)
    outside = 1 << len(units)
    networks = {}
    for name, kind in kinds.items():
        if kind not in ("logic", "remap"):
            continue
        unit = unit_of(name)
        if unit is not None:
            member = unit if unit in units else None
        else:
            mask = masks.get(name, 0)
            if mask and not mask & outside:
                reached = [units[bit] for bit in range(len(units)) if mask >> bit & 1]
                member = reached[0] if len(reached) == 1 else "shared"
            else:
                member = None
        kinds[name] = f"{kind}/{'network' if member else 'other'}"
        if member:
            networks[name] = member
    return kinds, networks


# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
def columns_of(units, die, cells, sizes, tile):
    tiles = [cell for cell in cells.values() if cell[0] == tile]
    if not tiles:
        raise CountError(f"no {tile} tiles in the final DEF")
    if tile not in sizes:
        raise CountError(f"no LEF size for {tile}")
    if any(cell[1] is None or cell[3] not in ("N", "S", "FN", "FS") for cell in tiles):
        raise CountError(f"a {tile} tile is unplaced or turned")
    starts = sorted({cell[1] / units for cell in tiles})
    if len(starts) * 2 != len(tiles):
        raise CountError(f"{len(tiles)} tiles stand in {len(starts)} columns, not two rows")
    width = sizes[tile][0]
    west, east = die[0] / units, die[2] / units
    bounds = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else east
        bounds.append((west if index == 0 else start, min(start + width, end), end))
    return bounds


def column_of(bounds, x):
    index = bisect.bisect_right([start for start, _, _ in bounds], x) - 1
    if index < 0 or x > bounds[-1][2]:
        raise CountError(f"x = {x:.3f} um lies outside the columns")
    return index


def centre(cell, sizes, units):
    master, x, y, orient = cell
    if x is None:
        return None
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def tile_boxes(cells, sizes, tile, units):
    width, height = sizes[tile]
    return [(cell[1] / units, cell[2] / units, cell[1] / units + width, cell[2] / units + height)
            for cell in cells.values() if cell[0] == tile]


def region(point, boxes):
    x, y = point
    if y < min(box[1] for box in boxes):
        return "strip"
    if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
        return "tile"
    return "channel"


# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
def read_power(path, cells):
    power = {}
    lines = require(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        raise CountError(f"{path}: no 'instance' and 'total_w' columns")
    name_column, total_column = header.index("instance"), header.index("total_w")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, total = clean(fields[name_column]), float(fields[total_column])
        except (IndexError, ValueError):
            raise CountError(f"{path}:{number}: unparsed line '{line[:80]}'")
        if name not in cells:
            raise CountError(f"{path}:{number}: instance {name} is not in the final DEF")
        power[name] = total * 1e3
    return power


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def table(title, header, rows):
    align = "<" + ">" * (len(header) - 1)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        cells = [f"{str(value):{side}{width}}" for value, side, width in zip(row, align, widths)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines + [""]


def number(value, digits=0):
    return "-" if value is None else f"{value:,.{digits}f}"


def field(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def label(stage):
    return STAGE_LABELS.get(stage, stage)


def own(kind):
    return kind not in ("tile", "tap", "fill")


# ------------------------------------------------------------------------------
# Reading the build
# ------------------------------------------------------------------------------
def count_stages(args, sizes, outputs):
    masters, ports, nets = read_netlist(args.synth, args.top)
    synthesized = set(masters)
    stages = [("1_synth", *classify(masters, synthesized, nets, ports, outputs, args.tile, args.units))]
    placed = None
    for index, path in enumerate(args.defs):
        last = index == len(args.defs) - 1
        layout = read_def(path, (sizes, args.tile) if last else None)
        cells = {name: cell[0] for name, cell in layout["cells"].items()}
        missing = sorted({master for master in cells.values() if master not in sizes})
        if missing:
            raise CountError(f"{path}: no LEF for {', '.join(missing[:5])}")
        kinds, networks = classify(cells, synthesized, layout["nets"], layout["ports"], outputs,
                                   args.tile, args.units)
        stages.append((Path(path).stem, kinds, networks))
        if Path(path).stem == "3_place":
            placed = (path, layout["units"], layout["cells"], kinds)
        layout["nets"] = None
    return stages, layout, placed, synthesized


# ------------------------------------------------------------------------------
# Kinds and groups
# ------------------------------------------------------------------------------
def kind_tables(stages, top, area, power, units, out):
    final = stages[-1][0]
    kinds = stages[-1][1]
    counts = [Counter(kind for kind in stage_kinds.values() if own(kind)) for _, stage_kinds, _ in stages]
    kind_area, kind_power = Counter(), Counter()
    group_count, group_area, group_power = Counter(), Counter(), Counter()
    for name in top:
        kind = kinds[name]
        group = KIND_GROUP[kind]
        kind_area[kind] += area[name]
        group_count[group] += 1
        group_area[group] += area[name]
        if power is not None:
            kind_power[kind] += power[name]
            group_power[group] += power[name]
    total_area = sum(area.values())
    total_power = sum(power[name] for name in top) if power is not None else None

    rows, csv_rows = [], []
    for key, text, group in KINDS:
        values = [count[key] for count in counts]
        watts = kind_power[key] if power is not None else None
        rows.append([text] + [number(value) for value in values] + [number(kind_area[key], 1), number(watts, 3)])
        csv_rows.append([key, text, group] + values + [field(kind_area[key], 3), field(watts, 6)])
    rows.append(["Total"] + [number(sum(count.values())) for count in counts]
                + [number(total_area, 1), number(total_power, 3)])
    lines = table(f"Cells of the top by kind and stage, area and power at {final}",
                  ["Kind"] + [label(stage) for stage, _, _ in stages] + ["Area (um2)", "Power (mW)"], rows)
    left = Counter(kind for kind in kinds.values() if not own(kind))
    lines += [f"  not counted at {final}: {left['tile']} tiles, {left['tap']:,} taps, {left['fill']:,} fill cells", ""]
    write_csv(out / "kinds.csv", ["kind", "label", "group"] + [stage for stage, _, _ in stages]
              + ["area_um2", "power_mw"], csv_rows)

    rows, csv_rows = [], []
    for group in GROUPS:
        watts = group_power[group] if power is not None else None
        share = 100 * watts / total_power if power is not None and total_power else None
        rows.append([group, number(group_count[group]), number(group_area[group], 1), number(watts, 3),
                     number(share, 1)])
        csv_rows.append([group, group_count[group], field(group_area[group], 3), field(watts, 6)])
    rows.append(["Total", number(len(top)), number(total_area, 1), number(total_power, 3),
                 number(100.0 if total_power else None, 1)])
    lines += table(f"Cells of the top by group at {final}",
                   ["Group", "Cells", "Area (um2)", "Power (mW)", "Share (%)"], rows)
    write_csv(out / "groups.csv", ["group", "cells", "area_um2", "power_mw"], csv_rows)

    rows = []
    for stage, _, networks in stages:
        by_unit = Counter(networks.values())
        rows.append([label(stage)] + [number(by_unit[unit]) for unit in units]
                    + [number(by_unit["shared"]), number(len(networks))])
    lines += table("Network logic by unit", ["Stage"] + list(units) + ["Shared", "Total"], rows)
    return lines, total_area, total_power


# ------------------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------------------
COLUMN_FIELDS = ("cells", "synthesized", "added", "registers", "network", "repair", "hold", "clock",
                 "strip", "channel", "tile")
GROUP_FIELDS = {REGISTERS: "registers", NETWORK: "network", REPAIR: "repair", HOLD: "hold", CLOCK: "clock"}


def column_tables(stages, layout, placed, synthesized, top, area, power, sizes, tile, out):
    final = stages[-1][0]
    kinds = stages[-1][1]
    units = layout["units"]
    wiring = layout["wiring"]
    bounds = wiring.bounds
    boxes = tile_boxes(layout["cells"], sizes, tile, units)

    placed_count = None
    if placed is not None:
        path, placed_units, placed_cells, placed_kinds = placed
        placed_count = Counter()
        for name, kind in placed_kinds.items():
            if own(kind):
                point = centre(placed_cells[name], sizes, placed_units)
                if point is None:
                    raise CountError(f"{path}: {name} is not placed")
                placed_count[column_of(bounds, point[0])] += 1

    tallies = [Counter() for _ in bounds]
    column_area, column_power = Counter(), Counter()
    for name in top:
        kind = kinds[name]
        point = centre(layout["cells"][name], sizes, units)
        column = column_of(bounds, point[0])
        tally = tallies[column]
        tally["cells"] += 1
        tally["synthesized" if name in synthesized else "added"] += 1
        if KIND_GROUP[kind] in GROUP_FIELDS:
            tally[GROUP_FIELDS[KIND_GROUP[kind]]] += 1
        tally[region(point, boxes)] += 1
        column_area[column] += area[name]
        if power is not None:
            column_power[column] += power[name]
    total = sum(tallies, Counter())

    def placed_of(column=None):
        if placed_count is None:
            return None
        return sum(placed_count.values()) if column is None else placed_count[column]

    rows, csv_rows = [], []
    for column, (start, tile_end, end) in enumerate(bounds):
        tally = tallies[column]
        channel = f"{tile_end:.2f}-{end:.2f}" if end > tile_end else "none"
        rows.append([str(column), f"{start:.2f}-{end:.2f}", channel, number(placed_of(column))]
                    + [number(tally[name]) for name in ("cells", "strip", "channel", "tile")])
        watts = column_power[column] if power is not None else None
        csv_rows.append([column, field(start, 3), field(tile_end, 3), field(end, 3), placed_of(column)]
                        + [tally[name] for name in COLUMN_FIELDS]
                        + [field(column_area[column], 3), field(watts, 6), field(wiring.columns[column] / units, 3)])
    rows.append(["Total", "", "", number(placed_of())]
                + [number(total[name]) for name in ("cells", "strip", "channel", "tile")])
    lines = table(f"Cells of the top by column and region, by cell centre, placed and at {final}",
                  ["Column", "x (um)", "Channel x (um)", "Placed", "Cells", "Strip", "Channels", "Over tiles"],
                  rows)

    names = ("synthesized", "added", "registers", "network", "repair", "hold", "clock")
    rows = [[str(column)] + [number(tallies[column][name]) for name in names] for column in range(len(bounds))]
    rows.append(["Total"] + [number(total[name]) for name in names])
    lines += table(f"Cells of the top by column and kind at {final}",
                   ["Column", "Synthesized", "Added", "Registers", "Network", "Repair", "Hold", "Clock"], rows)

    total_power = sum(column_power.values()) if power is not None else None
    rows = [[str(column), number(column_area[column], 1),
             number(column_power[column] if power is not None else None, 3),
             number(wiring.columns[column] / units, 0)] for column in range(len(bounds))]
    rows.append(["Total", number(sum(column_area.values()), 1), number(total_power, 3),
                 number(sum(wiring.columns.values()) / units, 0)])
    lines += table(f"Cell area, power and wire of the top by column at {final}, wire by segment midpoint",
                   ["Column", "Area (um2)", "Power (mW)", "Wire (um)"], rows)
    write_csv(out / "columns.csv", ["column", "x_start_um", "tile_end_um", "x_end_um", "placed"]
              + list(COLUMN_FIELDS) + ["area_um2", "power_mw", "wire_um"], csv_rows)
    return lines


# ------------------------------------------------------------------------------
# Wire and the sign-off's figures
# ------------------------------------------------------------------------------
def wire_table(final, layout, out):
    units = layout["units"]
    wiring = layout["wiring"]
    total = sum(wiring.layers.values()) / units
    rows = [[layer, number(length / units, 3)] for layer, length in sorted(wiring.layers.items())]
    rows.append(["Total", number(total, 3)])
    lines = table(f"Routed wire of the top's nets by layer at {final}", ["Layer", "Wire (um)"], rows)
    vias = f"{wiring.vias:,} via" + ("" if wiring.vias == 1 else "s")
    lines += [f"  of which clock nets {wiring.clock / units:,.3f} um, and {vias}", ""]
    write_csv(out / "wire.csv", ["layer", "wire_um"],
              [[layer, field(length / units, 3)] for layer, length in sorted(wiring.layers.items())]
              + [["total", field(total, 3)], ["clock", field(wiring.clock / units, 3)]])
    return lines, total


def read_report(path):
    try:
        figures = json.loads(require(path).read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        raise CountError(f"{path}: no figures to be read")
    missing = [key for key in REPORT_FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise CountError(f"{path}: no figure {', '.join(missing)}")
    return figures


def signoff_table(figures, counted):
    rows = []
    for key, text, ours, digits in counted:
        theirs = figures[key]
        difference = None if ours is None else ours - theirs
        rows.append([text, number(ours, digits), number(theirs, digits), number(difference, digits)])
    return table("Against the sign-off's figures", ["Figure", "Counted", "Sign-off", "Difference"], rows)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the top")
    parser.add_argument("--def", dest="defs", nargs="+", required=True,
                        help="stage DEFs in flow order, the last one routed")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the tile's LEF")
    parser.add_argument("--power", help="per-instance list of the sign-off's power check")
    parser.add_argument("--report", help="report.json of the sign-off run")
    parser.add_argument("--top", default="rtu_top")
    parser.add_argument("--tile", default=TILE)
    parser.add_argument("--units", nargs="+", default=list(NETWORK_UNITS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.synth, *args.defs, *args.lef, args.power, args.report]:
        if path is not None:
            require(path)
    sizes, outputs = read_lefs(args.lef)
    stages, layout, placed, synthesized = count_stages(args, sizes, outputs)
    final = stages[-1][0]
    top = [name for name, kind in stages[-1][1].items() if own(kind)]
    cells = layout["cells"]
    for name in top:
        if cells[name][1] is None:
            raise CountError(f"{args.defs[-1]}: {name} is not placed")
    if not layout["wiring"].layers:
        raise CountError(f"{args.defs[-1]}: no routed wire in the NETS section")
    area = {name: sizes[cells[name][0]][0] * sizes[cells[name][0]][1] for name in top}

    power = None
    if args.power:
        power = read_power(args.power, cells)
        unlisted = [name for name in top if name not in power]
        if unlisted:
            raise CountError(f"{args.power}: no power for {len(unlisted)} cells of {final}, "
                             f"{', '.join(unlisted[:3])}")

    figures = read_report(args.report) if args.report else None

    # Tables of an earlier run are removed first, so that a failed run leaves none.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out / name).unlink(missing_ok=True)
    lines, total_area, total_power = kind_tables(stages, top, area, power, args.units, out)
    lines += column_tables(stages, layout, placed, synthesized, top, area, power, sizes, args.tile, out)
    wire_lines, wire_total = wire_table(final, layout, out)
    lines += wire_lines
    if power is None:
        lines += ["No power instance list was given, so no power is counted.", ""]

    if figures is not None:
        counted = [("placed_cells", "cells of the top", len(top), 0),
                   ("cell_area_um2", "cell area (um2)", total_area, 3),
                   ("wire_length_um", "wire (um)", wire_total, 3),
                   ("vias", "vias", layout["wiring"].vias, 0)]
        if power is not None:
            counted += [("macro_power_mw", "tiles' power (mW)", None, 3),
                        ("power_mw", "block power with the tiles (mW)",
                         total_power + figures["macro_power_mw"], 3)]
        lines += signoff_table(figures, counted)
        if power is not None:
            lines += ["  The instance list gives each tile no power, so the tiles' power is the sign-off's",
                      "  own figure and is not split by column.", ""]

    text = "\n".join(lines).rstrip() + "\n"
    (out / "top_cells.txt").write_text(text)
    print(text, end="")
    print(f"top cells: {len(top):,} cells of the top at {final}, tables in {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CountError as error:
        print(f"top cells: FAIL: {error}")
        sys.exit(1)
