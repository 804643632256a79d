#!/usr/bin/env python3
"""Time a block's Liberty views in a wrapper and its routed netlist flat, and compare them port by port."""

import argparse
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_handoff import SUPPLY_USES, wrapper
from pin_order import read_def

SCRIPT = Path(__file__).with_name("compare_views.tcl")
RESULT = re.compile(r"^(read|latency) (input|output) (\S+) (setup|hold|late|early) (rise|fall) (\S+)$")
INSERTION = re.compile(r"^clock insertion (\S+) (early|late) (rise|fall) (-?[\d.]+) (\d+)$")
QUANTITIES = (("input", "setup"), ("input", "hold"), ("output", "late"), ("output", "early"), ("clock", "insertion"))
LABELS = {("input", "setup"): "input setup", ("input", "hold"): "input hold", ("output", "late"): "clock-to-output max",
          ("output", "early"): "clock-to-output min", ("clock", "insertion"): "clock insertion"}
BOUND = re.compile(r"^\s*set_(?:max|min)_delay\b(.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")


class Failed(Exception):
    pass


def latency_bounds(sdc):
    """The SDC's delay bounds that ignore clock latency, written again without that option, and the ports they start at."""
    lines, ports = [], []
    for line in sdc.read_text().splitlines():
        match = BOUND.match(line)
        if not match or "-ignore_clock_latency" not in match.group(1).split():
            continue
        lines.append(re.sub(r"\s+-ignore_clock_latency\b", "", line))
        if "-to" not in match.group(1).split():
            ports += re.findall(r"-from\s+\[get_ports\s+\{?([^\]}]+)\}?\]", match.group(1))
    return lines, " ".join(ports)


def clock_gate_test_pins(args, corner):
    """CELL/PIN of every clock gate's test enable in the set-up's Liberty, from the set-up as handed off."""
    script = f"set tech_dir {{{args.tech_dir.resolve()}}}\nsource {{{args.tech_setup.resolve()}}}\n" \
             f"puts [join $cell_libs_{corner} \\n]\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"the technology set-up did not run: {error}") from error
    libraries = result.stdout.split()
    if result.returncode != 0 or not libraries:
        raise Failed(f"the technology set-up gives no {corner} libraries: {result.stderr.strip()[:200]}")
    pins = []
    for library in libraries:
        text = Path(library).read_text(errors="replace")
        if "clock_gating_integrated_cell" not in text:
            continue
        cells = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE)]
        ports = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE)]
        for match in re.finditer(r"clock_gate_test_pin\s*:\s*true", text):
            cell = [name for start, name in cells if start < match.start()][-1]
            port = [name for start, name in ports if start < match.start()][-1]
            pins.append(f"{cell}/{port}")
    return sorted(set(pins))


def run_session(args, mode, corner, side, work):
    log = work / f"{side}_{mode}_{corner}.log"
    if side == "flat" and args.flat_from:
        source = args.flat_from / log.name
        if not source.is_file():
            raise Failed(f"no flat timing {source} to reuse")
        log.write_text(source.read_text())
        return parse(log, side, corner)
    environment = {
        "VIEW_SIDE": side, "VIEW_CORNER": corner, "VIEW_TOP": args.top,
        "VIEW_TECH_SETUP": str(args.tech_setup.resolve()), "VIEW_TECH_DIR": str(args.tech_dir.resolve()),
        "VIEW_SDC": str((work / f"view_{mode}.sdc" if side == "view" else args.dir / f"{args.top}_{mode}.sdc").resolve()),
        "VIEW_NETLIST": str((args.dir / f"{args.top}.v").resolve()),
        "VIEW_SPEF": str((args.dir / f"{args.top}.spef").resolve()),
        "VIEW_LIBERTY": str((args.dir / f"{args.top}_{mode}_{corner}.lib").resolve()),
        "VIEW_WRAPPER": str((work / f"{args.top}_wrapper.v").resolve()),
        "VIEW_GATE_TEST_PINS": " ".join(args.gate_test_pins),
    }
    latency_sdc = work / f"latency_{mode}.sdc"
    if latency_sdc.is_file():
        environment["VIEW_LATENCY_SDC"] = str(latency_sdc.resolve())
        environment["VIEW_BOUNDED_PORTS"] = (work / f"latency_{mode}.ports").read_text().strip()
    if side == "view" and not Path(environment["VIEW_LIBERTY"]).is_file():
        raise Failed(f"no view {environment['VIEW_LIBERTY']}")
    command = ["env"] + [f"{name}={value}" for name, value in environment.items()] + shlex.split(args.sta) + [str(SCRIPT)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"{side} timing of {mode} at {corner} did not finish: {error}") from error
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failed(f"{side} timing of {mode} at {corner} exited {result.returncode} (see {log})")
    return parse(log, side, corner)


