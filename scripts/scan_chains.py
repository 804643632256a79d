#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and polarity, and the macros' clock pins, for the shift testbench."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
SCAN_OUTPUTS = {"QN": 1, "Q": 0}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\(\*.*?\*\)|[()\[\]{},;.:=#]|\S", re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def kit_outputs(paths):
    """Output pins of every cell model, keyed by the cell name without its Vt suffix."""
    outputs = {}
    for path in paths:
        try:
            text = strip_comments(Path(path).read_text(errors="replace"))
        except OSError as error:
            raise NetlistError(f"can't read cell models {path}: {error}") from error
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = set()
            for declared in re.findall(r"\boutput\b([^;]*);", body):
                declared = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declared)
                pins.update(pin.strip() for pin in declared.split(",") if pin.strip())
            outputs[base_cell(name)] = pins
    if not outputs:
        raise NetlistError("no cell models read")
    return outputs


def base_cell(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


class Netlist:
    def __init__(self, path, top):
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error}") from error
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = {}
        body = self._module_body(strip_comments(text), top)
        self._parse(TOKEN.findall(body))

    @staticmethod
    def _module_body(text, top):
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.DOTALL):
            if match.group(1).lstrip("\\") == top:
                return match.group(2)
        raise NetlistError(f"no module {top}")

    def _parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif not token.startswith("(*"):
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                self._declare(head, statement[1:])
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                self._assign(statement[1:])
            else:
                self._instance(statement)

    def _declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            width = range(min(high, low), max(high, low) + 1)
            tokens = tokens[5:]
        for name in (token.lstrip("\\") for token in tokens if token != ","):
            names = [f"{name}[{bit}]" for bit in width] if width else [name]
            (self.inputs if direction == "input" else self.outputs).update(names)

    def _assign(self, tokens):
        split = tokens.index("=")
        left = self._expression(tokens[:split])
        right = self._expression(tokens[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {' '.join(tokens)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    @staticmethod
    def _expression(tokens):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                index += 1
                continue
            name = token.lstrip("\\")
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                name = f"{name}[{tokens[index + 2]}]"
                index += 3
            nets.append(name)
            index += 1
        return nets

    def _instance(self, tokens):
        if len(tokens) < 3 or tokens[2] != "(":
            raise NetlistError(f"statement not understood: {' '.join(tokens[:8])}")
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] != ".":
                index += 1
                continue
            pin = tokens[index + 1]
            depth = 0
            start = index + 3
            index = start - 1
            while True:
                token = tokens[index]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            pins[pin] = self._expression(tokens[start:index])
            index += 1
        self.instances.append(Instance(tokens[1].lstrip("\\"), tokens[0], pins))


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        self.unmodelled = Counter()
        for instance in netlist.instances:
            pins = outputs.get(base_cell(instance.master))
            if pins is None:
                self.unmodelled[instance.master] += 1
                continue
            for pin in pins:
                for net in instance.pins.get(pin, []):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (instance, pin)

    def source(self, net):
        """The cell pin or input port that drives a net, looking through assigns."""
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        if net in self.netlist.inputs:
            return ("port", net)
        if net in self.drivers:
            return self.drivers[net]
        return (None, net)

    def single(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            raise NetlistError(f"{instance.name} pin {pin} is not connected")
        return nets[0]

    def clock_root(self, net, cache):
        path = []
        root = None
        for _ in range(256):
            if net in cache:
                root = cache[net]
                break
            path.append(net)
            driver, pin = self.source(net)
            if driver == "port":
                root = pin
                break
            if driver is None:
                root = f"undriven net {pin}"
                break
            master = base_cell(driver.master)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.single(driver, "A")
            elif CLOCK_GATE.match(master):
                net = self.single(driver, "CLK")
            else:
                root = f"{driver.master} {driver.name}"
                break
        for visited in path:
            cache[visited] = root
        return root

    def trace(self, index, limit):
        """Walks from scan_out[index] back to a scan input; returns flops, inverters, buffers and start."""
        flops = []
        inverters = 0
        buffers = 0
        net = f"scan_out[{index}]"
        for _ in range(limit):
            driver, pin = self.source(net)
            if driver == "port":
                flops.reverse()
                return flops, inverters, buffers, pin
            if driver is None:
                raise NetlistError(f"chain {index} is broken: net {pin} has no driver "
                                   f"(after {len(flops)} flops from scan_out)")
            master = base_cell(driver.master)
            if SCAN_FLOP.match(master) and pin in SCAN_OUTPUTS:
                flops.append(driver)
                inverters += SCAN_OUTPUTS[pin]
                net = self.single(driver, "SI")
            elif BUFFER.match(master):
                buffers += 1
                net = self.single(driver, "A")
            elif INVERTER.match(master):
                inverters += 1
                net = self.single(driver, "A")
            else:
                raise NetlistError(f"chain {index} is broken: net {net} comes from {driver.master} "
                                   f"{driver.name} pin {pin} (after {len(flops)} flops from scan_out)")
        raise NetlistError(f"chain {index} does not reach a scan input within {limit} cells")


def chain_clocks(specs, count):
    clocks = {}
    for spec in specs:
        clock, _, indices = spec.partition(":")
        for part in indices.split(","):
            first, _, last = part.partition("-")
            for index in range(int(first), int(last or first) + 1):
                clocks[index] = clock
    missing = sorted(set(range(count)) - set(clocks))
    if missing:
        raise NetlistError(f"no clock given for chains {missing}")
    return clocks


def instance_text(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def write_include(path, source, chains, macros, pattern_extra):
    lengths = [len(chain["flops"]) for chain in chains]
    clocks = sorted({chain["clock"] for chain in chains})
    lines = [
        f"// generated by scripts/scan_chains.py from {source}; do not edit",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int CHAIN_MAX_LENGTH = {max(lengths)};",
        f"localparam int PATTERN_LENGTH = {max(lengths) + pattern_extra};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(str(chain['inverters'] % 2) for chain in chains)}}};",
        "// clock of each chain as an index into CHAIN_CLOCK_NAMES",
        f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{{{', '.join(str(clocks.index(chain['clock'])) for chain in chains)}}};",
        f"localparam string CHAIN_CLOCK_NAMES [{len(clocks)}] = '{{{', '.join(repr(clock).replace(chr(39), chr(34)) for clock in clocks)}}};",
    ]
    if macros:
        pins = [f"  scope.{instance_text(macro['name'])}.{macro['pin']}" for macro in reversed(macros)]
        lines += [
            "// clock pin of each macro, MACRO_NAMES[0] in bit 0 of MACRO_CLOCK_PINS",
            f"localparam int MACRO_COUNT = {len(macros)};",
            f"localparam string MACRO_NAMES [MACRO_COUNT] = '{{{', '.join(chr(34) + macro['name'] + chr(34) for macro in macros)}}};",
            f"localparam int MACRO_CLOCK [MACRO_COUNT] = '{{{', '.join(str(clocks.index(macro['clock'])) for macro in macros)}}};",
            "`define MACRO_CLOCK_PINS(scope) { \\",
            *[pin + (", \\" if index < len(pins) - 1 else "}") for index, pin in enumerate(pins)],
        ]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="garret_npd")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clock", action="append", default=[], metavar="CLOCK:CHAINS",
                        help="clock of a set of chains, such as clk_core:0-14")
    parser.add_argument("--no-end", action="append", default=[], metavar="PATTERN",
                        help="instances that must not be the last flop of a chain")
    parser.add_argument("--plain", action="append", default=[], metavar="PATTERN",
                        help="registers allowed to stay off the chains")
    parser.add_argument("--macro-clock", action="append", default=[], metavar="MASTER:PIN",
                        help="clock pin of the macros of a master pattern, such as 'fakeram*:clk', for the shift "
                             "testbench to count its edges")
    parser.add_argument("--pattern-extra", type=int, default=64,
                        help="shift pattern length beyond the longest chain")
    parser.add_argument("--include", help="SystemVerilog include to write")
    parser.add_argument("--report", help="chain table to write")
    args = parser.parse_args()

    failures = []
    try:
        clocks = chain_clocks(args.clock, args.chains)
        design = Design(Netlist(args.netlist, args.top), kit_outputs(args.cells))
    except (NetlistError, ValueError) as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    unmodelled = {master: count for master, count in design.unmodelled.items() if not master.startswith("fakeram")}
    if unmodelled:
        failures.append(f"cells without a model: {unmodelled}")

    chains = []
    clock_cache = {}
    limit = 4 * len(design.netlist.instances) + 16
    for index in range(args.chains):
        try:
            flops, inverters, buffers, start = design.trace(index, limit)
        except NetlistError as error:
            message = str(error)
            failures.append(message if message.startswith("chain") else f"chain {index} is broken: {message}")
            continue
        chain = {"index": index, "flops": flops, "inverters": inverters, "buffers": buffers,
                 "clock": clocks[index]}
        chains.append(chain)
        if start != f"scan_in[{index}]":
            failures.append(f"chain {index} starts at {start}, not scan_in[{index}]")
        if not flops:
            failures.append(f"chain {index} holds no flop")
            continue
        wrong = [(flop.name, root) for flop in flops
                 if (root := design.clock_root(design.single(flop, "CLK"), clock_cache)) != clocks[index]]
        if wrong:
            failures.append(f"chain {index} should hold only {clocks[index]} flops, but {len(wrong)} are not, "
                            f"first {wrong[0][0]} on {wrong[0][1]}")
        last = flops[-1].name
        for pattern in args.no_end:
            if fnmatch.fnmatchcase(last, pattern):
                failures.append(f"chain {index} ends on synchronizer stage {last}")

    # every scan flop on one chain, every other register allowed to stay plain
    placed = Counter(flop.name for chain in chains for flop in chain["flops"])
    repeated = [name for name, count in placed.items() if count > 1]
    if repeated:
        failures.append(f"{len(repeated)} flops sit on more than one chain, first {repeated[0]}")
    registers = [instance for instance in design.netlist.instances if REGISTER.match(instance.master)]
    scan_flops = [instance for instance in registers if SCAN_FLOP.match(instance.master)]
    off_chain = [instance.name for instance in scan_flops if instance.name not in placed]
    if off_chain and len(chains) == args.chains:
        failures.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    plain = [instance.name for instance in registers if not SCAN_FLOP.match(instance.master)]
    unlisted = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.plain)]
    if unlisted:
        failures.append(f"{len(unlisted)} registers have no scan flop, first {unlisted[0]}")

    # clock pin of every macro, on one of the chains' clocks
    macros = []
    for spec in args.macro_clock:
        master, _, pin = spec.partition(":")
        found = [instance for instance in design.netlist.instances if fnmatch.fnmatchcase(instance.master, master)]
        if not found or not pin:
            failures.append(f"no macro clock pin {spec} in the netlist")
        for instance in found:
            try:
                root = design.clock_root(design.single(instance, pin), clock_cache)
            except NetlistError as error:
                failures.append(f"macro {error}")
                continue
            if root not in clocks.values():
                failures.append(f"macro {instance.name} pin {pin} is clocked by {root}, not by a scan clock")
                continue
            macros.append({"name": instance.name, "pin": pin, "clock": root})
    macros.sort(key=lambda macro: macro["name"])

    rows = [f"{'chain':>5} {'clock':<9} {'flops':>6} {'inverters':>9} {'buffers':>7} {'parity':<8} last flop"]
    for chain in chains:
        parity = "inverts" if chain["inverters"] % 2 else "keeps"
        rows.append(f"{chain['index']:>5} {chain['clock']:<9} {len(chain['flops']):>6} {chain['inverters']:>9} "
                    f"{chain['buffers']:>7} {parity:<8} {chain['flops'][-1].name if chain['flops'] else '-'}")
    rows.append(f"scan flops {len(scan_flops)}, on chains {sum(placed.values())}, plain registers {len(plain)}")
    for clock in sorted({macro["clock"] for macro in macros}):
        rows.append(f"macros on {clock}: {sum(1 for macro in macros if macro['clock'] == clock)}")
    table = "\n".join(rows)
    print(table)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(f"# generated by scripts/scan_chains.py from {args.netlist}\n{table}\n")

    if failures:
        for failure in failures:
            print(f"scan_chains: FAIL: {failure}")
        return 1
    if args.include:
        write_include(args.include, args.netlist, chains, macros, args.pattern_extra)
    print(f"scan_chains: PASS, {len(chains)} chains of {min(len(c['flops']) for c in chains)} to "
          f"{max(len(c['flops']) for c in chains)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
