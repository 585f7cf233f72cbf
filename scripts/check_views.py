#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views held against each other
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_figures import CheckError, FLAVOURS, threshold_mix  # noqa: E402

# Signal pin layer of each edge, supply pin layers and the highest closed layer
LEVELS = {
    "rtu_top": {"edges": {"south": "M5", "west": "M6", "north": "M7", "east": "M6"},
                "supply": {"M8", "M9"}, "closed_to": "M7"},
    "rtu_lane": {"edges": {"south": "M5", "north": "M5", "west": "M4", "east": "M4"},
                 "supply": {"M5"}, "closed_to": "M5"},
}
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
ROUTING = re.compile(r"^M(\d+)$")
CORNERS = ("ss", "ff", "tt", "shift_ss", "shift_ff")

# The flat report gives no slews, so the Liberty table is read at 20 ps on
# both pins, where its spread from 0 to 40 ps is about 12 ps. Paths into the
# tiles pass their views in the model and their netlists in the flat timing,
# whose own rows show the two up to 25 ps apart.
SLEW = 20.0
SETUP_TOLERANCE = 25.0
EDGE_TOLERANCE = 0.001
# Band along the edge in which the abstract keeps a pin's own wire
PIN_BAND = 1.5


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "#")
PIN_WORDS = ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END", "CLASS")


def read_lef(path, level):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    macro = None
    size = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif words[0] not in LEF_HEADER:
                raise CheckError(f"{where}: unparsed line '{line.strip()}'")
            continue
        if section is None:
            if words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise CheckError(f"{where}: unparsed size '{line.strip()}'")
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                section, pin = "pin", words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            elif words == ["END", macro] or words == ["END", "LIBRARY"]:
                pass
            else:
                raise CheckError(f"{where}: unparsed line '{line.strip()}'")
        elif section == "pin":
            if words == ["END", pin]:
                section = None
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pins[pin]["shapes"].append((layer, rectangle(words, where)))
            elif words[0] in PIN_WORDS or words[0].startswith("ANTENNA"):
                pass
            else:
                raise CheckError(f"{where}: unparsed line '{line.strip()}'")
        elif section == "obs":
            if words == ["END"]:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rectangle(words, where)
                obstructions.add(layer)
            else:
                raise CheckError(f"{where}: unparsed line '{line.strip()}'")
    if macro != level:
        raise CheckError(f"{path}: macro {macro}, not {level}")
    if size is None or not pins:
        raise CheckError(f"{path}: no size or no pins")
    return size, pins, obstructions


def rectangle(words, where):
    if len(words) != 6 or words[5] != ";":
        raise CheckError(f"{where}: unparsed rectangle '{' '.join(words)}'")
    return tuple(float(value) for value in words[1:5])


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
COMPLEX = re.compile(r'(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;')
SIMPLE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
CLOSE = re.compile(r'\}\s*;?')
SPACE = re.compile(r'\s+')


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), path.read_text(), flags=re.S)
    text = text.replace("\\\n", " \n")
    stack = []
    root = None
    position = 0
    while position < len(text):
        space = SPACE.match(text, position)
        if space:
            position = space.end()
            continue
        for pattern in (GROUP, COMPLEX, SIMPLE, CLOSE):
            match = pattern.match(text, position)
            if match:
                break
        else:
            line = text.count("\n", 0, position) + 1
            fragment = text[position:position + 60].splitlines()[0].strip()
            raise CheckError(f"{path}:{line}: unparsed statement '{fragment}'")
        if pattern is GROUP:
            group = Group(match[1], match[2].strip().strip('"'))
            if stack:
                stack[-1].children.append(group)
            elif root is None:
                root = group
            else:
                raise CheckError(f"{path}: a second library group")
            stack.append(group)
        elif pattern is CLOSE:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
        elif not stack:
            raise CheckError(f"{path}: attribute outside the library group")
        elif pattern is COMPLEX:
            stack[-1].attributes.setdefault(match[1], []).append(match[2])
        else:
            stack[-1].attributes[match[1]] = match[2].strip('"')
        position = match.end()
    if stack or root is None or root.kind != "library":
        raise CheckError(f"{path}: no complete library group")
    return root


def liberty_cell(library, level, path):
    cells = [cell for cell in library.find("cell") if cell.name == level]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {level}")
    cell = cells[0]
    pins = {}
    for group in cell.children:
        members = group.children if group.kind == "bus" else [group]
        for pin in members:
            if pin.kind != "pin":
                continue
            direction = pin.attributes.get("direction", group.attributes.get("direction"))
            if direction is None:
                raise CheckError(f"{path}: pin {pin.name} has no direction")
            pins[pin.name] = {"direction": direction.upper(), "group": pin}
    supplies = {group.name for group in cell.find("pg_pin")}
    if not pins:
        raise CheckError(f"{path}: cell {level} has no pins")
    return pins, supplies


