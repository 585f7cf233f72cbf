#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : centres of the windows that a drc run checked
# ==============================================================================

import argparse
import glob
import re
import sys

import klayout.db as db

# Cut layers of the kit's layer map (V0 to V4), present in every window
CUT_LAYERS = (18, 21, 25, 35, 45)


def window_centres(folder):
    paths = glob.glob(f"{folder}/window*.gds")
    if not paths:
        sys.exit(f"drc windows: no window*.gds in {folder}")
    centres = []
    for path in sorted(paths, key=lambda name: int(re.search(r"window(\d+)\.gds$", name)[1])):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for layer in CUT_LAYERS:
            index = layout.find_layer(layer, 0)
            if index is not None:
                box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"drc windows: {path} holds no cut shape")
        centres.append((round(box.center().x), round(box.center().y)))
    return centres


def main():
    parser = argparse.ArgumentParser(description="List the windows of drc runs.")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, the drc folder of a run")
    args = parser.parse_args()

    seen = set()
    print("# Windows checked by drc, centres in um rounded to 1 um, one run a line.")
    print("# Written by scripts/drc_windows.py from the drc folders of the runs named.")
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"drc windows: {entry} is not NAME=FOLDER")
        centres = window_centres(folder)
        new = set(centres) - seen
        seen |= set(centres)
        print(f"{name}: {len(centres)} windows, {len(new)} not checked by the runs above")
        print("  " + " ".join(f"{x},{y}" for x, y in centres))
    print(f"all: {len(seen)} windows")


if __name__ == "__main__":
    main()
