#!/usr/bin/env python3
import argparse
import queue
import subprocess
import sys
import threading
import time
from pathlib import Path


def parse_steps(words):
    steps = []
    for word in words:
        name, sep, command = word.partition("=")
        if not sep or not name or not command:
            print(f"malformed step: {word!r}")
            sys.exit(2)
        steps.append((name, command))
    return steps


def parse_plan(words):
    markers = [index for index, word in enumerate(words) if word in ("--group", "--last")]
    ends = markers[1:] + [len(words)]
    groups = []
    last = []
    for start, end in zip(markers, ends):
        if words[start] == "--last":
            if end != len(words):
                sys.exit("run_steps: --last must come after every group")
            last = parse_steps(words[start + 1:end])
            continue
        if end - start < 4:
            sys.exit(f"run_steps: expected --group NAME WEIGHT STEP..., got {' '.join(words[start:end])!r}")
        name, weight = words[start + 1], words[start + 2]
        if not weight.isdigit() or int(weight) < 1:
            sys.exit(f"run_steps: group {name} has weight {weight!r}, not a whole number of threads")
        if name in [group[0] for group in groups]:
            sys.exit(f"run_steps: two groups named {name}")
        groups.append((name, int(weight), parse_steps(words[start + 3:end])))
    return groups, last


def run_step(command, log):
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(["bash", "-o", "pipefail", "-c", command],
                                    stdout=handle, stderr=subprocess.STDOUT)
        code = result.returncode
    except OSError as error:
        code = f"not started: {error}"
    return code, time.monotonic() - start


class Report:
    def __init__(self, show_groups):
        self.show_groups = show_groups
        self.passed = 0
        self.failed = 0
        self.lock = threading.Lock()

    def line(self, text):
        with self.lock:
            print(text)
            sys.stdout.flush()

    def step(self, name, group, code, seconds, log=None):
        where = f"  {group}" if self.show_groups else ""
        with self.lock:
            if code == 0:
                self.passed += 1
                print(f"PASS  {name:24s} {seconds:7.1f} s{where}")
            else:
                self.failed += 1
                reason = f"exit {code}, log {log}" if isinstance(code, int) else code
                print(f"FAIL  {name:24s} {seconds:7.1f} s{where}  {reason}")
                if log is not None and log.is_file():
                    for text in log.read_text(errors="replace").splitlines()[-15:]:
                        print(f"      {text}")
            sys.stdout.flush()

    def not_run(self, steps, group, cause):
        for name, _ in steps:
            self.step(name, group, f"not run: {cause} failed", 0.0)


# returns the first step that failed, or None
def run_sequence(steps, group, log_dir, report, stop_on_failure):
    failed = None
    for index, (name, command) in enumerate(steps):
        log = log_dir / f"{name}.log"
        code, seconds = run_step(command, log)
        report.step(name, group, code, seconds, log)
        if code != 0:
            failed = failed or name
            if stop_on_failure:
                report.not_run(steps[index + 1:], group, name)
                break
    return failed


# returns the first step that failed in any group, or None
def run_groups(groups, budget, log_dir, report, started):
    finished = queue.Queue()
    waiting = list(groups)
    running = {}
    failures = []

    # a group that breaks down still frees its threads, and counts as failed
    def work(name, steps):
        try:
            failed = run_sequence(steps, name, log_dir, report, stop_on_failure=True)
        except Exception as error:
            report.step(name, name, f"group stopped: {error!r}", 0.0)
            failed = name
        finished.put((name, failed))

    while waiting or running:
        for group in list(waiting):
            name, weight, steps = group
            if sum(running.values()) + weight <= budget:
                waiting.remove(group)
                running[name] = weight
                report.line(f"start {name} at {time.monotonic() - started:.1f} s, weight {weight}, "
                            f"{sum(running.values())} of {budget} in use")
                threading.Thread(target=work, args=(name, steps), daemon=True).start()
        name, failed = finished.get()
        del running[name]
        if failed:
            failures.append(failed)
    return failures[0] if failures else None


def list_plan(serial, groups, last):
    for title, steps in [("serial", serial)] + [(f"group {name}, weight {weight}", steps) for name, weight, steps in groups] \
            + [("last", last)]:
        if steps:
            print(f"{title}:")
            for name, command in steps:
                print(f"  {name:24s} {command}")


def main():
    parser = argparse.ArgumentParser(
        usage="%(prog)s --log-dir DIR [--budget N] [--list] STEP... [--group NAME WEIGHT STEP...]... [--last STEP...]",
        description="STEP is NAME=COMMAND. Without --group the steps run one after the other. With it the steps "
        "ahead of the first group run first, then the groups side by side, each its own steps in turn, while their "
        "weights add up to at most the budget, then the steps after --last.")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--stop-on-failure", action="store_true")
    parser.add_argument("--budget", type=int, default=15, help="threads that the groups may hold at once")
    parser.add_argument("--list", action="store_true", help="print the plan and run nothing")
    parser.add_argument("steps", nargs="*", help="NAME=COMMAND")
    words = sys.argv[1:]
    split = min([index for index, word in enumerate(words) if word in ("--group", "--last")], default=len(words))
    args = parser.parse_args(words[:split])
    serial = parse_steps(args.steps)
    groups, last = parse_plan(words[split:])
    if not serial and not groups and not last:
        parser.error("no step given")

    names = [name for name, _ in serial + last] + [name for _, _, steps in groups for name, _ in steps]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        sys.exit(f"run_steps: steps named twice, whose logs would collide: {' '.join(repeated)}")
    for name, weight, _ in groups:
        if weight > args.budget:
            sys.exit(f"run_steps: group {name} weighs {weight}, over the budget of {args.budget}")
    if args.list:
        list_plan(serial, groups, last)
        return 0

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    phased = bool(groups or last)
    report = Report(show_groups=phased)

    # Every later phase reads what the one before it built, so a failure holds
    # the later phases back rather than have each group's make rebuild it.
    failed = run_sequence(serial, "serial", log_dir, report, stop_on_failure=args.stop_on_failure or phased)
    if groups:
        if failed:
            for name, _, steps in groups:
                report.not_run(steps, name, failed)
        else:
            failed = run_groups(groups, args.budget, log_dir, report, started)
    if last:
        if failed:
            report.not_run(last, "last", failed)
        else:
            run_sequence(last, "last", log_dir, report, stop_on_failure=False)
    if phased:
        print(f"wall clock {time.monotonic() - started:.1f} s")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
