#!/usr/bin/env python3
"""Check a block's hand-off views against its routed DEF and final GDS, and against each other."""

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from collections import namedtuple
from pathlib import Path

from flatten_sdc import flatten
from pin_order import EDGES, edge_of, read_def
from resolve_sdc import Failed, arrival_calls, options_in, resolve

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_USES = {"POWER", "GROUND"}
MODES = ("func", "shift")
TECH_FILES = ("setup.tcl", "dont_use.txt", "usable.txt", "physical.txt")
VT_ROW = re.compile(r"^(RVT|LVT|SLVT|SRAM|physical|macro|other|logic)\s+(\d+)(?:\s+([\d.]+)%)?", re.MULTILINE)
Layout = namedtuple("Layout", "units die pins blockages masters routed nets wires")


class Missing(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1
        return passed

    def note(self, text):
        print("NOTE " + text)


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Missing(f"can't read {path}: {error}") from error


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def short(names, limit=6):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def views_of(args):
    return [(mode, corner) for mode in args.modes for corner in args.corners]


# layout

def def_layout(path):
    text = read(path)
    units, die, pins = read_def(path)
    blockages = {}
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.MULTILINE | re.DOTALL)
    for layer, rects in re.findall(r"-\s+LAYER\s+(\w+)([^;]*);", section.group(1) if section else ""):
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rects):
            x1, y1, x2, y2 = (int(value) for value in rect)
            blockages.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1) if components else "", re.MULTILINE)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    names, routed = set(), set()
    wires = {}
    for entry in re.split(r"^\s*-\s+", nets.group(1) if nets else "", flags=re.MULTILINE)[1:]:
        names.add(entry.split()[0].replace("\\", ""))
        if "ROUTED" in entry:
            routed.add(entry.split()[0].replace("\\", ""))
        for layer, x1, y1, x2, y2 in WIRE.findall(entry):
            x1, y1 = int(x1), int(y1)
            x2, y2 = x1 if x2 == "*" else int(x2), y1 if y2 == "*" else int(y2)
            wires.setdefault(layer, []).append((x1, y1, x2, y2))
    return Layout(units, die, pins, blockages, masters, routed, names, wires)


WIRE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*"
                  r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def clip(rect, box):
    x1, y1, x2, y2 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


# LEF

def lef_macro(text, top):
    body = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not body:
        raise Missing(f"the LEF has no MACRO {top}")
    macro = {"size": None, "pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body.group(1), re.MULTILINE)
    if size:
        macro["size"] = (float(size.group(1)), float(size.group(2)))
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        macro["pins"][name] = {"direction": direction.group(1) if direction else "",
                               "use": use.group(1) if use else "SIGNAL", "shapes": layer_rects(block)}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body.group(1), re.MULTILINE | re.DOTALL)
    for layer, rect in layer_rects(obs.group(1) if obs else ""):
        macro["obs"].setdefault(layer, []).append(rect)
    return macro


def layer_rects(block):
    shapes = []
    layer = None
    for statement in block.split(";"):
        words = statement.split()
        if "LAYER" in words:
            layer = words[words.index("LAYER") + 1]
        elif "RECT" in words and layer:
            values = [float(word) for word in words[words.index("RECT") + 1:] if re.match(r"^-?[\d.]+$", word)][-4:]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
    return shapes


