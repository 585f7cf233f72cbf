#!/usr/bin/env python3
# ==============================================================================
# gds_merge.py : final DEF streamed to GDS with cell layouts
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # LEF paths are made absolute, because the reader counts relative ones
    # from the folder of the DEF and loses them with a warning only.
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # The cells' own layouts replace their LEF abstracts.
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Every cell below the top needs a layout of its own.
    empty = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0
    )
    if empty:
        sys.exit(f"gds_merge: {len(empty)} cells without a layout, first {empty[:5]}")

    # Only the top and what it calls are written.
    for index in list(layout.top_cells()):
        if index.cell_index() != top.cell_index():
            layout.delete_cell_rec(index.cell_index())

    # No time stamps, so that the same layout always gives the same file,
    # which the sign-off of the top compares against the tile's own run.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {args.out}, {len(list(top.called_cells()))} cells below {args.top}")


if __name__ == "__main__":
    main()
