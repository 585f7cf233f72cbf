#!/usr/bin/env python3
# ==============================================================================
# rename_pin.py : copy of a level's views with one LEF pin renamed
# ==============================================================================

import argparse
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--name", required=True, help="new name of the pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for suffix in ("_ss.lib", "_ff.lib", "_tt.lib", "_shift_ss.lib", "_shift_ff.lib", ".v"):
        shutil.copyfile(views / f"{args.level}{suffix}", out / f"{args.level}{suffix}")

    # Only the LEF changes, in the pin's opening and closing lines.
    lines = (views / f"{args.level}.lef").read_text().splitlines()
    renamed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words in (["PIN", args.pin], ["END", args.pin]):
            lines[index] = line.replace(args.pin, args.name)
            renamed += 1
    if renamed != 2:
        sys.exit(f"{views / args.level}.lef: pin {args.pin} found {renamed} times, not opened and closed once")
    (out / f"{args.level}.lef").write_text("\n".join(lines) + "\n")
    print(f"pin {args.pin} of {args.level} renamed {args.name} in {out}")


if __name__ == "__main__":
    main()
