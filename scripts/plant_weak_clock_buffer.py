#!/usr/bin/env python3
"""Copy a DEF with the clock leaf buffer of most register clock pins made a weaker cell."""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines, start, end):
    inside = False
    text = []
    for line in lines:
        if line.startswith(start):
            inside = True
            continue
        if line.startswith(end):
            return
        if not inside:
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def clock_leaves(lines, masters):
    leaves = {}
    for net in statements(lines, "NETS", "END NETS"):
        if "USE CLOCK" not in net:
            continue
        pins = CONNECTION.findall(net.split(" + ")[0])
        drivers = [inst for inst, pin in pins if pin == "Y" and masters.get(inst, "").startswith("BUF")]
        sinks = [inst for inst, pin in pins if pin == "CLK" and not masters.get(inst, "ICG").startswith("ICG")]
        if len(drivers) == 1 and sinks:
            leaves[drivers[0]] = len(sinks)
    return leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R", help="the weaker buffer")
    args = parser.parse_args()

    try:
        lines = args.input.read_text().splitlines(keepends=True)
    except OSError as error:
        sys.exit(f"plant_weak_clock_buffer: can't read {args.input}: {error}")
    masters = {}
    for component in statements(lines, "COMPONENTS", "END COMPONENTS"):
        match = COMPONENT.match(component)
        if match:
            masters[match.group(1)] = match.group(2)
    leaves = clock_leaves(lines, masters)
    if not leaves:
        sys.exit(f"plant_weak_clock_buffer: no clock buffer drives a register in {args.input}")
    leaf = max(sorted(leaves), key=leaves.get)
    if masters[leaf] == args.cell:
        sys.exit(f"plant_weak_clock_buffer: {leaf} is already {args.cell}")

    placed = re.compile(rf"^(\s*-\s+{re.escape(leaf)}\s+){re.escape(masters[leaf])}(\s)")
    swapped = 0
    for index, line in enumerate(lines):
        if placed.match(line):
            lines[index] = placed.sub(rf"\g<1>{args.cell}\g<2>", line)
            swapped += 1
    if swapped != 1:
        sys.exit(f"plant_weak_clock_buffer: {leaf} found {swapped} times among the components")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"plant_weak_clock_buffer: {leaf} {masters[leaf]} made {args.cell}, driving {leaves[leaf]} clock pins",
          file=sys.stderr)
    print(leaf)


if __name__ == "__main__":
    main()
