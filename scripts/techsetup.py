#!/usr/bin/env python3
"""Build the SLVT-free ASAP7 technology set-up under build/tech.

The set-up is a subset of the installed kit: RVT and LVT standard cells, the
SRAM macros of the design and its levels, and cell lists that bar what must not be used.
Nothing is added or edited, so the kit's rule decks still apply.
"""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FLAVOURS = (("RVT", "R"), ("LVT", "L"))
MACROS = ("fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32")

# liberty groups and the release of each that the kit's flow loads
LIBERTY_GROUPS = (
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SIMPLE", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
)

CELL_PATTERN = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.MULTILINE)
MACRO_PATTERN = re.compile(r"^MACRO\s+(\S+)", re.MULTILINE)


def kit_inputs(platform, pdk):
    """Every kit file that the set-up reads, keyed by its place in build/tech."""
    inputs = {"lef/asap7_tech_1x_201209.lef": platform / "lef/asap7_tech_1x_201209.lef"}
    for _, tag in FLAVOURS:
        name = f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        inputs[f"lef/{name}"] = platform / "lef" / name
    for macro in MACROS:
        inputs[f"lef/{macro}.lef"] = platform / "lef" / f"{macro}.lef"
        inputs[f"lib/{macro}.lib"] = platform / "lib/NLDM" / f"{macro}.lib"
    for corner in CORNERS:
        for flavour, _ in FLAVOURS:
            for group, release, suffix in LIBERTY_GROUPS:
                stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}"
                inputs[f"lib/{corner}/{stem}.lib"] = platform / "lib/NLDM" / f"{stem}{suffix}"
    for _, tag in FLAVOURS:
        inputs[f"gds/asap7sc7p5t_28_{tag}_220121a.gds"] = platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds"
        inputs[f"cdl/asap7sc7p5t_28_{tag}.cdl"] = pdk / "netlist" / f"asap7sc7p5t_28_{tag}.cdl"
    return inputs


def barred_flavour_libraries(platform):
    """Liberty files of the flavours that the set-up leaves out, read only to list their cells."""
    barred = {}
    for flavour in ("SLVT", "SRAM"):
        barred[flavour] = [
            platform / "lib/NLDM" / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{release}{suffix}"
            for group, release, suffix in LIBERTY_GROUPS
        ]
    return barred


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        return handle.read()