def parse(log, side, corner):
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors or f"compare_views: {side} {corner} done" not in text:
        raise Failed(f"{log} did not end cleanly" + (f": {errors[0]}" if errors else ""))
    results = {}
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            label, kind, port, check, transition, value = match.groups()
            results[(label, kind, port, check, transition)] = None if value == "untimed" else float(value)
            continue
        match = INSERTION.match(line)
        if match:
            clock, check, transition, value, count = match.groups()
            results[("read", "clock", clock, "insertion", f"{check} {transition}")] = float(value)
    if not results:
        raise Failed(f"{log} holds no result")
    return results


def compare(flat, view, labels):
    """Differences view minus flat, ports timed on one side only, and ports whose bound moves once latency counts."""
    label = labels[-1]
    differences, one_sided = [], []
    keys = {key[1:] for key in list(flat) + list(view) if key[0] == label or key[1] == "clock"}
    for kind, name, check, transition in sorted(keys):
        key = ("read" if kind == "clock" else label, kind, name, check, transition)
        if key not in flat or key not in view:
            one_sided.append((kind, name, check, transition, "missing from the " + ("view" if key in flat else "flat") + " timing"))
            continue
        if (flat[key] is None) != (view[key] is None):
            one_sided.append((kind, name, check, transition, "timed " + ("flat" if view[key] is None else "in the view") + " only"))
            continue
        if flat[key] is not None:
            differences.append((view[key] - flat[key], kind, name, check, transition, flat[key], view[key]))
    moved = []
    if len(labels) > 1:
        for key, value in flat.items():
            other = ("latency",) + key[1:]
            if key[0] == "read" and other in flat and value is not None and flat[other] is not None \
                    and abs(value - flat[other]) > 0.001 and view.get(key) is not None:
                moved.append((view[key] - value, key[2], key[3], key[4]))
    return differences, one_sided, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF, for the block's ports")
    parser.add_argument("--tech-setup", type=Path, required=True, help="the hand-off's technology set-up script")
    parser.add_argument("--tech-dir", type=Path, required=True, help="folder the set-up is pointed at")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference from the flat timing, in ps")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--jobs", type=int, default=1, help="timing sessions at a time")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a session may take")
    parser.add_argument("--flat-from", type=Path, help="work folder of an earlier run whose flat timing is reused")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        _, _, pins = read_def(args.def_file)
    except SystemExit as error:
        print(f"FAIL can't read the block's ports: {error}")
        sys.exit(1)
    signals = {name: pin for name, pin in pins.items() if pin.use not in SUPPLY_USES}
    (args.work / f"{args.top}_wrapper.v").write_text(wrapper(args.top, signals))

    try:
        args.gate_test_pins = clock_gate_test_pins(args, args.corners[0])
    except Failed as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print(f"clock gate test enables held low in every session: {' '.join(args.gate_test_pins) or 'none'}")

    labels = {}
    for mode in args.modes:
        sdc = args.dir / f"{args.top}_{mode}.sdc"
        for stale in (args.work / f"latency_{mode}.sdc", args.work / f"latency_{mode}.ports"):
            stale.unlink(missing_ok=True)
        if not sdc.is_file():
            print(f"FAIL no constraints {sdc} for mode {mode}")
            sys.exit(1)
        # The view has no register for a reference pin to name, so its copy of the
        # SDC counts the port delays from the clock pin.
        (args.work / f"view_{mode}.sdc").write_text(REFERENCE.sub("", sdc.read_text()))
        lines, ports = latency_bounds(sdc)
        labels[mode] = ["read"]
        if lines:
            (args.work / f"latency_{mode}.sdc").write_text("\n".join(lines) + "\n")
            (args.work / f"latency_{mode}.ports").write_text(ports + "\n")
            labels[mode].append("latency")

    sessions = [(mode, corner, side) for mode in args.modes for corner in args.corners for side in ("flat", "view")]
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {session: pool.submit(run_session, args, *session, args.work) for session in sessions}
        for session, future in futures.items():
            try:
                results[session] = future.result()
            except Failed as error:
                failures.append(str(error))
                print(f"FAIL {error}")

    summary = []
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner, "flat") not in results or (mode, corner, "view") not in results:
                continue
            differences, one_sided, moved = compare(results[(mode, corner, "flat")], results[(mode, corner, "view")],
                                                    labels[mode])
            heading = f"{mode} {corner}"
            for kind, name, check, transition, reason in one_sided:
                failures.append(f"{heading} {kind} {name} {check} {transition} {reason}")
                print(f"FAIL {heading} {kind} {name} {check} {transition}: {reason}")
            outside = [entry for entry in differences if abs(entry[0]) > args.tolerance]
            for difference, kind, name, check, transition, flat_value, view_value in outside:
                failures.append(f"{heading} {name}")
                print(f"FAIL {heading} {LABELS[(kind, check if kind != 'clock' else 'insertion')]} {name} {transition}:"
                      f" view {view_value:.2f}, flat {flat_value:.2f}, difference {difference:+.2f} ps")
            print(f"{heading}: {len(differences)} figures compared, {len(outside)} outside the tolerance,"
                  f" {len(one_sided)} timed on one side only")
            for kind, check in QUANTITIES:
                entries = [entry for entry in differences if entry[1] == kind and (entry[3] == check or kind == "clock")]
                if not entries:
                    failures.append(f"{heading} no {LABELS[(kind, check)]}")
                    print(f"FAIL {heading} {LABELS[(kind, check)]}: nothing timed on both sides to compare")
                    summary.append((mode, corner, LABELS[(kind, check)], None, "", 0))
                    continue
                worst = max(entries, key=lambda entry: abs(entry[0]))
                where = f"{worst[2]} {worst[4]}"
                print(f"  {LABELS[(kind, check)]:22} worst {worst[0]:+7.2f} ps at {where}"
                      f" (flat {worst[5]:.2f}, {len(entries)} figures)")
                summary.append((mode, corner, LABELS[(kind, check)], worst[0], where, len(entries)))
            for difference, name, check, transition in sorted(moved, key=lambda entry: -abs(entry[0])):
                print(f"  NOTE {name} {check} {transition} as the SDC reads it, with clock latency ignored:"
                      f" view {difference:+.2f} ps from flat")

    print()
    print(f"{'mode':6} {'corner':6} {'figure':22} {'worst (ps)':>10}  port")
    for mode, corner, label, worst, where, count in summary:
        print(f"{mode:6} {corner:6} {label:22} {'-' if worst is None else f'{worst:+.2f}':>10}  {where}")
    if failures:
        print(f"compare_views: FAIL, {len(failures)} figure(s) or session(s) outside {args.tolerance:g} ps or not compared")
        sys.exit(1)
    print(f"compare_views: PASS, every figure within {args.tolerance:g} ps of the flat timing")


if __name__ == "__main__":
    main()
