#!/usr/bin/env python3
"""Plan, check and look up the spare cells of garret_npd."""

import argparse
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Lef, Unreadable, read, read_make_variables, read_tcl_settings  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
# cells of the clock trees, as the tree builder and the clock stage name them
CLOCK_TREE = re.compile(r"^(clkbuf|clkmouth|clkpocket)")
# pins that join units without carrying their data
SIDE_PINS = {"SI", "SE", "CLK", "GCLK", "ENA"}
MAX_PATH_FANOUT = 32


class Layout:
    """Components, connections, rows and blockages of a DEF, without its wires."""

    def __init__(self, path):
        text = read(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
        if not units:
            raise Unreadable(f"{path} has no UNITS")
        self.scale = float(units.group(1))
        self.rows = {}
        heights = sorted(set(float(value) for value in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.MULTILINE)))
        self.row_height = min(b - a for a, b in zip(heights, heights[1:])) / self.scale if len(heights) > 1 else 0.27
        for name, x, y, count, step in re.findall(
                r"^\s*ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.MULTILINE):
            x0 = float(x) / self.scale
            self.rows[name] = (x0, float(y) / self.scale, x0 + int(count) * float(step) / self.scale)
        self.blockages = []
        blockages = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.MULTILINE | re.DOTALL)
        if blockages:
            for statement in blockages.group(1).split(";"):
                if "PLACEMENT" in statement:
                    values = [float(value) / self.scale for value in re.findall(r"-?\d+", statement.split("RECT")[1])]
                    self.blockages.append(("soft" if "SOFT" in statement else "hard", tuple(values[:4])))
        self.components = {}
        self.nets = {}
        for name in ("COMPONENTS", "NETS"):
            match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.MULTILINE | re.DOTALL)
            if match is None:
                raise Unreadable(f"{path} has no {name} section")
            statements = [item for item in re.split(r";\s*\n", match.group(2)) if item.strip().startswith("-")]
            if len(statements) != int(match.group(1)):
                raise Unreadable(f"{path}: {name} declares {match.group(1)} items, {len(statements)} found")
            for statement in statements:
                words = statement.split()
                if name == "COMPONENTS":
                    placed = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    if placed is None:
                        raise Unreadable(f"{path}: component {words[1]} is not placed")
                    self.components[words[1]] = {
                        "master": words[2], "x": float(placed.group(2)) / self.scale,
                        "y": float(placed.group(3)) / self.scale, "status": placed.group(1)}
                else:
                    head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", statement, maxsplit=1)[0]
                    self.nets[words[1]] = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                           if inst != "PIN"]
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net


def closed_regions(layout):
    """Placement blockages and clock pocket rows, where no spare may stand."""
    pockets = [("pocket", (x0, y, x1, y + layout.row_height)) for row, (x0, y, x1) in layout.rows.items()
               if row.startswith("POCKET_")]
    return layout.blockages + pockets


def inside(point, region):
    return region[0] <= point[0] <= region[2] and region[1] <= point[1] <= region[3]


def settings_of(path):
    settings = read_tcl_settings(path)
    needed = ("fraction", "reach", "mix", "tie_cell", "ties", "units")
    missing = [key for key in needed if f"spare({key})" not in settings]
    if missing:
        raise Unreadable(f"{path} sets no spare({', spare('.join(missing)})")
    words = settings["spare(mix)"].split()
    mix = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]
    units = {}
    for entry in settings["spare(units)"].split():
        unit, prefixes = entry.split(":")
        units[unit] = prefixes.split(",")
    return {"fraction": float(settings["spare(fraction)"]), "reach": float(settings["spare(reach)"]),
            "mix": mix, "tie_cell": settings["spare(tie_cell)"], "ties": int(settings["spare(ties)"]),
            "units": units}


def physical_masters(path):
    names = {line.strip() for line in read(path).splitlines() if line.strip() and not line.startswith("#")}
    if not names:
        raise Unreadable(f"{path} lists no cells")
    return names


def logic_cells(layout, physical, lef, open_only=False):
    """Placed standard cells that carry logic, spares left out; with open_only,
    also those in a pin channel or clock pocket, where no spare can stand."""
    regions = [region for _, region in closed_regions(layout)] if open_only else []
    cells = {}
    for name, component in layout.components.items():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise Unreadable(f"no LEF view of {component['master']}")
        if component["master"] in physical or macro["class"].startswith("BLOCK") or SPARE.match(name) or \
                CLOCK_TREE.match(name):
            continue
        width, height = macro["size"]
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        if not any(inside(centre, region) for region in regions):
            cells[name] = centre
    return cells


