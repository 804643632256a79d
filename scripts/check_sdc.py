#!/usr/bin/env python3
"""Read each hand-off SDC in OpenSTA with the hand-off netlist, parasitics and technology set-up alone, and fail on every fault."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_handoff import Report

SOURCE = re.compile(r"(?:^|[;\[])\s*source\b(.*)")
DELAY = re.compile(r"^\s*set_(?:input|output)_delay\b(?!.*-clock\s+\S+\s+-reference_pin\b)")
REFERENCE = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]")
SECTIONS = ("netlist", "read", "clocks", "references", "slack", "done")
KINDS = (("refused", "sources a file"), ("invalid command name", "unknown command"),
         ("not found", "matches nothing"))

SCRIPT = """source {{{setup}}}
foreach library [concat $cell_libs_{corner} $macro_libs] {{
  read_liberty $library
}}
puts "check_sdc: netlist"
read_verilog {{{netlist}}}
link_design {top}
read_spef {{{spef}}}
set ::clock_tree_built 1

# every command of the file is run and each fault reported, and no file may be sourced
set ::sta_continue_on_error 1
rename source source_file
proc source {{args}} {{
  error "source $args refused, the SDC must stand alone"
}}
puts "check_sdc: read"
read_sdc {{{sdc}}}
rename source {{}}
rename source_file source
set ::sta_continue_on_error 0

puts "check_sdc: clocks"
foreach clock [all_clocks] {{
  set ports [lmap pin [get_property $clock sources] {{get_full_name $pin}}]
  puts "clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated] $ports"
}}

# rising clock arrival, late and early, at a pin
proc arrivals {{pin clock}} {{
  set vertex [lindex [$pin vertices] 0]
  set result [list]
  foreach extreme {{max min}} {{
    set found ""
    set paths [$vertex path_iterator rise $extreme]
    while {{[$paths has_next]}} {{
      set path [$paths next]
      if {{[regexp {{(\\S+) \\^ \\(clock prop\\)}} [$path tag] -> name] && $name eq $clock}} {{
        set found [sta::time_sta_ui [$path arrival]]
      }}
    }}
    $paths finish
    lappend result $found
  }}
  return $result
}}

puts "check_sdc: references"
sta::find_timing 1
foreach clock {{{clocks}}} {{
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins -rise_clock [get_clocks -quiet $clock] -edge_triggered] {{
    lassign [arrivals $pin $clock] late early
    if {{$late ne "" && $early ne ""}} {{
      set sum [expr {{$sum + ($late + $early) / 2.0}}]
      incr count
    }}
  }}
  puts "mean $clock [expr {{$count ? $sum / $count : "none"}}] $count"
}}
foreach {{clock name}} {{{references}}} {{
  set pin [get_pins -quiet $name]
  if {{[llength $pin] != 1}} {{
    puts "reference $clock {{$name}} missing"
    continue
  }}
  lassign [arrivals $pin $clock] late early
  puts "reference $clock {{$name}} [expr {{$late eq "" || $early eq "" ? "none" : ($late + $early) / 2.0}}]"
}}

