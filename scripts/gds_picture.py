#!/usr/bin/env python3
# ==============================================================================
# gds_picture.py : picture of a routed level from its GDS
# ==============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


# Lower metals dark, upper metals and the power straps light
COLOURS = {"M1": 0x1B4F72, "M2": 0x2874A6, "M3": 0x1E8449, "M4": 0xB9770E, "M5": 0xA93226,
           "M6": 0x7D3C98, "M7": 0x148F77, "M8": 0xD4AC0D, "M9": 0xEB984E}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties of the kit (.lyp)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--show", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"],
                        help="layer names that stay visible")
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    if not layout.has_cell(args.top):
        sys.exit(f"gds picture: no cell {args.top} in {args.gds}")
    view.cellview(index).cell = layout.cell(args.top)
    view.load_layer_props(args.layers)

    # Only the named metals are drawn, so that wires and straps stay legible.
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        words = (node.name or "").split()
        visible = len(words) >= 2 and words[-1] == "drawing" and words[-2] in args.show
        node.visible = visible
        if visible:
            colour = COLOURS[words[-2]]
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.transparent = False
        shown += visible
        iterator.next()
    if shown == 0:
        sys.exit(f"gds picture: none of {' '.join(args.show)} in {args.layers}")

    view.max_hier()
    view.zoom_fit()
    box = layout.cell(args.top).dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.save_image(args.out, args.width, height)
    print(f"gds picture: {args.out}, {args.width} x {height}, {shown} layers shown")


if __name__ == "__main__":
    main()
