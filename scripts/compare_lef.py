#!/usr/bin/env python3
"""Compare a block's abstract LEF and pin order with those of a reference abstract of the same outline and pins."""

import argparse
import sys
from decimal import Decimal, InvalidOperation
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


def compare_pins(report, reference, candidate):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path)
    parser.add_argument("candidate", type=Path)
    parser.add_argument("--pin-order", nargs=2, type=Path, required=True, metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--keepout-layers", nargs="+", required=True,
                        help="layers whose obstructions over the keep-out may be smaller than the reference's")
    args = parser.parse_args()

    report = Report()
    try:
        reference, candidate = read_lef(args.reference), read_lef(args.candidate)
    except Unreadable as error:
        report.check(False, str(error))
        print("compare_lef: the abstracts could not be read")
        sys.exit(1)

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
