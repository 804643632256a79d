#!/usr/bin/env python3
"""Copy an abstract LEF with one pin moved, two pins' shapes swapped, its outline resized, its first obstruction
inside the keep-out on a layer grown, or its first obstruction beside the keep-out on a layer extended into it."""

import argparse
import sys
from pathlib import Path

from compare_lef import Unreadable, keepout_of, microns, nanometres, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", type=Path)
    parser.add_argument("output", type=Path)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "DY"), help="shift in nm")
    change.add_argument("--swap-pins", nargs=2, metavar=("PIN", "PIN"))
    change.add_argument("--resize", nargs=2, metavar=("DX", "DY"), help="change of the outline in nm")
    change.add_argument("--grow", nargs=2, metavar=("LAYER", "DISTANCE"), help="growth on every side in nm")
    change.add_argument("--extend", nargs=2, metavar=("LAYER", "DISTANCE"), help="reach into the keep-out in nm")
    args = parser.parse_args()

    try:
        keepout = keepout_of(read_lef(args.input))
    except Unreadable as error:
        sys.exit(f"plant_lef_change: {error}")

    lines = args.input.read_text().splitlines(keepends=True)
    section = None
    layer = None
    changed = []
    swapped = {}
    for number, line in enumerate(lines):
        words = line.split()
        if args.resize and words[:1] == ["SIZE"]:
            width, height = (nanometres(words[index], f"line {number + 1}") + int(step)
                             for index, step in zip((1, 3), args.resize))
            lines[number] = f"{line[:len(line) - len(line.lstrip())]}SIZE {microns(width)} BY {microns(height)} ;\n"
            changed.append(number)
        if words[:1] == ["PIN"] or words == ["OBS"]:
            section = words[-1]
        elif words == ["END"] and section == "OBS" or words[:1] == ["END"] and words[1:] == [section]:
            section = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if words[:1] != ["RECT"] or (args.grow or args.extend) and changed:
            continue
        if args.swap_pins and section in args.swap_pins:
            swapped.setdefault(section, []).append(number)
            continue

        x1, y1, x2, y2 = (nanometres(word, f"line {number + 1}") for word in words[1:5])
        if args.move_pin and section == args.move_pin[0]:
            dx, dy = int(args.move_pin[1]), int(args.move_pin[2])
            rect = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        elif args.grow and section == "OBS" and layer == args.grow[0]:
            step = int(args.grow[1])
            if not (x1 - step > keepout[0] and y1 - step > keepout[1] and x2 + step < keepout[2] and y2 + step < keepout[3]):
                continue
            rect = (x1 - step, y1 - step, x2 + step, y2 + step)
        elif args.extend and section == "OBS" and layer == args.extend[0]:
            step = int(args.extend[1])
            across_x = y1 < keepout[3] and y2 > keepout[1]
            across_y = x1 < keepout[2] and x2 > keepout[0]
            if across_x and x2 == keepout[0]:
                rect = (x1, y1, x2 + step, y2)
            elif across_x and x1 == keepout[2]:
                rect = (x1 - step, y1, x2, y2)
            elif across_y and y2 == keepout[1]:
                rect = (x1, y1, x2, y2 + step)
            elif across_y and y1 == keepout[3]:
                rect = (x1, y1 - step, x2, y2)
            else:
                continue
        else:
            continue
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT {' '.join(microns(value) for value in rect)} ;\n"
        changed.append(number)

    if args.swap_pins:
        first, second = (swapped.get(name, []) for name in args.swap_pins)
        if first and len(first) == len(second):
            texts = [lines[number] for number in first + second]
            for number, text in zip(second + first, texts):
                lines[number] = text
            changed = sorted(first + second)
    if not changed:
        sys.exit(f"plant_lef_change: nothing in {args.input} to change")
    args.output.write_text("".join(lines))
    for number in changed:
        print(f"plant_lef_change: {args.output} line {number + 1} is '{lines[number].strip()}'")


if __name__ == "__main__":
    main()
