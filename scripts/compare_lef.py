#!/usr/bin/env python3
"""Compare a block's abstract LEF and pin order with those of a reference abstract of the same outline and pins,
or with --derivative those of a reference on another outline, whose pins keep their edges and order."""

import argparse
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation
from pathlib import Path

EDGES = ("west", "south", "east", "north")
SUPPLY_USES = {"POWER", "GROUND"}
MACRO_PROPERTIES = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"}
LIBRARY_PROPERTIES = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR"}


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = {}


class Macro:
    def __init__(self, name):
        self.name = name
        self.properties = {}
        self.units = None
        self.size = None
        self.pins = {}
        self.obstructions = {}


def nanometres(word, where):
    try:
        value = Decimal(word) * 1000
    except InvalidOperation:
        raise Unreadable(f"{where}: {word} is not a number") from None
    if value != value.to_integral_value():
        raise Unreadable(f"{where}: {word} um is off the 1 nm grid")
    return int(value)


def microns(value):
    return f"{Decimal(value) / 1000:.3f}"


def um2(area):
    return f"{Decimal(area) / 10**6:.6f}"


# reading

def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"can't read {path}: {error}") from None

    macro = None
    units = None
    ended = False
    blocks = []
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path} line {number}"
        block = blocks[-1] if blocks else None
        statement = len(words) > 1 and words[-1] == ";"
        keyword = words[0]
        known = True

        if ended:
            known = False
        elif block is None:
            if keyword in LIBRARY_PROPERTIES and statement:
                pass
            elif words == ["UNITS"]:
                blocks.append("UNITS")
            elif keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = Macro(words[1])
                blocks.append("MACRO")
            elif words == ["END", "LIBRARY"]:
                ended = True
            else:
                known = False
        elif block == "UNITS":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and statement:
                units = words[2]
            elif words == ["END", "UNITS"]:
                blocks.pop()
            else:
                known = False
        elif block == "MACRO":
            if keyword in MACRO_PROPERTIES and statement and keyword not in macro.properties:
                macro.properties[keyword] = " ".join(words[1:-1])
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and statement:
                macro.size = (nanometres(words[1], where), nanometres(words[3], where))
            elif keyword == "PIN" and len(words) == 2 and words[1] not in macro.pins:
                pin = macro.pins[words[1]] = Pin(words[1])
                blocks.append("PIN")
            elif words == ["OBS"]:
                layer = None
                blocks.append("OBS")
            elif words == ["END", macro.name]:
                blocks.pop()
            else:
                known = False
        elif block == "PIN":
            if keyword in ("DIRECTION", "USE") and len(words) == 3 and statement:
                setattr(pin, keyword.lower(), words[1])
            elif words == ["PORT"]:
                layer = None
                blocks.append("PORT")
            elif words == ["END", pin.name]:
                blocks.pop()
            else:
                known = False
        elif keyword == "LAYER" and len(words) == 3 and statement:
            layer = words[1]
        elif keyword == "RECT" and len(words) == 6 and statement and layer:
            x1, y1, x2, y2 = (nanometres(word, where) for word in words[1:5])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if rect[0] == rect[2] or rect[1] == rect[3]:
                raise Unreadable(f"{where}: empty rectangle")
            shapes = pin.shapes if block == "PORT" else macro.obstructions
            shapes.setdefault(layer, []).append(rect)
        elif words == ["END"]:
            blocks.pop()
        else:
            known = False

        if not known:
            raise Unreadable(f"{where}: can't read '{line.strip()}'")

    if macro is None or blocks:
        raise Unreadable(f"{path} has no complete MACRO")
    if macro.size is None or units is None:
        raise Unreadable(f"{path} has no SIZE or no DATABASE MICRONS")
    macro.units = units
    return macro


