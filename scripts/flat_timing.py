#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py : flat timing across the levels against the tile's views
# ==============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"SS": ("LIB_SLOW", "ss"), "FF": ("LIB_FAST", "ff")}
MODES = ("func", "shift")
FIGURES = ("tiles", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "input_hold_wns", "done")
FIGURE_LINE = re.compile(r"^figure (\w+) (-?[\d.]+(?:e[-+]?\d+)?)$")


class CheckError(Exception):
    pass


def run_session(command, script, environment, log, timeout):
    environment = {**os.environ, **{key: str(value) for key, value in environment.items()}}
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command) + [str(script)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=environment, cwd=ROOT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script.name}: no end after {timeout} s, see {log}")
    if status != 0:
        raise CheckError(f"{script.name} stopped with exit {status}, see {log}")
    return Path(log).read_text()


def read_figures(text, log):
    figures = {}
    for line in text.splitlines():
        if line.startswith("figure "):
            match = FIGURE_LINE.match(line.strip())
            if not match:
                raise CheckError(f"{log}: unparsed figure line '{line}'")
            figures[match[1]] = float(match[2])
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{log}: no figure {', '.join(missing)}")
    return figures


def require(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise CheckError(f"{path}: missing or empty")
    return Path(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="3_place")
    parser.add_argument("--top", default="rtu_top")
    parser.add_argument("--tile", default="rtu_lane")
    parser.add_argument("--top-dir", help="folder of the top's stage files; default: BUILD/TOP")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--top-spef", help="extracted parasitics; default: estimated from the database")
    parser.add_argument("--tile-spef")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)
    folders = {args.tile: build / args.tile, args.top: Path(args.top_dir) if args.top_dir else build / args.top}
    propagated = 0 if args.stage < "4" else 1
    tile_views = build / args.tile / args.tile
    for corner in args.corners:
        if corner not in CORNERS or not os.environ.get(CORNERS[corner][0], "").split():
            raise CheckError(f"corner {corner}: no libraries in {CORNERS.get(corner, ('?',))[0]}")

    # Netlists and parasitics
    levels = {}
    for level, spef in ((args.tile, args.tile_spef), (args.top, args.top_spef)):
        if spef:
            levels[level] = (require(folders[level] / f"{args.stage}.v"), require(spef))
            continue
        netlist = out / f"{level}.v"
        estimate = out / f"{level}.spef"
        environment = {"DATABASE": require(folders[level] / f"{args.stage}.odb"), "SPEF": estimate,
                       "NETLIST": netlist, "SDC": require(ROOT / "constraints" / f"{level}.func.sdc"),
                       "PROPAGATED": propagated}
        if level == args.top:
            environment["TILE_VIEWS"] = tile_views
            require(f"{tile_views}.lef")
        run_session(args.run, ROOT / "scripts" / "estimate_spef.tcl", environment, out / f"{level}.spef.log",
                    args.timeout)
        levels[level] = (require(netlist), require(estimate))

    # Flat and view-based sessions
    rows = []
    for corner in args.corners:
        libraries, suffix = CORNERS[corner]
        for mode in args.modes:
            result = {}
            for view in ("flat", "views"):
                name = f"{view}_{mode}_{corner}"
                environment = {"VIEW": view, "LIBRARIES": os.environ[libraries], "TOP": args.top,
                               "TILE": args.tile, "TOP_NETLIST": levels[args.top][0],
                               "TILE_NETLIST": levels[args.tile][0], "TOP_SPEF": levels[args.top][1],
                               "TILE_SPEF": levels[args.tile][1],
                               "TILE_LIBERTY": require(f"{tile_views}_{suffix}.lib"),
                               "SDC": require(ROOT / "constraints" / f"{args.top}.{mode}.sdc"),
                               "PROPAGATED": propagated, "REPORT": out / name}
                log = out / f"{name}.log"
                text = run_session(args.run, ROOT / "scripts" / "flat_timing.tcl", environment, log, args.timeout)
                result[view] = read_figures(text, log)
                if result[view]["tiles"] < 1:
                    raise CheckError(f"{log}: no {args.tile} instance in the top")
            rows.append((mode, corner, result))

    # Report
    lines = [f"Flat timing of {args.stage}, {'propagated' if propagated else 'ideal'} clocks, in ps",
             "", f"{'mode':<6} {'corner':<6} {'':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} "
             f"{'hold TNS':>12} {'inputs hold':>12}"]
    misses = []
    for mode, corner, result in rows:
        for view in ("flat", "views"):
            figures = result[view]
            lines.append(f"{mode:<6} {corner:<6} {view:<6} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} "
                         f"{figures['hold_wns']:10.1f} {figures['hold_tns']:12.1f} {figures['input_hold_wns']:12.1f}")
        flat, views = result["flat"], result["views"]
        lines.append(f"{'':<13} flat less views {flat['setup_wns'] - views['setup_wns']:.1f} ps setup, "
                     f"{flat['hold_wns'] - views['hold_wns']:.1f} ps hold")
        if corner == "SS" and flat["setup_wns"] < 0:
            misses.append(f"setup {mode} SS {flat['setup_wns']:.1f} ps (TNS {flat['setup_tns']:.1f} ps), "
                          f"{views['setup_wns']:.1f} ps by the tile's views")
        if propagated and flat["hold_wns"] < 0:
            misses.append(f"hold {mode} {corner} {flat['hold_wns']:.1f} ps (TNS {flat['hold_tns']:.1f} ps), "
                          f"{views['hold_wns']:.1f} ps by the tile's views")
    lines.append("")
    if not propagated:
        lines.append("Hold is reported but not judged with ideal clocks, ahead of the tree and hold repair.")
    lines += [f"MISS flat_timing: {miss}" for miss in misses]
    lines.append(f"flat timing: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    (out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"flat timing: FAIL: {error}")
        sys.exit(1)
