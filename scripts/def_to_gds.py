"""Streams a routed DEF of the block to GDS with the standard cells' own layouts; run with klayout -zz -r.

Reads GDS_TECH (the platform's KLayout technology, for its LEF/DEF layer map),
GDS_LEFS (technology LEF first), GDS_CELLS (standard-cell GDS files), GDS_DEF,
GDS_OUT and GDS_TOP from the environment. The fakeram macros have no layout and
stay empty cells, which the decks take as black boxes.
"""

import os
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(os.environ["GDS_TECH"])
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = os.environ["GDS_LEFS"].split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = os.environ["GDS_CELLS"].split()

    layout = pya.Layout()
    layout.read(os.environ["GDS_DEF"], options)
    top = layout.cell(os.environ["GDS_TOP"])
    if top is None:
        sys.exit(f"def_to_gds: no cell {os.environ['GDS_TOP']} in {os.environ['GDS_DEF']}")

    # every cell but the macros and the top must have come from a layout
    empty = [cell.name for cell in layout.each_cell()
             if cell.is_empty() and not cell.name.startswith("fakeram") and cell.cell_index() != top.cell_index()]
    if empty:
        sys.exit(f"def_to_gds: no layout for {empty[:5]}")
    for cell in layout.each_cell():
        if cell.name.startswith("fakeram"):
            cell.clear_shapes()

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.prune_cell()
    layout.write(os.environ["GDS_OUT"])
    print(f"def_to_gds: wrote {os.environ['GDS_OUT']} with {layout.cells()} cells")


main()
