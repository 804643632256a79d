#!/usr/bin/env python3
"""Judge the lockstep runs listed in a jobs file and sum the patterns
that the compact copy showed over all of them."""

import argparse
import re
import sys
from pathlib import Path

PATTERNS = {
    "one_lane_writeback": "one-lane write-back under seeding",
    "read_after_three": "read at R+3 under seeding",
    "dropped_writeback": "dropped write-back",
}
PATTERN_LINE = re.compile(r"^LOCKSTEP PATTERNS " + " ".join(rf"{name}=(\d+)" for name in PATTERNS) + "$")
PASS_LINE = re.compile(r"^LOCKSTEP PASS: (\d+) comparisons in (\d+) clk_core and (\d+) clk_noc cycles$")
FAIL_LINE = re.compile(r"^LOCKSTEP FAIL: (\d+) mismatches in (\d+) comparisons$")
MISMATCH = "lockstep: mismatch at "


def judge(log):
    """Verdict of one run: (reason or None, comparisons, mismatches, pattern counts, milliseconds)."""
    try:
        code, milliseconds = Path(f"{log}.status").read_text().split()
        code, milliseconds = int(code), int(milliseconds)
    except (OSError, ValueError) as error:
        return f"no exit status ({error})", 0, 0, None, 0
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError as error:
        return f"can't read {log}: {error.strerror}", 0, 0, None, milliseconds

    patterns = None
    comparisons = 0
    mismatches = 0
    passed = 0
    for line in lines:
        if match := PATTERN_LINE.match(line):
            patterns = [int(count) for count in match.groups()]
        elif match := PASS_LINE.match(line):
            passed += 1
            comparisons = int(match.group(1))
        elif match := FAIL_LINE.match(line):
            mismatches = int(match.group(1))
            comparisons = int(match.group(2))

    first_mismatch = next((line[line.index(MISMATCH):] for line in lines if MISMATCH in line), None)
    bench_fail = next((line.strip() for line in lines if "BENCH FAIL" in line), None)
    if first_mismatch or mismatches:
        reason = first_mismatch or f"{mismatches} mismatches"
    elif bench_fail:
        reason = bench_fail
    elif "BENCH PASS" not in lines:
        reason = "no BENCH PASS line"
    elif passed != 1 or patterns is None:
        reason = "no lockstep result, so the run was cut short"
    elif comparisons == 0:
        reason = "nothing compared"
    elif code != 0:
        reason = f"exit code {code}"
    else:
        reason = None
    if reason and not first_mismatch and code != 0 and lines:
        reason += f" (exit code {code}, last line: {lines[-1].strip()})"
    return reason, comparisons, max(mismatches, 1 if first_mismatch else 0), patterns, milliseconds


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("jobs", type=Path, help="lines of a run name and its plusargs, logs beside it")
    args = parser.parse_args()

    try:
        names = [line.split()[0] for line in args.jobs.read_text().splitlines() if line.strip()]
    except OSError as error:
        sys.exit(f"lockstep: FAIL, can't read {args.jobs}: {error.strerror}")
    if not names:
        sys.exit(f"lockstep: FAIL, {args.jobs} lists no run")

    failed = 0
    mismatches = 0
    comparisons = 0
    totals = [0] * len(PATTERNS)
    holders = [[] for _ in PATTERNS]
    for name in names:
        reason, compared, differing, patterns, milliseconds = judge(args.jobs.parent / f"{name}.log")
        comparisons += compared
        mismatches += differing
        if patterns:
            for index, count in enumerate(patterns):
                totals[index] += count
                if count:
                    holders[index].append(name)
        counts = " ".join(map(str, patterns)) if patterns else "-"
        if reason:
            failed += 1
            print(f"{name:<36} FAIL {milliseconds:7d} ms  {reason}")
        else:
            print(f"{name:<36} pass {milliseconds:7d} ms  {compared} comparisons, patterns {counts}")

    for label, total, runs in zip(PATTERNS.values(), totals, holders):
        print(f"  {label}: {total} in {plural(len(runs), 'run')} ({', '.join(runs) or 'none'})")
    summary = ", ".join(f"{label} {total}" for label, total in zip(PATTERNS.values(), totals))
    missing = [label for label, total in zip(PATTERNS.values(), totals) if total == 0]
    if failed:
        print(f"lockstep: FAIL, {failed} of {len(names)} runs, {mismatches} mismatches, {comparisons} comparisons")
        sys.exit(1)
    if missing:
        print(f"lockstep: FAIL, no run holds: {', '.join(missing)} ({summary})")
        sys.exit(1)
    print(f"lockstep: PASS, {plural(len(names), 'run')}, {comparisons} comparisons, {summary}")


if __name__ == "__main__":
    main()