def check_lef(report, args, layout):
    units, die, pins, blockages = layout.units, layout.die, layout.pins, layout.blockages
    macro = lef_macro(read(args.dir / f"{args.top}.lef"), args.top)
    to_um = 1.0 / units
    width, height = (die[2] - die[0]) * to_um, (die[3] - die[1]) * to_um
    report.check(macro["size"] is not None and abs(macro["size"][0] - width) < to_um and abs(macro["size"][1] - height) < to_um,
                 f"LEF size {macro['size']} against the DEF's die {width:.3f} x {height:.3f} um")

    missing = set(pins) - set(macro["pins"])
    extra = set(macro["pins"]) - set(pins)
    report.check(not missing and not extra, f"LEF pins against the DEF's {len(pins)} ports"
                 + (f": {short(missing)} missing from the LEF" if missing else "")
                 + (f": {short(extra)} not in the DEF" if extra else ""))
    wrong = []
    for name in set(pins) & set(macro["pins"]):
        pin, lef = pins[name], macro["pins"][name]
        if lef["direction"] != pin.direction or lef["use"] != pin.use:
            wrong.append(f"{name} ({lef['direction']} {lef['use']} for {pin.direction} {pin.use})")
            continue
        expected = sorted((layer, tuple(round((value - die[index % 2]) * to_um, 3) for index, value in enumerate(rect)))
                          for layer, rect in pin.shapes)
        found = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in lef["shapes"])
        if expected != found:
            wrong.append(f"{name} (shapes on {' '.join(sorted({layer for layer, _ in found}))}"
                         f" for {' '.join(pin.layers)})")
    report.check(not wrong, "LEF pin directions, uses, layers and shapes equal the DEF's"
                 + (f": {short(wrong, 4)}" if wrong else ""))

    supply = {name: lef for name, lef in macro["pins"].items() if lef["use"] in SUPPLY_USES}
    report.check(supply and all({layer for layer, _ in lef["shapes"]} == {args.supply_layer} for lef in supply.values()),
                 f"LEF supply pins {short(supply)} on {args.supply_layer} only")

    box = (0.0, 0.0, width, height)
    off_edge = [name for name, lef in macro["pins"].items()
                if lef["use"] not in SUPPLY_USES and not any(edge_of(rect, box) for _, rect in lef["shapes"])]
    report.check(not off_edge, "every LEF signal pin lies on an edge" + (f": not {short(off_edge)}" if off_edge else ""))

    die_area = width * height
    outlines = {tuple((value - die[index % 2]) * to_um for index, value in enumerate(rect))
                for rects in blockages.values() for rect in rects}
    for layer in args.obstruct:
        holes = [tuple((value - die[index % 2]) * to_um for index, value in enumerate(rect))
                 for rect in blockages.get(layer, [])] if layer not in args.over else []
        rects = macro["obs"].get(layer, [])
        if not holes and layer in args.over:
            # closed outside the keep-out, and over each of the block's wires inside it
            report.check(len(outlines) == 1, f"one keep-out outline among the DEF's routing blockages ({len(outlines)})")
            if len(outlines) != 1:
                continue
            keepout = next(iter(outlines))
            inside = [piece for piece in (clip(rect, keepout) for rect in rects) if piece]
            outside = area(rects) - area(inside)
            expected = die_area - area([keepout])
            report.check(rects and abs(outside - expected) < 0.01,
                         f"LEF obstructions on {layer} cover {outside:.1f} of {expected:.1f} um2 outside the keep-out")
            wires = [tuple((value - die[index % 2]) * to_um for index, value in enumerate(wire))
                     for wire in layout.wires.get(layer, [])]
            middles = [((x1 + x2) / 2, (y1 + y2) / 2) for x1, y1, x2, y2 in wires]
            middles = [(x, y) for x, y in middles if keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]]
            bare = [(x, y) for x, y in middles if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in inside)]
            report.check(not bare and area(inside) < area([keepout]) - 1.0,
                         f"LEF on {layer} closes the keep-out over the block's {len(middles)} wires only"
                         f" ({area(inside):.1f} of {area([keepout]):.1f} um2 closed)"
                         + (f", but {len(bare)} wires are bare, first at ({bare[0][0]:.3f}, {bare[0][1]:.3f})" if bare else ""))
            continue
        covered = area(rects)
        expected = die_area - area(holes)
        crossing = [rect for rect in rects for hole in holes if overlap(rect, hole)]
        report.check(rects and abs(covered - expected) < 0.01 and not crossing,
                     f"LEF obstructions on {layer} cover {covered:.1f} of {die_area:.1f} um2"
                     + (f", open over the block's {len(holes)} routing blockage(s)" if holes else "")
                     + (f", but {len(crossing)} cross them" if crossing else ""))
    for layer in args.open:
        rects = macro["obs"].get(layer, [])
        holes = blockages.get(layer, [])
        report.check(rects and holes and area(rects) < die_area - 1.0,
                     f"LEF leaves the keep-out open on {layer}: {die_area - area(rects):.1f} um2 free"
                     f" over {len(holes)} routing blockage(s) of the DEF")
    return macro


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.DOTALL)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    group.complex.append((name, values))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
        position += 1

    root = Group("", [])
    group_body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def lib_units(library):
    found = {"time_unit": library.attributes.get("time_unit", "").lower()}
    for name, values in library.complex:
        if name == "capacitive_load_unit":
            found["capacitive_load_unit"] = ",".join(values).lower()
    return found


