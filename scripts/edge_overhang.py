#!/usr/bin/env python3
# ==============================================================================
# edge_overhang.py : layout and abstract shapes past the die outline
# ==============================================================================

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

import klayout.db as db

EDGES = ("south", "north", "west", "east")

# Kit layer numbers, datatype 0
LAYER_NAMES = {18: "V0", 19: "M1", 20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
               45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
               85: "V8", 90: "M9"}

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIEAREA = re.compile(r"^DIEAREA\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$")
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)$")


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: unreadable ({error})")


def nanometres(value):
    value = value * 1000
    if value.denominator == 1:
        return str(value.numerator)
    return f"{float(value):.3f}".rstrip("0")


# ------------------------------------------------------------------------------
# Die outline from the DEF
# ------------------------------------------------------------------------------
def read_die(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: missing")
    units = None
    points = None
    statement = ""
    try:
        with open(path) as handle:
            for line in handle:
                text = line.split("#", 1)[0].strip()
                if statement:
                    statement = f"{statement} {text}"
                elif text.startswith("UNITS ") or text.startswith("DIEAREA"):
                    statement = text
                if not statement or not statement.endswith(";"):
                    continue
                if statement.startswith("UNITS"):
                    match = UNITS.match(statement)
                    if not match or int(match[1]) == 0:
                        raise CheckError(f"{path}: unparsed units '{statement}'")
                    units = int(match[1])
                else:
                    match = DIEAREA.match(statement)
                    if not match:
                        raise CheckError(f"{path}: unparsed DIEAREA '{statement}'")
                    points = [(int(x), int(y)) for x, y in POINT.findall(match[1])]
                statement = ""
                if units and points:
                    break
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: unreadable ({error})")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if points is None:
        raise CheckError(f"{path}: no DIEAREA")

    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    corners = {(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1])}
    if len(xs) < 2 or len(ys) < 2 or (len(points) > 2 and set(points) != corners):
        raise CheckError(f"{path}: DIEAREA is not a rectangle")
    return tuple(Fraction(value, units) for value in (xs[0], ys[0], xs[-1], ys[-1]))


# ------------------------------------------------------------------------------
# Overhang of a box past an outline
# ------------------------------------------------------------------------------
def overhang(box, outline):
    left, bottom, right, top = box
    die_left, die_bottom, die_right, die_top = outline
    return {"south": max(Fraction(0), die_bottom - bottom), "north": max(Fraction(0), top - die_top),
            "west": max(Fraction(0), die_left - left), "east": max(Fraction(0), right - die_right)}


def merge(boxes, box):
    if box is None:
        return None
    if boxes is None:
        return box
    return (min(boxes[0], box[0]), min(boxes[1], box[1]), max(boxes[2], box[2]), max(boxes[3], box[3]))


# ------------------------------------------------------------------------------
# GDS: extent of every layer of the top cell, hierarchy included
# ------------------------------------------------------------------------------
def gds_extents(path, top):
    if not Path(path).is_file():
        raise CheckError(f"{path}: missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: unreadable ({str(error).splitlines()[0]})")
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{path}: no cell {top}")

    unit = Fraction(layout.dbu).limit_denominator(1000000)
    extents = {}
    for index in layout.layer_indexes():
        box = cell.bbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        name = LAYER_NAMES.get(info.layer, "") if info.datatype == 0 else ""
        extents[(info.layer, info.datatype)] = (key, name, tuple(value * unit for value in
                                                                 (box.left, box.bottom, box.right, box.top)))
    if not extents:
        raise CheckError(f"{path}: cell {top} holds no shape")
    rows = [extents[key] for key in sorted(extents)]
    return rows, unit


# ------------------------------------------------------------------------------
# LEF abstract: SIZE, ORIGIN and the shapes of the pins and obstructions
# ------------------------------------------------------------------------------
def numbers(words, path, number, text):
    if not words or not all(NUMBER.match(word) for word in words):
        raise CheckError(f"{path}:{number}: unparsed line '{text}'")
    return [Fraction(word) for word in words]


