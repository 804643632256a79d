#!/usr/bin/env python3
"""Copy a DEF with the components of a name pattern shifted in x or given another orientation."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--name", required=True, help="regular expression for the whole instance name")
    parser.add_argument("--count", type=int, required=True, help="how many components the name must match")
    parser.add_argument("--shift", type=float, default=0.0, help="um east, or west if negative")
    parser.add_argument("--orient", help="new orientation (N, S, FN, FS, ...)")
    args = parser.parse_args()
    text = Path(args.input).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
    if units is None:
        sys.exit(f"move_macros: {args.input} has no UNITS")
    shift = round(args.shift * int(units.group(1)))
    pattern = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(\w+)",
                         re.MULTILINE)
    moved = []

    def move(match):
        if not re.fullmatch(args.name, match.group(2)):
            return match.group(0)
        moved.append(match.group(2))
        return match.group(1) + str(int(match.group(3)) + shift) + match.group(4) + (args.orient or match.group(5))

    text = pattern.sub(move, text)
    if len(moved) != args.count:
        sys.exit(f"move_macros: {len(moved)} placed components match {args.name}, not {args.count}")
    Path(args.output).write_text(text)
    changes = ([f"moved {args.shift:+g} um"] if shift else []) + ([f"turned {args.orient}"] if args.orient else [])
    print(f"move_macros: {', '.join(moved)} {' and '.join(changes) or 'unchanged'}")


if __name__ == "__main__":
    main()