def lib_header(path):
    """Units and nominal conditions of a large Liberty file, read from its head only."""
    with open(path, errors="replace") as file:
        head = file.read(20000)
    found = {}
    for name in ("time_unit", "nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", head, re.MULTILINE)
        found[name] = match.group(1).strip().lower() if match else None
    match = re.search(r"capacitive_load_unit\s*\(\s*([^)]*)\)", head)
    found["capacitive_load_unit"] = re.sub(r"\s", "", match.group(1)).lower() if match else None
    return found


def table_values(timing, kinds):
    values = []
    for table in timing.groups:
        if table.kind in kinds:
            for name, rows in table.complex:
                if name == "values":
                    values += [float(value) for row in rows for value in row.split(",") if value.strip()]
    return values


def lib_cell(library, top):
    cells = [cell for cell in library.find("cell") if cell.names == [top]]
    if len(cells) != 1:
        raise Missing(f"no cell {top} in library {library.names}")
    cell = cells[0]
    widths = {}
    for kind in library.find("type"):
        low, high = int(kind.attributes.get("bit_from", 0)), int(kind.attributes.get("bit_to", 0))
        widths[kind.names[0]] = (min(low, high), max(low, high))
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.names[0]] = pin
    for bus in cell.find("bus"):
        low, high = widths.get(bus.attributes.get("bus_type"), (0, -1))
        members = {pin.names[0]: pin for pin in bus.find("pin")}
        for bit in range(low, high + 1):
            name = f"{bus.names[0]}[{bit}]"
            pins[name] = members.get(name, bus)
            if "direction" not in pins[name].attributes:
                pins[name].attributes["direction"] = bus.attributes.get("direction", "")
    supplies = {pin.names[0] for pin in cell.find("pg_pin")}
    return cell, pins, supplies