def numbers(values):
    return [float(value) for value in values.strip().strip('"').split(",")]


def setup_constraint(library, pin, clock, edge, path):
    """Setup of a pin against the rising clock, read at SLEW on both pins."""
    key = "rise_constraint" if edge == "^" else "fall_constraint"
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != "setup_rising":
            continue
        tables = timing.find(key)
        if len(tables) != 1:
            raise CheckError(f"{path}: pin {pin.name} has {len(tables)} {key} tables")
        table = tables[0]
        templates = [group for group in library.find("lu_table_template") if group.name == table.name]
        if len(templates) != 1:
            raise CheckError(f"{path}: no template {table.name}")
        template = templates[0]
        axes = []
        for index in ("1", "2"):
            variable = template.attributes.get(f"variable_{index}")
            values = (table.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}") or [None])[0]
            if variable is None or values is None:
                raise CheckError(f"{path}: template {template.name} has no variable_{index} or index_{index}")
            axes.append((variable, numbers(values)))
        if {variable for variable, _ in axes} != {"related_pin_transition", "constrained_pin_transition"}:
            raise CheckError(f"{path}: template {template.name} is not indexed by the two transitions")
        if "values" not in table.attributes:
            raise CheckError(f"{path}: pin {pin.name} {key} has no values")
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.attributes["values"][0])]
        if len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
            raise CheckError(f"{path}: pin {pin.name} {key} does not match its template")
        # Both transitions are read at the same slew, so the order of the axes does not matter.
        return interpolate(axes[0][1], axes[1][1], rows, SLEW, SLEW)
    raise CheckError(f"{path}: pin {pin.name} has no setup against {clock}")


def interpolate(first_axis, second_axis, rows, first, second):
    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if axis[index] <= value <= axis[index + 1]:
                return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        raise CheckError(f"{value} ps lies outside the table index {axis}")
    row, across = bracket(first_axis, first)
    column, down = bracket(second_axis, second)
    low = rows[row][column] + down * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + down * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + across * (high - low)


# ------------------------------------------------------------------------------
# Netlist and DEF
# ------------------------------------------------------------------------------
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*(?:\s*,\s*[A-Za-z_][\w$]*)*)$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def read_netlist(path, level):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(level), text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no module {level}")
    ports = {}
    instances = []
    for statement in match[2].split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("wire ", "assign ")):
            continue
        if statement.startswith(("input", "output", "inout")):
            declared = DECLARATION.match(statement)
            if not declared:
                raise CheckError(f"{path}: unparsed declaration '{statement[:80]}'")
            direction, msb, lsb, names = declared.groups()
            for name in (name.strip() for name in names.split(",")):
                if msb is None:
                    ports[name] = direction.upper()
                    continue
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"{path}: module {level}: unparsed statement '{statement[:80]}'")
        instances.append({"master": instance[1], "name": instance[2].lstrip("\\")})
    if not ports:
        raise CheckError(f"{path}: module {level} has no ports")
    return ports, instances


def read_die(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    units = None
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if units is None or len(points) < 2:
                    raise CheckError(f"{path}: unparsed die area '{line.strip()}'")
                xs = [int(x) for x, _ in points]
                ys = [int(y) for _, y in points]
                return (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise CheckError(f"{path}: no DIEAREA ahead of the components")


# ------------------------------------------------------------------------------
# Flat timing report
# ------------------------------------------------------------------------------
TIME_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)?\s+(-?\d+(?:\.\d+)?)\s+([\^v])?\s*(\S.*)$")
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type):\s*(.*)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
INPUT_PORT = re.compile(r"^(\S+) \(input port clocked by (\S+)\)$")


def read_flat_paths(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path}: missing or empty")
    paths = []
    current = None
    previous = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        stripped = line.strip()
        header = HEADER_LINE.match(stripped)
        if not stripped or set(stripped) == {"-"} or stripped.split() == ["Delay", "Time", "Description"]:
            pass
        elif header:
            if header[1] == "Startpoint":
                current = {"start": header[2], "group": None, "times": [], "slack": None}
                paths.append(current)
            elif header[1] == "Path Group" and current is not None:
                current["group"] = header[2].strip()
            previous = header[1]
            continue
        elif stripped.startswith("(") and previous in ("Startpoint", "Endpoint"):
            if previous == "Startpoint":
                current["start"] += " " + stripped
        elif current is not None and SLACK_LINE.match(line):
            current["slack"] = float(SLACK_LINE.match(line)[1])
        elif current is not None and TIME_LINE.match(line):
            delay, time, edge, description = TIME_LINE.match(line).groups()
            current["times"].append((float(time), edge, description.strip(), float(delay or 0)))
        else:
            raise CheckError(f"{path}:{number}: unparsed line '{stripped[:80]}'")
        previous = None
    if not paths:
        raise CheckError(f"{path}: no path")
    return paths


