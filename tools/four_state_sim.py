#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(TOOLS)
TIME_LIMIT = 600


def fail(message):
    print(f"four_state_sim: {message}")
    print("FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the RTL: control outputs known after reset, "
                                     "and triangles known and as expected through the reuse cache's hazards")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"), help="folder that holds the RTL")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "checks", "four_state"))
    arguments = parser.parse_args()

    # sources in the order that design.json gives, then the macro and cell models
    try:
        with open(os.path.join(REPOSITORY, "design.json")) as handle:
            listed = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the source list: {error}")
    sources = [os.path.join(arguments.rtl, os.path.relpath(path, "rtl")) for path in listed]
    sources += sorted(glob.glob(os.path.join(arguments.rtl, "macros", "*.sv")))
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing or len(sources) < len(listed) + 2:
        return fail(f"missing sources: {missing or 'macro models'}")

    # the traffic case that model/make_cases.py writes
    cases = os.path.join(REPOSITORY, "tests", "cases", "four_state")
    absent = [suffix for suffix in ("segments", "points", "patches", "triangles")
              if not os.path.isfile(f"{cases}_{suffix}.hex")]
    if absent:
        return fail(f"missing case files: {', '.join(absent)}")

    # compile and run
    os.makedirs(arguments.work, exist_ok=True)
    image = os.path.join(arguments.work, "four_state.vvp")
    bench = os.path.join(TOOLS, "four_state_bench.sv")
    try:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_bench", bench] + sources,
                                  capture_output=True, text=True, timeout=TIME_LIMIT)
        if compiled.returncode != 0:
            return fail(f"iverilog failed: {compiled.stderr.strip()[-2000:]}")
        run = subprocess.run(["vvp", "-n", image, "+cases=" + cases], capture_output=True, text=True,
                             timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return fail(f"cannot run: {error}")
    print(run.stdout.strip())
    verdicts = [line for line in run.stdout.splitlines() if line.startswith("FOUR_STATE ")]
    if run.returncode != 0 or len(verdicts) != 1:
        return fail(f"the simulation ended without a verdict (exit {run.returncode}) {run.stderr.strip()[-500:]}")
    if not verdicts[0].startswith("FOUR_STATE PASS"):
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
