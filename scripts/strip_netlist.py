#!/usr/bin/env python3
"""Copy a flat gate netlist without some output ports and without physical-only cells.

The equivalence check compares a stitched layout netlist with an RTL whose scan
outputs are tied low, so those ports are turned into plain wires, and tap,
filler and decap cells, which have no function, are dropped.
"""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\)\s*;\s*$", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-port", action="append", default=[], help="output port to turn into a wire")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.DOTALL)
    if not header:
        sys.exit(f"strip_netlist: no module header in {args.netlist}")

    for port in args.drop_port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        if not declaration.search(text):
            sys.exit(f"strip_netlist: no output port {port} in {args.netlist}")
        text = declaration.sub(rf"\1wire\2{port};", text, count=1)
        ports = [name.strip() for name in header.group(1).split(",")]
        kept = ", ".join(name for name in ports if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.DOTALL)

    text, removed = PHYSICAL.subn("", text)
    Path(args.output).write_text(text)
    print(f"strip_netlist: dropped ports {', '.join(args.drop_port) or 'none'} and {removed} physical cells")


if __name__ == "__main__":
    main()
