#!/usr/bin/env python3
"""Count the instances of a netlist or DEF by threshold flavour, and hold them to the Vt targets.

Standard cells are counted by the suffix of their master (_R, _L, _SL, _SRAM).
Tap, filler and decap cells, the SRAM macros and other hard blocks are listed
apart and left out of the share, which counts logic cells only. The check fails
on any SLVT cell, on RVT below the least share, on a cell of a flavour outside
the set-up or of no known kind, and on input it can't read.
"""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify",
}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error}") from error


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Unreadable("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.MULTILINE)
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"COMPONENTS declares {section.group(1)} instances, {len(masters)} found")
    return Counter(master for _, master in masters)


def verilog_masters(text, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        instances = Counter()
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|\w+)\s*(#\s*\(.*\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(", statement, re.DOTALL)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                instances[match.group(1)] += 1
        modules[name] = instances
    if not modules:
        raise Unreadable("no module found")

    used = {cell for instances in modules.values() for cell in instances}
    tops = [top] if top else [name for name in modules if name not in used]
    if len(tops) != 1 or tops[0] not in modules:
        raise Unreadable(f"can't tell the top module (candidates: {', '.join(tops) or 'none'}); give --top")

    def flatten(name, seen):
        if name in seen:
            raise Unreadable(f"module {name} instantiates itself")
        total = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, inner in flatten(cell, seen | {name}).items():
                    total[leaf] += inner * count
            else:
                total[cell] += count
        return total

    return flatten(tops[0], set())


def classify(masters):
    groups = {name: Counter() for name in ("RVT", "LVT", "SLVT", "SRAM", "physical", "macro", "other")}
    for master, count in masters.items():
        match = STANDARD_CELL.match(master)
        if PHYSICAL.match(master):
            groups["physical"][master] += count
        elif match:
            groups[FLAVOURS[match.group(1)]][master] += count
        elif MACRO.match(master):
            groups["macro"][master] += count
        else:
            groups["other"][master] += count
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="gate-level Verilog (.v, .v.gz) or DEF (.def, .def.gz)")
    parser.add_argument("--top", help="top module of a Verilog netlist (default: the one no other instantiates)")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="least RVT share of logic cells, in percent (30)")
    args = parser.parse_args()

    path = Path(args.design)
    try:
        text = read_text(path)
        is_def = path.name.endswith((".def", ".def.gz"))
        masters = def_masters(text) if is_def else verilog_masters(text, args.top)
        if not masters:
            raise Unreadable("no instance found")
    except Unreadable as error:
        print(f"vt_report: FAIL: {path}: {error}")
        return 2

    groups = classify(masters)
    logic = sum(sum(groups[name].values()) for name in ("RVT", "LVT", "SLVT", "SRAM"))
    print(f"vt_report: {path}")
    print(f"{'kind':10} {'instances':>10} {'share':>8}")
    for name, cells in groups.items():
        count = sum(cells.values())
        share = f"{100.0 * count / logic:7.2f}%" if logic and name in ("RVT", "LVT", "SLVT", "SRAM") else "       -"
        print(f"{name:10} {count:10d} {share}")
    print(f"{'logic':10} {logic:10d}")
    print("shares count logic cells only; physical (tap, filler, decap) and macros are listed apart")

    faults = []
    if groups["SLVT"]:
        faults.append(f"{sum(groups['SLVT'].values())} SLVT instances, e.g. {', '.join(sorted(groups['SLVT'])[:5])}")
    if groups["SRAM"]:
        faults.append(f"{sum(groups['SRAM'].values())} SRAM-flavour instances, which the set-up leaves out")
    if groups["other"]:
        faults.append(f"{sum(groups['other'].values())} instances of unknown cells, e.g. {', '.join(sorted(groups['other'])[:5])}")
    if not logic:
        faults.append("no standard-cell instance")
    elif 100.0 * sum(groups["RVT"].values()) / logic < args.min_rvt:
        faults.append(f"RVT is {100.0 * sum(groups['RVT'].values()) / logic:.2f}% of logic cells, below {args.min_rvt:g}%")

    for fault in faults:
        print(f"vt_report: FAIL: {fault}")
    if not faults:
        print("vt_report: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