puts "check_sdc: slack"
puts "setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "check_sdc: done"
"""


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def run_session(report, args, mode, corner, sdc, references):
    """The report sections of one OpenSTA session at one corner."""
    label = f"{mode} {corner}"
    work = args.work / corner
    work.mkdir(parents=True, exist_ok=True)
    script = work / f"{mode}.tcl"
    script.write_text(SCRIPT.format(
        setup=(args.dir / "tech" / "setup.tcl").resolve(), corner=corner, top=args.top,
        netlist=(args.dir / f"{args.top}.v").resolve(), spef=(args.dir / f"{args.top}.spef").resolve(),
        sdc=sdc.resolve(), clocks=" ".join(args.clocks), references=tcl_list(sum(references, ()))))
    command = shlex.split(args.sta) + [str(script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.check(False, f"{label}: OpenSTA did not run: {error}")
        return None, None
    output = result.stdout + result.stderr
    log = work / f"{mode}.log"
    log.write_text(output)
    report.check(result.returncode == 0, f"{label}: OpenSTA exit {result.returncode} (log {log})")

    sections, current = {}, None
    for line in output.splitlines():
        match = re.match(r"^check_sdc: (\w+)$", line)
        if match:
            current = match.group(1)
            sections[current] = []
        elif current:
            sections[current].append(line)
    missing = [name for name in SECTIONS if name not in sections]
    report.check(not missing, f"{label}: report sections " + (f"{' '.join(missing)} missing" if missing else " ".join(SECTIONS)))
    return sections, log


def check_mode(report, args, mode, table):
    sdc = args.dir / f"{args.top}_{mode}.sdc"
    needed = [sdc, args.dir / f"{args.top}.v", args.dir / f"{args.top}.spef", args.dir / "tech" / "setup.tcl"]
    absent = [str(path) for path in needed if not path.is_file()]
    if not report.check(not absent, f"{mode}: inputs of the OpenSTA session" + (f": {' '.join(absent)} missing" if absent else "")):
        return
    lines = sdc.read_text(errors="replace").splitlines()

    # the file itself
    sourced = []
    for number, line in enumerate(lines, 1):
        match = SOURCE.search(line)
        if match and not line.lstrip().startswith("#"):
            sourced.append((number, match.group(1).strip()))
    for number, name in sourced:
        report.check(False, f"{sdc.name} line {number} sources {name or 'a file'}")
    if not sourced:
        report.check(True, f"{sdc.name} sources no file")
    references = sorted({pair for line in lines for pair in REFERENCE.findall(line)})
    unreferenced = [number for number, line in enumerate(lines, 1) if DELAY.match(line)]
    report.check(not unreferenced, f"{sdc.name}: every port delay names its clock and a reference pin"
                 + (f", but not line {' '.join(map(str, unreferenced[:6]))}" if unreferenced else ""))

    for corner in args.corners:
        check_corner(report, args, mode, corner, sdc, references, table)


def check_corner(report, args, mode, corner, sdc, references, table):
    label = f"{mode} {corner}"
    sections, log = run_session(report, args, mode, corner, sdc, references)
    if sections is None:
        for clock in args.clocks:
            table.append((mode, clock, corner, None, None, None, "OpenSTA did not run"))
        return

    # every error and warning once the netlist is read
    faults = [line for name in SECTIONS for line in sections.get(name, []) if re.match(r"^(Error|Warning)", line)]
    for line in faults[:args.most]:
        kind = next((text_kind for text, text_kind in KINDS if text in line), "error" if line.startswith("Error") else "warning")
        report.check(False, f"{sdc.name} at {corner} {kind}: {line}")
    if len(faults) > args.most:
        report.check(False, f"{sdc.name} at {corner}: {len(faults) - args.most} more errors and warnings (log {log})")
    if "read" in sections and not faults:
        report.check(True, f"OpenSTA reads {sdc.name} on the netlist and SPEF at {corner} without an error or warning")

    clocks = {}
    for line in sections.get("clocks", []):
        words = line.split()
        if len(words) >= 4 and words[0] == "clock":
            clocks[words[1]] = (words[2], words[3], words[4:])
    for name in args.clocks:
        period, propagated, ports = clocks.get(name, ("", "0", []))
        if name not in clocks:
            report.check(False, f"{label}: clock {name} not defined")
            continue
        report.check(propagated == "1" and ports, f"{label}: clock {name} of {float(period):g} ps on"
                     f" {' '.join(ports) or 'no port'}, " + ("propagated" if propagated == "1" else "ideal"))

    # each reference pin against its clock's mean arrival
    text = "\n".join(sections.get("references", []))
    means = {}
    for clock, value, count in re.findall(r"^mean (\S+) (\S+) (\d+)$", text, re.MULTILINE):
        means[clock] = (None if value == "none" else float(value), int(count))
    found = {(clock, name): value for clock, name, value in re.findall(r"^reference (\S+) \{(.*)\} (\S+)$", text, re.MULTILINE)}
    for clock in args.clocks:
        pins = [name for pin_clock, name in references if pin_clock == clock]
        if not report.check(pins, f"{label}: port delays of {clock} count from a reference pin"):
            table.append((mode, clock, corner, means.get(clock, (None, 0))[0], None, None, "no reference pin"))
            continue
        mean, count = means.get(clock, (None, 0))
        for name in pins:
            value = found.get((clock, name))
            if value in (None, "missing", "none") or mean is None:
                fault = ("not reported" if value is None else "matches no pin" if value == "missing"
                         else f"no {clock} arrival" if value == "none" else f"no mean arrival of {clock}")
                report.check(False, f"{label}: reference pin {name} of {clock}: {fault}")
                table.append((mode, clock, corner, mean, None, name, fault))
                continue
            arrival = float(value)
            report.check(abs(arrival - mean) <= args.tolerance,
                         f"{label}: {clock} counts from {name}, {arrival:.2f} ps against a mean of {mean:.2f} ps"
                         f" over {count} clock pins, at most {args.tolerance:g} ps apart")
            table.append((mode, clock, corner, mean, arrival, name, count))

    slack = re.search(r"^setup (\S+) hold (\S+)$", "\n".join(sections.get("slack", [])), re.MULTILINE)
    if report.check(slack is not None, f"{label}: flat timing ran"):
        report.note(f"{mode} at {corner}: worst setup slack {slack.group(1)} ps, worst hold slack {slack.group(2)} ps")


def write_table(path, table, args):
    lines = [f"# reference pins of the hand-off SDCs in {args.dir}, arrivals in ps midway between early and late,"
             f" bound {args.tolerance:g} ps",
             f"{'mode':<6} {'clock':<9} {'corner':<6} {'pins':>5} {'mean':>8} {'pin':>8} {'pin-mean':>8}  reference pin"]
    for mode, clock, corner, mean, arrival, name, detail in table:
        if arrival is None or mean is None:
            lines.append(f"{mode:<6} {clock:<9} {corner:<6} {'':>5} {'':>8} {'':>8} {'':>8}  {name or ''} {detail}".rstrip())
            continue
        gap = arrival - mean
        lines.append(f"{mode:<6} {clock:<9} {corner:<6} {detail:>5} {mean:>8.2f} {arrival:>8.2f} {gap:>+8.2f}  {name}"
                     + ("  over the bound" if abs(gap) > args.tolerance else ""))
    gaps = [abs(row[4] - row[3]) for row in table if row[3] is not None and row[4] is not None]
    lines.append("")
    lines.append(f"largest distance {max(gaps):.2f} ps" if gaps else "no distance measured")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", nargs="+", required=True, help="clocks whose port delays count from a reference pin")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the set-up's libraries, one session each")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest distance of a reference pin's arrival from its clock's mean, in ps")
    parser.add_argument("--most", type=int, default=20, help="errors and warnings listed one by one")
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a session may take")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--table", type=Path, help="table of the reference pins at every corner")
    args = parser.parse_args()

    report = Report()
    table = []
    for mode in args.modes:
        check_mode(report, args, mode, table)
    if args.table:
        write_table(args.table, table, args)
    if report.failures:
        print(f"check_sdc: {report.failures} failed")
        sys.exit(1)
    print(f"check_sdc: every check passed for {len(args.modes)} SDCs")


if __name__ == "__main__":
    main()
