#!/usr/bin/env python3
"""Compare the read-rule traces of one bench run against the first, and name
the first line that differs."""

import argparse
import sys
from pathlib import Path

PREFIX = "TRACE "
END = "TRACE END "


class TraceError(Exception):
    pass


def read_trace(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as log:
            text = log.read().splitlines()
    except OSError as error:
        raise TraceError(f"can't read {path}: {error.strerror}") from error

    body = []
    end = None
    for line in text:
        if line.startswith(END):
            if end is not None:
                raise TraceError(f"{path}: two trace end lines")
            end = line
        elif line.startswith(PREFIX):
            if end is not None:
                raise TraceError(f"{path}: trace lines after the end line")
            body.append(line[len(PREFIX):])

    if end is None:
        raise TraceError(f"{path}: no trace end line, so the run was cut short")
    words = end.split()
    if len(words) < 4 or not words[2].isdigit() or words[3] != "lines,":
        raise TraceError(f"{path}: unreadable trace end line: {end}")
    if not body:
        raise TraceError(f"{path}: empty trace")
    if int(words[2]) != len(body):
        raise TraceError(f"{path}: {len(body)} trace lines, where the run counted {words[2]}")
    return body


def label(path):
    parts = Path(path).parts
    return "/".join(parts[-2:])


def first_difference(reference, other):
    for number, (expected, seen) in enumerate(zip(reference, other), start=1):
        if expected != seen:
            return number, expected, seen
    if len(reference) == len(other):
        return None
    number = min(len(reference), len(other)) + 1
    expected = reference[number - 1] if number <= len(reference) else "(trace ends)"
    seen = other[number - 1] if number <= len(other) else "(trace ends)"
    return number, expected, seen


def main():
    parser = argparse.ArgumentParser(
        description="Compare the traces of macro accesses and reports that the read-rule "
                    "testbench writes; the first log is the reference.")
    parser.add_argument("--name", required=True, help="run name for the report")
    parser.add_argument("reference")
    parser.add_argument("others", nargs="+")
    args = parser.parse_args()

    try:
        reference = read_trace(args.reference)
        others = [(path, read_trace(path)) for path in args.others]
    except TraceError as error:
        print(f"read rule {args.name}: FAIL, {error}")
        return 1

    failed = False
    for path, other in others:
        difference = first_difference(reference, other)
        if difference is None:
            continue
        number, expected, seen = difference
        print(f"read rule {args.name}: FAIL, {label(path)} differs from {label(args.reference)} "
              f"at trace line {number}")
        print(f"  expected: {expected}")
        print(f"  seen:     {seen}")
        failed = True
    if failed:
        return 1

    print(f"read rule {args.name}: {len(others) + 1} traces equal, {len(reference)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