def read_order(path):
    """Return the (edge, index, pin, layer, position) lines that scripts/pin_order.py writes."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"can't read {path}: {error}") from None
    entries = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5 or words[0] not in EDGES or not words[1].isdigit():
            raise Unreadable(f"{path} line {number}: can't read '{line.strip()}'")
        nanometres(words[4], f"{path} line {number}")
        entries.append(tuple(words))
    if not entries:
        raise Unreadable(f"{path} lists no pin")
    return entries


# geometry on the 1 nm grid

def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def subtract(rects, hole):
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    for rect in rects:
        x1, y1, x2, y2 = rect
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            pieces.append(rect)
            continue
        if hy1 > y1:
            pieces.append((x1, y1, x2, hy1))
        if hy2 < y2:
            pieces.append((x1, hy2, x2, y2))
        if hx1 > x1:
            pieces.append((x1, max(y1, hy1), hx1, min(y2, hy2)))
        if hx2 < x2:
            pieces.append((hx2, max(y1, hy1), x2, min(y2, hy2)))
    return pieces


def outside(rects, others):
    """Return disjoint pieces of the union of rects that no rect of others covers."""
    kept = []
    for rect in rects:
        pieces = [rect]
        for cover in others + kept:
            pieces = subtract(pieces, cover)
            if not pieces:
                break
        kept += pieces
    return kept


def clip(rects, box):
    pieces = []
    for x1, y1, x2, y2 in rects:
        x1, y1, x2, y2 = max(x1, box[0]), max(y1, box[1]), min(x2, box[2]), min(y2, box[3])
        if x1 < x2 and y1 < y2:
            pieces.append((x1, y1, x2, y2))
    return pieces


def keepout_of(macro):
    """Return the hole in the M1 obstructions, which must be one rectangle."""
    die = (0, 0) + macro.size
    holes = outside([die], macro.obstructions.get("M1", []))
    if not holes:
        raise Unreadable("the M1 obstructions have no hole")
    box = (min(hole[0] for hole in holes), min(hole[1] for hole in holes),
           max(hole[2] for hole in holes), max(hole[3] for hole in holes))
    if area(holes) != area([box]):
        raise Unreadable(f"the hole in the M1 obstructions is not one rectangle ({len(holes)} pieces)")
    return box


def difference(reference, candidate):
    return area(outside(candidate, reference)), area(outside(reference, candidate))


def offset(reference, candidate):
    """Largest coordinate shift in nm between shapes paired in sorted order, None if they pair up differently."""
    if len(reference) != len(candidate):
        return None
    return max(abs(a - b) for pair in zip(sorted(reference), sorted(candidate)) for a, b in zip(*pair))


def short(names, limit=6):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# comparison

class Report:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        self.items += 1
        self.failures += not passed

    def note(self, text):
        print("INFO " + text)


def compare_macros(report, reference, candidate):
    def described(macro):
        properties = ", ".join(f"{key} {value}" for key, value in sorted(macro.properties.items()))
        return f"MACRO {macro.name}, {properties}, DATABASE MICRONS {macro.units}"

    passed = described(reference) == described(candidate)
    report.check(passed, f"macro: {described(candidate)}" + ("" if passed else f" against {described(reference)}"))

    size = " x ".join(microns(value) for value in candidate.size)
    report.check(reference.size == candidate.size, f"size {size} um"
                 + (", as the reference's" if reference.size == candidate.size
                    else f" against {' x '.join(microns(value) for value in reference.size)} um"))


def compare_pin_names(report, reference, candidate):
    only_reference = set(reference.pins) - set(candidate.pins)
    only_candidate = set(candidate.pins) - set(reference.pins)
    common = sorted(set(reference.pins) & set(candidate.pins))
    report.check(not only_reference and not only_candidate,
                 f"pin names: {len(common)} in both, {len(only_reference)} in the reference only"
                 + (f" ({short(only_reference)})" if only_reference else "")
                 + f", {len(only_candidate)} in the candidate only"
                 + (f" ({short(only_candidate)})" if only_candidate else ""))

    wrong = [f"{name} ({candidate.pins[name].direction} {candidate.pins[name].use} against"
             f" {reference.pins[name].direction} {reference.pins[name].use})" for name in common
             if (reference.pins[name].direction, reference.pins[name].use)
             != (candidate.pins[name].direction, candidate.pins[name].use)]
    report.check(not wrong, f"pin directions and uses of {len(common)} pins" + (f": {short(wrong, 3)}" if wrong else ""))
    return common


def compare_pins(report, reference, candidate):
    common = compare_pin_names(report, reference, candidate)
    moved = []
    largest = 0
    split = False
    for name in common:
        shapes, reference_shapes = candidate.pins[name].shapes, reference.pins[name].shapes
        if set(shapes) != set(reference_shapes):
            moved.append(f"{name} (layers {' '.join(sorted(shapes))} against {' '.join(sorted(reference_shapes))})")
            continue
        for layer in shapes:
            if difference(reference_shapes[layer], shapes[layer]) != (0, 0):
                moved.append(f"{name} on {layer}")
            shift = offset(reference_shapes[layer], shapes[layer])
            if shift is None:
                split = True
            else:
                largest = max(largest, shift)
    report.check(not moved, f"pin layers and shapes of {len(common)} pins: largest shape offset {largest} nm"
                 + (", some shapes split differently" if split else "") + (f": {short(moved, 3)} differ" if moved else ""))


def compare_order(report, reference, candidate, candidate_macro):
    differ = [(index, ours, theirs) for index, (ours, theirs) in enumerate(zip(candidate, reference)) if ours != theirs]
    first = f": entry {differ[0][0] + 1} is '{' '.join(differ[0][1])}' against '{' '.join(differ[0][2])}'" if differ else ""
    report.check(not differ and len(candidate) == len(reference),
                 f"pin order: {len(candidate)} entries against {len(reference)}, {len(differ)} differ{first}")
    order_on_shapes(report, candidate, candidate_macro)


def order_on_shapes(report, candidate, candidate_macro):
    # Every signal pin must be listed once, at the centre of one of its own
    # shapes on the listed layer and edge. A centre on a half nm is printed
    # rounded, so the position may be off by that half.
    width, height = candidate_macro.size
    listed = [entry[2] for entry in candidate]
    signals = {name for name, pin in candidate_macro.pins.items() if pin.use not in SUPPLY_USES}
    astray = []
    for edge, _, name, layer, position in candidate:
        pin = candidate_macro.pins.get(name)
        centres = []
        for x1, y1, x2, y2 in (pin.shapes.get(layer, []) if pin else []):
            touching = [side for side, hit in zip(EDGES, (x1 <= 0, y1 <= 0, x2 >= width, y2 >= height)) if hit]
            if touching == [edge]:
                centres.append(y1 + y2 if edge in ("west", "east") else x1 + x2)
        if not any(abs(2 * nanometres(position, name) - centre) <= 1 for centre in centres):
            astray.append(name)
    repeated = {name for name in listed if listed.count(name) > 1}
    missing = signals - set(listed)
    report.check(not astray and not repeated and not missing,
                 f"candidate pin order on the candidate LEF's shapes: {len(set(listed))} pins listed,"
                 f" {len(signals)} signal pins in the LEF"
                 + (f", {short(astray, 3)} not at a shape" if astray else "")
                 + (f", {short(repeated, 3)} repeated" if repeated else "")
                 + (f", {short(missing, 3)} missing" if missing else ""))


def compare_obstructions(report, reference, candidate, keepout_layers):
    try:
        keepout = keepout_of(reference)
    except Unreadable as error:
        report.check(False, f"keep-out of the reference: {error}")
        return
    report.check(True, f"keep-out {' '.join(microns(value) for value in keepout)} um"
                 f" ({microns(keepout[2] - keepout[0])} x {microns(keepout[3] - keepout[1])}),"
                 " the hole in the reference's M1 obstructions")

    for layer in sorted(set(reference.obstructions) | set(candidate.obstructions) | set(keepout_layers)):
        ours, theirs = candidate.obstructions.get(layer, []), reference.obstructions.get(layer, [])
        if layer not in keepout_layers:
            extra, lacking = difference(theirs, ours)
            report.check(extra == 0 and lacking == 0, f"{layer} obstructions equal: {um2(extra)} um2 in the"
                         f" candidate only, {um2(lacking)} um2 in the reference only")
            continue
        extra, lacking = difference(subtract(theirs, keepout), subtract(ours, keepout))
        report.check(extra == 0 and lacking == 0, f"{layer} obstructions outside the keep-out equal: {um2(extra)} um2"
                     f" in the candidate only, {um2(lacking)} um2 in the reference only")
        ours, theirs = clip(ours, keepout), clip(theirs, keepout)
        extra, _ = difference(theirs, ours)
        report.check(extra == 0, f"{layer} obstructions over the keep-out within the reference's: {um2(extra)} um2"
                     f" of the candidate's outside them (candidate {um2(area(outside(ours, [])))} um2,"
                     f" reference {um2(area(outside(theirs, [])))} um2)")


# comparison across outlines

def keepout_at(macro, place):
    """Return the keep-out square centred at the given fractions of the outline, rounded to the 1 nm grid."""
    fraction_x, fraction_y, side = place
    centre_x, centre_y = macro.size[0] * fraction_x, macro.size[1] * fraction_y
    return tuple(int(value.quantize(Decimal(1), rounding=ROUND_HALF_UP)) for value in
                 (centre_x - Decimal(side) / 2, centre_y - Decimal(side) / 2,
                  centre_x + Decimal(side) / 2, centre_y + Decimal(side) / 2))


def moved_to_origin(rects, origin):
    return sorted((x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1]) for x1, y1, x2, y2 in rects)


def edge_shapes(macro):
    """Return {pin: (edge, layer, twice the centre x, twice the centre y)} of every signal pin with a shape on one edge."""
    width, height = macro.size
    placed = {}
    for name, pin in macro.pins.items():
        if pin.use in SUPPLY_USES:
            continue
        for layer in sorted(pin.shapes):
            for x1, y1, x2, y2 in sorted(pin.shapes[layer]):
                touching = [side for side, hit in zip(EDGES, (x1 <= 0, y1 <= 0, x2 >= width, y2 >= height)) if hit]
                if len(touching) == 1 and name not in placed:
                    placed[name] = (touching[0], layer, x1 + x2, y1 + y2)
    return placed


def edge_order(placed):
    """Return [(edge, index, pin, layer)], west and east from bottom to top, south and north from left to right."""
    order = []
    for edge in EDGES:
        along = sorted((y if edge in ("west", "east") else x, name, layer)
                       for name, (side, layer, x, y) in placed.items() if side == edge)
        order += [(edge, str(index), name, layer) for index, (_, name, layer) in enumerate(along)]
    return order


def half_microns(twice):
    return f"{Decimal(twice) / 2000:.3f}"


def compare_outlines(report, reference, candidate, size):
    def described(macro):
        properties = ", ".join(f"{key} {value}" for key, value in sorted(macro.properties.items()))
        return f"MACRO {macro.name}, {properties}, DATABASE MICRONS {macro.units}"

    passed = described(reference) == described(candidate)
    report.check(passed, f"macro: {described(candidate)}" + ("" if passed else f" against {described(reference)}"))

    def outline(value):
        return " x ".join(microns(number) for number in value)

    report.check(candidate.size == size, f"size {outline(candidate.size)} um"
                 + (", as given" if candidate.size == size else f" against the given {outline(size)} um")
                 + f", the reference's {outline(reference.size)} um")


def compare_moved_pins(report, reference, candidate):
    common = compare_pin_names(report, reference, candidate)
    signals, supplies = [], []
    for name in common:
        (supplies if reference.pins[name].use in SUPPLY_USES else signals).append(name)

    # A signal pin keeps its layers and the shapes among them, moved as one.
    differ = []
    for name in signals:
        shapes, reference_shapes = candidate.pins[name].shapes, reference.pins[name].shapes
        if set(shapes) != set(reference_shapes):
            differ.append(f"{name} (layers {' '.join(sorted(shapes))} against {' '.join(sorted(reference_shapes))})")
            continue
        ours = [rect for rects in shapes.values() for rect in rects]
        theirs = [rect for rects in reference_shapes.values() for rect in rects]
        if not ours or not theirs:
            differ.append(f"{name} (no shapes)")
            continue
        ours_origin = (min(rect[0] for rect in ours), min(rect[1] for rect in ours))
        theirs_origin = (min(rect[0] for rect in theirs), min(rect[1] for rect in theirs))
        if any(moved_to_origin(shapes[layer], ours_origin) != moved_to_origin(reference_shapes[layer], theirs_origin)
               for layer in shapes):
            differ.append(name)
    report.check(not differ, f"signal pin layers and shapes of {len(signals)} pins, each as the reference's moved as one"
                 + (f": {short(differ, 3)} differ" if differ else ""))

    # Supply stripes run across the die, so their number and length follow the
    # outline. Each must keep the reference's layer, direction, width and
    # distance from the die's edges at its ends.
    def stripes(macro, name):
        width, height = macro.size
        found = set()
        for layer, rects in macro.pins[name].shapes.items():
            for x1, y1, x2, y2 in rects:
                if y2 - y1 >= x2 - x1:
                    found.add((layer, "vertical", x2 - x1, y1, height - y2, x1 >= 0 and x2 <= width))
                else:
                    found.add((layer, "horizontal", y2 - y1, x1, width - x2, y1 >= 0 and y2 <= height))
        return found

    def counted(macro, name):
        return sum(len(rects) for rects in macro.pins[name].shapes.values())

    differ = []
    for name in supplies:
        ours, theirs = stripes(candidate, name), stripes(reference, name)
        if ours != theirs or not all(inside for *_, inside in ours):
            differ.append(name)
    kinds = sorted({(layer, direction, across, start, end) for name in supplies
                    for layer, direction, across, start, end, _ in stripes(reference, name)})
    report.check(not differ, f"supply pin stripes of {len(supplies)} pins ("
                 + ", ".join(f"{name} {counted(candidate, name)} against {counted(reference, name)}" for name in supplies)
                 + "), each the reference's layer, direction, width and end distances ("
                 + "; ".join(f"{layer} {direction} {microns(across)} um wide, {microns(start)} and {microns(end)} um"
                             for layer, direction, across, start, end in kinds) + ")"
                 + (f": {short(differ, 3)} differ" if differ else ""))


def compare_derivative_order(report, reference_order, candidate_order, reference, candidate):
    def entries(order):
        return [tuple(entry[:4]) for entry in order]

    differ = [(index, ours, theirs) for index, (ours, theirs)
              in enumerate(zip(entries(candidate_order), entries(reference_order))) if ours != theirs]
    first = f": entry {differ[0][0] + 1} is '{' '.join(differ[0][1])}' against '{' '.join(differ[0][2])}'" if differ else ""
    report.check(not differ and len(candidate_order) == len(reference_order),
                 f"pin order by edge, index, pin and layer: {len(candidate_order)} entries against"
                 f" {len(reference_order)}, {len(differ)} differ{first}")

    ours, theirs = edge_order(edge_shapes(candidate)), edge_order(edge_shapes(reference))
    differ = [(index, mine, other) for index, (mine, other) in enumerate(zip(ours, theirs)) if mine != other]
    first = f": entry {differ[0][0] + 1} is '{' '.join(differ[0][1])}' against '{' '.join(differ[0][2])}'" if differ else ""
    counts = ", ".join(f"{edge} {sum(entry[0] == edge for entry in ours)}" for edge in EDGES)
    report.check(not differ and len(ours) == len(theirs),
                 f"pin order along the edges of the abstracts' shapes: {len(ours)} pins ({counts}) against"
                 f" {len(theirs)}, {len(differ)} differ{first}")

    order_on_shapes(report, candidate_order, candidate)


def list_moved_pins(report, reference, candidate):
    ours, theirs = edge_shapes(candidate), edge_shapes(reference)
    kept = moved = 0
    for edge, _, name, _ in edge_order(theirs):
        if name not in ours:
            continue
        old, new = theirs[name][2:], ours[name][2:]
        if old == new:
            kept += 1
            continue
        moved += 1
        report.note(f"pin {name} on the {edge} edge moved from {half_microns(old[0])} {half_microns(old[1])}"
                    f" to {half_microns(new[0])} {half_microns(new[1])} um")
    report.note(f"pin positions from the die's lower-left corner: {moved} moved,"
                f" {kept} kept the reference's")


def obstruction_coverage(macro, rects, keepout):
    """Describe how a layer's obstructions cover the die outside the keep-out."""
    die = (0, 0) + macro.size
    beyond = area(outside(rects, [die]))
    if not rects:
        return "open"
    uncovered = area(outside([die], rects + [keepout]))
    if uncovered == 0 and beyond == 0:
        return "closed"
    return f"partly closed ({um2(uncovered)} um2 open, {um2(beyond)} um2 beyond the die)"


