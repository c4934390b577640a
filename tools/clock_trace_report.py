"""Summary of a clock and hold-cell trace.

Reads the folders that tools/clock_trace.tcl wrote, one per mode and corner (named MODE_CORNER,
such as func_SS), and the cell kinds that tools/hold_cells.tcl listed, and prints the clock
arrivals by branch, the clock cells by threshold variant and the hold cells by cause.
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
CORNERS = ["SS", "TT", "FF"]
VARIANTS = ["L", "R", "SL"]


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


def print_clock_cells(trace, clock_rows, spreads):
    """Clock cells by master family and threshold variant, and the arrivals below the R and SL ones."""
    cells = None
    for corner in CORNERS:
        rows = read_tsv(os.path.join(trace, f"func_{corner}", "cells.tsv"))
        if cells is not None and rows != cells:
            sys.exit(f"clock_trace_report: func_{corner} lists other clock cells than func_{CORNERS[0]}")
        cells = rows
    for row in cells:
        if row["variant"] not in VARIANTS or not row["branches_below"]:
            sys.exit(f"clock_trace_report: unparsed clock cell row {row}")

    print("\nclk skew and mean insertion of the registers, func mode")
    print(f"  {'corner':<8} {'skew':>8} {'mean':>8}")
    for corner in CORNERS:
        skew, mean = spreads[corner]
        print(f"  {corner:<8} {skew:>8.1f} {mean:>8.1f}")
    for corner in CORNERS:
        skew, mean = spreads[corner]
        print(f"FIGURE clock_skew_{corner}_ps {skew:.1f}")
        print(f"FIGURE clock_insertion_{corner}_ps {mean:.1f}")

    families = defaultdict(Counter)
    for row in cells:
        families[row["family"]][row["variant"]] += 1
    totals = Counter(row["variant"] for row in cells)
    print("\nclock cells by master family and threshold variant")
    print(f"  {'family':<12}" + "".join(f"{variant:>7}" for variant in VARIANTS))
    for family in sorted(families):
        print(f"  {family:<12}" + "".join(f"{families[family][variant]:>7}" for variant in VARIANTS))
    print(f"  {'total':<12}" + "".join(f"{totals[variant]:>7}" for variant in VARIANTS))
    for variant in VARIANTS:
        print(f"FIGURE clock_cells_{variant} {totals[variant]}")

    # each corner's clock pin arrivals by branch, and their mean less the registers' mean
    below = {}
    for corner in CORNERS:
        arrivals = defaultdict(list)
        for row in clock_rows[corner]:
            if row["clock_port"] == "clk" and row["kind"] != "gate" and row["arrival_ps"] != "none":
                arrivals[row["branch"]].append(float(row["arrival_ps"]))
        below[corner] = arrivals

    def offsets(branches):
        figures = []
        for corner in CORNERS:
            values = [value for branch in branches for value in below[corner].get(branch, [])]
            if not values:
                sys.exit(f"clock_trace_report: no clock arrival at {corner} below {', '.join(branches)}")
            figures.append(statistics.mean(values) - spreads[corner][1])
        return len(values), figures

    def short(branch):
        return branch[5:] if branch.startswith("gate ") else branch

    swapped = [row for row in cells if row["variant"] != "L"]
    print("\nR and SL clock cells, with the mean arrival of the branches below each less the registers' mean,")
    print("func mode, ps")
    print(f"  {'cell':<56} {'master':<20} {'branch':<62} {'pins':>5}" + "".join(f"{corner:>7}" for corner in CORNERS))
    held = set()
    for row in sorted(swapped, key=lambda row: (row["branch"], row["cell"])):
        branches = row["branches_below"].split(",")
        held.update(branches)
        pins, figures = offsets(branches)
        branch = short(row["branch"])
        if branch == "trunk":
            gates = [short(name) for name in branches if name.startswith("gate ")]
            branch = f"trunk above {gates[0]}" if len(gates) == 1 else f"trunk above {len(gates)} gates"
        print(f"  {row['cell']:<56} {row['master']:<20} {branch:<62} {pins:>5}"
              + "".join(f"{figure:>7.1f}" for figure in figures))

    # the gate branches of L cells alone, for comparison
    plain = {branch: offsets([branch]) for branch in below["SS"] if branch.startswith("gate ") and branch not in held}
    ordered = sorted(plain, key=lambda branch: plain[branch][1][0])
    print("\nthe earliest and latest clock gate branches with L cells only, the same figures")
    print(f"  {'branch':<62} {'pins':>5}" + "".join(f"{corner:>7}" for corner in CORNERS))
    for branch in ordered[:5] + ordered[-5:]:
        pins, figures = plain[branch]
        print(f"  {short(branch):<62} {pins:>5}" + "".join(f"{figure:>7.1f}" for figure in figures))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("trace", help="folder holding one folder per mode and corner")
    parser.add_argument("--kinds", required=True, help="hold cell kinds from tools/hold_cells.tcl")
    arguments = parser.parse_args()

    # clock arrivals at SS, TT and FF
    clock_rows = {}
    spreads = {}
    for corner in CORNERS:
        rows = read_tsv(os.path.join(arguments.trace, f"func_{corner}", "clock.tsv"))
        registers = print_arrivals(f"func {corner}", rows, "clk")
        clock_rows[corner] = rows
        spreads[corner] = (max(registers) - min(registers), statistics.mean(registers))

    print_clock_cells(arguments.trace, clock_rows, spreads)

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
