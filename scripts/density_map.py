#!/usr/bin/env python3
"""Cell area against row area of a placed DEF, by bins and by named regions."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import Def, Lef, Unreadable, placed_box, read, read_make_variables

ROW_HEIGHT = 0.27


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def hard_blockages(path, scale):
    text = read(path)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    boxes = []
    for statement in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
            continue
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            boxes.append(tuple(int(value) / scale for value in rect))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-setup", required=True, help="make include of the technology set-up (LEF lists)")
    parser.add_argument("--bin", type=float, default=20.0, help="bin size, um")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a named region in die coordinates, um")
    args = parser.parse_args()
    try:
        variables = read_make_variables(args.tech_setup)
        lef = Lef(variables["TECH_LEF"] + variables["CELL_LEFS"] + variables["MACRO_LEFS"])
        design = Def(args.def_file)
        blockages = hard_blockages(args.def_file, design.scale)
    except Unreadable as error:
        sys.exit(f"density_map: {error}")

    rows = []
    for name, (x0, y0, x1) in design.named_rows.items():
        rows.append((x0, y0, x1, y0 + ROW_HEIGHT))
    cells = []
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            sys.exit(f"density_map: no LEF cell {component['master']} for {name}")
        if macro["class"].startswith("BLOCK") or re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        box = placed_box(component, lef)
        if box is None:
            sys.exit(f"density_map: {name} is not placed")
        cells.append(box)

    def free_rows(region):
        area = sum(overlap(row, region) for row in rows)
        for blockage in blockages:
            area -= sum(overlap(row, (max(blockage[0], region[0]), max(blockage[1], region[1]),
                                      min(blockage[2], region[2]), min(blockage[3], region[3])))
                        for row in rows) if overlap(blockage, region) else 0.0
        return area

    def cell_area(region):
        return sum(overlap(box, region) for box in cells)

    die = design.die
    print(f"# cell area over row area (rows less hard placement blockages) of {args.def_file}, {args.bin:g} um bins")
    total_rows = free_rows(die)
    total_cells = cell_area(die)
    print(f"total rows {total_rows:.1f} um2, cells {total_cells:.1f} um2, density {100 * total_cells / total_rows:.1f}%")
    columns = int((die[2] - die[0]) // args.bin) + 1
    lines = int((die[3] - die[1]) // args.bin) + 1
    for line in reversed(range(lines)):
        y0 = die[1] + line * args.bin
        text = []
        for column in range(columns):
            x0 = die[0] + column * args.bin
            region = (x0, y0, x0 + args.bin, y0 + args.bin)
            room = free_rows(region)
            text.append(f"{100 * cell_area(region) / room:4.0f}" if room > 1.0 else "   .")
        print(f"{y0:6.0f} " + "".join(text))
    print("       " + "".join(f"{die[0] + column * args.bin:4.0f}" for column in range(columns)))
    for name, *corners in args.region:
        region = tuple(float(value) for value in corners)
        room = free_rows(region)
        density = f"{100 * cell_area(region) / room:.1f}%" if room > 0 else "no rows"
        print(f"region {name}: rows {room:.1f} um2, cells {cell_area(region):.1f} um2, density {density}")


if __name__ == "__main__":
    main()
