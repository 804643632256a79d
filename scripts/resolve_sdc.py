#!/usr/bin/env python3
"""Write a mode's constraints as one file, with each at_mean_arrival call replaced by the options it gives on a routed block."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from flatten_sdc import flatten, sources

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
REFERENCE = re.compile(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]")
NOTE = ["# port budgets count from the register clock pin whose arrival is nearest",
        "# the mean of its clock, chosen on the routed block named above"]


class Failed(Exception):
    pass


def arrival_calls(lines):
    """Variable and clock of every at_mean_arrival call."""
    return {match.group(1): match.group(2) for match in map(CALL.match, lines) if match}


def resolve(lines, options):
    """The lines without the sourced procedures and their calls, and with each {*}$VARIABLE replaced by its options."""
    calls = arrival_calls(lines)
    if set(calls) != set(options):
        raise Failed(f"calls for {' '.join(sorted(calls))}, options for {' '.join(sorted(options))}")
    result = []
    for line in lines:
        if CALL.match(line):
            continue
        if SOURCE.match(line):
            if not calls:
                raise Failed(f"'{line.strip()}' sources a file that is not inlined")
            result += NOTE
            continue
        for variable, text in options.items():
            line = line.replace("{*}$" + variable, text)
        left = [variable for variable in options if re.search(rf"\${{?{variable}\b", line)]
        if left or "at_mean_arrival" in line or "mean_clock_arrival" in line:
            raise Failed(f"can't resolve '{line.strip()}'")
        result.append(line)
    return result


def options_in(lines, calls):
    """The options of each call, read back from a resolved file."""
    pins = {}
    for line in lines:
        for clock, pin in REFERENCE.findall(line):
            pins.setdefault(clock, set()).add(pin)
    options = {}
    for variable, clock in calls.items():
        found = sorted(pins.get(clock, ()))
        if len(found) > 1:
            raise Failed(f"{clock} counts from {len(found)} reference pins")
        options[variable] = f"-clock {clock}" + (f" -reference_pin [get_pins {{{found[0]}}}]" if found else "")
    return options


def session(args, name, sdc, calls):
    """OpenSTA's output after reading the block and one SDC, and the constraints as it writes them back."""
    written = args.work / f"{name}_written.sdc"
    written.unlink(missing_ok=True)
    script = f"""source {{{args.tech_setup.resolve()}}}
foreach library [concat $cell_libs_{args.corner} $macro_libs] {{
  read_liberty $library
}}
read_verilog {{{args.netlist.resolve()}}}
link_design {args.top}
read_spef {{{args.spef.resolve()}}}
set ::clock_tree_built 1
"""
    if not calls:
        script += 'rename source source_file\nproc source {args} { error "source $args refused" }\n'
    script += f'puts "resolve_sdc: read"\nread_sdc {{{sdc.resolve()}}}\n'
    if calls:
        # a pin comes back as an object, printed here by its name
        script += f"""sta::find_timing 1
foreach {{variable clock}} {{{' '.join(f'{variable} {clock}' for variable, clock in calls.items())}}} {{
  foreach word [set ::$variable] {{
    if {{[string match "_*_p_Pin" $word]}} {{
      puts "option $variable pin [get_full_name $word]"
    }} else {{
      puts "option $variable word $word"
    }}
  }}
  puts "mean $clock [format %.3f [mean_clock_arrival $clock]]"
}}
"""
    script += f'write_sdc -no_timestamp {{{written.resolve()}}}\nputs "resolve_sdc: done"\n'
    path = args.work / f"{name}.tcl"
    path.write_text(script)
    command = shlex.split(args.sta) + [str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"{' '.join(command)} did not run: {error}") from error
    output = result.stdout + result.stderr
    log = args.work / f"{name}.log"
    log.write_text(output)
    tail = output.split("resolve_sdc: read", 1)[-1]
    faults = [line for line in tail.splitlines() if re.match(r"^(Error|Warning)", line)]
    if result.returncode != 0 or faults or "resolve_sdc: done" not in tail or not written.is_file():
        raise Failed(f"OpenSTA on {sdc.name}: " + (faults[0] if faults else f"exit {result.returncode}") + f" (see {log})")
    return tail, written.read_text()


ARRIVALS = """
# rising clock arrival midway between late and early at each register clock pin
proc midway {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set result [list]
  foreach extreme {max min} {
    set found ""
    set paths [$vertex path_iterator rise $extreme]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {(\\S+) \\^ \\(clock prop\\)} [$path tag] -> name] && $name eq $clock} {
        set found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    lappend result $found
  }
  lassign $result late early
  return [expr {$late eq "" || $early eq "" ? "" : ($late + $early) / 2.0}]
}
foreach clock {%s} {
  foreach pin [sta::all_registers -clock_pins -rise_clock [get_clocks -quiet $clock] -edge_triggered] {
    set value [midway $pin $clock]
    if {$value ne ""} {
      puts "arrival $clock [get_full_name $pin] $value"
    }
  }
}
"""


