#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

LIMIT = 0.35


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells of a design")
    parser.add_argument("design", help="placed or routed database (.odb) or gate-level netlist (.v)")
    parser.add_argument("--work", default=os.path.join("build", "checks", "slvt_share"),
                        help="folder for the netlist written from a database")
    arguments = parser.parse_args()

    # standard cells
    # physical-only cells (taps, fillers, decaps) carry no logic and are left out, which can only raise the share.
    try:
        netlist = gate_netlist.parse(gate_netlist.netlist_from(arguments.design, arguments.work))
    except (gate_netlist.CheckError, OSError, StopIteration) as error:
        print(f"slvt_share: cannot run: {error}")
        print("FAIL")
        return 1
    total = 0
    slvt = 0
    for master, count in netlist.masters().items():
        if master in gate_netlist.MACROS or gate_netlist.PHYSICAL.match(master):
            continue
        if "_ASAP7_75t_" not in master:
            print(f"slvt_share: cannot run: {master} is neither a kit cell nor a known macro")
            print("FAIL")
            return 1
        total += count
        if master.endswith("_ASAP7_75t_SL"):
            slvt += count
    if total == 0:
        print("slvt_share: cannot run: no standard cells in the design")
        print("FAIL")
        return 1

    share = slvt / total
    print(f"slvt_share: {slvt} SLVT cells of {total} standard cells")
    print(f"FIGURE slvt_share {share:.4f}")
    if share > LIMIT:
        print(f"slvt_share: {share:.2%} is over the limit of {LIMIT:.0%}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