def digest(paths, extra):
    total = hashlib.sha256()
    total.update(Path(__file__).read_bytes())
    total.update(extra.encode())
    for path in paths:
        total.update(str(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def liberty_cells(paths):
    cells = []
    for path in paths:
        cells.extend(CELL_PATTERN.findall(read_text(path)))
    return sorted(set(cells))


def dont_use_groups(usable_cells, barred):
    """Groups of barred cells, each with the reason written above it in the list."""
    def matching(pattern):
        return [cell for cell in usable_cells if re.fullmatch(pattern, cell)]

    return [
        ("SLVT: this mask set has no SLVT implant", barred["SLVT"]),
        ("SRAM threshold flavour: not part of the RVT and LVT set-up", barred["SRAM"]),
        ("DFFHQx4, DFFLQx4: no scan twin with a Q output, so scan replacement can't swap them",
         matching(r"DFF[HL]Qx4_ASAP7_75t_[RL]")),
        ("DFFASRHQNx1: asynchronous set and reset, which no scan flop has",
         matching(r"DFFASRHQNx1_ASAP7_75t_[RL]")),
        ("latches: the design is edge-triggered only",
         matching(r"D[HL]Lx\d_ASAP7_75t_[RL]")),
        ("x1p and xp sizes: barred by the kit's stock flow for routability; HB hold buffers stay usable",
         [cell for cell in matching(r".*(x1p|xp)\d*_ASAP7_75t_[RL]") if not cell.startswith("HB")]),
    ]


def write_list(path, lines, header):
    path.write_text("".join(f"# {line}\n" for line in header) + "".join(f"{line}\n" for line in lines))


def build(out, platform, pdk):
    inputs = kit_inputs(platform, pdk)
    barred = barred_flavour_libraries(platform)
    missing = [str(path) for path in list(inputs.values()) + sum(barred.values(), []) if not path.is_file()]
    if missing:
        sys.exit("techsetup: missing kit files:\n  " + "\n  ".join(missing))

    sources = sorted(set(inputs.values()) | set(sum(barred.values(), [])))
    stamp = digest(sources, json.dumps([str(out), sorted((key, str(value)) for key, value in inputs.items())]))
    stamp_file = out / "stamp"
    if stamp_file.is_file() and stamp_file.read_text().strip() == stamp and (out / "setup.tcl").is_file():
        print(f"techsetup: {out} is up to date")
        return

    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    for target, source in inputs.items():
        destination = staging / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        if source.suffix == ".gz":
            destination.write_text(read_text(source))
        else:
            shutil.copyfile(source, destination)

    generated = "generated by scripts/techsetup.py from the installed ASAP7 kit; do not edit"
    libraries = {corner: sorted(key for key in inputs if key.startswith(f"lib/{corner}/")) for corner in CORNERS}
    rvt_first = {corner: [key for key in libraries[corner] if "_RVT_" in key]
                 + [key for key in libraries[corner] if "_LVT_" in key] for corner in CORNERS}
    macro_libraries = [f"lib/{macro}.lib" for macro in MACROS]

    cells = liberty_cells(staging / key for key in rvt_first["TT"])
    barred_cells = {flavour: liberty_cells(paths) for flavour, paths in barred.items()}
    groups = dont_use_groups(cells, barred_cells)
    dont_use = set(sum((names for _, names in groups), []))
    usable = [cell for cell in cells if cell not in dont_use]

    with open(staging / "dont_use.txt", "w") as handle:
        handle.write(f"# {generated}\n")
        for reason, names in groups:
            handle.write(f"\n# {reason}\n")
            handle.writelines(f"{name}\n" for name in names)
    write_list(staging / "usable.txt", usable, [generated, "RVT and LVT logic cells that synthesis and repair may use"])

    physical = []
    for _, tag in FLAVOURS:
        lef = (staging / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef").read_text()
        physical += [name for name in MACRO_PATTERN.findall(lef) if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    write_list(staging / "physical.txt", sorted(physical), [generated, "tap, filler and decap cells (LEF only, no timing view)"])

    def absolute(keys):
        return [str(out / key) for key in keys]

    lefs = {
        "tech": absolute(["lef/asap7_tech_1x_201209.lef"]),
        "cells": absolute(f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for _, tag in FLAVOURS),
        "macros": absolute(f"lef/{macro}.lef" for macro in MACROS),
    }
    gds = absolute(key for key in inputs if key.startswith("gds/"))
    cdl = absolute(key for key in inputs if key.startswith("cdl/"))

    for corner in CORNERS:
        write_list(staging / f"lib_{corner}.list", absolute(rvt_first[corner]) + absolute(macro_libraries),
                   [generated, f"{corner} Liberty: RVT, then LVT, then the typical-only macros"])
    write_list(staging / "lef.list", lefs["tech"] + lefs["cells"] + lefs["macros"], [generated, "technology LEF first"])
    write_list(staging / "gds.list", gds, [generated, "standard-cell GDS; the fakeram macros have none"])
    write_list(staging / "cdl.list", cdl, [generated])

    with open(staging / "setup.tcl", "w") as handle:
        handle.write(f"# {generated}\n")
        handle.write(f"set tech_lef {lefs['tech'][0]}\n")
        handle.write(f"set cell_lefs [list {' '.join(lefs['cells'])}]\n")
        handle.write(f"set macro_lefs [list {' '.join(lefs['macros'])}]\n")
        for corner in CORNERS:
            handle.write(f"set cell_libs_{corner} [list {' '.join(absolute(rvt_first[corner]))}]\n")
        handle.write(f"set macro_libs [list {' '.join(absolute(macro_libraries))}]\n")
        handle.write(f"set macro_cells [list {' '.join(MACROS)}]\n")
        handle.write(f"set gds_files [list {' '.join(gds)}]\n")
        handle.write(f"set cdl_files [list {' '.join(cdl)}]\n")
        handle.write(f"set dont_use_file {out / 'dont_use.txt'}\n")

    with open(staging / "setup.mk", "w") as handle:
        handle.write(f"# {generated}\n")
        handle.write(f"TECH_LEF := {lefs['tech'][0]}\n")
        handle.write(f"CELL_LEFS := {' '.join(lefs['cells'])}\n")
        handle.write(f"MACRO_LEFS := {' '.join(lefs['macros'])}\n")
        for corner in CORNERS:
            handle.write(f"CELL_LIBS_{corner} := {' '.join(absolute(rvt_first[corner]))}\n")
        handle.write(f"MACRO_LIBS := {' '.join(absolute(macro_libraries))}\n")
        handle.write(f"GDS_FILES := {' '.join(gds)}\n")
        handle.write(f"CDL_FILES := {' '.join(cdl)}\n")
        handle.write(f"DONT_USE_FILE := {out / 'dont_use.txt'}\n")
        handle.write(f"USABLE_FILE := {out / 'usable.txt'}\n")

    (staging / "stamp").write_text(stamp + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"techsetup: wrote {out} ({len(usable)} usable cells, {len(dont_use)} barred)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/tech", help="output folder (default build/tech)")
    parser.add_argument("--platform", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--pdk", default=None, help="ASAP7 kit folder (default $PDK_ROOT/asap7)")
    args = parser.parse_args()

    platform = args.platform or (os.environ.get("FLOW_HOME") and f"{os.environ['FLOW_HOME']}/platforms/asap7")
    pdk = args.pdk or (os.environ.get("PDK_ROOT") and f"{os.environ['PDK_ROOT']}/asap7")
    if not platform or not pdk:
        sys.exit("techsetup: set FLOW_HOME and PDK_ROOT, or give --platform and --pdk")
    build(Path(os.path.abspath(args.out)), Path(platform), Path(pdk))


if __name__ == "__main__":
    main()
