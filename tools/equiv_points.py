#!/usr/bin/env python3
"""Hold a failed equivalence run to the points that an edit names."""
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the equivalence run")
    parser.add_argument("--expect", nargs="+", required=True,
                        help="instance names as regular expressions; every differing point must match one, and each must match one")
    parser.add_argument("--verdict-only", action="store_true",
                        help="only require the run to have found a difference")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        comparison = report["comparison"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1

    if verdict != "NOT-EQUIVALENT":
        print(f"FAIL the run ended {verdict}, not with a difference")
        return 1
    print(f"verdict {verdict}")
    if args.verdict_only:
        return 0

    if comparison.get("differences_truncated", True):
        print("FAIL the list of differences is cut short")
        return 1
    # a point is named as instance:pin; the edit names instances
    points = sorted({difference["candidate"].rsplit(":", 1)[0] for difference in comparison["differences"]})
    patterns = [re.compile(expression) for expression in args.expect]
    status = 0
    for point in points:
        matched = [pattern.pattern for pattern in patterns if pattern.fullmatch(point)]
        print(f"{'named' if matched else 'FAIL not named'}  {point}")
        if not matched:
            status = 1
    for pattern in patterns:
        if not any(pattern.fullmatch(point) for point in points):
            print(f"FAIL no differing point matches {pattern.pattern}")
            status = 1
    print(f"{len(points)} points differ, {'all' if status == 0 else 'not all'} of them named by the edit")
    return status


if __name__ == "__main__":
    sys.exit(main())
