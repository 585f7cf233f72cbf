#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : outline, tile slots and grid pitches of a level
# ==============================================================================

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# ------------------------------------------------------------------------------
# Tile plan
# ------------------------------------------------------------------------------
TILE_UTILIZATION = 0.58
TILE_ASPECT = 100.0 / 58.0          # height over width
TILE_MARGIN = 1.08                  # die edge to core, both axes
TAP_PITCH = 25.0

# ------------------------------------------------------------------------------
# Top plan
# ------------------------------------------------------------------------------
CHANNEL = 10.0
STRIP_HEIGHT = 50.0
STRIP_STRAP_PITCH = 10.8
TRACK_GRID = 0.048
COLUMN_GRID = 0.432                  # common multiple of the site width and the M5 pitch
TILE_HALO = 1.08

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# The top's M8 pitch sets the spacing of the via stacks on the tile's M5 straps.
GRID = {
    "rail_pitch": 0.54,
    "m5_width": 0.216, "m5_spacing": 0.216, "m5_pitch": 5.4, "m5_offset": 1.35,
    "m8_width": 1.6, "m8_spacing": 1.0, "m8_pitch": 10.8, "m8_offset": 3.0,
    "m9_width": 1.6, "m9_spacing": 1.0, "m9_pitch": 21.6, "m9_offset": 5.0,
}

# The top's M6 and M7 straps join the M5 straps to the M8 mesh. M6 runs under
# each M8 strap, so the tile keeps its feed points. Both take the widest width
# of the layers' width tables, within the 0.64 um limit of the rules.
TOP_STRAP_WIDTH = 0.544
M7_PITCH = 21.6
M7_OFFSET = 15.0


def snap(value, step, up=True):
    count = value / step
    return round((math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)) * step, 4)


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


def netlist_masters(netlist, top):
    """Cells of the top by master, with the cells of kept modules counted in."""
    text = Path(netlist).read_text()
    bodies = {}
    for match in re.finditer(r"^module\s+([\w$]+)\b(.*?)^endmodule", text, re.M | re.S):
        bodies[match[1]] = match[2]
    if top not in bodies:
        raise SystemExit(f"floorplan: module {top} not found in {netlist}")

    def count(module, trail):
        if module in trail:
            raise SystemExit(f"floorplan: module {module} instantiates itself")
        counts = {}
        for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", bodies[module], re.M):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            inner = count(master, trail + [module]) if master in bodies else {master: 1}
            for cell, number in inner.items():
                counts[cell] = counts.get(cell, 0) + number
        return counts

    return count(top, [])


def scan_master(master):
    """Master that the scan swap will give a plain flop, and any added inverter."""
    match = re.match(r"DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$", master)
    if match:
        return [f"SDFH{match[1]}_ASAP7_75t_{match[2]}"]
    match = re.match(r"DFFHQ(x4)_ASAP7_75t_(R|L|SL)$", master)
    if match:
        return [f"SDFHx4_ASAP7_75t_{match[2]}", f"INVx2_ASAP7_75t_{match[2]}"]
    return [master]


def cell_area(counts, sizes):
    area = 0.0
    missing = sorted(m for m in counts if m not in sizes)
    for master, count in counts.items():
        for cell in scan_master(master):
            if cell in sizes:
                width, height = sizes[cell]
                area += width * height * count
    return area, missing


# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# A mirrored tile keeps its M5 pins on the top's tracks only if its width W is
# 0.024 um off the 0.048 um track grid, which W = 0.054 k gives for k = 4 mod 8.
def tile_core_width(width):
    sites = math.ceil(width / SITE_WIDTH - 1e-9)
    margin_sites = round(2 * TILE_MARGIN / SITE_WIDTH)
    while (sites + margin_sites) % 8 != 4:
        sites += 1
    return round(sites * SITE_WIDTH, 4)


def plan_tile(args, sizes):
    counts = netlist_masters(args.netlist, args.design)
    area, missing = cell_area(counts, sizes)
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(missing)}")

    core_area = area / TILE_UTILIZATION
    width = tile_core_width(math.sqrt(core_area / TILE_ASPECT))
    height = snap(core_area / width, 2 * ROW_HEIGHT)

    # Taps take room too: grow the height until the cells fit at the target.
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_R"]
    while True:
        rows = round(height / ROW_HEIGHT)
        taps = rows * (math.ceil(width / TAP_PITCH) + 2)
        if area + taps * tap_width * tap_height <= TILE_UTILIZATION * width * height:
            break
        height = round(height + 2 * ROW_HEIGHT, 4)

    return {
        "level": "tile",
        "cell_area": round(area, 2),
        "cells": sum(counts.values()),
        "taps_estimate": taps,
        "core": [TILE_MARGIN, TILE_MARGIN, round(TILE_MARGIN + width, 4), round(TILE_MARGIN + height, 4)],
        "die": [0.0, 0.0, round(2 * TILE_MARGIN + width, 4), round(2 * TILE_MARGIN + height, 4)],
        "utilization_target": TILE_UTILIZATION,
    }


