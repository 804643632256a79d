#!/usr/bin/env python3
"""Compare two GDS files of a block layer by layer, and write which layers differ with the area and shape count of their XOR."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "KLayout"


class Failed(Exception):
    pass


def kit_names(properties, technology):
    """Layer names by (layer, datatype), from the kit's layer properties and then its LEF/DEF layer map."""
    names = {}
    if properties:
        try:
            root = ElementTree.parse(properties).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise Failed(f"can't read layer properties {properties}: {error}") from error
        for entry in root.iter("properties"):
            name, source = entry.findtext("name"), entry.findtext("source")
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
            if match and name:
                key = (int(match.group(1)), int(match.group(2)))
                names.setdefault(key, re.sub(r"^\d+\s*/\s*\d+\s+", "", name.strip()))
    if technology:
        try:
            text = Path(technology).read_text()
        except OSError as error:
            raise Failed(f"can't read technology {technology}: {error}") from error
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Failed(f"can't read {path}: {error}") from error
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failed(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failed(f"{path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def layers(layout):
    """Layer index by (layer, datatype)."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in found:
            raise Failed(f"layer {key[0]}/{key[1]} appears twice")
        found[key] = index
    return found


def texts(layout, top, index):
    """Every label of a layer, flat, as (string, x, y)."""
    if index is None:
        return set()
    found = set()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def flat_counts(layout, top):
    """Flat shape count of every layer under the top cell."""
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placed:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + placed[index] * instance.size()
    return {layer: sum(layout.cell(index).shapes(layer).size() * times for index, times in placed.items())
            for layer in layout.layer_indexes()}


def reachable(layout, top):
    found = {top.cell_index()}
    for index in layout.each_cell_top_down():
        if index in found:
            found.update(instance.cell_index for instance in layout.cell(index).each_inst())
    return found


def placements(layout, cells):
    """The instances of every cell by name, each as text that names its child."""
    found = {}
    for index in cells:
        entries = []
        for instance in layout.cell(index).each_inst():
            array = instance.cell_inst
            entries.append((layout.cell(array.cell_index).name,
                            f"{array.cplx_trans} {array.a} {array.b} {array.na} {array.nb}"))
        found[layout.cell(index).name] = sorted(entries)
    return found


def moved_children(layout_a, cells_a, layout_b, cells_b):
    """Names of the cells placed in one layout where the other has no such placement."""
    in_a, in_b = placements(layout_a, cells_a), placements(layout_b, cells_b)
    children = set()
    for name in set(in_a) | set(in_b):
        entries_a, entries_b = in_a.get(name, []), in_b.get(name, [])
        if entries_a != entries_b:
            children.update(child for child, _ in set(entries_a) ^ set(entries_b))
    return children


def own_shapes(layout, cells, index):
    if index is None:
        return {}
    return {layout.cell(cell).name: sorted(str(shape) for shape in layout.cell(cell).shapes(index).each())
            for cell in cells if not layout.cell(cell).shapes(index).is_empty()}


def has_content(layout, name, index):
    cell = layout.cell(name)
    return index is not None and cell is not None and not cell.bbox(index).empty()


def xor(top_a, index_a, top_b, index_b, dbu, args):
    """XOR of one layer, flat, in tiles run on several threads."""
    tiles = db.TilingProcessor()
    tiles.threads = args.threads
    tiles.dbu = dbu
    tiles.tile_size(args.tile, args.tile)
    tiles.input("a", top_a.begin_shapes_rec(index_a) if index_a is not None else db.Region())
    tiles.input("b", top_b.begin_shapes_rec(index_b) if index_b is not None else db.Region())
    result = db.Region()
    tiles.output("result", result)
    tiles.queue("_output(result, a ^ b)")
    tiles.execute("layer XOR")
    return result


def compare(args):
    layout_a, top_a = read(args.a, args.top)
    layout_b, top_b = read(args.b, args.top or top_a.name)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Failed(f"database units differ: {layout_a.dbu} in {args.a}, {layout_b.dbu} in {args.b}")
    dbu = layout_a.dbu
    names = kit_names(args.layer_properties, args.technology)
    in_a, in_b = layers(layout_a), layers(layout_b)
    for path, found in ((args.a, in_a), (args.b, in_b)):
        if not found:
            raise Failed(f"{path} has no layer")
    counts_a, counts_b = flat_counts(layout_a, top_a), flat_counts(layout_b, top_b)

    cells_a, cells_b = reachable(layout_a, top_a), reachable(layout_b, top_b)
    moved = moved_children(layout_a, cells_a, layout_b, cells_b)

    # A layer whose shapes are the same in every cell, and which no moved,
    # added or removed placement carries, is the same without an XOR.
    rows = []
    for key in sorted(set(in_a) | set(in_b)):
        label = f"{key[0]}/{key[1]}"
        index_a, index_b = in_a.get(key), in_b.get(key)
        try:
            unchanged = own_shapes(layout_a, cells_a, index_a) == own_shapes(layout_b, cells_b, index_b) and not any(
                has_content(layout_a, name, index_a) or has_content(layout_b, name, index_b) for name in moved)
            if unchanged:
                count, area, labels = 0, 0.0, 0
            else:
                result = xor(top_a, index_a, top_b, index_b, dbu, args)
                count, area = result.count(), result.area() * dbu * dbu
                labels = len(texts(layout_a, top_a, index_a) ^ texts(layout_b, top_b, index_b))
        except Exception as error:
            raise Failed(f"can't compare layer {label}: {error}") from error
        rows.append((label, names.get(key, "-"), counts_a.get(index_a, 0), counts_b.get(index_b, 0), count, area, labels,
                     "cells" if unchanged else "xor", "differs" if count or labels else "same"))
    return top_a.name, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a", type=Path, help="GDS before")
    parser.add_argument("b", type=Path, help="GDS after")
    parser.add_argument("-o", "--output", type=Path, help="table, else standard output")
    parser.add_argument("--top", help="top cell, default the file's only top cell")
    parser.add_argument("--layer-properties", default=str(KIT / "asap7.lyp"), help="KLayout layer properties of the kit")
    parser.add_argument("--technology", default=str(KIT / "asap7.lyt"), help="KLayout technology of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        top, rows = compare(args)
    except Failed as error:
        sys.exit(f"compare_gds_layers: {error}")
    seconds = time.monotonic() - start

    differ = [row for row in rows if row[-1] == "differs"]
    lines = [f"# {args.a} (A) against {args.b} (B), top cell {top}",
             f"# by cells: the layer's shapes and placements are the same in every cell; by xor: flat XOR in"
             f" {args.tile:g} um tiles, labels compared by text and position",
             f"{'layer':<9} {'name':<18} {'shapes A':>10} {'shapes B':>10} {'xor shapes':>10} {'xor um2':>12}"
             f" {'labels':>6}  {'by':<5}  result"]
    for label, name, count_a, count_b, count, area, labels, method, result in rows:
        lines.append(f"{label:<9} {name:<18} {count_a:>10} {count_b:>10} {count:>10} {area:>12.4f} {labels:>6}"
                     f"  {method:<5}  {result}")
    lines.append("")
    lines.append(f"layers: {len(rows)}, differing: {len(differ)}")
    lines.append("differ: " + (" ".join(f"{row[0]}" for row in differ) or "none"))
    lines.append(f"compare_gds_layers: {len(differ)} of {len(rows)} layers differ"
                 + (f" ({', '.join(f'{row[1]} {row[0]}' for row in differ)})" if differ else "")
                 + f", {seconds:.1f} s")
    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
        print(lines[-1])
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
