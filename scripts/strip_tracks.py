#!/usr/bin/env python3
# ==============================================================================
# strip_tracks.py : routing tracks and wires across the top's columns
# ==============================================================================

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

TILE = "rtu_lane"
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
TILE_TOP_LAYER = "M5"
OUTPUTS = ("report.txt", "tracks.csv", "tile_tracks.csv", "congestion.csv")

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRE_ATTRIBUTES = {"SHAPE", "STYLE", "MASK"}
UNSUPPORTED = {"SUBNET", "VPIN"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
            "GROUPS", "STYLES", "BEGINEXT"}

CONGESTION_TYPE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
CONGESTION_SOURCES = re.compile(r"^srcs:")
CONGESTION_COMMENT = re.compile(r"^comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
CONGESTION_BOX = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
LAYER_TABLE_HEAD = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage")
LAYER_TABLE_ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")


class CheckError(Exception):
    pass


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    return path


# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
def lef_tokens(path):
    text = need_file(path).read_text()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r'"[^"]*"', " ", text)
    return text.replace(";", " ; ").split()


def read_lef(path):
    """Routing and cut layers in stack order, and the fixed vias, in microns."""
    tokens = lef_tokens(path)
    layers = {}
    vias = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == word):
                index += 1
            index += 2
        elif word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = index + 2
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise CheckError(f"{path}: {word} {name} has no END")
            body = tokens[index + 2:end]
            if word == "LAYER":
                layers[name] = lef_layer(path, name, body, len(layers))
            elif word == "VIA":
                vias[name] = lef_via(path, name, body)
            index = end + 2
        else:
            index += 1
    if not any(layer["type"] == "ROUTING" for layer in layers.values()):
        raise CheckError(f"{path}: no routing layers")
    return layers, vias


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def lef_layer(path, name, body, order):
    layer = {"name": name, "order": order, "type": None, "direction": None, "width": None,
             "spacing": None, "table": None}
    for words in statements(body):
        key = words[0]
        try:
            if key == "TYPE":
                layer["type"] = words[1]
            elif key == "DIRECTION":
                layer["direction"] = words[1]
            elif key == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif key == "SPACING" and len(words) == 2 and layer["spacing"] is None:
                layer["spacing"] = float(words[1])
            elif key == "SPACINGTABLE":
                layer["table"] = spacing_table(words)
        except (ValueError, IndexError):
            raise CheckError(f"{path}: layer {name}: unparsed '{' '.join(words)}'")
    if layer["type"] == "ROUTING" and (layer["width"] is None or layer["direction"] is None):
        raise CheckError(f"{path}: routing layer {name} has no width or direction")
    return layer


def spacing_table(words):
    if words[1] != "PARALLELRUNLENGTH":
        raise ValueError(words[1])
    position = 2
    lengths = []
    while words[position] != "WIDTH":
        lengths.append(float(words[position]))
        position += 1
    rows = []
    while position < len(words):
        if words[position] != "WIDTH":
            raise ValueError(words[position])
        values = [float(value) for value in words[position + 1:position + 2 + len(lengths)]]
        if len(values) != len(lengths) + 1:
            raise ValueError("short row")
        rows.append((values[0], values[1:]))
        position += 2 + len(lengths)
    return lengths, rows


def lef_via(path, name, body):
    rects = defaultdict(list)
    layer = None
    if body and body[0].upper() in ("DEFAULT", "GENERATED"):
        body = body[1:]
    for words in statements(body):
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [value for value in words[1:] if value not in ("MASK",)]
            try:
                x1, y1, x2, y2 = (float(value) for value in values[-4:])
            except ValueError:
                raise CheckError(f"{path}: via {name}: unparsed '{' '.join(words)}'")
            rects[layer].append((x1, y1, x2, y2))
    return dict(rects)


def tile_size(path, master):
    tokens = lef_tokens(path)
    for index, token in enumerate(tokens):
        if token == "MACRO" and tokens[index + 1] == master:
            for position in range(index + 2, len(tokens) - 3):
                if tokens[position] == "SIZE" and tokens[position + 2] == "BY":
                    return float(tokens[position + 1]), float(tokens[position + 3])
                if tokens[position] == "END" and tokens[position + 1] == master:
                    break
    raise CheckError(f"{path}: no SIZE for macro {master}")


