#!/usr/bin/env python3
"""Compare the read-rule trace of garret_npd_hist256 with release 1.2's: the
reports and accumulator accesses line by line, and each merged history bank
against the two lanes' banks of release 1.2 cycle by cycle."""

import argparse
import re
import sys
from collections import defaultdict

from compare_read_trace import TraceError, read_trace

LANE_BANK = re.compile(r"u_hist_l([01])\.u_bank([0-3])$")
MERGED_BANK = re.compile(r"u_hist\.u_bank([0-3])$")
ENABLE = re.compile(r"^ENABLE (\S+) (\d+) of (\d+) cycles$")
UNWRITTEN = "x" * 32

# A lane's seed in release 1.2 may land this many cycles ahead of the level's
# seed of both halves, in a cycle that the other lane's write-back takes.
SEED_LEAD = 1


class Mismatch(Exception):
    pass


def parse_access(words):
    """(kind, address, data) of one macro line: read, write or unknown."""
    if words[0] == "read" and len(words) == 2:
        return "read", words[1], None
    if words[0] == "ce" and len(words) == 6 and words[2] == "we":
        if words[1] == "1" and words[3] == "1":
            return "write", words[4], words[5]
        return "unknown", words[4], words[5]
    raise TraceError(f"unparsed macro line: {' '.join(words)}")


def split_trace(body):
    """Lines outside the history, and the history accesses by (cycle, bank)."""
    shared = []
    history = defaultdict(dict)
    for line in body:
        words = line.split()
        if len(words) < 3 or not words[0].isdigit():
            raise TraceError(f"unparsed trace line: {line}")
        cycle, where = int(words[0]), words[1]
        lane = LANE_BANK.match(where)
        merged = MERGED_BANK.match(where)
        if lane:
            history[(cycle, int(lane.group(2)))][int(lane.group(1))] = parse_access(words[2:])
        elif merged:
            history[(cycle, int(merged.group(1)))]["merged"] = parse_access(words[2:])
        else:
            shared.append(line)
    return shared, history


def compare_history(release, level):
    """Walk the accesses in cycle order and return the counts of the comparison."""
    rows = defaultdict(lambda: UNWRITTEN)
    pending = {}
    counts = defaultdict(int)
    leads = defaultdict(int)

    for cycle, bank in sorted(set(release) | set(level)):
        lanes = release.get((cycle, bank), {})
        merged = level.get((cycle, bank), {}).get("merged")
        where = f"cycle {cycle} bank {bank}"
        kinds = [lanes[lane][0] if lane in lanes else None for lane in (0, 1)]

        if merged is None:
            for lane in (0, 1):
                if kinds[lane] in ("read", "unknown"):
                    raise Mismatch(f"{where}: release 1.2 lane {lane} {kinds[lane]}s, the level has no access")
                if kinds[lane] == "write":
                    _, address, data = lanes[lane]
                    rows[(bank, lane, address)] = data
                    pending[(bank, lane, address)] = cycle
            continue

        kind, address, data = merged
        if kind == "unknown":
            if kinds != ["unknown", "unknown"]:
                raise Mismatch(f"{where}: the level's access is unknown, release 1.2's lanes have {kinds}")
            counts["unknown"] += 1
            continue

        if kind == "read":
            for lane in (0, 1):
                if kinds[lane] != "read" or lanes[lane][1] != address:
                    raise Mismatch(f"{where}: the level reads row {address}, release 1.2 lane {lane} has "
                                   f"{lanes.get(lane, ('no access',))}")
                if (bank, lane, address) in pending:
                    raise Mismatch(f"{where}: the level reads row {address} before writing lane {lane}'s seed "
                                   f"of cycle {pending[(bank, lane, address)]}")
            counts["read"] += 1
            continue

        # A lane that seeds another row in this cycle of release 1.2 lost the
        # bank to the other lane's write-back in the level, and seeds later.
        same = [kinds[lane] == "write" and lanes[lane][1] == address for lane in (0, 1)]
        if not any(same):
            raise Mismatch(f"{where}: the level writes row {address}, release 1.2 writes it in neither lane")
        halves = (data[-32:], data[:-32])
        for lane in (0, 1):
            if kinds[lane] == "write" and not same[lane]:
                _, other, written = lanes[lane]
                rows[(bank, lane, other)] = written
                pending[(bank, lane, other)] = cycle
                counts["half kept"] += 1
            elif same[lane]:
                rows[(bank, lane, address)] = lanes[lane][2]
                counts["lane write"] += 1
            elif kinds[lane] is not None:
                raise Mismatch(f"{where}: the level writes row {address}, release 1.2 lane {lane} {kinds[lane]}s")
            else:
                counts["half kept"] += 1
            if halves[lane] != rows[(bank, lane, address)]:
                raise Mismatch(f"{where}: the level writes lane {lane}'s half of row {address} as "
                               f"{halves[lane]}, release 1.2 holds {rows[(bank, lane, address)]}")
            start = pending.pop((bank, lane, address), None)
            if start is not None:
                if cycle - start > SEED_LEAD:
                    raise Mismatch(f"{where}: release 1.2 wrote lane {lane}'s row {address} at cycle {start}, "
                                   f"{cycle - start} cycles ahead of the level")
                leads[cycle - start] += 1
        counts["write"] += 1

    if pending:
        (bank, lane, address), cycle = min(pending.items(), key=lambda item: item[1])
        raise Mismatch(f"release 1.2 lane {lane} wrote bank {bank} row {address} at cycle {cycle}, "
                       f"the level never does ({len(pending)} such writes)")
    return counts, leads


