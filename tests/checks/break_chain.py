#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : copy of a netlist with one scan input cut
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flop = None
    for line in Path(args.chains).read_text().splitlines()[1:]:
        chain, _, position, name = line.split()
        if int(chain) == args.chain and int(position) == args.position:
            flop = name.replace("\\", "")
    if flop is None:
        sys.exit(f"{args.chains}: no flop at position {args.position} of chain {args.chain}")

    # The flop's scan input is left open.
    text = Path(args.netlist).read_text()
    instance = re.compile(r"(\s\\?" + re.escape(flop) + r"\s+\([^;]*?\.SI\()([^)]*)(\))", re.S)
    cut, count = instance.subn(r"\1\3", text, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: no scan input on {flop}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(cut)
    print(f"scan input of {flop} (chain {args.chain}, position {args.position}) cut in {args.out}")


if __name__ == "__main__":
    main()
