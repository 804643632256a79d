#!/usr/bin/env python3
"""Copy a DEF with its first standard cell moved to the centre of the keep-out."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: plant_keepout_cell.py IN.def OUT.def")
    text = Path(sys.argv[1]).read_text()
    die = [int(value) for value in re.search(r"^DIEAREA\s+(.*?);", text, re.MULTILINE).group(1).replace("(", " ").replace(")", " ").split()]
    x = round(0.60 * (die[2] - die[0]) + die[0])
    y = round(0.45 * (die[3] - die[1]) + die[1])
    cell = re.compile(r"^(\s*-\s+\S+\s+(?!TAPCELL|fakeram)\S+\s+.*?\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.MULTILINE)
    text, count = cell.subn(rf"\g<1>( {x} {y} )", text, count=1)
    if count != 1:
        sys.exit("plant_keepout_cell: no placed standard cell found")
    Path(sys.argv[2]).write_text(text)


if __name__ == "__main__":
    main()