def port_setup_from_flat(flat_path, inputs):
    """Setup of an input port against its clock, as a flat path implies it."""
    start = INPUT_PORT.match(flat_path["start"])
    if not start or start[1] not in inputs:
        return None
    # Paths of the max_delay bounds stand in a group of their own and are no setup check.
    port, clock = start.groups()
    if flat_path["group"] != clock:
        return None
    arrival = [entry for entry in flat_path["times"] if entry[2] == f"{port} (in)"]
    edges = [entry for entry in flat_path["times"] if entry[2] == f"clock {clock} (rise edge)"]
    uncertainty = [entry for entry in flat_path["times"] if entry[2] == "clock uncertainty"]
    if len(arrival) != 1 or len(edges) != 2 or len(uncertainty) != 1 or flat_path["slack"] is None:
        raise CheckError(f"flat path from {port}: no port arrival, capture edge, uncertainty or slack")
    setup = edges[1][0] + uncertainty[0][3] - arrival[0][0] - flat_path["slack"]
    return port, clock, arrival[0][1], setup


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def check(args):
    rules = LEVELS[args.level]
    views = Path(args.views)
    misses = []
    lines = [f"Views of {args.level} in {views}", ""]

    size, lef_pins, obstructions = read_lef(views / f"{args.level}.lef", args.level)
    libraries = {}
    for corner in CORNERS:
        path = views / f"{args.level}_{corner}.lib"
        library = read_liberty(path)
        libraries[corner] = (library, *liberty_cell(library, args.level, path), path)
    ports, _ = read_netlist(views / f"{args.level}.v", args.level)
    die = read_die(args.def_file)

    # Names and directions
    signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    views_by_name = {"LEF": signals, "netlist": ports}
    for corner in CORNERS:
        views_by_name[f"{corner.upper()} Liberty"] = {name: pin["direction"] for name, pin in libraries[corner][1].items()}
    names = set().union(*views_by_name.values())
    for view, pins in views_by_name.items():
        missing = sorted(names - set(pins))
        if missing:
            more = f" and {len(missing) - 4} more" if len(missing) > 4 else ""
            misses.append(("pins", f"not in the {view}: {', '.join(missing[:4])}{more}"))
    for name in sorted(names):
        directions = {view: pins[name] for view, pins in views_by_name.items() if name in pins}
        if len(set(directions.values())) > 1:
            misses.append(("directions", f"{name}: " + ", ".join(f"{view} {value}" for view, value in directions.items())))
    lines.append(f"  signal pins          {len(signals):6d} LEF, {len(ports)} netlist, "
                 + ", ".join(f"{len(libraries[corner][1])} {corner.upper()}" for corner in CORNERS))

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    lines.append(f"  size                 {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")
    if abs(size[0] - width) > EDGE_TOLERANCE or abs(size[1] - height) > EDGE_TOLERANCE:
        misses.append(("size", f"LEF {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um"))

    # Edges and layers of the signal pins. A pin's shapes on the edge give its
    # edge and layer. The tile's abstract also gives a pin the wire that joins
    # it inside the detailed band along the edge (flow/abstract_pins.py), so a
    # shape off the edge may stand within that band of the pin's own edge.
    counts = {}
    for name in sorted(signals):
        shapes = lef_pins[name]["shapes"]
        touching = {}
        inner = []
        for layer, (x0, y0, x1, y1) in shapes:
            edges = [edge for edge, touches in (("south", y0 <= EDGE_TOLERANCE), ("north", y1 >= size[1] - EDGE_TOLERANCE),
                                                ("west", x0 <= EDGE_TOLERANCE), ("east", x1 >= size[0] - EDGE_TOLERANCE))
                     if touches]
            if edges:
                for edge in edges:
                    touching.setdefault(edge, []).append(layer)
            else:
                inner.append((layer, (x0, y0, x1, y1)))
        if len(touching) != 1:
            misses.append(("pin_edges", f"{name} on {', '.join(sorted({layer for layer, _ in shapes})) or 'no layer'} "
                           f"touches {len(touching)} edges"))
            continue
        edge, layers = next(iter(touching.items()))
        counts[edge] = counts.get(edge, 0) + len(layers)
        for layer in sorted(set(layers)):
            if layer != rules["edges"][edge]:
                misses.append(("pin_layers", f"{name} on the {edge} edge is on {layer}, not {rules['edges'][edge]}"))
        for layer, (x0, y0, x1, y1) in inner:
            depth = {"south": y1, "north": size[1] - y0, "west": x1, "east": size[0] - x0}[edge]
            if depth > PIN_BAND + EDGE_TOLERANCE:
                misses.append(("pin_edges", f"{name} has a {layer} shape {depth:.3f} um inside its {edge} edge, "
                               f"beyond the {PIN_BAND} um band"))
    lines.append("  pin shapes by edge   " + ", ".join(f"{edge} {counts.get(edge, 0)} on {layer}"
                                                    for edge, layer in rules["edges"].items()))

    # Supply pins and obstructions
    for name, use in SUPPLY.items():
        pin = lef_pins.get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        lines.append(f"  supply {name:<13} {len(pin['shapes']) if pin else 0:6d} shapes on {', '.join(sorted(layers)) or 'none'}")
        if not pin or pin["use"] != use:
            misses.append(("supply", f"no {name} pin of use {use} in the LEF"))
        elif layers != rules["supply"]:
            misses.append(("supply", f"{name} on {', '.join(sorted(layers))}, not {', '.join(sorted(rules['supply']))}"))
        for corner in CORNERS:
            if name not in libraries[corner][2]:
                misses.append(("supply", f"no pg_pin {name} in the {corner.upper()} Liberty"))
    metals = sorted(int(ROUTING.match(layer)[1]) for layer in obstructions if ROUTING.match(layer))
    highest = f"M{metals[-1]}" if metals else "none"
    lines.append(f"  obstructions         {', '.join(f'M{level}' for level in metals) or 'none'}")
    if highest != rules["closed_to"] or metals != list(range(1, metals[-1] + 1)):
        misses.append(("obstructions", f"metal obstructions {', '.join(f'M{level}' for level in metals) or 'none'}, "
                       f"expected M1 to {rules['closed_to']}"))

    # One port's setup against the flat timing
    if args.flat_report:
        report = Path(args.flat_report)
        if report.is_file() and report.stat().st_mtime < Path(args.def_file).stat().st_mtime:
            raise CheckError(f"{report} is older than {args.def_file}")
        inputs = {name for name, direction in signals.items() if direction == "INPUT"}
        found = None
        for flat_path in read_flat_paths(report):
            found = port_setup_from_flat(flat_path, inputs)
            if found:
                break
        if not found:
            raise CheckError(f"{report}: no path from an input port of {args.level}")
        port, clock, edge, flat_setup = found
        library, pins, _, path = libraries["ss"]
        if port not in pins:
            misses.append(("port_setup", f"{port} is not in the SS Liberty"))
        else:
            model_setup = setup_constraint(library, pins[port]["group"], clock, edge, path)
            lines.append(f"  setup of {port} ({'rise' if edge == '^' else 'fall'}) against {clock}: "
                         f"SS Liberty {model_setup:.1f} ps, flat {flat_setup:.1f} ps, "
                         f"tolerance {SETUP_TOLERANCE:.0f} ps")
            if abs(model_setup - flat_setup) > SETUP_TOLERANCE:
                misses.append(("port_setup", f"{port}: SS Liberty {model_setup:.1f} ps, flat timing "
                               f"{flat_setup:.1f} ps, {abs(model_setup - flat_setup):.1f} ps apart"))

    lines.append("")
    lines += [f"MISS {key}: {text}" for key, text in misses]
    lines.append(f"check views: {'FAIL' if misses else 'PASS'} {args.level}, {len(misses)} misses")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


