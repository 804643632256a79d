#!/usr/bin/env python3
"""Copy a GDS with a box added beside the top cell on one layer, or the top cell's first shape of a layer moved."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--add", metavar="LAYER/DATATYPE")
    action.add_argument("--move", metavar="LAYER/DATATYPE")
    parser.add_argument("--distance", type=float, default=1.0, help="um, to the right")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    layer, datatype = map(int, (args.add or args.move).split("/"))
    index = layout.layer(layer, datatype)
    step = round(args.distance / layout.dbu)

    if args.add:
        box = top.bbox()
        top.shapes(index).insert(db.Box(box.right + step, box.bottom, box.right + 2 * step, box.bottom + step))
    else:
        shapes = list(top.shapes(index).each())
        if not shapes:
            sys.exit(f"plant_gds_change: {args.input} has no shape on {layer}/{datatype} in {top.name}")
        shapes[0].transform(db.Trans(step, 0))
    layout.write(args.output)


if __name__ == "__main__":
    main()
