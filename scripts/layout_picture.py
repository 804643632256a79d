"""Draws a placed or routed DEF of the block as a small PNG; run with klayout -zz -r.

Reads PICTURE_LEFS (the technology LEF first), PICTURE_DEF, PICTURE_PNG and
PICTURE_WIDTH from the environment. Of a routed design only the wires on M6 and
M7 are drawn, which leaves the cells visible. Spare cells are marked in a
colour of their own, each a micron larger than its outline so that a cluster
shows at the picture's scale. Spares that a metal-only change has taken, named
in the edit table that PICTURE_USED gives, are marked in a third colour and
larger still, as are the instances whose names match PICTURE_GATES (the
macro clock gates), in a fourth.
"""

import os
import re
import sys

import pya

# layer name, fill, frame, dither pattern (0 solid, 1 hollow, 5 hatched)
STYLE = [
    ("GATE", 0xff8c00, 0xff8c00, 0),
    ("SPARE_USED", 0xffffff, 0xffffff, 0),
    ("SPARE", 0x00ffff, 0x00ffff, 0),
    ("OUTLINE", 0x5a6470, 0x5a6470, 1),
    ("M4.OBS", 0x64b464, 0xa0f0a0, 0),
    ("BLOCKAGE", 0xc87832, 0xc87832, 5),
    ("M5.BLK", 0xdc3232, 0xff5050, 0),
    ("M6", 0x8c6ef0, 0x8c6ef0, 1),
    ("M7", 0xf06eaa, 0xf06eaa, 1),
    ("M4.PIN", 0xffff00, 0xffff00, 0),
    ("M5.PIN", 0xffff00, 0xffff00, 0),
]
SPARE_PREFIX = "spare_"
SPARE_MARGIN_UM = 1.0
USED_MARGIN_UM = 3.0


def used_spares():
    path = os.environ.get("PICTURE_USED", "")
    if not path:
        return set()
    used = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and "/" in fields[0] and fields[0].startswith(SPARE_PREFIX):
                used.add(fields[0].split("/")[0])
    if not used:
        sys.exit(f"layout_picture: {path} names no spare")
    return used


def main():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = os.environ["PICTURE_LEFS"].split()
    config.read_lef_with_def = False
    config.produce_special_routing = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "BLOCKAGE"
    config.produce_obstructions = True
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"

    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(os.environ["PICTURE_DEF"], options, True)
    layout = view.cellview(index).layout()
    names = {info.name: info for info in layout.layer_infos() if info.name}
    if "OUTLINE" not in names:
        sys.exit("layout_picture: no cell outlines in the DEF")

    # fill, decap and tap cells would cover the logic
    for cell in list(layout.each_cell()):
        if cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
            layout.delete_cell(cell.cell_index())

    # spare cells, drawn over everything else
    top = layout.top_cell()
    spare_layer = layout.layer(pya.LayerInfo(1000, 0, "SPARE"))
    used_layer = layout.layer(pya.LayerInfo(1001, 0, "SPARE_USED"))
    margin = int(round(SPARE_MARGIN_UM / layout.dbu))
    used_margin = int(round(USED_MARGIN_UM / layout.dbu))
    used = used_spares()
    spares = 0
    marked = set()
    for inst in top.each_inst():
        name = inst.property("name")
        if name is not None and str(name).startswith(SPARE_PREFIX):
            if str(name) in used:
                top.shapes(used_layer).insert(inst.bbox().enlarged(used_margin, used_margin))
                marked.add(str(name))
            else:
                top.shapes(spare_layer).insert(inst.bbox().enlarged(margin, margin))
            spares += 1
    if marked != used:
        sys.exit(f"layout_picture: used spares not in the DEF: {' '.join(sorted(used - marked))}")
    print(f"layout_picture: {spares} spare cells marked, {len(marked)} of them used")

    # macro clock gates
    pattern = os.environ.get("PICTURE_GATES", "")
    if pattern:
        gate_layer = layout.layer(pya.LayerInfo(1002, 0, "GATE"))
        gates = 0
        for inst in top.each_inst():
            name = inst.property("name")
            if name is not None and re.search(pattern, str(name)):
                top.shapes(gate_layer).insert(inst.bbox().enlarged(used_margin, used_margin))
                gates += 1
        if gates == 0:
            sys.exit(f"layout_picture: no instance matches {pattern}")
        print(f"layout_picture: {gates} gates marked")
    names = {info.name: info for info in layout.layer_infos() if info.name}

    view.clear_layers()
    for name, fill, frame, dither in reversed(STYLE):
        if name not in names:
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{names[name].layer}/{names[name].datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = int(os.environ.get("PICTURE_WIDTH", "800"))
    box = layout.top_cell().dbbox()
    view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))


main()