def mix(args):
    lines = ["Threshold mix of the final netlists, cells by library flavour, taps and fill left out", ""]
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            raise CheckError(f"netlist '{item}': give it as LEVEL=PATH, LEVEL one of {', '.join(LEVELS)}")
        _, instances = read_netlist(path, level)
        counts, total = threshold_mix(instances, level)
        shares = "  ".join(f"{flavour} {counts[flavour]:6d} {100 * counts[flavour] / total:5.1f} %"
                           for flavour in FLAVOURS.values())
        lines.append(f"  {level:<10} {total:7d} cells  {shares}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    views = commands.add_parser("check", help="hold one level's views against each other")
    views.add_argument("--level", required=True, choices=sorted(LEVELS))
    views.add_argument("--views", required=True, help="folder of LEVEL.lef, the Liberty models LEVEL_ss.lib, _ff, _tt, _shift_ss and _shift_ff, LEVEL.v")
    views.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    views.add_argument("--flat-report", help="setup report of the flat timing, func mode at SS")
    views.add_argument("--out")

    counting = commands.add_parser("mix", help="threshold mix of final netlists")
    counting.add_argument("--netlist", nargs="+", required=True, help="LEVEL=PATH")
    counting.add_argument("--out", required=True)

    args = parser.parse_args()
    return check(args) if args.command == "check" else mix(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check views: FAIL: {error}")
        sys.exit(1)
