#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
MACRO_SOUTH_CLEARANCE_UM = 12.0
MACRO_ORIENTATIONS = {"R0", "MY"}
PIN_LAYERS = {"M5", "M7"}
TOP_ROUTING_LAYER = "M7"
SOUTH_GROUPS = ["point", "patch", "triangle"]
CHAIN_COUNT = 16
CHAIN_SPREAD = 0.05

EXTRACT = r"""
source [file join $::env(CHECK_ROOT) flow scripts scan_clocks.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc um {box} {
    global unit
    return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}
puts "DIE [um [$block getDieArea]]"
puts "CORE [um [$block getCoreArea]]"
set top [$block getMaxRoutingLayer]
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $top && $top > 0} {
        puts "TOP_LAYER [$layer getName]"
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set twin ""
    if {[regsub {^SDF([HL])x([123])_} $name {DFF\1QNx\2_} plain]} {
        set twin_master [[ord::get_db] findMaster $plain]
        if {$twin_master ne "NULL"} {
            set twin [format "%.6f" [expr {[$twin_master getWidth] * [$twin_master getHeight] / $unit / $unit}]]
        }
    }
    puts "INST [$inst getName] $name [$master getType] [$master isBlock] [$inst getOrient] [$inst getPlacementStatus] [um [$inst getBBox]] $twin"
}

foreach bterm [$block getBTerms] {
    set pins 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts "PIN [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName] [um $box]"
            incr pins
        }
    }
    if {!$pins} {
        puts "PIN [$bterm getName] [$bterm getSigType] [$bterm getIoType] none"
    }
}

# chain successors of a net, through buffers and inverters
proc successors {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [regexp {^SDF[HL]x} $master]} {
                lappend found [list cell $inst]
            } elseif {$pin eq "D" && [regexp {^DLL|^DHL} $master]} {
                lappend found [list latch $inst]
            } elseif {![scan::is_register $inst] && ![[$inst getMaster] isBlock]} {
                set inputs 0
                set outputs {}
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        incr inputs
                    }
                    if {[$other isOutputSignal]} {
                        lappend outputs [$other getNet]
                    }
                }
                if {$inputs == 1 && [llength $outputs] == 1} {
                    lappend queue [lindex $outputs 0]
                }
            }
        }
    }
    return $found
}

set scan_cells {}
set bad_enable 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend scan_cells $inst
        if {[scan::clock_root [$inst findITerm SE]] ne "scan_enable"} {
            incr bad_enable
        }
    }
}
set visited [dict create]
for {set chain 0} {$chain < 64} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        break
    }
    set net [$port getNet]
    set cells 0
    set latches 0
    set unlatched 0
    set last_domain ""
    set crossed 0
    set end ""
    set problem ""
    for {set step 0} {$step < 1000000} {incr step} {
        set next [successors $net]
        if {[llength $next] != 1} {
            set problem "[llength $next] successors after $cells cells"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        set domain [scan::clock_root [scan::clock_pin $object]]
        if {$kind eq "latch"} {
            incr latches
            set crossed 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {[dict exists $visited $object]} {
            set problem "[$object getName] is on two chains or on a loop"
            break
        }
        dict set visited $object 1
        if {$last_domain ne "" && $domain ne $last_domain && !$crossed} {
            incr unlatched
        }
        set last_domain $domain
        set crossed 0
        incr cells
        set net [[$object findITerm QN] getNet]
    }
    puts "CHAIN $chain $cells $latches $unlatched [expr {$end eq "" ? "-" : $end}] $problem"
}
puts "SCAN [llength $scan_cells] [dict size $visited] $bad_enable"
"""


def extract(database):
    """Facts of one database, from a fresh openroad session."""
    if not Path(database).is_file():
        raise RuntimeError(f"{database} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(EXTRACT)
    try:
        environment = dict(os.environ, CHECK_DB=str(Path(database).resolve()), CHECK_ROOT=str(ROOT))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name], env=environment,
                             capture_output=True, text=True, timeout=3600)
    finally:
        os.unlink(script.name)
    if run.returncode != 0 or "SCAN " not in run.stdout:
        raise RuntimeError(f"openroad failed on {database}: {(run.stdout + run.stderr)[-2000:]}")
    facts = defaultdict(list)
    for line in run.stdout.splitlines():
        word, _, rest = line.partition(" ")
        if word in {"DIE", "CORE", "TOP_LAYER", "INST", "PIN", "CHAIN", "SCAN"}:
            facts[word].append(rest.split())
    return facts