def compare_moved_obstructions(report, reference, candidate, keepout_layers, place):
    keepouts = {}
    for role, macro in (("reference", reference), ("candidate", candidate)):
        keepout = keepouts[role] = keepout_at(macro, place)
        text = f"keep-out of the {role} at {' '.join(microns(value) for value in keepout)} um"
        try:
            hole = keepout_of(macro)
        except Unreadable as error:
            report.check(False, f"{text}: {error}")
            continue
        report.check(hole == keepout, text + (", the hole in its M1 obstructions" if hole == keepout else
                                              f", against the hole in its M1 obstructions at"
                                              f" {' '.join(microns(value) for value in hole)} um"))

    shift = (keepouts["reference"][0] - keepouts["candidate"][0], keepouts["reference"][1] - keepouts["candidate"][1])
    for layer in sorted(set(reference.obstructions) | set(candidate.obstructions) | set(keepout_layers)):
        ours, theirs = candidate.obstructions.get(layer, []), reference.obstructions.get(layer, [])
        ours_coverage = obstruction_coverage(candidate, ours, keepouts["candidate"])
        theirs_coverage = obstruction_coverage(reference, theirs, keepouts["reference"])
        report.check(ours_coverage == theirs_coverage and ours_coverage in ("open", "closed"),
                     f"{layer} obstructions outside the keep-out: {ours_coverage} against the reference's {theirs_coverage}")

        ours = outside(clip(ours, keepouts["candidate"]), [])
        theirs = outside(clip(theirs, keepouts["reference"]), [])
        if layer in keepout_layers:
            report.check(area(ours) <= area(theirs), f"{layer} obstructions over the keep-out within the reference's:"
                         f" candidate {um2(area(ours))} um2 over its own, reference {um2(area(theirs))} um2 over its own")
            continue
        ours = [(x1 + shift[0], y1 + shift[1], x2 + shift[0], y2 + shift[1]) for x1, y1, x2, y2 in ours]
        extra, lacking = difference(theirs, ours)
        report.check(extra == 0 and lacking == 0, f"{layer} obstructions over the keep-out equal, placed from its"
                     f" corner: {um2(extra)} um2 in the candidate only, {um2(lacking)} um2 in the reference only")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--pin-order", nargs=2, type=Path, required=True, metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--keepout-layers", nargs="+", required=True,
                        help="layers whose obstructions over the keep-out may be smaller than the reference's")
    parser.add_argument("--derivative", action="store_true",
                        help="the candidate lies on another outline, with its pins moved along their edges")
    parser.add_argument("--size", nargs=2, metavar=("WIDTH", "HEIGHT"), help="the candidate's outline in um")
    parser.add_argument("--keepout", nargs=3, metavar=("X", "Y", "SIDE"),
                        help="the keep-out's centre as fractions of the outline and its side in um")
    args = parser.parse_args()
    if args.derivative != bool(args.size) or args.derivative != bool(args.keepout):
        parser.error("--derivative goes with --size and --keepout")
    try:
        if args.derivative:
            size = tuple(nanometres(value, "--size") for value in args.size)
            place = (Decimal(args.keepout[0]), Decimal(args.keepout[1]), nanometres(args.keepout[2], "--keepout"))
    except (Unreadable, InvalidOperation) as error:
        parser.error(str(error))

    report = Report()
    try:
        reference, candidate = read_lef(args.reference), read_lef(args.candidate)
    except Unreadable as error:
        report.check(False, str(error))
        print("compare_lef: the abstracts could not be read")
        sys.exit(1)

    if args.derivative:
        compare_outlines(report, reference, candidate, size)
        compare_moved_pins(report, reference, candidate)
        try:
            compare_derivative_order(report, read_order(args.pin_order[0]), read_order(args.pin_order[1]),
                                     reference, candidate)
        except Unreadable as error:
            report.check(False, f"pin order: {error}")
        list_moved_pins(report, reference, candidate)
        compare_moved_obstructions(report, reference, candidate, args.keepout_layers, place)
    else:
        compare_macros(report, reference, candidate)
        compare_pins(report, reference, candidate)
        try:
            compare_order(report, read_order(args.pin_order[0]), read_order(args.pin_order[1]), candidate)
        except Unreadable as error:
            report.check(False, f"pin order: {error}")
        compare_obstructions(report, reference, candidate, args.keepout_layers)

    if report.failures:
        print(f"compare_lef: {report.failures} of {report.items} items failed for {args.candidate}")
        sys.exit(1)
    print(f"compare_lef: every one of {report.items} items passed for {args.candidate}")


if __name__ == "__main__":
    main()
