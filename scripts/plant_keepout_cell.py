#!/usr/bin/env python3
"""Copy a DEF with its first standard cell, or the first of a name pattern, moved to the centre of the keep-out."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--name", default="*", help="instance name pattern")
    args = parser.parse_args()
    text = Path(args.input).read_text()
    die = [int(value) for value in re.search(r"^DIEAREA\s+(.*?);", text, re.MULTILINE).group(1).replace("(", " ").replace(")", " ").split()]
    x = round(0.60 * (die[2] - die[0]) + die[0])
    y = round(0.45 * (die[3] - die[1]) + die[1])
    name = r"\S*".join(re.escape(part) for part in args.name.split("*"))
    cell = re.compile(rf"^(\s*-\s+{name}\s+(?!TAPCELL|fakeram)\S+\s+.*?\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.MULTILINE)
    text, count = cell.subn(rf"\g<1>( {x} {y} )", text, count=1)
    if count != 1:
        sys.exit(f"plant_keepout_cell: no placed standard cell named {args.name} found")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