def shape_box(statement, path, number):
    words = statement.rstrip(";").split()
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "RECT" and len(values) != 4 or kind == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise CheckError(f"{path}:{number}: unparsed {kind} line '{statement}'")
    values = numbers(values, path, number, statement)
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path, macro):
    lines = read_text(path).splitlines()
    inside = False
    size = None
    origin = (Fraction(0), Fraction(0))
    block = None
    layer = None
    statement = ""
    start = 0
    extents = {}
    for number, line in enumerate(lines, start=1):
        text = line.split("#", 1)[0].strip()
        words = text.split()
        if not inside:
            inside = words == ["MACRO", macro]
            continue
        if statement:
            statement = f"{statement} {text}"
        elif words[:1] in (["RECT"], ["POLYGON"]):
            if block not in ("PORT", "OBS"):
                continue
            if layer is None:
                raise CheckError(f"{path}:{number}: {words[0]} before any LAYER")
            statement, start = text, number
        if statement:
            if statement.endswith(";"):
                box = shape_box(statement, path, start)
                key = (layer, "pins" if block == "PORT" else "OBS")
                extents[key] = merge(extents.get(key), box)
                statement = ""
            continue
        if not words:
            continue

        if block is None and words == ["END", macro]:
            break
        if words[0] == "SIZE" and block is None:
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                raise CheckError(f"{path}:{number}: unparsed SIZE line '{text}'")
            size = tuple(numbers([words[1], words[3]], path, number, text))
        elif words[0] == "ORIGIN" and block is None:
            if len(words) != 4 or words[3] != ";":
                raise CheckError(f"{path}:{number}: unparsed ORIGIN line '{text}'")
            origin = tuple(numbers(words[1:3], path, number, text))
        elif words[0] == "PIN" and block is None:
            block = "PIN"
        elif words[0] == "PORT" and block == "PIN":
            block, layer = "PORT", None
        elif words[0] == "OBS" and block is None:
            block, layer = "OBS", None
        elif words[0] == "LAYER" and block in ("PORT", "OBS"):
            if len(words) < 2 or words[1] == ";":
                raise CheckError(f"{path}:{number}: unparsed LAYER line '{text}'")
            layer = words[1].rstrip(";")
        elif words[0] in ("VIA", "PATH") and block in ("PORT", "OBS"):
            raise CheckError(f"{path}:{number}: {words[0]} shapes are not measured, '{text}'")
        elif words[0] == "END":
            block = {"PORT": "PIN", "PIN": None, "OBS": None}.get(block)
    else:
        if not inside:
            raise CheckError(f"{path}: no MACRO {macro}")
        raise CheckError(f"{path}: MACRO {macro} has no END")
    if statement:
        raise CheckError(f"{path}:{start}: unterminated line '{statement}'")
    if size is None:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    if not extents:
        raise CheckError(f"{path}: MACRO {macro} holds no RECT or POLYGON")

    # ORIGIN moves every shape onto the placement frame, whose outline is
    # 0 0 to SIZE, so the shapes are shifted here before they are compared.
    rows = []
    for (name, source), (left, bottom, right, top) in extents.items():
        rows.append((name, source, (left + origin[0], bottom + origin[1], right + origin[0], top + origin[1])))
    order = {name: position for position, (name, _, _) in reversed(list(enumerate(rows)))}
    rows.sort(key=lambda row: (order[row[0]], row[1] != "pins"))
    return rows, size, origin


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def table(heading, rows):
    widths = [max(len(str(row[column])) for row in [heading, *rows]) for column in range(len(heading))]
    lines = []
    for row in [heading, *rows]:
        cells = [f"{cell:<{widths[column]}}" if column < 2 else f"{cell:>{widths[column]}}"
                 for column, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def summary(view, top, measured, layers):
    past = {}
    worst = None
    for label, reach in measured:
        for edge in EDGES:
            if reach[edge] > 0:
                past.setdefault(label[0], True)
                if worst is None or reach[edge] > worst[0]:
                    worst = (reach[edge], " ".join(part for part in label if part), edge)
    line = f"edge overhang: {view} {top} {len(past)} of {layers} layers past the outline"
    if worst:
        line += f", at most {nanometres(worst[0])} nm ({worst[1]}, {worst[2]})"
    return line


def main():
    parser = argparse.ArgumentParser(description="Measure shapes past the die outline.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the DIEAREA")
    parser.add_argument("--gds", required=True, help="layout of the block")
    parser.add_argument("--top", required=True, help="top cell and LEF macro")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--out", required=True, help="table written here")
    parser.add_argument("--inside", action="store_true", help="fail if any shape reaches past the outline")
    args = parser.parse_args()

    out = Path(args.out)
    out.unlink(missing_ok=True)

    die = read_die(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    lef_rows, size, origin = read_lef(args.lef, args.top)
    if abs(size[0] - width) > Fraction(1, 1000) or abs(size[1] - height) > Fraction(1, 1000):
        raise CheckError(f"{args.lef}: SIZE {float(size[0]):g} BY {float(size[1]):g} is not the die's "
                         f"{float(width):g} by {float(height):g} um")
    gds_rows, unit = gds_extents(args.gds, args.top)

    heading_gds = ("layer", "name", *(f"{edge} nm" for edge in EDGES))
    heading_lef = ("layer", "shapes", *(f"{edge} nm" for edge in EDGES))
    gds_measured = [((key, name), overhang(box, die)) for key, name, box in gds_rows]
    lef_measured = [((name, source), overhang(box, (0, 0, size[0], size[1]))) for name, source, box in lef_rows]
    gds_line = summary("GDS", args.top, gds_measured, len(gds_rows))
    lef_line = summary("LEF", args.top, lef_measured, len({name for name, _, _ in lef_rows}))

    die_text = " ".join(f"{float(value):g}" for value in die)
    lines = [f"Edge overhang of {args.top}: how far shapes reach past each edge of the die, in nm",
             "",
             f"Die outline:  {die_text} um, DIEAREA of {Path(args.def_file).name}",
             f"GDS:          {Path(args.gds).name}, cell {args.top} with its hierarchy, "
             f"grid {nanometres(unit)} nm",
             f"LEF:          {Path(args.lef).name}, SIZE {float(size[0]):g} BY {float(size[1]):g}, "
             f"ORIGIN {float(origin[0]):g} {float(origin[1]):g}",
             "",
             "The GDS is compared with the die outline and the LEF with its own outline, 0 0 to SIZE,",
             "after ORIGIN. A layer's extent is the bounding box of all its shapes, so 0 means the",
             "layer stays inside on that edge.",
             "",
             "GDS"]
    lines += table(heading_gds, [(key, name, *(nanometres(reach[edge]) for edge in EDGES))
                                 for (key, name), reach in gds_measured])
    lines += ["", "LEF"]
    lines += table(heading_lef, [(name, source, *(nanometres(reach[edge]) for edge in EDGES))
                                 for (name, source), reach in lef_measured])
    lines += ["", gds_line, lef_line]

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(gds_line)
    print(lef_line)
    print(f"edge overhang: table in {out}")
    if args.inside:
        past = [f"{view} {' '.join(part for part in label if part)} {edge}"
                for view, measured in (("GDS", gds_measured), ("LEF", lef_measured))
                for label, reach in measured for edge in EDGES if reach[edge] > 0]
        if past:
            more = f" and {len(past) - 3} more" if len(past) > 3 else ""
            print(f"FAIL edge overhang: {len(past)} layer edges past the outline, {', '.join(past[:3])}{more}")
            return 1
        print("edge overhang: PASS, every shape within the outline")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL edge overhang: {error}")
        sys.exit(1)