def check_liberty(report, args, layout, tech):
    pins = layout.pins
    signals = {name: pin for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    supplies = {name for name, pin in pins.items() if pin.use in SUPPLY_USES}
    figures = {}
    for mode, corner in views_of(args):
        path = args.dir / f"{args.top}_{mode}_{corner}.lib"
        try:
            library = parse_liberty(read(path))
            _, lib_pins, lib_supplies = lib_cell(library, args.top)
        except (ValueError, Missing) as error:
            report.check(False, f"{path.name} can't be read: {error}")
            continue
        kit = tech["kit"][corner]

        report.check(library.names == [f"{args.top}_{mode}_{corner}"], f"{path.name} library name {library.names}")
        units = lib_units(library)
        kit_units = {name: kit[name] for name in ("time_unit", "capacitive_load_unit")}
        report.check(units == kit_units, f"{path.name} units {units['time_unit']} and {units.get('capacitive_load_unit')}"
                     f" against the kit's {kit_units['time_unit']} and {kit_units['capacitive_load_unit']}")
        conditions = [(name, library.attributes.get(name), kit[name]) for name in ("nom_voltage", "nom_temperature")]
        report.check(all(value is not None and float(value) == float(expected) for _, value, expected in conditions),
                     f"{path.name} conditions " + ", ".join(f"{name} {value} (kit {corner} {expected})"
                                                            for name, value, expected in conditions))

        missing = set(signals) - set(lib_pins)
        extra = set(lib_pins) - set(signals)
        wrong = [name for name in set(signals) & set(lib_pins)
                 if lib_pins[name].attributes.get("direction") != DIRECTIONS[signals[name].direction]]
        report.check(not missing and not extra and not wrong and lib_supplies == supplies,
                     f"{path.name} has every port of the DEF ({len(lib_pins)} pins, supplies {short(lib_supplies)})"
                     + (f": {short(missing)} missing from the Liberty" if missing else "")
                     + (f": {short(extra)} not in the DEF" if extra else "")
                     + (f": wrong direction on {short(wrong)}" if wrong else ""))

        clocks = [name for name, pin in lib_pins.items() if pin.attributes.get("clock") == "true"]
        insertion = {}
        for name in clocks:
            arcs = [timing for timing in lib_pins[name].find("timing")
                    if timing.attributes.get("timing_type") == "max_clock_tree_path"]
            insertion[name] = max((value for timing in arcs for value in table_values(timing, {"cell_rise", "cell_fall"})),
                                  default=None)
        report.check(clocks and all(value is not None for value in insertion.values()),
                     f"{path.name} clock insertion " + ", ".join(f"{name} {value}" for name, value in sorted(insertion.items())))

        outputs = []
        for name, pin in lib_pins.items():
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge"):
                    outputs += table_values(timing, {"cell_rise", "cell_fall"})
        figures[(mode, corner)] = (min(outputs) if outputs else None,
                                   max(insertion.values(), default=None) if insertion else None)
        report.check(bool(outputs), f"{path.name} clock-to-output arcs, fastest {figures[(mode, corner)][0]}")

    # Each view is written with one corner loaded, so its clock-to-output must
    # fall from the slow corner to the fast one.
    for mode in args.modes:
        ordered = [corner for corner in ("SS", "TT", "FF")
                   if (mode, corner) in figures and None not in figures[(mode, corner)]]
        for slower, faster in zip(ordered, ordered[1:]):
            fast, slow = figures[(mode, faster)], figures[(mode, slower)]
            report.check(fast[0] < slow[0] and fast[1] < slow[1],
                         f"{mode} {faster} view is faster than the {slower} one:"
                         f" clock-to-output {fast[0]} against {slow[0]}, clock insertion {fast[1]} against {slow[1]}")


# netlist and parasitics

def verilog_ports(text, top):
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        raise Missing(f"the netlist has no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  module.group(2), re.MULTILINE):
        for name in (word.strip() for word in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, module.group(2)


def check_netlist(report, args, layout, tech):
    pins, masters = layout.pins, layout.masters
    signals = {name: pin for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    ports, body = verilog_ports(read(args.dir / f"{args.top}.v"), args.top)
    missing = set(signals) - set(ports)
    extra = set(ports) - set(signals)
    wrong = [name for name in set(signals) & set(ports) if ports[name] != DIRECTIONS[signals[name].direction]]
    report.check(not missing and not extra and not wrong, f"netlist ports against the DEF's {len(signals)} signal ports"
                 + (f": {short(missing)} missing from the netlist" if missing else "")
                 + (f": {short(extra)} not in the DEF" if extra else "")
                 + (f": wrong direction on {short(wrong)}" if wrong else ""))

    cells = re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", body, re.MULTILINE)
    cells = [cell for cell in cells if cell not in ("input", "output", "inout", "wire", "assign")]
    physical = sorted({cell for cell in cells if cell in tech["physical"]})
    report.check(not physical, "netlist holds no physical-only cell" + (f": {short(physical)}" if physical else ""))
    expected = sum(1 for master in masters if master not in tech["physical"])
    report.check(len(cells) == expected, f"netlist instances {len(cells)} against the DEF's {expected}"
                 f" (of {len(masters)}, less taps, fillers and decaps)")
    return len(cells)


def check_spef(report, args, layout):
    pins, routed, all_nets = layout.pins, layout.routed, layout.nets
    text = read(args.dir / f"{args.top}.spef")
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', text, re.MULTILINE)
    report.check(design is not None and design.group(1) == args.top, f"SPEF design {design.group(1) if design else None}")
    units = dict(re.findall(r"^\*(T_UNIT|C_UNIT|R_UNIT)\s+(.+?)\s*$", text, re.MULTILINE))
    report.check(len(units) == 3, "SPEF units " + ", ".join(f"{name} {value}" for name, value in sorted(units.items())))
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*PORTS", 1)[0], re.MULTILINE))
    ports_section = re.search(r"^\*PORTS\s*$(.*?)^\*D_NET", text, re.MULTILINE | re.DOTALL)
    ports = {names.get(word, word).replace("\\", "") for word in
             re.findall(r"^(\S+)\s+[IOB]\b", ports_section.group(1) if ports_section else "", re.MULTILINE)}
    signals = {name for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    missing = signals - ports
    report.check(not missing, f"SPEF ports {len(ports)} against the DEF's {len(signals)} signal ports"
                 + (f": {short(missing)} missing" if missing else ""))
    nets = {names.get(word, word).replace("\\", "") for word in re.findall(r"^\*D_NET\s+(\S+)", text, re.MULTILINE)}
    missing = routed - nets
    extra = nets - all_nets
    report.check(not missing and not extra, f"SPEF nets {len(nets)} against the DEF's {len(routed)} routed"
                 f" of {len(all_nets)} nets" + (f": {short(missing)} missing" if missing else "")
                 + (f": {short(extra)} not in the DEF" if extra else ""))


# OpenSTA

def run_sta(args, name, script):
    args.work.mkdir(parents=True, exist_ok=True)
    path = args.work / f"{name}.tcl"
    path.write_text(script)
    command = shlex.split(args.sta) + [str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Missing(f"{' '.join(command)} did not run: {error}") from error
    output = result.stdout + result.stderr
    (args.work / f"{name}.log").write_text(output)
    return result.returncode, output


def wrapper(top, signals):
    buses = {}
    for name, pin in signals.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = DIRECTIONS[pin.direction]
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {top}_wrapper ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        lines.append(f"  {direction} {f'[{max(bits)}:{min(bits)}] ' if bits else ''}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {top} block ({connections});", "endmodule", ""]
    return "\n".join(lines)


def check_sta(report, args, layout, tech, instances):
    pins = layout.pins
    signals = {name: pin for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    args.work.mkdir(parents=True, exist_ok=True)
    wrapper_path = args.work / f"{args.top}_wrapper.v"
    wrapper_path.write_text(wrapper(args.top, signals))

    for mode, corner in views_of(args):
        lib = (args.dir / f"{args.top}_{mode}_{corner}.lib").resolve()
        code, output = run_sta(args, f"lib_{mode}_{corner}", f"""
read_liberty {lib}
read_verilog {wrapper_path.resolve()}
link_design {args.top}_wrapper
set block [get_cells block]
puts "linked [get_full_name [$block liberty_cell]] pins [llength [get_pins block/*]]"
""")
        linked = re.search(r"^linked (\S+) pins (\d+)", output, re.MULTILINE)
        errors = [line for line in output.splitlines() if re.match(r"^(Error|Warning)", line)]
        report.check(code == 0 and linked is not None and int(linked.group(2)) == len(signals) and not errors,
                     f"OpenSTA reads {lib.name} and links a wrapper of the block"
                     + (f" ({linked.group(1)}, {linked.group(2)} pins)" if linked else "")
                     + (f": {errors[0]}" if errors else "") + ("" if code == 0 else f": exit {code}"))

    netlist = (args.dir / f"{args.top}.v").resolve()
    spef = (args.dir / f"{args.top}.spef").resolve()
    sdc = (args.dir / f"{args.top}_func.sdc").resolve()
    libraries = "\n".join(f"read_liberty {path}" for path in tech["libs"])
    code, output = run_sta(args, "netlist", f"""
{libraries}
puts "netlist checks start"
read_verilog {netlist}
link_design {args.top}
set unresolved [list]
foreach instance [get_cells *] {{
  if {{[$instance liberty_cell] eq "NULL"}} {{
    lappend unresolved [get_property $instance ref_name]
  }}
}}
puts "instances [llength [get_cells *]] unresolved [llength $unresolved] [lsort -unique $unresolved]"
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
puts "setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
""")
    tail = output.split("netlist checks start", 1)[-1]
    counts = re.search(r"^instances (\d+) unresolved (\d+)(.*)$", tail, re.MULTILINE)
    warnings = [line for line in tail.splitlines() if re.match(r"^(Error|Warning)", line)]
    report.check(code == 0 and counts is not None and int(counts.group(2)) == 0 and int(counts.group(1)) == instances,
                 "netlist links against the cell and macro Liberty"
                 + (f": {counts.group(1)} instances, {counts.group(2)} unresolved{counts.group(3)}" if counts else "")
                 + ("" if code == 0 else f": exit {code}"))
    report.check(not warnings, "OpenSTA reads the netlist, SPEF and func SDC without warnings"
                 + (f": {len(warnings)}, first {warnings[0]}" if warnings else ""))
    slack = re.search(r"^setup (\S+) hold (\S+)", tail, re.MULTILINE)
    if report.check(slack is not None, "flat timing of the hand-off netlist and SPEF ran"):
        unit = tech["kit"][tech["lib_corner"]]["time_unit"].lstrip("1")
        report.note(f"flat timing at {tech['lib_corner']}, func mode: worst setup slack {slack.group(1)} {unit},"
                    f" worst hold slack {slack.group(2)} {unit}")


# copies and pin order

def check_copies(report, args):
    gds = args.dir / f"{args.top}.gds"
    if report.check(gds.is_file() and args.gds.is_file(), f"{gds.name} and the final GDS exist"):
        digest = [hashlib.sha256(path.read_bytes()).hexdigest() for path in (gds, args.gds)]
        report.check(digest[0] == digest[1] and gds.read_bytes()[:4] == b"\x00\x06\x00\x02",
                     f"{gds.name} is the final GDS ({gds.stat().st_size} bytes)")
    sources = {}
    for entry in args.sdc:
        mode, _, source = entry.partition("=")
        sources[mode] = Path(source)
    for mode in args.modes:
        path = args.dir / f"{args.top}_{mode}.sdc"
        lines = read(path).splitlines()
        source = sources.get(mode, args.constraints / f"{args.top}_{mode}.sdc")
        expected, _ = flatten(source)
        try:
            expected = resolve(expected, options_in(lines, arrival_calls(expected)))
        except Failed as error:
            report.check(False, f"{path.name}: {error}")
            continue
        report.check(lines[1:] == expected and not any("[info script]" in line for line in lines),
                     f"{path.name} is {source.name} as committed, with the files it sources inlined"
                     " and each at_mean_arrival call resolved")


def check_pin_order(report, args, layout, macro):
    pins = layout.pins
    entries = {}
    for line in read(args.dir / "pin_order.txt").splitlines():
        words = line.split()
        if words and not line.startswith("#") and len(words) == 5:
            entries.setdefault(words[2], []).append(words[0])
    signals = {name for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    repeated = [name for name, edges in entries.items() if len(edges) > 1]
    missing = signals - set(entries)
    box = (0.0, 0.0) + macro["size"] if macro and macro["size"] else None
    moved = []
    for name, edges in entries.items():
        lef = macro["pins"].get(name) if macro else None
        found = {edge_of(rect, box) for _, rect in lef["shapes"]} if lef and box else set()
        if edges[0] not in found or edges[0] not in EDGES:
            moved.append(name)
    report.check(not missing and not repeated and not moved and set(entries) <= signals,
                 f"pin_order.txt lists the {len(signals)} signal ports once each, on the LEF's edges"
                 + (f": {short(missing)} missing" if missing else "") + (f": {short(repeated)} repeated" if repeated else "")
                 + (f": {short(moved)} on another edge" if moved else ""))


# technology set-up and Vt mix

def check_tech(report, args):
    path = (args.dir / "tech" / "setup.tcl").resolve()
    build = Path(os.path.abspath(args.tech_setup.parent))
    fixed = [line for line in read(path).splitlines() if not line.startswith("#") and "::env(TECH_DIR)" not in line
             and (str(build) in line or str(build.resolve()) in line)]
    report.check(not fixed, f"technology set-up names {build} only as its default"
                 + (f": {len(fixed)} line(s) such as {fixed[0].strip()[:80]}" if fixed else ""))

    # sourced once pointed at the set-up folder, and once at another path to it
    moved = args.work / "tech_dir"
    args.work.mkdir(parents=True, exist_ok=True)
    if moved.is_symlink() or moved.exists():
        moved.unlink()
    moved.symlink_to(build)
    script = args.work / "tech_setup.tcl"
    script.write_text(f"""set before [info globals]
source {{{path}}}
foreach name [lsort [info globals]] {{
  if {{$name ni [concat $before before tech_dir list_dir]}} {{
    puts "variable $name [llength [set $name]]"
    foreach word [set $name] {{ puts "path $name $word" }}
  }}
}}
""")
    plain = {name: value for name, value in os.environ.items() if name != "TECH_DIR"}
    for label, environment in (("in place", plain), ("moved", {**plain, "TECH_DIR": str(moved)})):
        try:
            result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60, env=environment)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Missing(f"tclsh did not run: {error}") from error
        words = re.findall(r"^path (\S+) (\S+)$", result.stdout, re.MULTILINE)
        files = [(name, word) for name, word in words if "/" in word]
        missing = [word for _, word in files if not Path(word).is_file()]
        root = str(moved) if "TECH_DIR" in environment else str(build)
        astray = [word for _, word in files if not word.startswith((root + "/", str(path.parent) + "/"))]
        names = {name for name, _ in words}
        corners = [corner for corner in args.corners if f"cell_libs_{corner}" not in names]
        slvt = [word for _, word in files if re.search(r"SLVT|_SL[_.]", Path(word).name)]
        astray += [word for _, word in files if Path(word).name in TECH_FILES and Path(word).parent != path.parent]
        report.check(result.returncode == 0 and files and not missing and not astray and not corners and not slvt,
                     f"technology set-up runs {label} and gives {len(files)} files"
                     + (f": exit {result.returncode} {result.stderr.strip()[:80]}" if result.returncode else "")
                     + (f": {short(missing, 3)} missing" if missing else "")
                     + (f": {short(astray, 3)} outside {root}, or cell lists outside {path.parent}" if astray else "")
                     + (f": no cell libraries for {' '.join(corners)}" if corners else "")
                     + (f": SLVT files {short(slvt, 3)}" if slvt else ""))

    for name in TECH_FILES[1:]:
        copy, original = args.dir / "tech" / name, build / name
        report.check(copy.is_file() and original.is_file() and copy.read_bytes() == original.read_bytes(),
                     f"tech/{name} is the set-up's {name}")


def vt_sections(text):
    sections = {}
    current = None
    for line in text.splitlines():
        match = re.match(r"^vt_report: (?!PASS|FAIL)(\S+)$", line)
        if match:
            current = match.group(1)
            sections[current] = []
        elif current:
            sections[current].append(line)
    return sections


def check_vt(report, args, layout):
    sections = vt_sections(read(args.dir / "vt_report.txt"))
    netlist = args.dir / f"{args.top}.v"
    expected = {"hand-off netlist": netlist, "routed layout": args.def_file}
    for label, design in expected.items():
        found = [name for name in sections if Path(name).name == design.name]
        if not report.check(len(found) == 1, f"Vt report has one section for the {label} {design.name}"):
            continue
        lines = sections[found[0]]
        rows = {kind: (int(count), float(share) if share else None) for kind, count, share in VT_ROW.findall("\n".join(lines))}
        faults = [f"{kind} {rows.get(kind, (None,))[0]}" for kind in ("SLVT", "SRAM", "other") if rows.get(kind, (1,))[0] != 0]
        rvt = rows.get("RVT", (0, None))[1]
        if rvt is None or rvt < args.min_rvt:
            faults.append(f"RVT {rvt}%")
        if "vt_report: PASS" not in lines:
            faults.append("no PASS line")
        report.check(not faults, f"Vt report of the {label}: RVT {rvt}%" + (f", {', '.join(faults)}" if faults else ""))

        # the report must be the current one
        result = subprocess.run([sys.executable, str(Path(__file__).with_name("vt_report.py")), str(design)]
                                + (["--top", args.top] if design == netlist else []),
                                capture_output=True, text=True, timeout=600)
        fresh = VT_ROW.findall(result.stdout)
        report.check(fresh and fresh == VT_ROW.findall("\n".join(lines)),
                     f"Vt report of the {label} equals a fresh count")


def tech_setup(args):
    settings = dict(re.findall(r"^(\w+)\s*:=\s*(.*)$", read(args.tech_setup), re.MULTILINE))
    kit = {}
    for corner in args.corners:
        libs = settings.get(f"CELL_LIBS_{corner}", "").split()
        if not libs:
            raise Missing(f"{args.tech_setup} has no CELL_LIBS_{corner}")
        kit[corner] = lib_header(libs[0])
    physical_path = args.tech_setup.parent / "physical.txt"
    physical = {line.strip() for line in read(physical_path).splitlines() if line.strip() and not line.startswith("#")}
    lib_corner = args.corners[0]
    libs = settings.get(f"CELL_LIBS_{lib_corner}", "").split() + settings.get("MACRO_LIBS", "").split()
    return {"kit": kit, "physical": physical, "libs": libs, "lib_corner": lib_corner}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF the views come from")
    parser.add_argument("--gds", type=Path, required=True, help="final GDS")
    parser.add_argument("--tech-setup", type=Path, required=True, help="setup.mk of the technology set-up")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--sdc", nargs="*", default=[], metavar="MODE=FILE",
                        help="a mode's committed constraints, if not constraints/TOP_MODE.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--obstruct", nargs="+", default=[f"M{level}" for level in range(1, 8)],
                        help="layers the LEF must obstruct")
    parser.add_argument("--open", nargs="*", default=[], help="layers the LEF must leave open over the keep-out")
    parser.add_argument("--over", nargs="*", default=[],
                        help="layers the LEF must close over the keep-out only where the block has wires")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="least RVT share of logic cells, in percent")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--work", type=Path, required=True, help="folder for OpenSTA's scripts and logs")
    args = parser.parse_args()

    report = Report()
    views = [f"{args.top}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef")]
    views += [f"{args.top}_{mode}.sdc" for mode in args.modes]
    views += [f"{args.top}_{mode}_{corner}.lib" for mode, corner in views_of(args)]
    views += ["pin_order.txt", "vt_report.txt"] + [f"tech/{name}" for name in TECH_FILES]
    absent = [name for name in views if not (args.dir / name).is_file() or (args.dir / name).stat().st_size == 0]
    report.check(not absent, f"{len(views) - len(absent)} of {len(views)} views in {args.dir}"
                 + (f": {' '.join(absent)} missing or empty" if absent else ""))

    try:
        layout = def_layout(args.def_file)
        tech = tech_setup(args)
    except Missing as error:
        report.check(False, str(error))
        print(f"check_handoff: {report.failures} failed")
        sys.exit(1)

    macro = None
    instances = None
    steps = [("LEF", lambda: check_lef(report, args, layout)),
             ("Liberty", lambda: check_liberty(report, args, layout, tech)),
             ("netlist", lambda: check_netlist(report, args, layout, tech)),
             ("SPEF", lambda: check_spef(report, args, layout)),
             ("copies", lambda: check_copies(report, args)),
             ("technology set-up", lambda: check_tech(report, args)),
             ("Vt report", lambda: check_vt(report, args, layout))]
    for name, step in steps:
        try:
            result = step()
        except Missing as error:
            report.check(False, f"{name}: {error}")
            continue
        if name == "LEF":
            macro = result
        elif name == "netlist":
            instances = result
    try:
        check_pin_order(report, args, layout, macro)
    except Missing as error:
        report.check(False, f"pin order: {error}")
    if instances is None:
        report.check(False, "OpenSTA checks need the netlist")
    else:
        try:
            check_sta(report, args, layout, tech, instances)
        except Missing as error:
            report.check(False, f"OpenSTA: {error}")

    if report.failures:
        print(f"check_handoff: {report.failures} failed")
        sys.exit(1)
    print(f"check_handoff: every check passed for {len(views)} views")


if __name__ == "__main__":
    main()