def corner_arrivals(args, name, sdc, clocks, corner):
    """Midway arrival of every register clock pin of each clock at one corner, by clock and pin."""
    script = f"""source {{{args.tech_setup.resolve()}}}
foreach library [concat $cell_libs_{corner} $macro_libs] {{
  read_liberty $library
}}
read_verilog {{{args.netlist.resolve()}}}
link_design {args.top}
read_spef {{{args.spef.resolve()}}}
set ::clock_tree_built 1
read_sdc {{{sdc.resolve()}}}
sta::find_timing 1
""" + ARRIVALS % " ".join(clocks) + 'puts "resolve_sdc: arrivals done"\n'
    path = args.work / f"{name}_{corner}.tcl"
    path.write_text(script)
    command = shlex.split(args.sta) + [str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failed(f"{' '.join(command)} did not run: {error}") from error
    output = result.stdout + result.stderr
    (args.work / f"{name}_{corner}.log").write_text(output)
    if result.returncode != 0 or "resolve_sdc: arrivals done" not in output:
        raise Failed(f"OpenSTA arrivals at {corner}: exit {result.returncode} (see {path.with_suffix('.log')})")
    arrivals = {clock: {} for clock in clocks}
    for clock, pin, value in re.findall(r"^arrival (\S+) (\S+) (\S+)$", output, re.MULTILINE):
        arrivals[clock][pin] = float(value)
    for clock, pins in arrivals.items():
        if not pins:
            raise Failed(f"no arrival of {clock} at {corner}")
    return arrivals


def held_references(args, name, sdc, options, calls):
    """Each reference pin held within the tolerance of its clock's mean at every corner: the
    chosen pin where it is, else the pin whose largest distance over the corners is least."""
    clocks = sorted({calls[variable] for variable, text in options.items() if REFERENCE.search(text)})
    if not clocks:
        return options, {}
    arrivals = {corner: corner_arrivals(args, name, sdc, clocks, corner) for corner in args.corners}
    changed = {}
    for variable, text in options.items():
        match = REFERENCE.search(text)
        if not match:
            continue
        clock, pin = match.groups()
        pins = set.intersection(*(set(arrivals[corner][clock]) for corner in args.corners))
        means = {corner: sum(arrivals[corner][clock].values()) / len(arrivals[corner][clock]) for corner in args.corners}

        def distance(candidate):
            return max(abs(arrivals[corner][clock][candidate] - means[corner]) for corner in args.corners)

        if pin not in pins:
            raise Failed(f"the reference pin {pin} of {clock} has no arrival at every corner")
        if distance(pin) <= args.tolerance:
            print(f"resolve_sdc: {clock} {pin} within {distance(pin):.2f} ps of the mean at {' '.join(args.corners)}")
            continue
        best = min(sorted(pins), key=distance)
        print(f"resolve_sdc: {clock} {pin} is {distance(pin):.2f} ps from the mean at one of {' '.join(args.corners)};"
              f" {best} is within {distance(best):.2f} ps at each")
        if distance(best) > args.tolerance:
            raise Failed(f"no {clock} pin within {args.tolerance} ps of the mean at every corner")
        options[variable] = text.replace(f"{{{pin}}}", f"{{{best}}}")
        changed[pin] = best
    return options, changed


def chosen(output, calls):
    """The options of each call, from the session's output."""
    words = {}
    for variable, kind, word in re.findall(r"^option (\w+) (pin|word) (.+)$", output, re.MULTILINE):
        words.setdefault(variable, []).append((kind, word))
    options = {}
    for variable, clock in calls.items():
        given = words.get(variable, [])
        if given == [("word", "-clock"), ("word", clock)]:
            options[variable] = f"-clock {clock}"
        elif given[:3] == [("word", "-clock"), ("word", clock), ("word", "-reference_pin")] \
                and len(given) == 4 and given[3][0] == "pin":
            options[variable] = f"-clock {clock} -reference_pin [get_pins {{{given[3][1]}}}]"
        else:
            raise Failed(f"at_mean_arrival {clock} gave '{' '.join(word for _, word in given)}'")
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", type=Path, help="the mode's constraints")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--tech-setup", type=Path, required=True, help="technology set-up script")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a session may take")
    parser.add_argument("--corners", nargs="*", default=[], help="corners at which each reference pin is held near the mean")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest distance from the mean there, in ps")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    name = args.sdc.stem
    lines, _ = flatten(args.sdc)
    calls = arrival_calls(lines)
    flat = args.work / f"{name}_flat.sdc"
    flat.write_text("\n".join(lines) + "\n")
    try:
        output, expected = session(args, f"{name}_flat", flat, calls)
        options = chosen(output, calls)
        means = dict(re.findall(r"^mean (\S+) (\S+)$", output, re.MULTILINE))
        for variable, clock in calls.items():
            print(f"resolve_sdc: {clock} {options[variable]}, mean arrival {means.get(clock, 'not given')}")

        changed = {}
        if args.corners:
            options, changed = held_references(args, name, flat, options, calls)
        for old, new in changed.items():
            expected = expected.replace(old, new)

        names = " and ".join(str(path) for path in sources(args.sdc))
        header = (f"# generated by scripts/resolve_sdc.py from {names}, with the clock references of"
                  f" {args.netlist.name} and {args.spef.name} at {args.corner}; do not edit")
        if changed:
            header += (f"; a reference pin more than {args.tolerance:g} ps from the mean at another corner"
                       f" is replaced by the pin nearest the mean over {' '.join(args.corners)}")
        candidate = args.work / f"{name}_resolved.sdc"
        candidate.write_text("\n".join([header] + resolve(lines, options)) + "\n")

        # the resolved file must give OpenSTA exactly the constraints that the calls gave
        _, found = session(args, f"{name}_resolved", candidate, {})
    except Failed as error:
        sys.exit(f"resolve_sdc: {error}")
    if found != expected:
        pairs = [(old, new) for old, new in zip(expected.splitlines(), found.splitlines()) if old != new]
        old, new = pairs[0] if pairs else ("", "a different number of lines")
        sys.exit(f"resolve_sdc: {candidate.name} reads otherwise than {flat.name}: '{old}' against '{new}'")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    candidate.replace(args.output)
    print(f"resolve_sdc: wrote {args.output}, which OpenSTA writes back as the {len(expected.splitlines())}"
          f" lines it wrote for {flat.name}")


if __name__ == "__main__":
    main()