def settings_of(paths):
    """Assignments (make NAME = value, Tcl set name value) and the top signal layer of each set_routing_layers."""
    values = {"SIGNAL_TOPS": []}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*(?:export\s+)?([A-Za-z][A-Za-z0-9_]*)\s*[?:+]?=\s*(.*?)\s*$", line) or \
                re.match(r"\s*set\s+(?:::env\()?([A-Za-z][A-Za-z0-9_]*)\)?\s+(.*?)\s*$", line)
            if found:
                values[found[1].upper()] = found[2].strip("{}\"' ")
            layers = re.search(r"set_routing_layers\b.*-signal\s+\S+-(\S+)", line)
            if layers:
                values["SIGNAL_TOPS"].append(layers[1])
        if values.get("MAX_ROUTING_LAYER"):
            values["SIGNAL_TOPS"].append(values.pop("MAX_ROUTING_LAYER"))
    return values


def box(values):
    return [float(value) for value in values]


def utilization(facts):
    """Standard cells and macros over the core; scan cells count at their plain flop's area, as synthesized."""
    x0, y0, x1, y1 = box(facts["CORE"][0])
    total = 0.0
    for row in facts["INST"]:
        name, master, kind, is_block, orient, status, *rest = row
        if kind in {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"} or kind.startswith("ENDCAP"):
            continue
        bx0, by0, bx1, by1 = box(rest[:4])
        twin = rest[4] if len(rest) > 4 else ""
        total += float(twin) if twin else (bx1 - bx0) * (by1 - by0)
    return 100.0 * total / ((x1 - x0) * (y1 - y0))


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found[1]) if found else -1