# ------------------------------------------------------------------------------
# DEF statements
# ------------------------------------------------------------------------------
def def_statements(path, wanted):
    """Top-level statements and those of the wanted sections, as
    (section, first line, tokens); other sections are read past."""
    path = need_file(path)
    section = None
    tokens = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if not tokens:
                start = number
                if section and words[0] == "END" and len(words) == 2 and words[1] == section:
                    section = None
                    continue
                if section is None and words == ["PROPERTYDEFINITIONS"]:
                    section = "PROPERTYDEFINITIONS"
                    continue
                if section is None and words == ["END", "DESIGN"]:
                    break
            if section and section not in wanted:
                continue
            for word in words:
                if word.endswith(";") and word != ";":
                    tokens += [word[:-1], ";"]
                else:
                    tokens.append(word)
            if tokens[-1] != ";":
                continue
            statement = tokens[:-1]
            tokens = []
            if section is None and statement and statement[0] in SECTIONS:
                section = statement[0]
                continue
            yield section, start, statement
    if tokens:
        raise CheckError(f"{path}:{start}: statement without ';'")


def number(text, context):
    try:
        return int(text)
    except ValueError:
        raise CheckError(f"{context}: '{text}' is not a number")


def read_point(tokens, index, last, context):
    """( x y [ext] ) with '*' for the coordinate of the previous point."""
    values = tokens[index + 1:index + 5]
    size = values.index(")") if ")" in values else -1
    if size not in (2, 3):
        raise CheckError(f"{context}: unparsed routing point '{' '.join(tokens[index:index + 5])}'")
    coordinates = []
    try:
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if last is None:
                    raise CheckError(f"{context}: '*' without a previous point")
                coordinates.append(last[axis])
            else:
                coordinates.append(int(value))
        extension = int(values[2]) if size == 3 else None
    except ValueError:
        raise CheckError(f"{context}: unparsed routing point '{' '.join(tokens[index:index + size + 2])}'")
    return (coordinates[0], coordinates[1], extension), index + size + 2


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
class Layout:

    def __init__(self, lef_path):
        self.lef_path = lef_path
        self.layers, self.lef_vias = read_lef(lef_path)
        self.units = None
        self.die = None
        self.tracks = defaultdict(set)
        self.vias = {}
        self.tiles = []
        self.shapes = defaultdict(list)

    def routing(self, name, context):
        layer = self.layers.get(name)
        if layer is None:
            raise CheckError(f"{context}: unknown layer {name}")
        return layer

    def scale(self, value):
        return round(value * self.units)

    # Header, tracks, vias and tiles
    def read_header(self, section, words, context):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = number(words[3], context)
                self.convert_lef_vias()
            elif words[0] == "DIEAREA":
                values = [number(word, context) for word in words if word not in ("DIEAREA", "(", ")")]
                xs, ys = values[0::2], values[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS":
                self.read_tracks(words, context)
        elif section == "VIAS":
            self.read_via(words, context)
        elif section == "COMPONENTS" and len(words) > 2 and words[2] == TILE:
            self.read_tile(words, context)

    def convert_lef_vias(self):
        for name, rects in self.lef_vias.items():
            if not rects:
                continue
            shapes = {layer: [tuple(self.scale(value) for value in rect) for rect in layer_rects]
                      for layer, layer_rects in rects.items()}
            self.vias[name] = self.via_record(name, shapes, f"{self.lef_path}: via {name}")

    def via_record(self, name, shapes, context):
        metals = sorted((layer for layer in shapes if self.routing(layer, context)["type"] == "ROUTING"),
                        key=lambda layer: self.layers[layer]["order"])
        if len(metals) != 2:
            raise CheckError(f"{context}: via {name} joins {len(metals)} routing layers")
        return {"shapes": shapes, "bottom": metals[0], "top": metals[1]}

    def read_tracks(self, words, context):
        try:
            axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
        except (IndexError, ValueError):
            raise CheckError(f"{context}: unparsed TRACKS")
        if axis not in ("X", "Y") or words[3] != "DO" or words[5] != "STEP" or "LAYER" not in words:
            raise CheckError(f"{context}: unparsed TRACKS")
        for name in words[words.index("LAYER") + 1:]:
            self.routing(name, context)
            self.tracks[(name, axis)].update(start + step * position for position in range(count))

    def read_via(self, words, context):
        name = words[1]
        shapes = defaultdict(list)
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{context}: via {name}: unparsed '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("RECT", "POLYGON"):
                layer = words[index]
                self.routing(layer, context)
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                values = []
                while index < len(words) and words[index] != "+":
                    if words[index] not in ("(", ")"):
                        values.append(number(words[index], context))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                shapes[layer].append((min(xs), min(ys), max(xs), max(ys)))
            else:
                values = []
                while index < len(words) and words[index] != "+":
                    values.append(words[index])
                    index += 1
                rule[keyword] = values
        if rule:
            shapes = self.generated_via(name, rule, context)
        self.vias[name] = self.via_record(name, shapes, context)

    def generated_via(self, name, rule, context):
        try:
            cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
            bottom, cut, top = rule["LAYERS"]
            space_x, space_y = (int(value) for value in rule["CUTSPACING"])
            enclosure = [int(value) for value in rule["ENCLOSURE"]]
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in rule.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            raise CheckError(f"{context}: via {name}: unparsed via rule")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = {cut: [(origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)]}
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            centre_x, centre_y = origin[0] + shift_x, origin[1] + shift_y
            shapes[layer] = [(centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                              centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)]
        for layer in shapes:
            self.routing(layer, context)
        return shapes

    def read_tile(self, words, context):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                x, y = number(words[index + 2], context), number(words[index + 3], context)
                self.tiles.append((words[1].replace("\\", ""), x, y, words[index + 5]))
                return
        raise CheckError(f"{context}: tile {words[1]} is not placed")

    # Wiring of one net
    def wiring(self, words, special, context):
        """Segments (layer, x1, y1, x2, y2, width, ext1, ext2), placed vias
        (name, x, y, orient, array) and rectangles (layer, box) of a net, and
        its USE."""
        segments, vias, rects = [], [], []
        use = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NEW":
                raise CheckError(f"{context}: unparsed routing statement, NEW outside a wiring")
            if word != "+":
                index += 1
                continue
            keyword = words[index + 1] if index + 1 < len(words) else ""
            index += 2
            if keyword in WIRING:
                if keyword == "SHIELD":
                    index += 1
                index = self.wires(words, index, special, context, segments, vias)
            elif keyword == "USE":
                use = words[index]
            elif special and keyword in ("RECT", "POLYGON"):
                layer = words[index]
                self.routing(layer, context)
                values = []
                index += 1
                while index < len(words) and words[index] != "+":
                    if words[index] not in ("(", ")"):
                        values.append(number(words[index], context))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in UNSUPPORTED or (special and keyword == "VIA"):
                raise CheckError(f"{context}: unparsed routing statement, + {keyword} is not read")
        return use, segments, vias, rects

    def wires(self, words, index, special, context, segments, vias):
        layer = None
        last = None
        width = None
        while index < len(words):
            word = words[index]
            if word == "+":
                if words[index + 1] in WIRE_ATTRIBUTES:
                    index += 3
                    continue
                return index
            if word == "NEW" or layer is None:
                if word == "NEW":
                    index += 1
                if index >= len(words):
                    raise CheckError(f"{context}: unparsed routing statement, no layer")
                layer = words[index]
                self.routing(layer, context)
                index += 1
                if special:
                    width = number(words[index], context)
                    index += 1
                last = None
            elif word == "(":
                point, index = read_point(words, index, last, context)
                if last is not None:
                    segments.append(self.segment(layer, last, point, width, context))
                last = point
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise CheckError(f"{context}: unparsed routing statement at RECT")
                index += 7
            elif word == "VIRTUAL":
                last, index = read_point(words, index + 1, last, context)
            elif word in self.vias:
                if last is None:
                    raise CheckError(f"{context}: via {word} without a point")
                via = self.vias[word]
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                array = (1, 1, 0, 0)
                if index < len(words) and words[index] == "DO":
                    if words[index + 2] != "BY" or words[index + 4] != "STEP":
                        raise CheckError(f"{context}: unparsed via array after {word}")
                    array = tuple(number(words[index + position], context) for position in (1, 3, 5, 6))
                    index += 7
                vias.append((word, last[0], last[1], orient, array))
                if layer == via["bottom"]:
                    layer = via["top"]
                elif layer == via["top"]:
                    layer = via["bottom"]
                else:
                    raise CheckError(f"{context}: via {word} does not reach {layer}")
                last = (last[0], last[1], None)
            elif re.fullmatch(r"[A-Za-z_]\w*", word):
                raise CheckError(f"{context}: unknown via {word}")
            else:
                raise CheckError(f"{context}: unparsed routing statement at '{word}'")
        return index

    @staticmethod
    def segment(layer, first, second, width, context):
        if first[0] != second[0] and first[1] != second[1]:
            raise CheckError(f"{context}: diagonal segment on {layer} from {first[:2]} to {second[:2]}")
        return (layer, first[0], first[1], second[0], second[1], width, first[2], second[2])


def read_layout(args, on_net):
    """Reads the routed DEF and hands each net's kind and segments to on_net;
    the grid comes from the special nets of --grid-def, or of --def."""
    layout = Layout(args.lef)
    grid_path = args.grid_def or args.routed_def
    wanted = {"VIAS", "COMPONENTS", "NETS"} | ({"SPECIALNETS"} if grid_path == args.routed_def else set())
    for section, start, words in def_statements(args.routed_def, wanted):
        context = f"{args.routed_def}:{start}"
        if section in (None, "VIAS", "COMPONENTS"):
            try:
                layout.read_header(section, words, context)
            except IndexError:
                raise CheckError(f"{context}: unparsed {section or words[0]} statement")
        elif section == "NETS":
            on_net(layout, *net_segments(layout, words, context))
        else:
            special_shapes(layout, words, context)
    if layout.units is None or layout.die is None:
        raise CheckError(f"{args.routed_def}: no UNITS or DIEAREA")

    if grid_path != args.routed_def:
        grid = Layout(args.lef)
        grid.units = layout.units
        grid.convert_lef_vias()
        grid.shapes = layout.shapes
        seen = False
        for section, start, words in def_statements(grid_path, {"VIAS", "SPECIALNETS"}):
            context = f"{grid_path}:{start}"
            if section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if number(words[3], context) != layout.units:
                    raise CheckError(f"{grid_path}: units differ from {args.routed_def}")
            elif section == "VIAS":
                try:
                    grid.read_header(section, words, context)
                except IndexError:
                    raise CheckError(f"{context}: unparsed VIAS statement")
            elif section == "SPECIALNETS":
                special_shapes(grid, words, context)
                seen = True
        if not seen:
            raise CheckError(f"{grid_path}: no SPECIALNETS")
    if not layout.shapes:
        raise CheckError(f"{grid_path}: no special-net shapes")
    return layout


def net_segments(layout, words, context):
    if words[0] != "-" or len(words) < 2:
        raise CheckError(f"{context}: unparsed net")
    try:
        use, segments, _, _ = layout.wiring(words, False, f"{context} net {words[1]}")
    except IndexError:
        raise CheckError(f"{context} net {words[1]}: unparsed routing statement, cut short")
    kind = {"CLOCK": "clock", "POWER": "supply", "GROUND": "supply"}.get(use, "signal")
    return kind, segments


def special_shapes(layout, words, context):
    if words[0] != "-" or len(words) < 2:
        raise CheckError(f"{context}: unparsed special net")
    context = f"{context} special net {words[1]}"
    try:
        _, segments, vias, rects = layout.wiring(words, True, context)
    except IndexError:
        raise CheckError(f"{context}: unparsed routing statement, cut short")
    for layer, x1, y1, x2, y2, width, ext1, ext2 in segments:
        half = width / 2
        ext1, ext2 = ext1 or 0, ext2 or 0
        if (x1, y1) > (x2, y2):
            x1, y1, x2, y2, ext1, ext2 = x2, y2, x1, y1, ext2, ext1
        if y1 == y2:
            box = (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
        else:
            box = (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
        layout.shapes[layer].append(box)
    for name, x, y, orient, (columns, rows, step_x, step_y) in vias:
        for layer, boxes in layout.vias[name]["shapes"].items():
            if layout.layers[layer]["type"] != "ROUTING":
                continue
            for box in boxes:
                x1, y1, x2, y2 = orient_box(box, orient)
                for column in range(columns):
                    for row in range(rows):
                        dx, dy = x + column * step_x, y + row * step_y
                        layout.shapes[layer].append((x1 + dx, y1 + dy, x2 + dx, y2 + dy))
    for layer, box in rects:
        layout.shapes[layer].append(box)


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    (ax, ay), (bx, by) = (turn(*corner) for corner in corners)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
def floorplan(layout, size):
    tiles = layout.tiles
    heights = sorted({y for _, _, y, _ in tiles})
    if len(heights) != 2:
        raise CheckError(f"{len(tiles)} tiles stand at {len(heights)} heights, not in two rows")
    south = sorted((x, name, orient) for name, x, y, orient in tiles if y == heights[0])
    if len(south) < 2:
        raise CheckError(f"{len(south)} tiles in the south row, no column boundary")
    width, height = layout.scale(size[0]), layout.scale(size[1])
    if south[0][2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    columns = [(x, x + width) for x, _, _ in south]
    channels = [(columns[index - 1][1], columns[index][0]) for index in range(1, len(columns))]
    for west, east in channels:
        if east <= west:
            raise CheckError(f"tiles overlap at x {west / layout.units:.3f} um, no channel")
    south_low, south_high = heights[0], heights[0] + height
    return {
        "columns": columns,
        "channels": channels,
        "boundaries": [(west + east) / 2 for west, east in channels],
        "south": (south_low, south_high),
        "north": heights[1],
    }


def regions(layout, plan, layers):
    """Horizontal bands crossed by the column boundaries, and the bands over
    each south tile crossed by a line through the middle of the row."""
    die = layout.die
    tile_top = layout.routing(TILE_TOP_LAYER, "tile top layer")["order"]
    above = [name for name in layers if layout.layers[name]["order"] > tile_top]
    south_low, south_high = plan["south"]
    bands = [
        {"name": "strip", "low": die[1], "high": south_low, "layers": layers},
        {"name": "south row", "low": south_low, "high": south_high, "layers": above},
        {"name": "row channel", "low": south_high, "high": plan["north"], "layers": layers},
    ]
    middle = (south_low + south_high) / 2
    over = [name for name in above if layout.layers[name]["direction"] == "VERTICAL"]
    return bands, middle, over


# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------
def spacing(layer, width, run, units):
    """Spacing that a wire of the layer's width keeps from a shape of the
    given width and parallel run, in DEF units."""
    value = layer["spacing"] or 0.0
    if layer["table"]:
        lengths, rows = layer["table"]
        column = max([position for position, length in enumerate(lengths) if round(length * units) <= run] or [0])
        widest = max(width, round(layer["width"] * units))
        for row_width, values in rows:
            if round(row_width * units) <= widest:
                value = values[column]
    return round(value * units)


class Blockage:
    """Special-net shapes of one layer as bands across its tracks."""

    def __init__(self, layout, name):
        layer = layout.layers[name]
        self.horizontal = layer["direction"] == "HORIZONTAL"
        axis = "Y" if self.horizontal else "X"
        self.tracks = sorted(layout.tracks.get((name, axis), ()))
        if not self.tracks:
            raise CheckError(f"no {axis} tracks for {name} in the routed DEF")
        half = layout.scale(layer["width"]) / 2
        self.bands = []
        for x1, y1, x2, y2 in layout.shapes.get(name, ()):
            across = (y1, y2) if self.horizontal else (x1, x2)
            along = (x1, x2) if self.horizontal else (y1, y2)
            space = spacing(layer, min(x2 - x1, y2 - y1), along[1] - along[0], layout.units)
            self.bands.append((across[0] - space - half, across[1] + space + half,
                               along[0] - space, along[1] + space))

    def within(self, low, high):
        return self.tracks[bisect.bisect_left(self.tracks, low):bisect.bisect_left(self.tracks, high)]

    def stretches(self, low, high, start, end):
        """Middle of each stretch of [start, end] over which the blocked
        tracks in [low, high) stay the same."""
        edges = {start, end}
        for cross_low, cross_high, along_low, along_high in self.bands:
            if cross_high > low and cross_low < high:
                edges.update(edge for edge in (along_low, along_high) if start < edge < end)
        edges = sorted(edges)
        return [(left + right) / 2 for left, right in zip(edges, edges[1:])]

    def usable(self, low, high, start, end):
        """Tracks in [low, high) that no shape blocks anywhere in [start, end]."""
        tracks = self.within(low, high)
        blocked = set()
        for cross_low, cross_high, along_low, along_high in self.bands:
            if along_low >= end or along_high <= start:
                continue
            if cross_high <= low or cross_low >= high:
                continue
            first = bisect.bisect_right(tracks, cross_low)
            last = bisect.bisect_left(tracks, cross_high)
            blocked.update(range(first, last))
        return len(tracks) - len(blocked)


# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
class Crossings:
    """Horizontal runs of the nets that meet a column channel, per band, and
    vertical wires across the middle of the south row, per tile."""

    def __init__(self, plan, bands, middle, over):
        self.channels = plan["channels"]
        self.wests = [west for west, _ in self.channels]
        self.columns = plan["columns"]
        self.starts = [low for low, _ in self.columns]
        self.bands = bands
        self.lows = [band["low"] for band in bands]
        self.middle = middle
        self.over = set(over)
        self.runs = defaultdict(list)
        self.vertical = defaultdict(int)
        self.skipped = 0

    def add(self, kind, segments):
        if kind == "supply":
            self.skipped += len(segments)
            return
        for layer, x1, y1, x2, y2, *_ in segments:
            if y1 == y2 and x1 != x2:
                position = bisect.bisect_right(self.lows, y1) - 1
                if position < 0:
                    continue
                band = self.bands[position]
                if y1 >= band["high"] or layer not in band["layers"]:
                    continue
                low, high = min(x1, x2), max(x1, x2)
                first = max(bisect.bisect_right(self.wests, low) - 1, 0)
                for index in range(first, bisect.bisect_right(self.wests, high)):
                    west, east = self.channels[index]
                    if low <= east and high > west:
                        self.runs[(band["name"], index, layer, kind)].append((low, high))
            elif x1 == x2 and y1 != y2 and layer in self.over:
                if not min(y1, y2) <= self.middle < max(y1, y2):
                    continue
                column = bisect.bisect_right(self.starts, x1) - 1
                if column >= 0 and x1 < self.columns[column][1]:
                    self.vertical[(column, layer, kind)] += 1

    def count(self, band, index, layer, kind, x):
        return sum(1 for low, high in self.runs.get((band, index, layer, kind), ()) if low <= x < high)


# ------------------------------------------------------------------------------
# Global-route congestion
# ------------------------------------------------------------------------------
def read_congestion(path):
    entries = []
    entry = None
    for line_number, line in enumerate(need_file(path).read_text().splitlines(), start=1):
        text = line.strip()
        if not text:
            continue
        match = CONGESTION_TYPE.match(text)
        if match:
            if entry is not None:
                raise CheckError(f"{path}:{line_number}: entry without bbox")
            entry = {"direction": match[1]}
            continue
        if entry is None:
            raise CheckError(f"{path}:{line_number}: unparsed congestion line '{text[:60]}'")
        if CONGESTION_SOURCES.match(text):
            continue
        match = CONGESTION_COMMENT.match(text)
        if match:
            entry["over"] = int(match[3])
            continue
        match = CONGESTION_BOX.match(text)
        if match and "over" in entry:
            x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
            entry.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=match[5])
            entries.append(entry)
            entry = None
            continue
        raise CheckError(f"{path}:{line_number}: unparsed congestion line '{text[:60]}'")
    if entry is not None:
        raise CheckError(f"{path}: last entry has no bbox")
    return entries


def read_layer_table(path):
    rows = None
    inside = False
    for line in need_file(path).read_text().splitlines():
        text = line.strip()
        if LAYER_TABLE_HEAD.match(text):
            rows = []
            inside = True
        elif inside and text and not text.startswith("-"):
            match = LAYER_TABLE_ROW.match(text)
            if not match:
                raise CheckError(f"{path}: unparsed layer table row '{text}'")
            rows.append((match[1], int(match[2]), int(match[3]), float(match[4]), int(match[7])))
            if match[1] == "Total":
                inside = False
    if not rows:
        raise CheckError(f"{path}: no layer congestion table")
    if rows[-1][0] != "Total":
        raise CheckError(f"{path}: layer congestion table has no Total row")
    return rows


def place(layout, plan, x, y):
    """Band and column label of a point in microns."""
    x, y = x * layout.units, y * layout.units
    south_low, south_high = plan["south"]
    north_high = plan["north"] + south_high - south_low
    if y < south_low:
        band = "strip"
    elif y < south_high:
        band = "south row"
    elif y < plan["north"]:
        band = "row channel"
    elif y < north_high:
        band = "north row"
    else:
        band = "north edge"
    for column, (low, high) in enumerate(plan["columns"]):
        if x < low:
            return band, f"channel {column - 1}|{column}"
        if x < high:
            return band, f"column {column}"
    return band, "east edge"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
class Survey:
    """Floorplan, bands and crossing counts, set up at the first net, once the
    DEF's tracks and tiles have been read."""

    def __init__(self, args):
        self.layers = args.layers
        self.size = tile_size(args.tile_lef, TILE)
        self.crossings = None

    def __call__(self, layout, kind, segments):
        if self.crossings is None:
            for name in self.layers:
                if layout.routing(name, "--layers")["type"] != "ROUTING":
                    raise CheckError(f"--layers: {name} is not a routing layer")
            self.plan = floorplan(layout, self.size)
            self.bands, self.middle, self.over = regions(layout, self.plan, self.layers)
            self.crossings = Crossings(self.plan, self.bands, self.middle, self.over)
        self.crossings.add(kind, segments)


def share(used, tracks):
    return f"{100 * used / tracks:.1f}%" if tracks else "-"


def band_report(layout, survey, band, blockages, lines, rows):
    units = layout.units
    low, high = band["low"], band["high"]
    lines += ["", f"{band['name'].capitalize()}, y {low / units:.3f} to {high / units:.3f} um",
              f"  {'Layer':<6} {'Dir':<4} {'Tracks':>7} {'Free over the die width':>24}"]
    horizontal = {}
    for name in band["layers"]:
        if layout.layers[name]["direction"] != "HORIZONTAL":
            lines.append(f"  {name:<6} {'V':<4} {'-':>7} {'-':>24}")
            continue
        blockage = blockages.setdefault(name, Blockage(layout, name))
        tracks = len(blockage.within(low, high))
        whole = blockage.usable(low, high, layout.die[0], layout.die[2])
        horizontal[name] = (blockage, tracks, whole)
        lines.append(f"  {name:<6} {'H':<4} {tracks:>7} {whole:>24}")

    lines += ["", f"  {'':<16} {'':<10} {'Channel middle':^29}   {'Narrowest line of the channel':^40}   {'No jog':>6}",
              f"  {'Boundary':<9} {'Layer':<6} {'Dir':<3} {'x (um)':>8} {'Tracks':>6} {'Signal':>6} "
              f"{'Clock':>5} {'Share':>6}   {'x (um)':>8} {'Tracks':>6} {'Signal':>6} {'Clock':>5} {'Share':>6}"
              f"   {'Tracks':>6}"]
    crossings = survey.crossings
    for index, middle in enumerate(survey.plan["boundaries"]):
        west, east = survey.plan["channels"][index]
        label = f"{index}|{index + 1}"
        common = {"region": band["name"], "boundary": label, "x_um": f"{middle / units:.3f}"}
        totals = [0] * 7
        for name in band["layers"]:
            signal = crossings.count(band["name"], index, name, "signal", middle)
            clock = crossings.count(band["name"], index, name, "clock", middle)
            if name not in horizontal:
                if signal or clock:
                    lines.append(f"  {label:<9} {name:<6} {'V':<3} {middle / units:>8.3f} {'-':>6} {signal:>6} "
                                 f"{clock:>5} {'-':>6}")
                rows.append({**common, "layer": name, "direction": "V", "signal": signal, "clock": clock})
                continue
            blockage, tracks, whole = horizontal[name]
            at_middle = blockage.usable(low, high, middle, middle)
            no_jog = blockage.usable(low, high, west, east)
            narrow_free, _, narrow_x = min((blockage.usable(low, high, x, x), abs(x - middle), x)
                                           for x in [middle] + blockage.stretches(low, high, west, east))
            narrow_signal = crossings.count(band["name"], index, name, "signal", narrow_x)
            narrow_clock = crossings.count(band["name"], index, name, "clock", narrow_x)
            figures = (at_middle, signal, clock, narrow_free, narrow_signal, narrow_clock, no_jog)
            totals = [total + figure for total, figure in zip(totals, figures)]
            lines.append(band_line(label, name, middle, narrow_x, figures, units))
            rows.append({**common, "layer": name, "direction": "H", "tracks": tracks, "free_whole_width": whole,
                         "usable_at_x": at_middle, "signal": signal, "clock": clock,
                         "narrowest_x_um": f"{narrow_x / units:.3f}", "usable_narrowest": narrow_free,
                         "signal_narrowest": narrow_signal, "clock_narrowest": narrow_clock,
                         "usable_no_jog": no_jog})
        if horizontal:
            lines.append(band_line(label, "all H", middle, None, totals, units))
            rows.append({**common, "layer": "all horizontal", "direction": "H",
                         "tracks": sum(entry[1] for entry in horizontal.values()),
                         "free_whole_width": sum(entry[2] for entry in horizontal.values()),
                         "usable_at_x": totals[0], "signal": totals[1], "clock": totals[2],
                         "usable_narrowest": totals[3], "signal_narrowest": totals[4],
                         "clock_narrowest": totals[5], "usable_no_jog": totals[6]})


def band_line(label, name, middle, narrow_x, figures, units):
    at_middle, signal, clock, narrow_free, narrow_signal, narrow_clock, no_jog = figures
    narrow = f"{narrow_x / units:>8.3f}" if narrow_x is not None else f"{'each':>8}"
    return (f"  {label:<9} {name:<6} {'H':<3} {middle / units:>8.3f} {at_middle:>6} {signal:>6} {clock:>5} "
            f"{share(signal + clock, at_middle):>6}   {narrow} {narrow_free:>6} {narrow_signal:>6} "
            f"{narrow_clock:>5} {share(narrow_signal + narrow_clock, narrow_free):>6}   {no_jog:>6}")


def tile_report(layout, survey, blockages, lines, rows):
    units = layout.units
    south_low, south_high = survey.plan["south"]
    lines += ["", f"Over the south tiles, wires across y {survey.middle / units:.3f} um, tracks over the whole row",
              f"  {'Column':<7} {'x (um)':>17}  {'Layer':<6} {'Tracks':>7} {'Usable':>7} "
              f"{'Signal':>7} {'Clock':>6} {'Share':>7}"]
    for name in survey.over:
        blockage = blockages.setdefault(name, Blockage(layout, name))
        for column, (low, high) in enumerate(survey.plan["columns"]):
            tracks = len(blockage.within(low, high))
            usable = blockage.usable(low, high, south_low, south_high)
            signal = survey.crossings.vertical.get((column, name, "signal"), 0)
            clock = survey.crossings.vertical.get((column, name, "clock"), 0)
            span = f"{low / units:.3f}-{high / units:.3f}"
            lines.append(f"  {column:<7} {span:>17}  {name:<6} {tracks:>7} {usable:>7} {signal:>7} {clock:>6} "
                         f"{share(signal + clock, usable):>7}")
            rows.append({"column": column, "x_low_um": f"{low / units:.3f}", "x_high_um": f"{high / units:.3f}",
                         "layer": name, "tracks": tracks, "usable": usable, "signal": signal, "clock": clock})


def congestion_report(layout, survey, path, lines, rows):
    entries = read_congestion(path)
    counts = defaultdict(lambda: [0, 0, 0])
    layers = defaultdict(int)
    for entry in entries:
        key = place(layout, survey.plan, entry["x"], entry["y"])
        counts[key][0 if entry["direction"] == "Horizontal" else 1] += 1
        counts[key][2] += entry["over"]
        layers[entry["layer"]] += 1
    horizontal = sum(1 for entry in entries if entry["direction"] == "Horizontal")
    lines += ["", f"Congestion report {Path(path).name}: {len(entries)} entries, {horizontal} horizontal and "
                  f"{len(entries) - horizontal} vertical, {sum(entry['over'] for entry in entries)} tracks over "
                  f"capacity",
              "  Entries per layer: " + ", ".join(f"{'none named' if name == '-' else name} {count}"
                                                  for name, count in sorted(layers.items())),
              f"  {'Place':<14} {'Band':<12} {'Horizontal':>10} {'Vertical':>9} {'Tracks over':>12}"]
    columns = len(survey.plan["columns"])
    labels = []
    for column in range(columns):
        labels.append(f"column {column}")
        if column + 1 < columns:
            labels.append(f"channel {column}|{column + 1}")
    labels.append("east edge")
    for label in labels:
        for band in ("strip", "south row", "row channel", "north row", "north edge"):
            if (band, label) in counts:
                across, up, over = counts[(band, label)]
                lines.append(f"  {label:<14} {band:<12} {across:>10} {up:>9} {over:>12}")
                rows.append({"place": label, "band": band, "horizontal": across, "vertical": up,
                             "tracks_over": over})


def layer_table_report(path, lines):
    lines += ["", f"Layer table of {Path(path).name} (its last)",
              f"  {'Layer':<6} {'Resource':>9} {'Demand':>9} {'Usage':>7} {'Congestion':>11}"]
    for name, resource, demand, usage, edges in read_layer_table(path):
        lines.append(f"  {name:<6} {resource:>9} {demand:>9} {usage:>6.2f}% {edges:>11}")


def write_csv(path, rows, fields):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, restval="")
        writer.writeheader()
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="routed_def", required=True, help="routed top DEF")
    parser.add_argument("--grid-def", help="DEF whose SPECIALNETS hold the grid; default --def")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--tile-lef", required=True, help="LEF with the tile's SIZE")
    parser.add_argument("--layers", nargs="+", default=list(SIGNAL_LAYERS))
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--grt-log", help="global-route log with the layer table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    for name in OUTPUTS:
        (out / name).unlink(missing_ok=True)

    survey = Survey(args)
    layout = read_layout(args, survey)
    if survey.crossings is None:
        raise CheckError(f"{args.routed_def}: no NETS")

    lines = [f"Strip tracks of the top, {Path(args.routed_def).name}, grid from "
             f"{Path(args.grid_def or args.routed_def).name}",
             "",
             "Boundary b|b+1 is the column channel between columns b and b+1, measured on its middle line",
             "and on its narrowest line, where the grid leaves the fewest tracks (the one nearest the",
             "middle where several do). A track is usable on a line where no special-net shape of its",
             "layer, grown by the layer's spacing for the shape's width and by half the wire width, lies",
             "on it. No jog counts the tracks free across the whole channel. Wires are the routed",
             "segments of signal and clock nets across the line, and shares count both. Vertical layers",
             "are listed only where wires cross the middle line. The all-H rows add each layer's own",
             "narrowest line."]
    track_rows, tile_rows, congestion_rows = [], [], []
    blockages = {}
    for band in survey.bands:
        band_report(layout, survey, band, blockages, lines, track_rows)
    if survey.over:
        tile_report(layout, survey, blockages, lines, tile_rows)
    if survey.crossings.skipped:
        lines += ["", f"Segments of nets with USE POWER or GROUND, left out: {survey.crossings.skipped}"]
    if args.congestion:
        congestion_report(layout, survey, args.congestion, lines, congestion_rows)
    if args.grt_log:
        layer_table_report(args.grt_log, lines)
    lines += ["", "strip tracks: done"]

    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "tracks.csv", track_rows, ["region", "boundary", "layer", "direction", "tracks",
                                               "free_whole_width", "x_um", "usable_at_x", "signal", "clock",
                                               "narrowest_x_um", "usable_narrowest", "signal_narrowest",
                                               "clock_narrowest", "usable_no_jog"])
    write_csv(out / "tile_tracks.csv", tile_rows, ["column", "x_low_um", "x_high_um", "layer", "tracks", "usable",
                                                   "signal", "clock"])
    if args.congestion:
        write_csv(out / "congestion.csv", congestion_rows, ["place", "band", "horizontal", "vertical",
                                                            "tracks_over"])
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"strip tracks: FAIL {error}")
        sys.exit(1)
