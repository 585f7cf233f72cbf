#!/usr/bin/env python3
# ==============================================================================
# layout_figures.py : tile utilization, channels and threshold mix
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Repair buffers and the scan enable tree come on top of the floorplan's
# cells, so the placed tile is held within 3 points of the target.
UTILIZATION_TARGET = 0.58
UTILIZATION_BAND = 0.03
CHANNEL_MAX = 10.0
SLVT_MAX = 0.32
RVT_MIN = 0.30
TILE = "rtu_lane"

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(r"^- (\S+) (\S+)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"{path}: missing")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    if not sizes:
        raise CheckError("no macro sizes in the LEF files")
    return sizes


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    lines = path.read_text().splitlines()
    units = None
    rows = []
    components = []
    declared = None
    inside = False
    statement = ""
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        elif text.startswith("ROW "):
            match = ROW.match(text)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed row")
            rows.append(tuple(int(value) for value in match.groups()))
        elif text.startswith("COMPONENTS "):
            declared = int(text.split()[1])
            inside = True
        elif text == "END COMPONENTS":
            inside = False
        elif inside:
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed component '{statement[:80]}'")
            name, master = match.groups()
            placed = PLACEMENT.search(statement)
            status, x, y, orient = placed.groups() if placed else (None, 0, 0, "N")
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x or 0), "y": int(y or 0), "orient": orient})
            statement = ""
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None or declared != len(components):
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    return units, rows, components


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
def utilization(units, rows, components, sizes):
    if not rows:
        raise CheckError("tile: no rows in the DEF")
    core = 0.0
    for x, y, across, up, step_x, step_y in rows:
        site = sizes.get("asap7sc7p5t")
        if site is None:
            raise CheckError("no size for the row site asap7sc7p5t")
        width = across * step_x / units if across > 1 else site[0]
        height = up * step_y / units if up > 1 else site[1]
        core += width * height
    cells = 0.0
    for component in components:
        if FILL.match(component["master"]):
            continue
        if component["status"] is None:
            raise CheckError(f"tile: {component['name']} is not placed")
        if component["master"] not in sizes:
            raise CheckError(f"tile: no LEF size for {component['master']}")
        width, height = sizes[component["master"]]
        cells += width * height
    return cells, core


def channels(units, components, sizes):
    tiles = [c for c in components if c["master"] == TILE]
    if len(tiles) < 4 or len(tiles) % 2:
        raise CheckError(f"top: {len(tiles)} tiles, not two equal rows")
    if TILE not in sizes:
        raise CheckError(f"no LEF size for {TILE}")
    boxes = []
    for tile in tiles:
        if tile["status"] is None:
            raise CheckError(f"top: {tile['name']} is not placed")
        width, height = sizes[TILE]
        if tile["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = tile["x"] / units, tile["y"] / units
        boxes.append((x, y, x + width, y + height, tile["name"]))

    levels = sorted({round(box[1], 3) for box in boxes})
    if len(levels) != 2:
        raise CheckError(f"top: tiles stand at {len(levels)} heights, not in two rows")
    south = sorted(box for box in boxes if round(box[1], 3) == levels[0])
    north = sorted(box for box in boxes if round(box[1], 3) == levels[1])
    if len(south) != len(north):
        raise CheckError(f"top: {len(south)} tiles in the south row and {len(north)} in the north")

    gaps = []
    for row_name, row in (("south", south), ("north", north)):
        for west, east in zip(row, row[1:]):
            gaps.append((f"{row_name} row, {west[4]} | {east[4]}", east[0] - west[2]))
    for column, (low, high) in enumerate(zip(south, north)):
        gaps.append((f"column {column}, {low[4]} | {high[4]}", high[1] - low[3]))
    return gaps


def threshold_mix(components, level):
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for component in components:
        master = component["master"]
        if master == TILE and level != TILE:
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        match = KIT_CELL.match(master)
        if not match:
            raise CheckError(f"{level}: {component['name']} has master {master} of no known flavour")
        counts[FLAVOURS[match[1]]] += 1
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{level}: no logic cells")
    return counts, total


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--placed-tile-def", help="tile DEF for the utilization; default --tile-def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, _, tile_components = read_def(args.tile_def)
    top_units, _, top_components = read_def(args.top_def)
    misses = []
    lines = []

    placed = args.placed_tile_def or args.tile_def
    cells, core = utilization(*read_def(placed), sizes)
    ratio = cells / core
    lines.append(f"Tile utilization, cells and taps over the rows, {Path(placed).name}")
    lines.append(f"  {'rtu_lane':<44} {cells:10.1f} um2 {core:10.1f} um2 {100 * ratio:6.1f} %")
    if abs(ratio - UTILIZATION_TARGET) > UTILIZATION_BAND:
        misses.append(("utilization_rtu_lane",
                       f"placed tile utilization {100 * ratio:.1f}%, target {100 * UTILIZATION_TARGET:.0f}% "
                       f"within {100 * UTILIZATION_BAND:.0f} points"))

    lines.append("")
    lines.append(f"Channels between tiles, {Path(args.top_def).name}")
    widest = None
    for name, gap in channels(top_units, top_components, sizes):
        verdict = "ok" if 0 < gap <= CHANNEL_MAX else "MISS"
        lines.append(f"  {name:<44} {gap:8.3f} um  {verdict}")
        if verdict != "ok" and (widest is None or abs(gap) > abs(widest[1])):
            widest = (name, gap)
    if widest:
        misses.append(("channels", f"channel {widest[0]} is {widest[1]:.2f} um, at most {CHANNEL_MAX:.0f} um"))

    lines.append("")
    lines.append(f"Threshold mix, cells by library flavour, taps and fill left out, {Path(args.tile_def).name}")
    for level, components in (("rtu_lane", tile_components), ("rtu_top", top_components)):
        counts, total = threshold_mix(components, level)
        shares = {flavour: count / total for flavour, count in counts.items()}
        text = "  ".join(f"{flavour} {counts[flavour]:6d} {100 * shares[flavour]:5.1f} %" for flavour in counts)
        lines.append(f"  {level:<10} {total:7d} cells  {text}")
        if shares["SLVT"] > SLVT_MAX:
            misses.append((f"vt_mix_{level}", f"SLVT {100 * shares['SLVT']:.1f}% of {total} cells, "
                           f"at most {100 * SLVT_MAX:.0f}%"))
        if shares["RVT"] < RVT_MIN:
            misses.append((f"vt_mix_{level}", f"RVT {100 * shares['RVT']:.1f}% of {total} cells, "
                           f"at least {100 * RVT_MIN:.0f}%"))

    lines.append("")
    for key, text in misses:
        lines.append(f"MISS {key}: {text}")
    lines.append(f"layout figures: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"layout figures: FAIL: {error}")
        sys.exit(1)