def check(placed, floorplan, settings):
    results = []

    def judge(item, passed, detail):
        results.append((item, passed, detail))

    # outline
    x0, y0, x1, y1 = box(placed["DIE"][0])
    width, height = x1 - x0, y1 - y0
    judge("outline", width > height and abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1 with the long side south (target {ASPECT:g}:1 within {100 * ASPECT_TOLERANCE:g}%)")

    # utilization at the floorplan
    share = utilization(floorplan)
    judge("utilization", abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"{share:.1f}% of the core at the floorplan (target {UTILIZATION_PCT:g}% within {UTILIZATION_TOLERANCE_PCT:g} points)")

    # macros
    macros = [row for row in placed["INST"] if row[3] == "1"]
    wrong = [f"{row[0]} {row[4]}" for row in macros if row[4] not in MACRO_ORIENTATIONS]
    judge("macro_orientation", bool(macros) and not wrong,
          f"{len(macros)} macros, all R0 or MY" if not wrong else f"not R0 or MY: {', '.join(wrong)}")
    unplaced = [row[0] for row in macros if row[5] not in {"PLACED", "LOCKED", "FIRM", "COVER"}]
    near = [f"{row[0]} at {float(row[7]) - y0:.2f} um" for row in macros if float(row[7]) - y0 < MACRO_SOUTH_CLEARANCE_UM]
    judge("macro_clearance", not unplaced and not near,
          f"every macro placed, at least {MACRO_SOUTH_CLEARANCE_UM:g} um from the south edge" if not (unplaced or near)
          else f"unplaced: {unplaced}; too near the south edge: {near}")

    # keep-outs around macros
    try:
        halo_x = float(settings.get("MACRO_ROWS_HALO_X", settings.get("HALO_X")))
        halo_y = float(settings.get("MACRO_ROWS_HALO_Y", settings.get("HALO_Y")))
    except (TypeError, ValueError):
        judge("keep_outs", False, "the settings give no macro halo (MACRO_ROWS_HALO_X and _Y, or halo_x and halo_y)")
    else:
        intruders = []
        cells = [row for row in placed["INST"] if row[3] == "0"]
        for macro in macros:
            mx0, my0, mx1, my1 = box(macro[6:10])
            for cell in cells:
                cx0, cy0, cx1, cy1 = box(cell[6:10])
                if cx0 < mx1 + halo_x - 1e-3 and cx1 > mx0 - halo_x + 1e-3 and cy0 < my1 + halo_y - 1e-3 and cy1 > my0 - halo_y + 1e-3:
                    intruders.append(f"{cell[0]} by {macro[0]}")
        judge("keep_outs", halo_x > 0 and halo_y > 0 and not intruders,
              f"no cell within {halo_x:g} x {halo_y:g} um of a macro" if halo_x > 0 and halo_y > 0 and not intruders
              else f"halo {halo_x:g} x {halo_y:g} um; {len(intruders)} cells inside: {', '.join(intruders[:5])}")

    # pins
    pins = defaultdict(list)
    for name, kind, direction, layer, *shape in placed["PIN"]:
        if kind in {"POWER", "GROUND"}:
            continue
        pins[name].append((layer, box(shape) if shape else None))
    missing = [name for name, shapes in pins.items() if any(layer == "none" for layer, _ in shapes)]
    layers = sorted({layer for shapes in pins.values() for layer, _ in shapes} - {"none"})
    judge("pin_layers", not missing and set(layers) <= PIN_LAYERS,
          f"{len(pins)} signal pins on {', '.join(layers)}" if not missing and set(layers) <= PIN_LAYERS
          else f"unplaced: {missing[:5]}; layers used: {layers}")
    misplaced, places = [], {}
    for name, shapes in pins.items():
        located = [shape for _, shape in shapes if shape]
        if not located:
            continue
        south = name.split("_")[0] in SOUTH_GROUPS
        edge = [shape for shape in located if (abs(shape[1] - y0) < 1e-3 if south else abs(shape[3] - y1) < 1e-3)]
        if not edge:
            misplaced.append(f"{name} off the {'south' if south else 'north'} edge")
        places[name] = sum(shape[0] + shape[2] for shape in located) / (2 * len(located))
    judge("pin_sides", not misplaced and not missing,
          "point, patch and triangle pins on the south edge, the rest on the north" if not misplaced and not missing
          else "; ".join(misplaced[:8]))
    problems = []
    spans = []
    for group in SOUTH_GROUPS:
        members = [name for name in places if name.split("_")[0] == group]
        if not members:
            problems.append(f"no {group} pins")
            continue
        spans.append((group, min(places[name] for name in members), max(places[name] for name in members)))
        bus = sorted((name for name in members if bit_of(name) >= 0), key=bit_of)
        backwards = [f"{first} east of {second}" for first, second in zip(bus, bus[1:]) if places[first] >= places[second]]
        problems += backwards[:3]
    for (first, _, first_east), (second, second_west, _) in zip(spans, spans[1:]):
        if first_east >= second_west:
            problems.append(f"{first} pins reach east of the first {second} pin")
    judge("pin_order", not problems,
          "point, patch, triangle from west to east, each bus in ascending bit order" if not problems else "; ".join(problems[:8]))

    # routing layers
    tops = settings["SIGNAL_TOPS"]
    database_top = placed["TOP_LAYER"][0][0] if placed["TOP_LAYER"] else "none"
    level = {f"M{number}": number for number in range(1, 10)}
    within = bool(tops) and all(level.get(top, 99) <= level[TOP_ROUTING_LAYER] for top in tops + [database_top])
    judge("routing_layers", within,
          f"signal routing up to {', '.join(tops) or 'nothing named'} in the settings and {database_top} in the database "
          f"(at most {TOP_ROUTING_LAYER})")

    # scan chains
    total, visited, bad_enable = (int(value) for value in placed["SCAN"][0])
    chains = placed["CHAIN"]
    faults = []
    if len(chains) != CHAIN_COUNT:
        faults.append(f"{len(chains)} scan_in ports, not {CHAIN_COUNT}")
    for number, cells, latches, unlatched, end, *problem in chains:
        if problem:
            faults.append(f"chain {number}: {' '.join(problem)}")
        elif end != f"scan_out[{number}]":
            faults.append(f"chain {number} ends at {end}")
        if int(unlatched):
            faults.append(f"chain {number} changes clock {unlatched} times without a lockup latch")
    lengths = [int(row[1]) for row in chains]
    if visited != total:
        faults.append(f"{total - visited} of {total} scan cells are on no chain")
    if bad_enable:
        faults.append(f"{bad_enable} scan cells take SE from elsewhere than scan_enable")
    if lengths and (min(lengths) == 0 or max(lengths) > (1 + CHAIN_SPREAD) * min(lengths)):
        faults.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than {100 * CHAIN_SPREAD:g}%")
    judge("scan_chains", not faults,
          f"{len(chains)} chains of {min(lengths)} to {max(lengths)} cells, {total} scan cells, "
          f"{sum(int(row[2]) for row in chains)} lockup latches" if not faults else "; ".join(faults[:8]))
    return results


def main():
    parser = argparse.ArgumentParser(description="hold a placed database and the flow's settings to the floorplan and scan targets")
    parser.add_argument("--placed", required=True, help="database after global placement and scan stitching")
    parser.add_argument("--floorplan", required=True, help="database at the floorplan, for utilization")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings files (make or Tcl)")
    arguments = parser.parse_args()
    try:
        results = check(extract(arguments.placed), extract(arguments.floorplan), settings_of(arguments.settings))
    except (RuntimeError, OSError, IndexError, ValueError) as error:
        print(f"FAIL check_floorplan: {error}")
        return 1
    for item, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
