#!/usr/bin/env python3
"""Copy a netlist with one scan chain link cut or one flop bypassed, as a bad case for the shift test."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402


def reconnect_si(text, instance, net):
    name = net_text(instance).strip()
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise scan_chains.NetlistError(f"instance {instance} not found in the text")
    start = match.start()
    end = text.index(";", match.end())
    statement = text[start:end]
    wired = f".SI({net})" if net else ".SI()"
    changed, count = re.subn(r"\.SI\s*\([^()]*\)", lambda _: wired, statement)
    if count != 1:
        raise scan_chains.NetlistError(f"{instance} has {count} SI connections")
    return text[:start] + changed + text[end:]


def net_text(net):
    if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="garret_npd")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, default=100, help="flop counted from scan_in, from 0")
    parser.add_argument("--mode", choices=("cut", "bypass"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = scan_chains.Design(scan_chains.Netlist(args.netlist, args.top), scan_chains.kit_outputs(args.cells))
        flops = design.trace(args.chain, 4 * len(design.netlist.instances))[0]
    except scan_chains.NetlistError as error:
        sys.exit(f"break_scan_chain: {error}")
    if not 0 < args.position < len(flops):
        sys.exit(f"break_scan_chain: chain {args.chain} has {len(flops)} flops, no position {args.position}")
    target = flops[args.position]
    text = Path(args.netlist).read_text()
    try:
        if args.mode == "cut":
            text = reconnect_si(text, target.name, None)
            print(f"break_scan_chain: SI of {target.name} on chain {args.chain} left open")
        else:
            skipped = flops[args.position - 1]
            text = reconnect_si(text, target.name, net_text(design.single(skipped, "SI")))
            print(f"break_scan_chain: {skipped.name} on chain {args.chain} bypassed")
    except scan_chains.NetlistError as error:
        sys.exit(f"break_scan_chain: {error}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
