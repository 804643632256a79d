#!/usr/bin/env python3
"""Global-route overflow of a congestion report, summed by bins of the die."""

import argparse
import re
import sys
from collections import Counter

ENTRY = re.compile(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size, um")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"congestion_map: can't read {args.report}: {error}")
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion_map: {text.count('violation type:') - len(entries)} entries of {args.report} unread")
    bins = Counter()
    kinds = Counter()
    for kind, _, _, over, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        bins[(int(y // args.bin), int(x // args.bin))] += int(over)
        kinds[kind.lower()] += int(over)
    print(f"# overflowing gcell edges of {args.report}, tracks over capacity by {args.bin:g} um bins")
    print(f"{len(entries)} gcell edges, " + ", ".join(f"{count} tracks {kind}" for kind, count in sorted(kinds.items())))
    columns = int(args.die[0] // args.bin) + 1
    for line in reversed(range(int(args.die[1] // args.bin) + 1)):
        print(f"{line * args.bin:6.0f} " + "".join(f"{bins[(line, column)]:4d}" if bins[(line, column)] else "   ."
                                                  for column in range(columns)))
    print("       " + "".join(f"{column * args.bin:4.0f}" for column in range(columns)))


if __name__ == "__main__":
    main()
