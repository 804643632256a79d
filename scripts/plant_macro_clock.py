#!/usr/bin/env python3
"""Copy a netlist with one macro's clock pin tied low or behind a clock gate whose test enable is tied low, as a bad case for the shift test."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402
from break_scan_chain import net_text  # noqa: E402

GATE_CELL = "ICGx1_ASAP7_75t_L"
PLANTED = "planted_macro_clock"


def statement_span(text, instance):
    match = re.search(r"\s" + re.escape(scan_chains.instance_text(instance).strip()) + r"\s*\(", text)
    if not match:
        raise scan_chains.NetlistError(f"instance {instance} not found in the text")
    start = text.rindex("\n", 0, match.start()) + 1
    return start, text.index(";", match.end())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="garret_npd")
    parser.add_argument("--instance", required=True, help="macro instance, such as u_hist_l1.u_bank2.u_mem")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--enable-pin", default="ce_in", help="macro pin whose net enables the planted gate")
    parser.add_argument("--mode", choices=("tie", "gate"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        netlist = scan_chains.Netlist(args.netlist, args.top)
        macro = next((instance for instance in netlist.instances if instance.name == args.instance), None)
        if macro is None:
            raise scan_chains.NetlistError(f"no instance {args.instance}")
        clock = macro.pins.get(args.pin, [])
        enable = macro.pins.get(args.enable_pin, [])
        if len(clock) != 1 or len(enable) != 1:
            raise scan_chains.NetlistError(f"{args.instance} pins {args.pin} and {args.enable_pin} "
                                           f"are not single nets")
        text = Path(args.netlist).read_text()
        start, end = statement_span(text, args.instance)
    except (scan_chains.NetlistError, OSError) as error:
        sys.exit(f"plant_macro_clock: {error}")

    wired = "1'b0" if args.mode == "tie" else PLANTED
    statement, count = re.subn(r"\." + re.escape(args.pin) + r"\s*\([^()]*\)",
                               lambda _: f".{args.pin}({wired})", text[start:end])
    if count != 1:
        sys.exit(f"plant_macro_clock: {args.instance} has {count} {args.pin} connections")
    if args.mode == "gate":
        statement = (f" wire {PLANTED};\n"
                     f" {GATE_CELL} {PLANTED}_gate (.CLK({net_text(clock[0])}), .ENA({net_text(enable[0])}), "
                     f".SE(1'b0), .GCLK({PLANTED}));\n" + statement)
        print(f"plant_macro_clock: {args.instance} pin {args.pin} behind {GATE_CELL} with SE tied low, "
              f"enabled by {enable[0]}")
    else:
        print(f"plant_macro_clock: {args.instance} pin {args.pin} tied low")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:start] + statement + text[end:])


if __name__ == "__main__":
    main()
