#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py : placed level with tiles and registers by unit
# ==============================================================================
# With --congestion, the congested edges of a global-route congestion report
# are drawn over the cells as red boxes.

import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Registers take the colour of their unit, the first part of the instance name;
# the largest units come first. Other cells are grey.
PALETTE = [0x2E86DE, 0x27AE60, 0xE67E22, 0x8E44AD, 0xF1C40F, 0x16A085, 0xC0392B, 0x7B241C, 0x1ABC9C, 0xD35400]
LOGIC_COLOUR = 0x5D6D7E
CONGESTION_COLOUR = 0xFF0000
TILE_COLOUR = 0xF5B7B1
TILE_FRAME = 0xC0392B


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return die, cells


def read_congestion(path):
    """Boxes of the congested edges; a report whose entries and boxes don't pair is refused."""
    text = Path(path).read_text()
    entries = len(re.findall(r"^violation type:", text, re.M))
    boxes = [tuple(float(v) for v in m.groups()) for m in re.finditer(
        r"^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", text, re.M)]
    if entries != len(boxes):
        raise SystemExit(f"layout_picture: {path} has {entries} entries and {len(boxes)} boxes")
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw a placed level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="rtu_lane")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--congestion", help="congestion report of global routing")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells = read_placement(args.def_file)

    counts = {}
    for name, master, x, y in cells:
        if "." in name and re.match(r"(SDF|DFF)", master):
            counts[name.split(".")[0]] = counts.get(name.split(".")[0], 0) + 1
    units = sorted(counts, key=counts.get, reverse=True)[:len(PALETTE)]
    unit_colours = dict(zip(units, PALETTE))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def box(x, y, width, height):
        return db.DBox(x, y, x + width, y + height)

    top.shapes(layer("die")).insert(box(die[0], die[1], die[2] - die[0], die[3] - die[1]))
    for name, master, x, y in cells:
        if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if master == args.tile:
            top.shapes(layer("tile")).insert(box(x, y, width, height))
            lane = re.search(r"\[(\d+)\]", name)
            label = db.DText(f"lane {lane[1]}" if lane else name, db.DTrans(x + width / 2, y + height / 2))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(layer("label")).insert(label)
            continue
        unit = name.split(".")[0]
        key = unit if unit in unit_colours and "." in name else "logic"
        top.shapes(layer(key)).insert(box(x, y, width, height))

    congested = read_congestion(args.congestion) if args.congestion else []
    for x0, y0, x1, y1 in congested:
        # An edge is a single global-route cell; drawn 2 um wide so it shows.
        grow = max(0.0, (2.0 - (x1 - x0)) / 2)
        top.shapes(layer("congestion")).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    if args.congestion:
        top.shapes(layer("label")).insert(db.DText(f"{len(congested)} congested edges",
                                                   db.DTrans(die[2] + 0.025 * (die[2] - die[0]), die[1] + 0.05 * (die[3] - die[1]))))

    # Legend beside the die
    step = 0.025 * (die[2] - die[0])
    legend_x = die[2] + step
    row = die[3] - 2 * step
    for unit in units:
        top.shapes(layer(unit)).insert(box(legend_x, row, step, step))
        top.shapes(layer("label")).insert(db.DText(unit.replace("_", " "), db.DTrans(legend_x + 1.5 * step, row + step / 2)))
        row -= 2 * step

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "6")
    view.set_config("text-color", "#1b2631")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()

    for key, layer_index in layers.items():
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        if key == "die":
            props.frame_color = 0x17202A
            props.dither_pattern = 1
        elif key == "tile":
            props.fill_color = TILE_COLOUR
            props.frame_color = TILE_FRAME
            props.dither_pattern = 0
        elif key == "label":
            props.frame_color = 0x17202A
        elif key == "congestion":
            props.fill_color = CONGESTION_COLOUR
            props.frame_color = CONGESTION_COLOUR
            props.dither_pattern = 0
        else:
            colour = unit_colours.get(key, LOGIC_COLOUR)
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)

    view.max_hier()
    margin = 0.02 * (die[2] - die[0])
    legend = 0.2 * (die[2] - die[0])
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + legend, die[3] + margin))
    height = int(args.width * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + margin + legend))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
