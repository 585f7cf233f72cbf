#!/usr/bin/env python3
# ==============================================================================
# drop_reset.py : copy of an RTL file with one reset branch taken away
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

RESET_BRANCH = re.compile(r"if \(!(\w*(?:reset_n|rst_n))\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--occurrence", type=int, default=1, help="1 for the first reset branch")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    matches = list(RESET_BRANCH.finditer(text))
    if len(matches) < args.occurrence:
        sys.exit(f"{args.source}: {len(matches)} reset branches, no number {args.occurrence}")

    # The branch condition becomes constant false, so every register of the
    # block keeps its unknown start value until its data makes it known.
    match = matches[args.occurrence - 1]
    line = text.count("\n", 0, match.start()) + 1
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text[:match.start()] + "if (1'b0)" + text[match.end():])
    print(f"{args.source}:{line}: reset on {match[1]} taken away in {args.target}")


if __name__ == "__main__":
    main()