def units_by_data_flow(layout, cells, units):
    """Each logic cell takes the unit of the nearest named register along its nets."""
    prefix_unit = {prefix: unit for unit, prefixes in units.items() for prefix in prefixes}
    neighbours = defaultdict(set)
    for pins in layout.nets.values():
        members = {inst for inst, pin in pins if pin not in SIDE_PINS and inst in cells}
        if 1 < len(members) <= MAX_PATH_FANOUT:
            for inst in members:
                neighbours[inst].update(members - {inst})
    unit_of = {}
    queue = deque()
    for name in sorted(cells):
        unit = prefix_unit.get(name.lstrip("\\").split(".")[0])
        if unit:
            unit_of[name] = unit
            queue.append(name)
    while queue:
        name = queue.popleft()
        for other in sorted(neighbours[name]):
            if other not in unit_of:
                unit_of[other] = unit_of[name]
                queue.append(other)
    placed = [(cells[name], unit) for name, unit in unit_of.items()]
    for name in sorted(set(cells) - set(unit_of)):
        x, y = cells[name]
        unit_of[name] = min(placed, key=lambda entry: (entry[0][0] - x) ** 2 + (entry[0][1] - y) ** 2)[1]
    return unit_of


def kmeans(points, count):
    """Lloyd's iterations from a farthest-point start; deterministic."""
    centre_x = sum(x for x, _ in points) / len(points)
    centre_y = sum(y for _, y in points) / len(points)
    centres = [min(points, key=lambda p: (p[0] - centre_x) ** 2 + (p[1] - centre_y) ** 2)]
    while len(centres) < count:
        centres.append(max(points, key=lambda p: min((p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2 for c in centres)))
    for _ in range(40):
        groups = [[] for _ in centres]
        for point in points:
            nearest = min(range(len(centres)),
                          key=lambda index: (point[0] - centres[index][0]) ** 2 + (point[1] - centres[index][1]) ** 2)
            groups[nearest].append(point)
        moved = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) if group else centre
                 for group, centre in zip(groups, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def plan(args):
    settings = settings_of(args.config)
    lef = Lef(lef_paths(args.tech_setup))
    layout = Layout(args.def_file)
    physical = physical_masters(args.physical)
    every_cell = logic_cells(layout, physical, lef)
    unit_of = units_by_data_flow(layout, every_cell, settings["units"])
    cells = logic_cells(layout, physical, lef, open_only=True)
    cluster_cells = sum(count for _, count in settings["mix"]) + settings["ties"]
    total = max(1, round(settings["fraction"] * len(cells) / cluster_cells))
    members = defaultdict(list)
    for name in sorted(cells):
        members[unit_of[name]].append(name)

    # clusters in proportion to each unit's cells, at least one each
    shares = {unit: total * len(names) / len(cells) for unit, names in members.items()}
    allotted = {unit: max(1, int(share)) for unit, share in shares.items()}
    for unit in sorted(shares, key=lambda unit: shares[unit] - int(shares[unit]), reverse=True):
        if sum(allotted.values()) >= total:
            break
        allotted[unit] += 1

    # each centre moves onto the nearest cell of its unit, inside the rows
    clusters = []
    for unit in sorted(members):
        for centre in kmeans([cells[name] for name in members[unit]], allotted[unit]):
            clusters.append([unit, cells[min(members[unit], key=lambda name: distance(cells[name], centre))]])

    # More clusters go where a cell is out of reach. The spares land a few
    # microns from their centre once legalized, so the plan covers every cell
    # with that much to spare.
    reach = settings["reach"] - args.legalize_margin
    added = 0
    while True:
        uncovered = [name for name in sorted(cells)
                     if min(distance(cells[name], centre) for _, centre in clusters) > reach]
        if not uncovered:
            break
        best = max(uncovered, key=lambda name: sum(distance(cells[name], cells[other]) <= reach for other in uncovered))
        clusters.append([unit_of[best], cells[best]])
        added += 1

    worst = max(min(distance(point, centre) for _, centre in clusters) for point in cells.values())
    with open(args.output, "w") as plan_file:
        plan_file.write(f"# generated by scripts/spares.py plan from {args.def_file}; do not edit\n")
        plan_file.write(f"# {len(every_cell)} logic cells, {len(every_cell) - len(cells)} of them in pin channels "
                        f"or clock pockets, {len(clusters)} clusters of {cluster_cells} cells "
                        f"({total} by share of logic, {added} added for reach), worst planned distance {worst:.1f} um\n")
        for index, (unit, (x, y)) in enumerate(clusters):
            plan_file.write(f"cluster {index:02d} {unit} {x:.3f} {y:.3f}\n")
    for unit in sorted(members):
        count = sum(1 for cluster_unit, _ in clusters if cluster_unit == unit)
        print(f"plan: {unit} {len(members[unit])} cells {count} clusters")
    print(f"plan: {len(clusters)} clusters, {len(clusters) * cluster_cells} cells, "
          f"{100.0 * len(clusters) * cluster_cells / len(every_cell):.2f}% of {len(every_cell)} logic cells "
          f"({len(every_cell) - len(cells)} in pin channels or clock pockets), "
          f"worst planned distance {worst:.1f} um")
    return 0


def lef_paths(tech_setup):
    variables = read_make_variables(tech_setup)
    return variables["TECH_LEF"] + variables["CELL_LEFS"] + variables["MACRO_LEFS"]


def read_plan(path):
    clusters = {}
    for line in read(path).splitlines():
        words = line.split()
        if words and words[0] == "cluster":
            clusters[words[1]] = (words[2], float(words[3]), float(words[4]))
    if not clusters:
        raise Unreadable(f"{path} holds no clusters")
    return clusters


def spares_of(layout, lef):
    found = {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match:
            macro = lef.macros[component["master"]]
            found[name] = dict(component, cluster=match.group(1), size=macro["size"], pins=macro["pins"])
    return found


def free_pins(layout, name, spare):
    """Inputs on a spare tie net and outputs that drive nothing."""
    pins = []
    for pin, info in sorted(spare["pins"].items()):
        if info["use"] in ("POWER", "GROUND"):
            continue
        net = layout.pin_net.get((name, pin))
        if info["direction"] == "OUTPUT" and net is None:
            pins.append(pin)
        elif info["direction"] == "INPUT" and net is not None and SPARE.match(net):
            pins.append(pin)
    return pins


def check(args):
    settings = settings_of(args.config)
    lef = Lef(lef_paths(args.tech_setup))
    layout = Layout(args.def_file)
    clusters = read_plan(args.plan)
    spares = spares_of(layout, lef)
    failures = 0

    def report(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        failures += 0 if passed else 1

    # amount and mix
    expected = defaultdict(int)
    for master, count in settings["mix"]:
        expected[master] += count * len(clusters)
    expected[settings["tie_cell"]] += settings["ties"] * len(clusters)
    found = defaultdict(int)
    for spare in spares.values():
        found[spare["master"]] += 1
    for master in sorted(set(expected) | set(found)):
        report(found[master] == expected[master], f"{found[master]} spare {master} (planned {expected[master]})")
    physical = physical_masters(args.physical)
    every_cell = logic_cells(layout, physical, lef)
    cells = logic_cells(layout, physical, lef, open_only=True)
    share = 100.0 * len(spares) / len(every_cell)
    report(1.0 <= share <= 2.0, f"{len(spares)} spares are {share:.2f}% of {len(every_cell)} logic cells (1% to 2%)")
    stray = sorted(set(spares[name]["cluster"] for name in spares) - set(clusters))
    report(not stray, f"every spare belongs to a planned cluster{': not ' + ' '.join(stray) if stray else ''}")

    # spares that a metal-only change has taken, from its edit table
    used = set()
    if args.used:
        with open(args.used) as handle:
            for line in handle:
                instance = line.split()[0].split("/")[0] if line.split() else ""
                if SPARE.match(instance) and "/" in line.split()[0]:
                    used.add(instance)
        unknown = sorted(used - set(spares))
        report(bool(used) and not unknown, f"{len(used)} spares used by the change, all of them planned spares"
               + (f": not {' '.join(unknown)}" if unknown else ""))
        wired = []
        for name in sorted(used & set(spares)):
            for pin, info in spares[name]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.pin_net.get((name, pin))
                loads = [inst for inst, _ in layout.nets.get(net, []) if inst != name] if net else []
                if net is None or SPARE.match(net) or not loads:
                    wired.append(f"{name}/{pin}")
        report(not wired, "every pin of a used spare is on a net of the change"
               + (f": not {' '.join(wired)}" if wired else ""))
        left = defaultdict(int)
        for name, spare in spares.items():
            if name not in used:
                left[spare["master"]] += 1
        print("NOTE spares left: " + ", ".join(f"{master} {count}" for master, count in sorted(left.items())))

    # ties and open outputs
    loose = []
    for name, spare in sorted(spares.items()):
        if name in used:
            continue
        for pin, info in spare["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((name, pin))
            if spare["master"] == settings["tie_cell"]:
                tied = net is not None and SPARE.match(net) and all(SPARE.match(inst) for inst, _ in layout.nets[net])
            elif info["direction"] == "INPUT":
                driver = [inst for inst, _ in layout.nets.get(net, []) if layout.components[inst]["master"]
                          == settings["tie_cell"]] if net else []
                tied = net is not None and SPARE.match(net) and len(driver) == 1 and \
                    spares[driver[0]]["cluster"] == spare["cluster"]
            else:
                tied = net is None
            if not tied:
                loose.append(f"{name}/{pin}")
    report(not loose, f"every {'unused ' if used else ''}spare input is on its cluster's tie cell and every output is open"
           + (f": not {' '.join(loose[:10])}" if loose else ""))

    # nothing in the keep-out, the pin channels or the clock pockets
    blocked = []
    for name, spare in sorted(spares.items()):
        width, height = spare["size"]
        box = (spare["x"], spare["y"], spare["x"] + width, spare["y"] + height)
        for kind, region in closed_regions(layout):
            if box[0] < region[2] - 0.001 and region[0] < box[2] - 0.001 and \
                    box[1] < region[3] - 0.001 and region[1] < box[3] - 0.001:
                blocked.append(f"{name} in a {kind} region at ({box[0]:.3f}, {box[1]:.3f})")
    report(not blocked, "no spare in the keep-out, a pin channel or a clock pocket"
           + (f": {'; '.join(blocked[:5])}" if blocked else ""))

    # reach from every logic cell
    centres = {}
    for cluster in sorted(set(spare["cluster"] for spare in spares.values())):
        members = [spare for spare in spares.values() if spare["cluster"] == cluster]
        centres[cluster] = (sum(spare["x"] + spare["size"][0] / 2 for spare in members) / len(members),
                            sum(spare["y"] + spare["size"][1] / 2 for spare in members) / len(members))
        spread = max(distance(centres[cluster], (spare["x"], spare["y"])) for spare in members)
        print(f"NOTE cluster {cluster} {clusters.get(cluster, ('unplanned',))[0]} at "
              f"({centres[cluster][0]:.1f}, {centres[cluster][1]:.1f}) {len(members)} cells within {spread:.1f} um")
    if centres:
        worst_name = max(cells, key=lambda name: min(distance(cells[name], centre) for centre in centres.values()))
        worst = min(distance(cells[worst_name], centre) for centre in centres.values())
        report(worst <= settings["reach"], f"every logic cell is within {worst:.1f} um of a cluster "
               f"(limit {settings['reach']:.1f} um, worst {worst_name}; {len(every_cell) - len(cells)} cells "
               "in pin channels and clock pockets left out)")
    else:
        report(False, "no spare cluster found")
    print(f"spares: {len(spares)} cells in {len(centres)} clusters, {failures} failed")
    return 1 if failures else 0


def near(args):
    lef = Lef(lef_paths(args.tech_setup))
    layout = Layout(args.def_file)
    if args.inst:
        if args.inst not in layout.components:
            raise Unreadable(f"no instance {args.inst} in {args.def_file}")
        component = layout.components[args.inst]
        width, height = lef.macros[component["master"]]["size"]
        where = (component["x"] + width / 2, component["y"] + height / 2)
    else:
        where = tuple(args.at)
    spares = spares_of(layout, lef)
    if not spares:
        raise Unreadable(f"{args.def_file} holds no spare cells")
    rows = []
    for name, spare in spares.items():
        pins = free_pins(layout, name, spare)
        if args.master and not re.search(args.master, spare["master"]):
            continue
        centre = (spare["x"] + spare["size"][0] / 2, spare["y"] + spare["size"][1] / 2)
        rows.append((distance(where, centre), name, spare["master"], centre, pins))
    rows.sort()
    print(f"spares nearest ({where[0]:.2f}, {where[1]:.2f})" + (f", {args.inst}" if args.inst else ""))
    print(f"{'distance_um':>11}  {'instance':<24} {'cell':<22} {'x_um':>8} {'y_um':>8}  free pins")
    for gap, name, master, centre, pins in rows[:args.count]:
        print(f"{gap:11.2f}  {name:<24} {master:<22} {centre[0]:8.2f} {centre[1]:8.2f}  {' '.join(pins) or '-'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("plan", "check", "near"):
        command = commands.add_parser(name)
        command.add_argument("def_file", metavar="DEF")
        command.add_argument("--tech-setup", required=True)
        if name != "near":
            command.add_argument("--config", required=True)
            command.add_argument("--physical", required=True)
    commands.choices["plan"].add_argument("-o", "--output", required=True)
    commands.choices["plan"].add_argument("--legalize-margin", type=float, default=2.0)
    commands.choices["check"].add_argument("--plan", required=True)
    commands.choices["check"].add_argument("--used", help="edit table of a metal-only change, whose spares are in use")
    place = commands.choices["near"].add_mutually_exclusive_group(required=True)
    place.add_argument("--inst")
    place.add_argument("--at", type=float, nargs=2, metavar=("X_UM", "Y_UM"))
    commands.choices["near"].add_argument("--count", type=int, default=10)
    commands.choices["near"].add_argument("--master", help="regular expression on the cell name")
    args = parser.parse_args()
    try:
        return {"plan": plan, "check": check, "near": near}[args.command](args)
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
