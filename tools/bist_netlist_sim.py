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
CYCLE_LIMIT = 4000
TIME_LIMIT = 3600


def fail(message):
    print(f"bist_netlist_sim: {message}")
    print("FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description="BIST run over all macros on a gate-level netlist")
    parser.add_argument("design", help="gate-level netlist (.v) or database (.odb)")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "checks", "bist_netlist"))
    arguments = parser.parse_args()

    # netlist and cell models
    try:
        os.makedirs(arguments.work, exist_ok=True)
        verilog = gate_netlist.netlist_from(arguments.design, arguments.work)
        netlist = gate_netlist.parse(verilog)
        macros = netlist.masters()
        if macros.get("fakeregfile_64x64") != 20 or macros.get("fakeram7_64x256") != 1:
            raise gate_netlist.CheckError("the netlist does not hold 20 register files and one patch table")
        models = os.path.join(arguments.work, "cells.v")
        gate_netlist.write_cell_models(macros, models)
    except (gate_netlist.CheckError, OSError, ValueError, StopIteration, subprocess.TimeoutExpired) as error:
        return fail(f"cannot run: {error}")

    # simulate
    image = os.path.join(arguments.work, "bist_netlist.vvp")
    sources = [os.path.join(TOOLS, "bist_netlist_bench.sv"), models,
               os.path.join(REPOSITORY, "rtl", "macros", "fakeregfile_64x64.sv"),
               os.path.join(REPOSITORY, "rtl", "macros", "fakeram7_64x256.sv"), verilog]
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "bist_netlist_bench"] + sources,
                                  capture_output=True, text=True, timeout=TIME_LIMIT)
        if compiled.returncode != 0:
            return fail(f"cannot run: iverilog failed: {compiled.stderr.strip()[-1500:]}")
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"cannot run: {error}")

    # verdict
    lines = [line for line in run.stdout.splitlines() if line.startswith(("BIST_", "FIGURE "))]
    for line in lines:
        print(line)
    matches = [re.match(r"^FIGURE bist_cycles (\d+)$", line) for line in lines]
    cycles = [int(match.group(1)) for match in matches if match]
    verdicts = [line for line in lines if line.startswith("BIST_NETLIST ")]
    if run.returncode != 0 or len(verdicts) != 1 or len(cycles) != 1:
        return fail(f"the simulation ended without a verdict (exit {run.returncode}) {run.stderr.strip()[-500:]}")
    if verdicts[0] != "BIST_NETLIST PASS" or cycles[0] > CYCLE_LIMIT:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
