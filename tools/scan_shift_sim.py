#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

TOOLS = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(TOOLS)
CHAIN_COUNT = 16
EXTRA_SHIFTS = 64
TIME_LIMIT = 1800


def read_chains(path):
    if not os.path.isfile(path):
        raise gate_netlist.CheckError(f"chain list {path} does not exist")
    chains = {}
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 8:
                chain = int(fields[1])
                if fields[2] != f"scan_in[{chain}]" or fields[3] != f"scan_out[{chain}]":
                    raise gate_netlist.CheckError(f"{path}:{number}: chain {chain} is not on its own scan ports")
                chains[chain] = int(fields[5])
                cells[chain] = []
            elif fields[0] == "cell" and len(fields) == 5:
                chain = int(fields[1])
                if chain not in cells or int(fields[2]) != len(cells[chain]) + 1:
                    raise gate_netlist.CheckError(f"{path}:{number}: cell out of order")
                cells[chain].append(fields[3].replace("\\", ""))
            elif fields[0] in ("latch", "unscanned") and len(fields) in (4, 5):
                continue
            else:
                raise gate_netlist.CheckError(f"{path}:{number}: cannot parse line: {line.strip()}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise gate_netlist.CheckError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain, count in chains.items():
        if len(cells[chain]) != count or count == 0:
            raise gate_netlist.CheckError(f"chain {chain} lists {len(cells[chain])} cells, its header {count}")
    return cells


# a cell with QN and no Q output inverts the shifted bit; lockup latches pass it through
def inversions(netlist, directions, chain_cells):
    masters = {name: master for master, name, _ in netlist.instances}
    count = 0
    for name in chain_cells:
        master = masters.get(name)
        if master is None:
            raise gate_netlist.CheckError(f"chain cell {name} is not in the netlist")
        outputs = {pin for pin, direction in directions[master].items() if direction == "output"}
        if "SI" not in directions[master]:
            raise gate_netlist.CheckError(f"chain cell {name} is a {master}, which has no scan input")
        if outputs == {"QN"}:
            count += 1
        elif outputs != {"Q"}:
            raise gate_netlist.CheckError(f"chain cell {name} is a {master} with outputs {sorted(outputs)}")
    return count


def follows(applied, observed, delay, polarity, cycles):
    mismatches = 0
    for shift in range(delay, cycles):
        expected = str(int(applied[shift - delay]) ^ polarity)
        if observed[shift] != expected:
            mismatches += 1
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("design", help="gate-level netlist (.v) or database (.odb)")
    parser.add_argument("--chains", default=os.path.join(REPOSITORY, "build", "tessellator_backend", "scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "checks", "scan_shift"))
    arguments = parser.parse_args()

    # chains and netlist
    try:
        os.makedirs(arguments.work, exist_ok=True)
        cells = read_chains(arguments.chains)
        verilog = gate_netlist.netlist_from(arguments.design, arguments.work)
        netlist = gate_netlist.parse(verilog)
        directions = gate_netlist.pin_directions(netlist.masters())
        polarity = {chain: inversions(netlist, directions, members) % 2 for chain, members in cells.items()}
        models = os.path.join(arguments.work, "cells.v")
        gate_netlist.write_cell_models(netlist.masters(), models)
    except (gate_netlist.CheckError, OSError, ValueError, StopIteration, subprocess.TimeoutExpired) as error:
        print(f"scan_shift_sim: cannot run: {error}")
        print("FAIL")
        return 1

    # simulate
    longest = max(len(members) for members in cells.values())
    cycles = longest + EXTRA_SHIFTS
    image = os.path.join(arguments.work, "scan_shift.vvp")
    sources = [os.path.join(TOOLS, "scan_shift_bench.sv"), models,
               os.path.join(REPOSITORY, "rtl", "macros", "fakeregfile_64x64.sv"),
               os.path.join(REPOSITORY, "rtl", "macros", "fakeram7_64x256.sv"), verilog]
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench"] + sources,
                                  capture_output=True, text=True, timeout=TIME_LIMIT)
        if compiled.returncode != 0:
            raise gate_netlist.CheckError(f"iverilog failed: {compiled.stderr.strip()[-1500:]}")
        run = subprocess.run(["vvp", "-n", image, f"+cycles={cycles}"], capture_output=True, text=True,
                             timeout=TIME_LIMIT)
    except (gate_netlist.CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift_sim: cannot run: {error}")
        print("FAIL")
        return 1
    applied = {chain: [] for chain in range(CHAIN_COUNT)}
    observed = {chain: [] for chain in range(CHAIN_COUNT)}
    for line in run.stdout.splitlines():
        match = re.match(r"^SHIFT (\d+) ([01xz]{16}) ([01xzXZ]{16})$", line)
        if match:
            for chain in range(CHAIN_COUNT):
                applied[chain].append(match.group(2)[15 - chain])
                observed[chain].append(match.group(3)[15 - chain].lower())
    if "SHIFT_END" not in run.stdout or len(applied[0]) != cycles:
        print(f"scan_shift_sim: cannot run: the simulation gave {len(applied[0])} of {cycles} shifts")
        print(run.stdout[-1000:] + run.stderr[-1000:])
        print("FAIL")
        return 1

    # each scan_out must repeat its scan_in after the chain length, inverted once for every inverting cell
    failed = 0
    for chain in range(CHAIN_COUNT):
        length = len(cells[chain])
        mismatches = follows(applied[chain], observed[chain], length, polarity[chain], cycles)
        unknown = sum(1 for value in observed[chain][length:] if value not in "01")
        if mismatches == 0:
            sense = "inverted" if polarity[chain] else "true"
            print(f"scan_shift_sim: chain {chain}: {length} cells, polarity {sense}, {cycles - length} bits compared")
            continue
        failed += 1
        found = [(delay, sense) for delay in range(1, cycles - EXTRA_SHIFTS // 2) for sense in (0, 1)
                 if follows(applied[chain], observed[chain], delay, sense, cycles) == 0]
        if found:
            delay, sense = found[0]
            seen = f"scan_out follows scan_in after {delay} shifts, {'inverted' if sense else 'true'}"
        else:
            seen = f"scan_out does not follow scan_in ({unknown} unknown bits)"
        print(f"scan_shift_sim: chain {chain}: {mismatches} of {cycles - length} bits wrong, expected {length} shifts "
              f"{'inverted' if polarity[chain] else 'true'}; {seen}")
    print(f"FIGURE scan_chains_failing {failed}")
    if failed:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
