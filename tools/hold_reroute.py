#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter

MODES = ["func", "bist"]
WINDOW = 50.0
THRESHOLDS = [0.0, 5.0, 10.0]
PERCENTILES = [0, 1, 5, 10, 25, 50, 75, 90, 95, 99, 100]
BIN = 2.0


class InputError(Exception):
    pass


def read_dump(path):
    """Endpoint slacks and endpoint counts by mode from a hold slack dump."""
    slacks = {mode: {} for mode in MODES}
    counts = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "endpoint\tmode\tslack_ps":
        raise InputError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"# (\w+) endpoints (\d+)", line)
        if match:
            mode, count = match.groups()
            if mode not in slacks or mode in counts:
                raise InputError(f"{path} line {number}: unexpected count line: {line}")
            counts[mode] = int(count)
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in slacks or fields[1] not in counts:
            raise InputError(f"{path} line {number}: unparsed: {line}")
        endpoint, mode, slack = fields
        try:
            value = float(slack)
        except ValueError:
            raise InputError(f"{path} line {number}: unparsed slack: {line}")
        if not math.isfinite(value) or value > WINDOW + 0.005:
            raise InputError(f"{path} line {number}: slack outside the dump's window: {line}")
        if endpoint in slacks[mode]:
            raise InputError(f"{path} line {number}: endpoint listed twice: {line}")
        slacks[mode][endpoint] = value
    for mode in MODES:
        if mode not in counts:
            raise InputError(f"{path}: no {mode} count line")
        if not slacks[mode]:
            raise InputError(f"{path}: no {mode} endpoint")
    return slacks, counts


def percentile(ordered, share):
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def report_mode(mode, before, after, counts_before, counts_after):
    print(f"\n{mode}: {counts_before} endpoints before the reroute, {counts_after} after; "
          f"{len(before)} and {len(after)} within {WINDOW:.0f} ps")
    worst_before = min(before.values())
    worst_after = min(after.values())
    print(f"  worst hold slack: {worst_before:.2f} ps before, {worst_after:.2f} ps after")
    print(f"FIGURE hold_worst_before_{mode}_ps {worst_before:.2f}")
    print(f"FIGURE hold_worst_after_{mode}_ps {worst_after:.2f}")

    both = sorted(set(before) & set(after))
    if not both:
        raise InputError(f"{mode}: no endpoint within {WINDOW:.0f} ps on both sides")
    changes = sorted(after[endpoint] - before[endpoint] for endpoint in both)
    print(f"  change of slack (after less before) over the {len(both)} endpoints within "
          f"{WINDOW:.0f} ps on both sides, mean {sum(changes) / len(changes):.2f} ps:")
    print("    " + "  ".join(f"p{share}" for share in PERCENTILES))
    print("    " + "  ".join(f"{percentile(changes, share):.2f}" for share in PERCENTILES))
    print(f"FIGURE hold_change_p1_{mode}_ps {percentile(changes, 1):.2f}")
    print(f"FIGURE hold_change_p50_{mode}_ps {percentile(changes, 50):.2f}")
    print(f"FIGURE hold_change_p99_{mode}_ps {percentile(changes, 99):.2f}")

    risen = [endpoint for endpoint in before if endpoint not in after]
    fallen = [endpoint for endpoint in after if endpoint not in before]
    print(f"  {len(risen)} endpoints rose past {WINDOW:.0f} ps, and {len(fallen)} came within it from above")
    if fallen:
        lowest = min(after[endpoint] for endpoint in fallen)
        print(f"  lowest of those that came within it: {lowest:.2f} ps (a fall of more than "
              f"{WINDOW - lowest:.2f} ps)")

    histogram = Counter(math.floor(change / BIN) for change in changes)
    scale = max(1, math.ceil(max(histogram.values()) / 60))
    print(f"  histogram of the change, {BIN:.0f} ps bins (one mark for {scale} endpoints):")
    for index in range(min(histogram), max(histogram) + 1):
        count = histogram.get(index, 0)
        print(f"    [{index * BIN:6.0f}, {(index + 1) * BIN:4.0f}) {count:6d} {'#' * math.ceil(count / scale)}")

    for threshold in THRESHOLDS:
        count_before = sum(1 for value in before.values() if value < threshold)
        count_after = sum(1 for value in after.values() if value < threshold)
        print(f"  endpoints below {threshold:.0f} ps: {count_before} before, {count_after} after")
        print(f"FIGURE hold_below_{threshold:.0f}ps_after_{mode} {count_after}")


def main():
    parser = argparse.ArgumentParser(description="hold slack moved by the routed repair stage's reroute")
    parser.add_argument("before", help="dump written by the routed repair stage before its reroute")
    parser.add_argument("after", help="dump written by tools/hold_reroute.tcl on the stage's database")
    arguments = parser.parse_args()

    try:
        before, counts_before = read_dump(arguments.before)
        after, counts_after = read_dump(arguments.after)
        print("hold_reroute: fast corner hold slack, before the routed repair's reroute and after it")
        for mode in MODES:
            report_mode(mode, before[mode], after[mode], counts_before[mode], counts_after[mode])
    except InputError as error:
        print(f"hold_reroute: cannot run: {error}")
        print("FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