def union_cycles(history, merged):
    """Cycles in which a bank has an access, per bank."""
    banks = defaultdict(set)
    for (cycle, bank), accesses in history.items():
        if any((key == "merged") == merged for key in accesses):
            banks[bank].add(cycle)
    return banks


def enable_rates(path):
    rates = []
    with open(path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = ENABLE.match(line.strip())
            if match:
                rates.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not rates or any(cycles == 0 for _, _, cycles in rates):
        raise TraceError(f"{path}: no enable counts")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="run name for the report")
    parser.add_argument("--rates", help="file for the macros' enable rates of both logs")
    parser.add_argument("release", help="release 1.2's log without poison")
    parser.add_argument("level", help="the level's log without poison")
    args = parser.parse_args()

    try:
        release_shared, release_history = split_trace(read_trace(args.release))
        level_shared, level_history = split_trace(read_trace(args.level))
        if not release_history or not level_history:
            raise TraceError("a trace has no history access")
    except TraceError as error:
        print(f"read rule hist256 {args.name}: FAIL, {error}")
        return 1

    for number, (expected, seen) in enumerate(zip(release_shared, level_shared), start=1):
        if expected != seen:
            print(f"read rule hist256 {args.name}: FAIL, reports and accumulator accesses differ at line {number}")
            print(f"  release 1.2: {expected}")
            print(f"  level:       {seen}")
            return 1
    if len(release_shared) != len(level_shared):
        print(f"read rule hist256 {args.name}: FAIL, {len(release_shared)} report and accumulator lines in "
              f"release 1.2, {len(level_shared)} in the level")
        return 1

    try:
        counts, leads = compare_history(release_history, level_history)
    except Mismatch as error:
        print(f"read rule hist256 {args.name}: FAIL, history {error}")
        return 1

    lanes = union_cycles(release_history, merged=False)
    merged = union_cycles(level_history, merged=True)
    apart = sum(len(lanes[bank] ^ merged[bank]) for bank in set(lanes) | set(merged))
    if apart:
        print(f"read rule hist256 {args.name}: FAIL, history {apart} bank cycles with an access in the level "
              f"or in a lane of release 1.2, not both")
        return 1
    reports = sum(1 for line in level_shared if line.split()[1] == "port")
    print(f"read rule hist256 {args.name}: PASS, {reports} reports and {len(level_shared) - reports} "
          f"accumulator accesses equal, {counts['read']} reads and {counts['write']} writes of the history "
          f"matched ({counts['half kept']} halves kept), {leads[1]} lane seeds one cycle late, "
          f"the same bank cycles")

    if args.rates:
        try:
            rows = [("release 1.2", *row) for row in enable_rates(args.release)]
            rows += [("hist256", *row) for row in enable_rates(args.level)]
        except (OSError, TraceError) as error:
            print(f"read rule hist256 {args.name}: FAIL, {error}")
            return 1
        lines = [f"{'design':<12} {'macro':<22} {'cycles with ce':>14} {'cycles':>8} {'rate':>7}"]
        for design, macro, enabled, cycles in rows:
            lines.append(f"{design:<12} {macro:<22} {enabled:>14} {cycles:>8} {100 * enabled / cycles:>6.1f}%")
        text = "\n".join(lines) + "\n"
        with open(args.rates, "w", encoding="utf-8") as out:
            out.write(f"# enable rates of the +test={args.name.removeprefix('test_')} run, written by "
                      f"scripts/compare_hist256_trace.py\n" + text)
        print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
