#!/usr/bin/env python3
"""Hold a placed or routed DEF of garret_npd and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# targets of the specification
ASPECT = 1.6
KEEPOUT_SIZE = 20.0
KEEPOUT_CENTRE = (0.60, 0.45)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
CHAINS = {"clk_core": 15, "clk_noc": 1}
HIST_MACRO = "fakeram_256x128"
ACC_MACRO = "fakeram7_256x32"
HIST_CHANNEL = 8.5
# the memory derivative's history, four 256x256 banks in a band of its own
WIDE_HIST_MACRO = "fakeram7_256x256"
WIDE_CHANNEL = (7.0, 8.5)
WIDE_EAST_CHANNEL = 7.9
WIDE_BANDS = ("lone", "lone_flush", "pairs")
ACC_CHANNEL = 7.0
ACC_EAST_GAP = 30.0
KEEPOUT_CLEARANCE = 1.0
# reset synchronizers, and spare flip-flops, which join no chain until a fix uses them
PLAIN_FLOPS = re.compile(r"^(u_rst_\w+\.sync_stage[12]_reg|spare_\d+_)")
SIDES = [
    (re.compile(r"^(tone_|clk_core$|rst_core_n$)"), "west"),
    (re.compile(r"^(rpt_|clk_noc$|rst_noc_n$)"), "east"),
    (re.compile(r"^scan_"), "south"),
]
SCAN_ENABLE_FANOUT = 64
TOLERANCE = 0.005
CLOCK_GATE = re.compile(r"^ICGx")
POCKET_REACH = 2.0
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
ROUTE_WORDS = {"+", ";", "SHAPE", "STYLE", "MASK", "VIRTUAL", "DO", "BY", "STEP", "STRIPE", "FOLLOWPIN", "RING",
               "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "BLOCKAGEWIRE"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("NOTE " + text)


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}") from error


def read_make_variables(path):
    variables = {}
    for line in read(path).splitlines():
        match = re.match(r"^(\w+)\s*:?=\s*(.*)$", line)
        if match:
            variables[match.group(1)] = match.group(2).split()
    for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS"):
        if not variables.get(name):
            raise Unreadable(f"{path} names no {name}")
    return variables


def read_tcl_settings(path):
    settings = {}
    for line in read(path).splitlines():
        match = re.match(r"^\s*set\s+(\w+\(\w+\))\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    if not settings:
        raise Unreadable(f"{path} holds no settings")
    return settings


def read_settings(paths):
    settings = {}
    origins = defaultdict(list)
    for path in paths:
        for name, value in read_tcl_settings(path).items():
            settings[name] = value
            origins[name].append((path, value))
    return settings, origins


class Lef:
    def __init__(self, paths):
        self.layers = []
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.parse(read(path), path)
        if not self.layers or not self.macros:
            raise Unreadable("the LEF files hold no layers or no cells")

    def parse(self, text, path):
        lines = iter(text.splitlines())
        for line in lines:
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                for inner in lines:
                    if inner.split()[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        break
            elif len(words) >= 2 and words[0] == "LAYER" and words[1] not in self.layers:
                name = words[1]
                for inner in lines:
                    inner_words = inner.split()
                    if inner_words[:1] == ["TYPE"] and inner_words[1] in ("ROUTING", "CUT"):
                        self.layers.append(name)
                    if inner_words[:1] == ["WIDTH"] and len(inner_words) == 3 and name not in self.widths:
                        self.widths[name] = float(inner_words[1])
                    if inner_words[:2] == ["END", name]:
                        break
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                rects = []
                layer = None
                for inner in lines:
                    inner_words = inner.replace(";", " ").split()
                    if inner_words[:1] == ["LAYER"]:
                        layer = inner_words[1]
                    elif inner_words[:1] == ["RECT"] and layer:
                        rects.append((layer, tuple(float(value) for value in inner_words[1:5])))
                    if inner_words[:2] == ["END", name]:
                        break
                self.vias[name] = rects
            elif len(words) >= 2 and words[0] == "MACRO":
                self.parse_macro(words[1], lines, path)

    def parse_macro(self, name, lines, path):
        macro = {"size": None, "class": "", "pins": {}}
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                break
        if macro["size"] is None:
            raise Unreadable(f"{path}: macro {name} has no size")
        self.macros[name] = macro

    def index(self, layer):
        return self.layers.index(layer)


def points(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]


class Def:
    def __init__(self, path):
        text = read(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
        die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.MULTILINE)
        if not units or not die:
            raise Unreadable(f"{path} has no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        corners = points(die.group(1))
        self.die = (min(corners[0::2]) / self.scale, min(corners[1::2]) / self.scale,
                    max(corners[0::2]) / self.scale, max(corners[1::2]) / self.scale)
        self.rows = [tuple(float(value) / self.scale for value in match)
                     for match in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.MULTILINE)]
        self.named_rows = {}
        for match in re.finditer(r"^\s*ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.MULTILINE):
            name, x, y, count, _, step, _ = match.groups()
            self.named_rows[name] = (int(x) / self.scale, int(y) / self.scale, (int(x) + int(count) * int(step)) / self.scale)
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_wires = []
        self.wires = []
        for name, body in self.sections(text, path):
            getattr(self, "parse_" + name)(body)

    def sections(self, text, path):
        found = []
        for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
            if match is None:
                if name in ("COMPONENTS", "PINS", "NETS"):
                    raise Unreadable(f"{path} has no {name} section")
                continue
            statements = [item for item in re.split(r";\s*\n", match.group(2)) if item.strip().startswith("-")]
            if len(statements) != int(match.group(1)):
                raise Unreadable(f"{path}: {name} declares {match.group(1)} items, {len(statements)} found")
            found.append((name.lower(), statements))
        return found

    def parse_vias(self, statements):
        for statement in statements:
            name = statement.split()[1]
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if layers:
                # a generated via: its cut array and the larger enclosure
                cut = points(re.search(r"CUTSIZE([^+]*)", statement).group(1))
                spacing = points(re.search(r"CUTSPACING([^+]*)", statement).group(1))
                enclosure = points(re.search(r"ENCLOSURE([^+]*)", statement).group(1))
                rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", statement)
                rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2 + max(enclosure[0::2])
                half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + max(enclosure[1::2])
                box = (-half_x / self.scale, -half_y / self.scale, half_x / self.scale, half_y / self.scale)
                self.vias[name] = [(layer, box) for layer in layers.groups()]
            else:
                self.vias[name] = [(layer, tuple(value / self.scale for value in points(rect)))
                                   for layer, rect in re.findall(r"\+\s*RECT\s+(\S+)\s*(\([^)]*\)\s*\([^)]*\))", statement)]

    def parse_components(self, statements):
        for statement in statements:
            words = statement.split()
            placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            location = None
            if placed:
                location = (float(placed.group(2)) / self.scale, float(placed.group(3)) / self.scale, placed.group(4))
            self.components[words[1]] = {"master": words[2], "location": location}

    def parse_pins(self, statements):
        for statement in statements:
            name = statement.split()[1]
            placed = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layers = re.findall(r"\+\s*LAYER\s+(\S+)\s*(\([^)]*\)\s*\([^)]*\))", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            box = None
            if placed and layers:
                x = float(placed.group(1)) / self.scale
                y = float(placed.group(2)) / self.scale
                rect = [value / self.scale for value in points(layers[0][1])]
                box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            self.pins[name] = {"box": box, "layers": [layer for layer, _ in layers],
                               "use": use.group(1) if use else "SIGNAL",
                               "direction": direction.group(1) if direction else ""}

    def parse_nets(self, statements):
        for statement in statements:
            name = statement.split()[1]
            head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", statement, maxsplit=1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wires.extend(self.routing(statement, special=False))

    def parse_specialnets(self, statements):
        for statement in statements:
            self.special_wires.extend(self.routing(statement, special=True))

    def routing(self, statement, special):
        shapes = []
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
            tokens = re.findall(r"\(\s*[^)]*\)|\S+", part)
            if not tokens:
                continue
            layer = tokens[0]
            width = None
            position = 1
            if special and position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                width = float(tokens[position]) / self.scale
                position += 1
            last = None
            while position < len(tokens):
                token = tokens[position]
                if token.startswith("("):
                    values = token.strip("()").split()
                    x = last[0] if values[0] == "*" else float(values[0]) / self.scale
                    y = last[1] if values[1] == "*" else float(values[1]) / self.scale
                    if last is not None:
                        shapes.append(("wire", layer, width, last, (x, y)))
                    last = (x, y)
                elif token == "RECT" and position + 1 < len(tokens) and last is not None:
                    box = points(tokens[position + 1])
                    shapes.append(("rect", layer, None, (last[0] + box[0] / self.scale, last[1] + box[1] / self.scale),
                                   (last[0] + box[2] / self.scale, last[1] + box[3] / self.scale)))
                    position += 1
                elif token in ROUTE_WORDS or re.fullmatch(r"-?\d+", token):
                    pass
                elif last is not None:
                    shapes.append(("via", token, None, last, last))
                position += 1
        return shapes


def overlaps(box, other):
    return box[0] < other[2] - TOLERANCE and other[0] < box[2] - TOLERANCE and \
        box[1] < other[3] - TOLERANCE and other[1] < box[3] - TOLERANCE


def placed_box(component, lef):
    macro = lef.macros.get(component["master"])
    if macro is None or component["location"] is None:
        return None
    x, y, orient = component["location"]
    width, height = macro["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_centre(component, lef, pin_name):
    x, y, orient = component["location"]
    width, height = lef.macros[component["master"]]["size"]
    rect = lef.macros[component["master"]]["pins"][pin_name]["rects"][0]
    centre_x = (rect[0] + rect[2]) / 2
    centre_y = (rect[1] + rect[3]) / 2
    if orient in ("S", "FN"):
        centre_x = width - centre_x
    if orient in ("S", "FS"):
        centre_y = height - centre_y
    return x + centre_x, y + centre_y


def utilization_target(settings, origins):
    if "fp(utilization)" not in settings:
        raise Unreadable("the flow's settings have no fp(utilization)")
    try:
        target = float(settings["fp(utilization)"])
    except ValueError as error:
        raise Unreadable(f"fp(utilization) is no number: {settings['fp(utilization)']}") from error
    return target, origins["fp(utilization)"][-1][0]


def check_settings(report, settings, origins, wide):
    def value(name):
        if name not in settings:
            raise Unreadable(f"the flow's settings have no {name}")
        return settings[name]

    target, source = utilization_target(settings, origins)
    earlier = "".join(f", over {setting} in {path}" for path, setting in origins["fp(utilization)"][:-1])
    report.check(0.0 < target < 1.0, f"flow sets starting utilization {value('fp(utilization)')} in {source}{earlier}, "
                 f"the level's target")
    report.check(abs(float(value("fp(aspect)")) - ASPECT) < 1e-6, f"flow sets aspect {value('fp(aspect)')} (target {ASPECT})")
    report.check(abs(float(value("fp(keepout_size)")) - KEEPOUT_SIZE) < 1e-6 and
                 abs(float(value("fp(keepout_x)")) - KEEPOUT_CENTRE[0]) < 1e-6 and
                 abs(float(value("fp(keepout_y)")) - KEEPOUT_CENTRE[1]) < 1e-6,
                 "flow sets the keep-out to 20 x 20 um at 60% and 45% of the outline")
    report.check(value("fp(keepout_layers)").split() == KEEPOUT_LAYERS,
                 f"flow blocks routing in the keep-out on {value('fp(keepout_layers)')}")
    if wide:
        check_wide_settings(report, settings, value)
    else:
        report.check(abs(float(value("fp(hist_channel)")) - HIST_CHANNEL) < 1e-6 and
                     abs(float(value("fp(acc_channel)")) - ACC_CHANNEL) < 1e-6,
                     "flow sets pin channels of 8.5 um (history) and 7 um (accumulators)")
    report.check(int(value("scan(chains)")) == sum(CHAINS.values()) and int(value("scan(noc_chains)")) == CHAINS["clk_noc"],
                 f"flow stitches {value('scan(chains)')} chains, {value('scan(noc_chains)')} on clk_noc")
    for name in ("route(signal_layers)", "route(clock_layers)"):
        top = value(name).split("-")[-1]
        report.check(top == TOP_SIGNAL_LAYER, f"flow routes {name} on {value(name)}, at most up to {TOP_SIGNAL_LAYER}")
    report.check(value("pdn(pin_layer)") == SUPPLY_PIN_LAYER, f"flow puts supply pins on {value('pdn(pin_layer)')}")


def number(settings, name):
    if name not in settings:
        raise Unreadable(f"the flow's settings have no {name}")
    try:
        return float(settings[name])
    except ValueError as error:
        raise Unreadable(f"{name} is no number: {settings[name]}") from error


def check_wide_settings(report, settings, value):
    band = value("fp(band)")
    report.check(band in WIDE_BANDS, f"flow sets band {band} for the 256x256 history (one of {', '.join(WIDE_BANDS)})")
    low, high = WIDE_CHANNEL
    pair = number(settings, "fp(hist_channel)")
    accumulator = number(settings, "fp(acc_channel)")
    if band == "pairs":
        east = number(settings, "fp(hist_east_channel)")
        report.check(low <= pair <= high and 0.0 < east <= WIDE_EAST_CHANNEL and abs(accumulator - ACC_CHANNEL) < 1e-6,
                     f"flow sets pin channels of {pair:g} um (west history pair, {low:g}-{high:g} um), {east:g} um "
                     f"(east history pair, at most {WIDE_EAST_CHANNEL:g} um) and {accumulator:g} um "
                     f"(accumulators, target {ACC_CHANNEL:g} um)")
    else:
        lone = number(settings, "fp(hist_lone_channel)")
        report.check(low <= pair <= high and low <= lone <= high and abs(accumulator - ACC_CHANNEL) < 1e-6,
                     f"flow sets pin channels of {pair:g} um (history pair) and {lone:g} um (lone history banks), "
                     f"each {low:g}-{high:g} um, and {accumulator:g} um (accumulators, target {ACC_CHANNEL:g} um)")


def netlist_area(path, lef):
    text = read(path)
    area = {"cells": 0.0, "macros": 0.0}
    found = 0
    for master, _ in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.MULTILINE):
        macro = lef.macros.get(master)
        if macro is None:
            continue
        found += 1
        size = macro["size"][0] * macro["size"][1]
        area["macros" if macro["class"].startswith("BLOCK") else "cells"] += size
    if found == 0:
        raise Unreadable(f"{path} instantiates no cell of the LEF files")
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--tech-setup", required=True, help="make include of the technology set-up (LEF lists)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--config", required=True, action="append",
                        help="the flow's settings (Tcl), then the level's own, each over those before it")
    args = parser.parse_args()

    report = Report()
    try:
        variables = read_make_variables(args.tech_setup)
        lef = Lef(variables["TECH_LEF"] + variables["CELL_LEFS"] + variables["MACRO_LEFS"])
        settings, origins = read_settings(args.config)
        design = Def(args.def_file)
        synthesized = netlist_area(args.netlist, lef)
        wide = any(item["master"] == WIDE_HIST_MACRO for item in design.components.values())
        check_settings(report, settings, origins, wide)
        check_design(report, design, lef, settings, origins, synthesized, wide)
    except Unreadable as error:
        print(f"FAIL unreadable input: {error}")
        return 1
    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


def check_design(report, design, lef, settings, origins, synthesized, wide):
    die_llx, die_lly, die_urx, die_ury = design.die
    width = die_urx - die_llx
    height = die_ury - die_lly
    margin = float(settings["fp(core_margin)"])
    core = (die_llx + margin, die_lly + margin, die_urx - margin, die_ury - margin)
    report.check(abs(width / height - ASPECT) < 0.01 * ASPECT, f"outline {width:.3f} x {height:.3f} um, ratio {width / height:.3f}")
    if design.rows:
        row_box = (min(x for x, _ in design.rows), min(y for _, y in design.rows))
        report.check(row_box[0] >= core[0] - TOLERANCE and row_box[1] >= core[1] - TOLERANCE,
                     f"rows start inside the core at ({core[0]:.3f}, {core[1]:.3f})")
    else:
        report.check(False, "the DEF has rows")

    # keep-out
    centre = (die_llx + KEEPOUT_CENTRE[0] * width, die_lly + KEEPOUT_CENTRE[1] * height)
    keepout = (centre[0] - KEEPOUT_SIZE / 2, centre[1] - KEEPOUT_SIZE / 2,
               centre[0] + KEEPOUT_SIZE / 2, centre[1] + KEEPOUT_SIZE / 2)
    report.note(f"keep-out at x {keepout[0]:.3f}-{keepout[2]:.3f}, y {keepout[1]:.3f}-{keepout[3]:.3f} um")

    # utilization over the core less the keep-out, on the frozen outline once there is one
    core_size = (core[2] - core[0], core[3] - core[1])
    if "fp(core_width)" in settings or "fp(core_height)" in settings:
        frozen = (float(settings.get("fp(core_width)", "nan")), float(settings.get("fp(core_height)", "nan")))
        report.check(all(abs(size - fixed) < TOLERANCE for size, fixed in zip(core_size, frozen)),
                     f"core {core_size[0]:.3f} x {core_size[1]:.3f} um on the frozen outline "
                     f"{frozen[0]:.3f} x {frozen[1]:.3f} um")
        core_size = frozen
    core_area = core_size[0] * core_size[1] - KEEPOUT_SIZE ** 2
    start = (synthesized["cells"] + synthesized["macros"]) / core_area
    target, source = utilization_target(settings, origins)
    report.check(abs(start - target) <= 0.005,
                 f"starting utilization {100 * start:.2f}% from the synthesized netlist "
                 f"(target {100 * target:g}% from fp(utilization) in {source})")
    cells = macros = taps = fill = 0.0
    unplaced = []
    inside = []
    for name, component in design.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise Unreadable(f"no LEF cell {component['master']} for {name}")
        box = placed_box(component, lef)
        if box is None:
            unplaced.append(name)
            continue
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in macro["class"] or "ENDCAP" in macro["class"]:
            taps += area
        elif re.match(r"^(FILLER|DECAP)", component["master"]):
            fill += area
        else:
            cells += area
        if overlaps(box, keepout):
            inside.append(name)
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} not: {unplaced[:3]})")
    report.note(f"placed utilization {100 * (cells + macros) / core_area:.2f}% "
                f"({100 * (cells + taps + macros) / core_area:.2f}% with taps), "
                f"{len(design.components)} instances, fill and decap apart ({fill:.1f} um2)")
    report.check(not inside, f"no instance inside the keep-out ({len(inside)} found: {inside[:3]})")

    layers_below = set(KEEPOUT_LAYERS)
    cut_below = {layer for layer in lef.layers if layer.startswith("V") and
                 lef.index(layer) < lef.index(KEEPOUT_LAYERS[-1])}
    shapes_inside = []
    for kind, layer, wire_width, start_point, end_point in design.special_wires + design.wires:
        if kind == "via":
            rects = design.vias.get(layer) or lef.vias.get(layer)
            if rects is None:
                raise Unreadable(f"via {layer} has no definition")
            for via_layer, rect in rects:
                box = (start_point[0] + rect[0], start_point[1] + rect[1], start_point[0] + rect[2], start_point[1] + rect[3])
                if via_layer in layers_below | cut_below and overlaps(box, keepout):
                    shapes_inside.append(f"via {layer} at {start_point}")
                    break
            continue
        if layer not in layers_below:
            continue
        half = (wire_width if wire_width is not None else lef.widths.get(layer, 0.0)) / 2
        if kind == "rect":
            box = (start_point[0], start_point[1], end_point[0], end_point[1])
        else:
            box = (min(start_point[0], end_point[0]) - half, min(start_point[1], end_point[1]) - half,
                   max(start_point[0], end_point[0]) + half, max(start_point[1], end_point[1]) + half)
        if overlaps(box, keepout):
            shapes_inside.append(f"{layer} {box}")
    report.check(not shapes_inside, f"no wire or via on {KEEPOUT_LAYERS[0]}-{KEEPOUT_LAYERS[-1]} inside the keep-out "
                 f"({len(shapes_inside)} found: {shapes_inside[:3]})")

    top = lef.index(TOP_SIGNAL_LAYER)
    high = sorted({layer for kind, layer, _, _, _ in design.wires if kind != "via" and lef.index(layer) > top})
    report.check(not high, f"signal wires on {TOP_SIGNAL_LAYER} and below ({len(design.wires)} shapes, above: {high})")

    if wide:
        band_top = check_wide_band(report, design, lef, core, keepout, settings)
    else:
        band_top = check_macros(report, design, lef, core, keepout, settings.get("fp(band)") == "split")
    check_clock_gates(report, design, lef)
    check_pins(report, design, lef, keepout, band_top, wide)
    check_scan(report, design, lef, SCAN_ENABLE_FANOUT)


def check_macros(report, design, lef, core, keepout, split):
    hist = {name: item for name, item in design.components.items() if item["master"] == HIST_MACRO}
    acc = {name: item for name, item in design.components.items() if item["master"] == ACC_MACRO}
    report.check(len(hist) == 8 and len(acc) == 4, f"{len(hist)} history and {len(acc)} accumulator macros (8 and 4)")
    if len(hist) != 8 or len(acc) != 4:
        return core[1]

    # history band: unrotated, rd_out north, facing pairs
    boxes = {name: placed_box(item, lef) for name, item in hist.items()}
    hist_boxes = boxes
    band_top = max(box[3] for box in boxes.values())
    report.check(all(abs(box[1] - core[1]) < TOLERANCE for box in boxes.values()),
                 "history macros stand in one band on the south core edge")
    north = []
    for name, item in hist.items():
        height = lef.macros[HIST_MACRO]["size"][1]
        _, pin_y = pin_centre(item, lef, "rd_out[0]")
        north.append(item["location"][2] in ("S", "FS") and pin_y > boxes[name][1] + height / 2)
    report.check(all(north), "history macros are unrotated and flipped so rd_out faces north")
    if split:
        face_backs(report, hist, boxes, lef, HIST_CHANNEL)
    else:
        pairs = pair_up(report, "history", hist, boxes, lef, HIST_CHANNEL)

    lane = {name: re.match(r"^u_hist_l([01])\.", name) for name in hist}
    report.check(all(lane.values()), "history macros are named u_hist_l0.* and u_hist_l1.*")
    lane0 = [boxes[name] for name, match in lane.items() if match and match.group(1) == "0"]
    lane1 = [boxes[name] for name, match in lane.items() if match and match.group(1) == "1"]
    if split:
        banks = {}
        for name in hist:
            match = re.match(r"^u_hist_l([01])\.u_bank([0-3])\.", name)
            if match:
                banks[(int(match.group(1)), int(match.group(2)))] = boxes[name]
        west = [banks.get((0, bank)) for bank in range(4)] + [banks.get((1, 0))]
        east = [banks.get((1, bank)) for bank in range(1, 4)]
        report.check(all(box is not None and box[2] <= keepout[0] + TOLERANCE for box in west),
                     "lane 0's four macros and u_hist_l1.u_bank0 stand west of the keep-out")
    else:
        report.check(all(box[2] <= keepout[0] + TOLERANCE for box in lane0), "lane 0 pairs stand west of the keep-out")
    report.check(abs(max(box[2] for box in lane1) - core[2]) < TOLERANCE, "lane 1's east pair is flush with the east core edge")
    if split:
        report.check(all(box is not None and box[0] >= keepout[2] - TOLERANCE for box in east),
                     "lane 1's banks 1 to 3 stand east of the keep-out")
    else:
        pair_width = 2 * lef.macros[HIST_MACRO]["size"][0] + HIST_CHANNEL
        fits = core[2] - keepout[2] - KEEPOUT_CLEARANCE >= 2 * pair_width - TOLERANCE
        east_of = all(box[0] >= keepout[2] - TOLERANCE for box in lane1)
        if fits:
            report.check(east_of, "lane 1 pairs stand east of the keep-out")
        else:
            west_pair = [box for box in lane1 if box[2] <= keepout[0] + TOLERANCE]
            report.check(len(west_pair) == 2 and len(pairs) == 4,
                         f"outline too narrow for lane 1 east of the keep-out ({core[2] - keepout[2] - KEEPOUT_CLEARANCE:.2f} um "
                         f"for {2 * pair_width:.2f}): lane 1 straddles it, one pair on each side")

    # accumulators: north-east corner, facing pairs opening south
    boxes, channels = check_accumulators(report, acc, lef, core, not split)

    # Above a split band the accumulator group covers no history channel's
    # mouth, and each of its channels opens over a history macro's back or
    # over the keep-out.
    if split:
        edges = clock_edges(hist, hist_boxes, lef)
        mouths = set()
        for name, box in hist_boxes.items():
            if edges[name] == "east":
                right = min((other[0] for other in hist_boxes.values() if other[0] >= box[2] - TOLERANCE), default=None)
                if right is not None:
                    mouths.add((box[2], right))
            elif edges[name] == "west":
                left = max((other[2] for other in hist_boxes.values() if other[2] <= box[0] + TOLERANCE), default=None)
                if left is not None:
                    mouths.add((left, box[0]))
        check_mouths(report, boxes, channels, hist_boxes, keepout, mouths, 5)
    return band_top


def check_wide_band(report, design, lef, core, keepout, settings):
    hist = {name: item for name, item in design.components.items() if item["master"] == WIDE_HIST_MACRO}
    acc = {name: item for name, item in design.components.items() if item["master"] == ACC_MACRO}
    report.check(len(hist) == 4 and len(acc) == 4, f"{len(hist)} history and {len(acc)} accumulator macros (4 and 4)")
    banks = {}
    for name in hist:
        match = re.match(r"^u_hist\.u_bank([0-3])\.u_mem$", name)
        if match:
            banks[int(match.group(1))] = name
    report.check(len(banks) == len(hist) == 4, f"history macros are u_hist.u_bank0.u_mem to u_hist.u_bank3.u_mem "
                 f"({sorted(set(hist) - set(banks.values()))[:3]} otherwise named)")
    unplaced = [name for name, item in list(hist.items()) + list(acc.items()) if placed_box(item, lef) is None]
    if unplaced:
        report.check(False, f"history and accumulator macros are placed ({unplaced[:3]} not)")
    if len(banks) != 4 or len(acc) != 4 or unplaced:
        return core[1]

    # history band: rd_out north, banks 0 and 1 a facing pair at the west core edge
    boxes = {bank: placed_box(hist[name], lef) for bank, name in banks.items()}
    hist_boxes = {name: boxes[bank] for bank, name in banks.items()}
    band_top = max(box[3] for box in boxes.values())
    report.check(all(abs(box[1] - core[1]) < TOLERANCE for box in boxes.values()),
                 "history macros stand in one band on the south core edge")
    height = lef.macros[WIDE_HIST_MACRO]["size"][1]
    north = [hist[name]["location"][2] in ("S", "FS") and pin_centre(hist[name], lef, "rd_out[0]")[1] > boxes[bank][1] + height / 2
             for bank, name in banks.items()]
    report.check(all(north), "history macros are unrotated and flipped so rd_out faces north")
    band = settings.get("fp(band)")
    orients = {0: "S", 1: "FS", 2: "S" if band == "pairs" else "FS", 3: "S" if band == "lone" else "FS"}
    edges = clock_edges({bank: hist[name] for bank, name in banks.items()}, boxes, lef)
    placed = {bank: hist[name]["location"][2] for bank, name in banks.items()}
    wanted_edges = {bank: "east" if orient == "S" else "west" for bank, orient in orients.items()}
    report.check(placed == orients and edges == wanted_edges,
                 "history banks 0 to 3 placed " + " ".join(f"{placed[bank]} (pins {edges[bank]})" for bank in range(4)) +
                 ", for " + " ".join(orients[bank] for bank in range(4)))
    pair = float(settings["fp(hist_channel)"])
    gap = boxes[1][0] - boxes[0][2]
    report.check(abs(boxes[0][0] - core[0]) < TOLERANCE and abs(gap - pair) < TOLERANCE,
                 f"history banks 0 and 1 stand at the west core edge, {gap:.3f} um apart (channel {pair:g} um)")
    mouths = {(boxes[0][2], boxes[1][0])}

    # lone: bank 2 facing bank 1's back, and bank 3 east of the keep-out with its pins toward the rows east of
    # it (lone) or at the east core edge facing the keep-out's column (lone_flush)
    if band in ("lone", "lone_flush"):
        lone = float(settings["fp(hist_lone_channel)"])
        gap = boxes[2][0] - boxes[1][2]
        report.check(abs(gap - lone) < TOLERANCE and boxes[2][2] <= keepout[0] + TOLERANCE,
                     f"history bank 2 faces bank 1's back {gap:.3f} um away (channel {lone:g} um), west of the keep-out")
        if band == "lone":
            gap = boxes[3][0] - keepout[2]
            report.check(abs(gap - KEEPOUT_CLEARANCE) < TOLERANCE,
                         f"history bank 3 stands {gap:.3f} um east of the keep-out (clearance {KEEPOUT_CLEARANCE:g} um)")
            room = core[2] - boxes[3][2]
            report.check(room >= lone - TOLERANCE, f"history bank 3 has {room:.3f} um east of it, for its {lone:g} um "
                         f"channel and rows")
            mouths |= {(boxes[1][2], boxes[2][0]), (boxes[3][2], boxes[3][2] + lone)}
        else:
            report.check(abs(boxes[3][2] - core[2]) < TOLERANCE, f"history bank 3 is flush with the east core edge "
                         f"({core[2] - boxes[3][2]:.3f} um from it)")
            gap = boxes[3][0] - keepout[2]
            report.check(gap >= lone - TOLERANCE, f"history bank 3 stands {gap:.3f} um east of the keep-out, "
                         f"clear of its {lone:g} um channel")
            mouths |= {(boxes[1][2], boxes[2][0]), (boxes[3][0] - lone, boxes[3][0])}

    # pairs: banks 2 and 3 a facing pair flush with the east core edge
    elif band == "pairs":
        east = float(settings["fp(hist_east_channel)"])
        report.check(boxes[1][2] <= keepout[0] + TOLERANCE, "history banks 0 and 1 stand west of the keep-out")
        gap = boxes[3][0] - boxes[2][2]
        report.check(abs(gap - east) < TOLERANCE and abs(boxes[3][2] - core[2]) < TOLERANCE and
                     boxes[2][0] >= keepout[2] - TOLERANCE,
                     f"history banks 2 and 3 stand {gap:.3f} um apart (channel {east:g} um), flush with the east "
                     f"core edge ({core[2] - boxes[3][2]:.3f} um from it) and east of the keep-out")
        mouths.add((boxes[2][2], boxes[3][0]))
    else:
        report.check(False, f"fp(band) {band} is no band of the 256x256 history")

    # accumulators: clear of the history channel mouths, as above a split band
    acc_boxes, channels = check_accumulators(report, acc, lef, core, False)
    check_mouths(report, acc_boxes, channels, hist_boxes, keepout, mouths, 2 if band == "pairs" else 3)
    return band_top


def check_accumulators(report, acc, lef, core, east_gap):
    boxes = {name: placed_box(item, lef) for name, item in acc.items()}
    report.check(all(item["location"][2] in ("N", "FN") for item in acc.values()),
                 "accumulator macros are unrotated with rd_out at the south end")
    report.check(all(abs(box[3] - core[3]) < 0.1 for box in boxes.values()),
                 "accumulator macros are flush with the north core edge")
    if east_gap:
        east = max(box[2] for box in boxes.values())
        report.check(abs(core[2] - east - ACC_EAST_GAP) < 0.1,
                     f"accumulator block ends {core[2] - east:.2f} um from the east core edge")
    channels = pair_up(report, "accumulator", acc, boxes, lef, ACC_CHANNEL)
    return boxes, channels


def check_mouths(report, boxes, channels, hist_boxes, keepout, mouths, count):
    group = (min(box[0] for box in boxes.values()), max(box[2] for box in boxes.values()))
    covered = sorted(mouth for mouth in mouths if mouth[0] < group[1] - TOLERANCE and group[0] < mouth[1] - TOLERANCE)
    report.check(len(mouths) == count and not covered,
                 f"accumulator group at x {group[0]:.3f}-{group[1]:.3f} covers none of the {len(mouths)} history "
                 f"channel mouths" + (f" (covers x {covered[0][0]:.3f}-{covered[0][1]:.3f})" if covered else ""))
    backs = dict(hist_boxes, keepout=keepout)
    unders = [next((name for name, box in backs.items()
                    if box[0] - TOLERANCE <= left and right <= box[2] + TOLERANCE), None)
              for left, right in channels]
    spans = "; ".join(f"x {left:.3f}-{right:.3f} over {under or 'no macro back or keep-out'}"
                      for (left, right), under in zip(channels, unders))
    report.check(len(channels) == len(boxes) // 2 and all(unders),
                 f"accumulator channels open over history macro backs or the keep-out ({spans or 'no channel'})")


def check_clock_gates(report, design, lef):
    macros = {name: item for name, item in design.components.items()
              if item["master"] in (HIST_MACRO, WIDE_HIST_MACRO, ACC_MACRO)}
    members = defaultdict(list)
    for net, pins in design.nets.items():
        for instance, pin in pins:
            members[(instance, pin)].append(net)
    gates = {}
    for name in macros:
        nets = members.get((name, "clk"), [])
        pins = design.nets[nets[0]] if len(nets) == 1 else []
        drivers = [instance for instance, pin in pins
                   if pin == "GCLK" and CLOCK_GATE.match(design.components.get(instance, {}).get("master", ""))]
        if drivers and len(pins) == 2:
            gates[name] = drivers[0]
    if not gates:
        report.note("no macro clock gates")
        return
    report.check(len(gates) == len(macros), f"{len(gates)} of {len(macros)} macro clocks each come from a clock gate of their own")

    # each gate in a pocket row beside its macro's clock pin
    strays = []
    for name, gate in sorted(gates.items()):
        pin_x, pin_y = pin_centre(macros[name], lef, "clk")
        box = placed_box(design.components[gate], lef)
        beside = [row for row_name, row in design.named_rows.items() if row_name.startswith("POCKET_")
                  and box is not None and row[1] <= pin_y < row[1] + box[3] - box[1]
                  and abs(box[1] - row[1]) < TOLERANCE and box[0] >= row[0] - TOLERANCE and box[2] <= row[2] + TOLERANCE]
        reach = min(abs(pin_x - box[0]), abs(pin_x - box[2])) if box is not None else None
        if not beside or reach is None or reach > POCKET_REACH:
            strays.append(gate)
    report.check(not strays, f"every macro clock gate stands in the pocket row beside its macro's clock pin, "
                 f"within {POCKET_REACH} um of it" + (f" {strays[:3]}" if strays else ""))


def clock_edges(items, boxes, lef):
    edges = {}
    for name, item in items.items():
        pin_x, _ = pin_centre(item, lef, "clk")
        edges[name] = "east" if abs(pin_x - boxes[name][2]) < 0.1 else "west" if abs(pin_x - boxes[name][0]) < 0.1 else None
    return edges


def pair_up(report, kind, items, boxes, lef, channel):
    order = sorted(items, key=lambda name: boxes[name][0])
    edges = clock_edges(items, boxes, lef)
    channels = []
    for left, right in zip(order[0::2], order[1::2]):
        gap = boxes[right][0] - boxes[left][2]
        facing = edges[left] == "east" and edges[right] == "west"
        if facing and abs(gap - channel) < TOLERANCE:
            channels.append((boxes[left][2], boxes[right][0]))
    report.check(len(channels) == len(items) // 2, f"{kind} macros form {len(channels)} facing pairs with {channel} um channels "
                 f"(of {len(items) // 2})")
    return channels


def face_backs(report, items, boxes, lef, channel):
    # A split band holds three facing pairs and two lone macros, each of which
    # turns its pin edge to the pinless back of its neighbour.
    order = sorted(items, key=lambda name: boxes[name][0])
    edges = clock_edges(items, boxes, lef)
    pairs = 0
    lone = []
    for index, name in enumerate(order):
        step = {"east": 1, "west": -1}.get(edges[name], 0)
        if step == 0 or not 0 <= index + step < len(order):
            continue
        neighbour = order[index + step]
        gap = boxes[neighbour][0] - boxes[name][2] if step == 1 else boxes[name][0] - boxes[neighbour][2]
        if abs(gap - channel) >= TOLERANCE:
            continue
        if edges[neighbour] == edges[name]:
            lone.append(name)
        elif step == 1 and edges[neighbour] == "west":
            pairs += 1
    report.check(pairs == 3 and len(lone) == 2,
                 f"history macros form {pairs} facing pairs with {channel} um channels (of 3) and {len(lone)} lone macros "
                 f"whose pin edge faces a neighbour's back across {channel} um (of 2): {lone}")


def check_pins(report, design, lef, keepout, band_top, wide):
    die_llx, die_lly, die_urx, die_ury = design.die
    wrong = []
    signal_layers = []
    supply_layers = set()
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(pin["layers"])
            continue
        signal_layers.extend(pin["layers"])
        if pin["box"] is None:
            wrong.append(f"{name} unplaced")
            continue
        llx, lly, urx, ury = pin["box"]
        side = "west" if llx <= die_llx + TOLERANCE else "east" if urx >= die_urx - TOLERANCE else \
            "south" if lly <= die_lly + TOLERANCE else "north" if ury >= die_ury - TOLERANCE else "inside"
        wanted = next((edge for pattern, edge in SIDES if pattern.match(name)), None)
        if wanted is None or side != wanted:
            wrong.append(f"{name} on {side}")
        elif wanted == "east" and lly < band_top:
            wrong.append(f"{name} below the macro band")
    report.check(not wrong, f"pins on their edges: tone, clk_core, rst_core west; rpt, clk_noc, rst_noc east above the band; "
                 f"scan south ({len(wrong)} wrong: {wrong[:4]})")
    top = lef.index(TOP_SIGNAL_LAYER)
    report.check(all(lef.index(layer) <= top for layer in signal_layers), f"signal pins on {TOP_SIGNAL_LAYER} or below")
    report.check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {sorted(supply_layers)}")

    # tone pins north to south: valid, tag, lane 0, lane 1
    def group(name):
        match = re.match(r"^tone_data\[(\d+)\]$", name)
        if name == "tone_valid":
            return 0
        bit = int(match.group(1))
        return 1 if bit >= 64 else 2 if bit < 32 else 3
    tone = sorted((name for name in design.pins if name.startswith("tone_")),
                  key=lambda name: -design.pins[name]["box"][1])
    groups = [group(name) for name in tone]
    report.check(len(tone) == 81 and groups == sorted(groups), "tone pins run north to south in tag, then lane order")

    # scan pins clear of the history macros
    hist = [placed_box(item, lef) for item in design.components.values() if item["master"] in (HIST_MACRO, WIDE_HIST_MACRO)]
    blocked = [name for name in design.pins if name.startswith("scan_") and
               any(box[0] < design.pins[name]["box"][0] < box[2] for box in hist)]
    where = "clear of the history macros" if wide else "between macro pairs"
    report.check(not blocked, f"scan pins lie {where} ({len(blocked)} under a macro: {blocked[:3]})")


def check_scan(report, design, lef, enable_fanout):
    pin_net = {}
    net_pins = defaultdict(list)
    for net, members in design.nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
            net_pins[net].append((instance, pin))

    def master(instance):
        return design.components[instance]["master"]

    def direction(instance, pin):
        return lef.macros[master(instance)]["pins"].get(pin, {}).get("direction", "")

    def driver(net):
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(instance, pin) == "OUTPUT":
                return (instance, pin)
        return None

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inputs = [pin for pin in ("CLK", "A") if (source[0], pin) in pin_net]
            if not inputs:
                return None
            net = pin_net[(source[0], inputs[0])]
        return None

    def through_buffers(net):
        loads = []
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in net_pins.get(current, []):
                if instance == "PIN":
                    loads.append(("PIN", pin))
                elif direction(instance, pin) == "INPUT":
                    if BUFFERS.match(master(instance)):
                        output = pin_net.get((instance, "Y"))
                        if output:
                            pending.append(output)
                    else:
                        loads.append((instance, pin))
        return loads

    flops = {name for name, item in design.components.items() if re.match(r"^(SDF|DFF)", item["master"])}
    scan_flops = {name for name in flops if design.components[name]["master"].startswith("SDFH")}
    plain = sorted(flops - scan_flops)
    report.check(all(PLAIN_FLOPS.match(name) for name in plain),
                 f"every flop but the reset synchronizers' and the spares' is a scan flop ({len(scan_flops)} scan, {len(plain)} plain: "
                 f"{[name for name in plain if not PLAIN_FLOPS.match(name)][:3]})")

    def first_stage(name, clock):
        net = pin_net.get((name, "D"))
        for _ in range(8):
            source = driver(net) if net else None
            if source is None or source[0] == "PIN":
                return False
            if source[0] in flops:
                return clock_of(source[0]) != clock
            if not BUFFERS.match(master(source[0])):
                return False
            net = pin_net.get((source[0], "A"))
        return False

    # chains from scan_in to scan_out
    seen = set()
    per_clock = defaultdict(int)
    problems = []
    index = 0
    while f"scan_in[{index}]" in design.pins:
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        clocks = set()
        end = None
        while net is not None and end is None:
            loads = through_buffers(net)
            shifts = [item for item in loads if item[0] != "PIN" and item[1] == "SI"]
            outputs = [item for item in loads if item[0] == "PIN" and item[1] == f"scan_out[{index}]"]
            if len(shifts) == 1 and shifts[0][0] not in chain:
                flop = shifts[0][0]
                chain.append(flop)
                clocks.add(clock_of(flop))
                net = pin_net.get((flop, "QN"))
            elif outputs:
                end = chain[-1] if chain else None
            else:
                problems.append(f"chain {index} breaks after {len(chain)} flops")
                net = None
        if end is not None:
            clock = next(iter(clocks)) if len(clocks) == 1 else None
            if clock is None:
                problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
            else:
                per_clock[clock] += 1
            if first_stage(end, clock):
                problems.append(f"chain {index} ends on synchronizer stage {end}")
            report.note(f"chain {index}: {len(chain)} flops on {clock}, ends at {end}")
        seen.update(chain)
        index += 1
    report.check(index == sum(CHAINS.values()) and dict(per_clock) == CHAINS and not problems,
                 f"{index} scan chains, {dict(per_clock)} by clock (target {CHAINS}) {problems[:3]}")
    report.check(seen == scan_flops, f"every scan flop is on one chain ({len(scan_flops - seen)} left off)")

    # scan_en reaches every scan flop through a buffer tree
    widest = 0
    reached = set()
    pending = [pin_net.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        members = [item for item in net_pins[net] if item[0] != "PIN" and direction(*item) == "INPUT"]
        widest = max(widest, len(members))
        for instance, pin in members:
            if BUFFERS.match(master(instance)):
                pending.append(pin_net.get((instance, "Y")))
            elif pin == "SE":
                reached.add(instance)
    report.check(scan_flops <= reached and widest <= enable_fanout,
                 f"scan_en reaches {len(reached & scan_flops)} of {len(scan_flops)} scan flops through a tree, "
                 f"at most {widest} loads a net (bound {enable_fanout})")


if __name__ == "__main__":
    sys.exit(main())
