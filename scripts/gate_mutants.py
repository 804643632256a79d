#!/usr/bin/env python3
"""Judge the runs of the macro clock gate mutants: each must be caught with the wrappers' assertions, and the copy without a mutant must pass."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

GATE_MESSAGE = "macro clock gate:"
SHIFT_RUN = "macro-clock-shift"


def judge(log, code):
    """Verdict of one run (pass, caught or unjudged) and the message behind it."""
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError as error:
        return "unjudged", f"no log: {error}"
    gate = next((line[line.index(GATE_MESSAGE):] for line in lines if GATE_MESSAGE in line), None)
    bench = next((line.strip() for line in lines if line.startswith("BENCH FAIL")), None)
    if code == 0 and "BENCH PASS" in lines and not gate and not bench:
        return "pass", ""
    if code != 0 and gate and bench:
        return "caught", f"assertion and {bench}: {gate}"
    if code != 0 and gate:
        return "caught", f"assertion: {gate}"
    if code != 0 and bench:
        return "caught", bench
    last = lines[-1].strip() if lines else "empty log"
    return "unjudged", f"exit {code} without a verdict: {last}"


def read_results(path):
    runs = defaultdict(dict)
    order = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"gate_mutants: FAIL: can't read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[3].lstrip("-").isdigit():
            raise SystemExit(f"gate_mutants: FAIL: {path} line {number} is malformed: {line!r}")
        mutant, mode, run, code, log = fields
        if mutant not in runs:
            order.append(mutant)
        runs[mutant][(mode, run)] = judge(log, int(code))
    return order, runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="lines of mutant, mode, run, exit code and log, tab-separated")
    parser.add_argument("--runs", type=int, required=True, help="runs in each mode")
    parser.add_argument("--baseline", help="name of the copy without a mutant, which must pass every run")
    args = parser.parse_args()

    order, runs = read_results(args.results)
    failures = []
    if not order:
        failures.append("no run was recorded")
    if args.baseline and args.baseline not in runs:
        failures.append(f"no run of {args.baseline}, the copy without a mutant")

    rows = []
    for mutant in order:
        results = runs[mutant]
        for mode in ("assertions", "bench"):
            count = sum(1 for key in results if key[0] == mode)
            if count != args.runs:
                failures.append(f"{mutant} has {count} runs {'with' if mode == 'assertions' else 'without'} "
                                f"assertions, expected {args.runs}")
        unjudged = [(key, message) for key, (verdict, message) in results.items() if verdict == "unjudged"]
        for (mode, run), message in unjudged:
            failures.append(f"{mutant} {run} ({mode}) could not be judged: {message}")

        print(mutant)
        for (mode, run), (verdict, message) in results.items():
            if verdict != "pass":
                print(f"  {'with' if mode == 'assertions' else 'without':<8} {run:<28} {verdict:<9} {message}")

        asserted = [key for key, (verdict, _) in results.items() if key[0] == "assertions" and verdict == "caught"]
        by_assertion = [key for key in asserted if results[key][1].startswith("assertion")]
        alone = [key for key, (verdict, _) in results.items()
                 if key[0] == "bench" and key[1] != SHIFT_RUN and verdict == "caught"]
        shift_alone = results.get(("bench", SHIFT_RUN), ("unjudged", ""))[0]
        bench_runs = sum(1 for key in results if key[0] == "bench" and key[1] != SHIFT_RUN)
        rows.append((mutant, f"{len(asserted)} of {args.runs} ({len(by_assertion)} by assertion)",
                     f"{len(alone)} of {bench_runs}", shift_alone))

        if mutant == args.baseline:
            failing = [f"{run} ({mode})" for (mode, run), (verdict, _) in results.items() if verdict != "pass"]
            if failing:
                failures.append(f"the copy without a mutant fails {len(failing)} runs, first {failing[0]}")
        elif not asserted:
            failures.append(f"mutant {mutant} survived every run with assertions")

    print()
    print(f"{'mutant':<40} {'caught with assertions':<26} {'bench alone':<12} shift bench alone")
    for mutant, asserted, alone, shift in rows:
        print(f"{mutant:<40} {asserted:<26} {alone:<12} {shift}")

    if failures:
        for failure in failures:
            print(f"gate_mutants: FAIL: {failure}")
        return 1
    print(f"gate_mutants: PASS, {len(order) - (1 if args.baseline else 0)} mutants caught"
          + (f", {args.baseline} passes every run" if args.baseline else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
