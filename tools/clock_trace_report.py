"""Summary of a clock and hold-cell trace.

Reads the folders that tools/clock_trace.tcl wrote, one per mode and corner (named MODE_CORNER,
such as func_SS), and the cell kinds that tools/hold_cells.tcl listed, and prints the clock
arrivals by branch and the hold cells by cause.
"""

import argparse
import csv
import math
import os
import statistics
import sys
from collections import Counter, defaultdict

HOLD_MARGIN = 10.0
CHECKED = ["func_FF", "bist_FF", "shift_FF", "func_TT", "func_SS"]


def read_tsv(path):
    if not os.path.isfile(path):
        sys.exit(f"clock_trace_report: {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_trace_report: {path} has no rows")
    return rows


def group_of(branch):
    return "clock gate" if branch.startswith("gate ") else branch


def arrival_table(rows, clock):
    """Arrivals of the registers, latches and macros of one clock, by branch."""
    branches = defaultdict(list)
    for row in rows:
        if row["clock_port"] != clock or row["kind"] == "gate" or row["arrival_ps"] == "none":
            continue
        kind = row["kind"]
        if kind == "macro":
            key = "macro clock pins"
        elif kind == "lockup":
            key = "lockup latches"
        else:
            key = row["branch"]
        branches[key].append(float(row["arrival_ps"]))
    return branches


def print_arrivals(label, rows, clock):
    branches = arrival_table(rows, clock)
    registers = [
        float(row["arrival_ps"]) for row in rows
        if row["clock_port"] == clock and row["kind"] == "register" and row["arrival_ps"] != "none"
    ]
    if not registers:
        sys.exit(f"clock_trace_report: no register arrivals for {clock} in {label}")
    print(f"\n{label}, {clock}: {len(registers)} registers from {min(registers):.1f} to "
          f"{max(registers):.1f} ps, skew {max(registers) - min(registers):.1f} ps, "
          f"mean {statistics.mean(registers):.1f} ps")

    grouped = defaultdict(list)
    for branch, values in branches.items():
        grouped[group_of(branch)].extend(values)
    print(f"  {'branch':<28} {'pins':>6} {'min':>8} {'mean':>8} {'max':>8}")
    for branch in sorted(grouped, key=lambda name: statistics.mean(grouped[name])):
        values = grouped[branch]
        print(f"  {branch:<28} {len(values):>6} {min(values):>8.1f} {statistics.mean(values):>8.1f} "
              f"{max(values):>8.1f}")

    gates = {name: values for name, values in branches.items() if name.startswith("gate ")}
    if gates:
        ordered = sorted(gates, key=lambda name: statistics.mean(gates[name]))
        print("  earliest clock gate branches (mean, pins):")
        for name in ordered[:5]:
            print(f"    {name[5:]:<60} {statistics.mean(gates[name]):7.1f} {len(gates[name]):5d}")
        print("  latest clock gate branches (mean, pins):")
        for name in ordered[-5:]:
            print(f"    {name[5:]:<60} {statistics.mean(gates[name]):7.1f} {len(gates[name]):5d}")
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("trace", help="folder holding one folder per mode and corner")
    parser.add_argument("--kinds", required=True, help="hold cell kinds from tools/hold_cells.tcl")
    arguments = parser.parse_args()

    # clock arrivals at SS and FF
    for corner in ["SS", "TT", "FF"]:
        rows = read_tsv(os.path.join(arguments.trace, f"func_{corner}", "clock.tsv"))
        print_arrivals(f"func {corner}", rows, "clk")

    # hold cells in every mode and corner
    kinds = {row["cell"]: row["kind"] for row in read_tsv(arguments.kinds)}
    traces = {name: {row["cell"]: row for row in read_tsv(os.path.join(arguments.trace, name, "hold.tsv"))}
              for name in CHECKED}
    for name, rows in traces.items():
        if set(rows) != set(kinds):
            sys.exit(f"clock_trace_report: {name} traces other hold cells than the kind list")

    causes = defaultdict(Counter)
    pairs = defaultdict(list)
    for cell, kind in kinds.items():
        need = -math.inf
        binding = None
        for name in CHECKED:
            row = traces[name][cell]
            if row["unconstrained"] == "1":
                continue
            shortfall = float(row["hold_delay_ps"]) - float(row["slack_ps"])
            if shortfall > need:
                need = shortfall
                binding = name
        if binding is None:
            causes[kind]["no timed path in any mode"] += 1
            continue
        row = traces[binding][cell]
        skew = float(row["capture_clock_ps"]) - float(row["launch_clock_ps"])
        if need <= -HOLD_MARGIN:
            cause = "not needed at sign-off"
        elif need <= 0.0:
            cause = "kept by the 10 ps margin"
        elif row["launch_branch"] == "port":
            cause = "needed, input port against the mean"
        elif skew >= need:
            cause = "needed, skew explains it"
        elif skew > 0.0:
            cause = "needed, skew explains part"
        elif int(row["other_cells"]) == 0:
            cause = "needed, no logic on the path"
        else:
            cause = "needed, short path without skew"
        causes[kind][cause] += 1
        causes[kind][f"binding in {binding}"] += 1
        if kind == "logic path":
            pair = (group_of(row["launch_branch"]), group_of(row["capture_branch"]))
            pairs[pair].append((skew, need, cause))

    print("\nhold cells by kind and cause (need: hold delay less slack, worst over "
          + ", ".join(CHECKED) + ")")
    for kind in sorted(causes):
        total = sum(count for cause, count in causes[kind].items() if not cause.startswith("binding"))
        print(f"  {kind}: {total}")
        for cause, count in sorted(causes[kind].items()):
            print(f"    {cause:<36} {count:6d}")

    print("\nlogic-path hold cells by launching and capturing branch, with the FF skew (capture less launch)")
    print(f"  {'launch':<16} {'capture':<16} {'cells':>6} {'skew mean':>10} {'skew max':>9} {'needed':>7} {'by skew':>8}")
    for pair, entries in sorted(pairs.items(), key=lambda item: -len(item[1])):
        skews = [entry[0] for entry in entries]
        needed = sum(1 for entry in entries if entry[2].startswith("needed"))
        by_skew = sum(1 for entry in entries if entry[2] == "needed, skew explains it")
        print(f"  {pair[0]:<16} {pair[1]:<16} {len(entries):6d} {statistics.mean(skews):10.1f} "
              f"{max(skews):9.1f} {needed:7d} {by_skew:8d}")


if __name__ == "__main__":
    main()