def plan_top(args, sizes):
    counts = netlist_masters(args.netlist, args.design)
    tile_count = counts.get(args.tile, 0)
    if tile_count == 0 or tile_count % 2:
        raise SystemExit(f"floorplan: {tile_count} instances of {args.tile}, expected two full rows")
    tile_width, tile_height = sizes[args.tile]
    columns = tile_count // 2

    # Tiles stand flush with the west and east edges. Their origins lie on
    # the site and M5 track grids in x and on the M4 track grid in y; steps round
    # down, so no channel is wider than planned.
    column_step = snap(tile_width + CHANNEL, COLUMN_GRID, up=False)
    strip_top = snap(STRIP_HEIGHT, TRACK_GRID)
    north_y = snap(strip_top + tile_height + CHANNEL, TRACK_GRID, up=False)
    die_width = snap((columns - 1) * column_step + tile_width, SITE_WIDTH)
    die_height = snap(north_y + tile_height, ROW_HEIGHT)

    # The rows stop one row short of the south and north edges, so no cell or
    # rail reaches past the die, and the north tiles stand within the core.
    core_top = round(die_height - ROW_HEIGHT, 4)
    north_y = min(north_y, snap(core_top - tile_height, TRACK_GRID, up=False))

    slots = []
    for column in range(columns):
        x = round(column * column_step, 4)
        # Even columns face east, odd columns west: clock pins meet in channels 0|1, 2|3, ...
        orient = "R0" if column % 2 == 0 else "MY"
        slots.append({"lane": column, "column": column, "row": "south", "x": x, "y": strip_top, "orient": orient})
        slots.append({"lane": column + columns, "column": column, "row": "north", "x": x, "y": north_y, "orient": orient})

    own = {m: c for m, c in counts.items() if m != args.tile}
    area, missing = cell_area(own, sizes)
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(missing)}")

    # Straps of the strip and channels: one pair centred in each column channel
    pitch = round(column_step / round(column_step / STRIP_STRAP_PITCH), 3)
    pair = 2 * GRID["m5_width"] + GRID["m5_spacing"]
    first_channel = tile_width + CHANNEL / 2
    offset = round((first_channel - pair / 2) % pitch, 3)

    # M6 under each M8 strap, centred on it (an offset is a strap's centre
    # line); M7 pairs at the M9 pitch
    top_straps = {
        "m6_width": TOP_STRAP_WIDTH, "m6_pitch": GRID["m8_pitch"], "m6_offset": GRID["m8_offset"],
        "m6_spacing": round(GRID["m8_spacing"] + GRID["m8_width"] - TOP_STRAP_WIDTH, 3),
        "m7_width": TOP_STRAP_WIDTH, "m7_pitch": M7_PITCH,
        "m7_offset": M7_OFFSET, "m7_spacing": TOP_STRAP_WIDTH,
    }

    return {
        "level": "top",
        "strip_grid": dict({"strip_m5_pitch": pitch, "strip_m5_offset": offset}, **top_straps),
        "cell_area": round(area, 2),
        "cells": sum(own.values()),
        "tile": args.tile,
        "tile_size": [tile_width, tile_height],
        "columns": columns,
        "channel": CHANNEL,
        "strip_top": strip_top,
        "tile_halo": TILE_HALO,
        "core": [0.0, ROW_HEIGHT, die_width, core_top],
        "die": [0.0, 0.0, die_width, die_height],
        "slots": slots,
    }


def write_tcl(plan, path):
    lines = [f"set die_area  {{{' '.join(str(v) for v in plan['die'])}}}",
             f"set core_area {{{' '.join(str(v) for v in plan['core'])}}}"]
    for key, value in plan["grid"].items():
        lines.append(f"set grid_{key} {value}")
    if plan["level"] == "top":
        lines.append(f"set tile_master {plan['tile']}")
        lines.append(f"set tile_halo {plan['tile_halo']}")
        lines.append("set tile_slots {")
        for slot in plan["slots"]:
            lines.append(f"  {{{slot['lane']} {slot['x']} {slot['y']} {slot['orient']}}}")
        lines.append("}")
    write_if_changed(path, "\n".join(lines) + "\n")


# A file is rewritten only when its content changes, so that the stages after
# it follow the content and not the date.
def write_if_changed(path, text):
    path = Path(path)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Plan the outline of a level.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", help="master name of the hardened tile (top only)")
    parser.add_argument("--out", required=True, help="folder for floorplan.json and floorplan.tcl")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    plan = plan_top(args, sizes) if args.tile else plan_tile(args, sizes)
    plan["grid"] = dict(GRID, **plan.pop("strip_grid", {}))

    die = plan["die"]
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"floorplan: {args.design} die {die[2]:.3f} x {die[3]:.3f} um, "
          f"{plan['cells']} cells of {plan['cell_area']:.1f} um2 "
          f"({100 * plan['cell_area'] / core_area:.1f}% of the core)")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "floorplan.json", json.dumps(plan, indent=2) + "\n")
    write_tcl(plan, out / "floorplan.tcl")


if __name__ == "__main__":
    main()
