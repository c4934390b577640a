#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy

KINDS = {
    "inv": "INVx2_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "oa21": "OA21x2_ASAP7_75t_L",
    "xnor2": "XNOR2x1_ASAP7_75t_L",
    "mux": "AO22x1_ASAP7_75t_L",
    "buf": "BUFx4f_ASAP7_75t_L",
    "dff": "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
    "tielo": "TIELOx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_g(\d{2,3})_(" + "|".join(KINDS) + r")(?:_(\d+))?$")
REVISION_MASTERS = {"TIEHIx1_ASAP7_75t_L": "high", "TIELOx1_ASAP7_75t_L": "low"}
REVISION_BITS = 8

# limits
SHARE_LIMITS = (0.01, 0.02)
DISTANCE_LIMIT = 20.0
PAIR_LIMIT = 2.0

# macro halo of the tap cell stage
HALO_X = 1.0
HALO_Y = 2.16

# master types that count as standard cells, and those left out as physical only
LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_report.tcl")


class CheckError(Exception):
    pass


class Design:
    def __init__(self, path):
        self.path = path
        self.unit = None
        self.rows = []
        self.macros = {}
        self.cells = {}
        self.terms = defaultdict(dict)
        self.masters = {}
        self.nets = defaultdict(list)
        self.ports = defaultdict(list)

    def um(self, value):
        return value / self.unit


def dump(database, work):
    stem = os.path.splitext(os.path.basename(database))[0]
    records = os.path.join(work, f"{stem}.txt")
    log = os.path.join(work, f"{stem}.log")
    if os.path.exists(records):
        os.remove(records)
    environment = dict(os.environ, SPARE_DB=database, SPARE_OUT=records)
    return subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", SCRIPT],
                            env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT), records, log


def finish(job, database):
    process, records, log = job
    try:
        code = process.wait(timeout=1800)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CheckError(f"openroad timed out on {database}")
    text = open(log, errors="replace").read()
    if code != 0 or "[ERROR" in text or not os.path.isfile(records):
        raise CheckError(f"openroad failed on {database}: {text.strip()[-600:]}")
    return read_records(records, database)


def read_records(path, database):
    design = Design(database)
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            word = fields[0]
            if ended:
                raise ValueError
            if word == "UNITS":
                (design.unit,) = [int(value) for value in fields[1:]]
            elif word == "ROW":
                name, x, y, direction, count, spacing, site, width, height = fields[1:]
                if direction != "HORIZONTAL":
                    raise CheckError(f"row {name} of {database} is not horizontal")
                design.rows.append((int(x), int(y), int(count), int(spacing), int(width), int(height)))
            elif word == "MACRO":
                name, *box = fields[1:]
                design.macros[name] = tuple(int(value) for value in box)
                if len(box) != 4:
                    raise ValueError
            elif word == "CELL":
                name, master, x, y, orient, status, dont_touch, *box = fields[1:]
                if len(box) != 4 or dont_touch not in ("0", "1"):
                    raise ValueError
                design.cells[name] = {"master": master, "location": (int(x), int(y)), "orient": orient,
                                      "status": status, "dont_touch": dont_touch == "1",
                                      "box": tuple(int(value) for value in box)}
            elif word == "TERM":
                name, pin, direction, net = fields[1:]
                design.terms[name][pin] = (direction, None if net == "-" else net)
            elif word == "MASTER":
                name, kind, width, height, count = fields[1:]
                design.masters[name] = (kind, int(width), int(height), int(count))
            elif word == "PINON":
                net, instance, pin, direction = fields[1:]
                design.nets[net].append((instance, pin, direction))
            elif word == "PORTON":
                net, port, direction = fields[1:]
                design.ports[net].append(port)
            elif word == "END" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"line {number} of the records of {database} is not understood: {line.strip()}")
    if not ended:
        raise CheckError(f"the records of {database} end early")
    if not design.unit or not design.rows or not design.masters:
        raise CheckError(f"the records of {database} lack units, rows or masters")
    return design


def spares_of(design):
    spares = {}
    for name, cell in design.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise CheckError(f"{name} in {design.path} follows no spare naming")
        group, kind = match.group(1), match.group(2)
        if cell["master"] != KINDS[kind]:
            raise CheckError(f"{name} is a {cell['master']}, and a spare {kind} must be a {KINDS[kind]}")
        spares[name] = dict(cell, group=group, kind=kind)
    return spares


def keepout_boxes(path):
    if not os.path.isfile(path):
        raise CheckError(f"no keep-out file {path}")
    boxes = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        try:
            x0, y0, x1, y1 = [float(value) for value in line.split()]
        except ValueError:
            raise CheckError(f"line {number} of {path} is not four numbers: {line.strip()}")
        if x1 <= x0 or y1 <= y0:
            raise CheckError(f"line {number} of {path} is an empty box: {line.strip()}")
        boxes.append((x0, y0, x1, y1))
    if not boxes:
        raise CheckError(f"{path} holds no keep-out box")
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def farthest_site(design, boxes):
    # every site centre of every row, gathered by row height so that each row line is one array
    boxes = numpy.array(boxes, dtype=numpy.float64)
    by_height = defaultdict(list)
    for x, y, count, spacing, width, height in design.rows:
        by_height[y + height / 2].append(x + width / 2 + spacing * numpy.arange(count))
    worst = (-1.0, None, None)
    for y, pieces in sorted(by_height.items()):
        xs = numpy.concatenate(pieces)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0)
        for start in range(0, len(xs), 4096):
            chunk = xs[start:start + 4096, None]
            dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - chunk, chunk - boxes[None, :, 2]), 0)
            nearest = (dx + dy[None, :]).min(axis=1)
            index = int(nearest.argmax())
            if nearest[index] > worst[0]:
                worst = (float(nearest[index]), float(chunk[index, 0]), y)
    return design.um(worst[0]), design.um(worst[1]), design.um(worst[2])


def main():
    parser = argparse.ArgumentParser(description="spare cells and metal revision cells of a routed design")
    parser.add_argument("design", help="final database (.odb)")
    parser.add_argument("--placed", required=True, help="database written by the spare stage (.odb)")
    parser.add_argument("--keepout", help="keep-out boxes of the spare stage, by default spares_keepout.txt "
                                          "beside the spare stage's database")
    parser.add_argument("--work", default=os.path.join("build", "checks", "spare_report"),
                        help="folder for the records read from the databases")
    arguments = parser.parse_args()
    keepout = arguments.keepout or os.path.join(os.path.dirname(arguments.placed), "spares_keepout.txt")
    try:
        failures = report(arguments.design, arguments.placed, keepout, arguments.work)
    except (CheckError, OSError) as error:
        print(f"spare_report: cannot run: {error}")
        print("SPARES FAIL")
        return 1
    except Exception as error:
        print(f"spare_report: cannot run: {type(error).__name__}: {error}")
        print("SPARES FAIL")
        return 1
    if failures:
        print("SPARES FAIL")
        return 1
    print("SPARES PASS")
    return 0


def report(final_path, placed_path, keepout_path, work):
    for path in (final_path, placed_path):
        if not os.path.isfile(path):
            raise CheckError(f"no database {path}")
    if os.path.basename(final_path) == os.path.basename(placed_path):
        raise CheckError("the final and the spare stage's databases have one name, so their records would clash")
    boxes = keepout_boxes(keepout_path)
    os.makedirs(work, exist_ok=True)
    jobs = [dump(final_path, work), dump(placed_path, work)]
    try:
        final = finish(jobs[0], final_path)
        placed = finish(jobs[1], placed_path)
    finally:
        for process, _, _ in jobs:
            if process.poll() is None:
                process.kill()
                process.wait()
    final_name = os.path.basename(final_path)
    placed_name = os.path.basename(placed_path)
    failures = []

    def fail(message):
        print(f"spare_report: {message}")
        failures.append(message)

    spares = spares_of(final)
    placed_spares = spares_of(placed)
    if not placed_spares:
        raise CheckError(f"{placed_path} holds no spare cells")
    groups = sorted({spare["group"] for spare in placed_spares.values()})
    print(f"spare_report: {final_name} against the spare stage's {placed_name}, "
          f"{len(placed_spares)} spares in {len(groups)} groups")

    # unchanged since the spare stage
    changed = 0
    missing = defaultdict(list)
    for name, before in sorted(placed_spares.items()):
        for database, cell in ((placed_name, before), (final_name, spares.get(name))):
            if cell is not None and cell["status"] != "FIRM":
                fail(f"{name} is {cell['status']} in {database}, not FIRM")
                changed += 1
            if cell is not None and not cell["dont_touch"]:
                fail(f"{name} has no dont_touch in {database}")
                changed += 1
        after = spares.get(name)
        if after is None:
            missing[before["group"]].append(name)
            continue
        for key in ("master", "location", "orient"):
            if after[key] != before[key]:
                now, then = after[key], before[key]
                if key == "location":
                    now, then = (f"{final.um(now[0]):.3f}, {final.um(now[1]):.3f}",
                                 f"{placed.um(then[0]):.3f}, {placed.um(then[1]):.3f}")
                fail(f"{name} has {key} {now} in {final_name} and {then} in {placed_name}")
                changed += 1
    for group, names in sorted(missing.items()):
        size = sum(1 for spare in placed_spares.values() if spare["group"] == group)
        if len(names) == size:
            fail(f"group {group} ({size} spares) is missing from the final database")
        else:
            for name in names:
                fail(f"{name} is missing from the final database")
        changed += len(names)
    for name in sorted(set(spares) - set(placed_spares)):
        fail(f"{name} is in {final_name} but was not placed by the spare stage")
        changed += 1

    # tie nets and open outputs
    members = defaultdict(list)
    for name, spare in spares.items():
        members[spare["group"]].append(name)
    for group, names in sorted(members.items()):
        tie_net = f"spare_g{group}_tie_low"
        ties = [name for name in names if spares[name]["kind"] == "tielo"]
        highs = [name for name in names if spares[name]["kind"] == "tiehi"]
        if len(ties) != 1 or len(highs) != 1:
            fail(f"group {group} has {len(ties)} tie-low and {len(highs)} tie-high cells, one of each expected")
        expected = set()
        for name in sorted(names):
            for pin, (direction, net) in sorted(final.terms[name].items()):
                if direction == "INPUT":
                    expected.add((name, pin))
                    if net != tie_net:
                        fail(f"{name}/{pin} is on {net or 'no net'}, not on {tie_net}")
                elif direction == "OUTPUT" and spares[name]["kind"] == "tielo":
                    expected.add((name, pin))
                    if net != tie_net:
                        fail(f"{name}/{pin} drives {net or 'no net'}, not {tie_net}")
                elif direction == "OUTPUT":
                    others = [f"{instance}/{other}" for instance, other, _ in final.nets.get(net, [])
                              if (instance, other) != (name, pin)] + final.ports.get(net, [])
                    if net is not None and others:
                        fail(f"{name}/{pin} is not open, {net} reaches {others[0]}")
                else:
                    fail(f"{name}/{pin} has the direction {direction}")
        if ties:
            found = {(instance, pin) for instance, pin, _ in final.nets.get(tie_net, [])}
            for instance, pin in sorted(found - expected):
                fail(f"{tie_net} reaches {instance}/{pin}, outside its group")
            for port in final.ports.get(tie_net, []):
                fail(f"{tie_net} reaches the port {port}")

    # macro halos and keep-out boxes
    intruders = defaultdict(list)
    for name, spare in sorted(spares.items()):
        box = [final.um(value) for value in spare["box"]]
        for macro, (x0, y0, x1, y1) in sorted(final.macros.items()):
            halo = (final.um(x0) - HALO_X, final.um(y0) - HALO_Y, final.um(x1) + HALO_X, final.um(y1) + HALO_Y)
            if overlaps(box, halo):
                intruders[(spare["group"], f"the halo of {macro}")].append(name)
        for keepout in boxes:
            if overlaps(box, keepout):
                place = "the keep-out box " + " ".join(f"{value:g}" for value in keepout)
                intruders[(spare["group"], place)].append(name)
    for (group, place), names in sorted(intruders.items()):
        fail(f"{len(names)} spares of group {group}, such as {names[0]}, lie in {place}")

    # area
    spare_area = Counter()
    counts = Counter()
    for spare in spares.values():
        _, width, height, _ = final.masters[spare["master"]]
        spare_area[spare["kind"]] += final.um(width) * final.um(height)
        counts[spare["kind"]] += 1
    logic_area = 0.0
    for master, (kind, width, height, count) in final.masters.items():
        if kind in LOGIC_TYPES and not PHYSICAL_NAME.match(master):
            logic_area += final.um(width) * final.um(height) * count
        elif kind not in PHYSICAL_TYPES and kind != "BLOCK" and not PHYSICAL_NAME.match(master):
            raise CheckError(f"{master} is of type {kind}, neither a standard cell, a physical cell nor a macro")
    logic_area -= sum(spare_area.values())
    if logic_area <= 0:
        raise CheckError(f"no standard cells in {final_name}")

    # distance from every site
    distance = {}
    for kind in KINDS:
        cells = [spare["box"] for spare in spares.values() if spare["kind"] == kind]
        if not cells:
            fail(f"{final_name} holds no spare {kind}")
            continue
        distance[kind] = farthest_site(final, cells)

    print(f"{'kind':6s} {'master':20s} {'cells':>6s} {'area um2':>9s} {'farthest um':>12s}  site at x, y um")
    for kind, master in KINDS.items():
        if kind in distance:
            far, x, y = distance[kind]
            where = f"{far:12.2f}  {x:.3f}, {y:.3f}"
        else:
            where = f"{'-':>12s}"
        print(f"{kind:6s} {master:20s} {counts[kind]:6d} {spare_area[kind]:9.3f} {where}")
    total_area = sum(spare_area.values())
    print(f"{'total':6s} {'':20s} {sum(counts.values()):6d} {total_area:9.3f}")
    share = total_area / logic_area
    sites = sum(row[2] for row in final.rows)
    print(f"spare_report: {total_area:.2f} um2 of spares is {share:.2%} of {logic_area:.2f} um2 of standard cells "
          "(logic, buffer, clock, hold and tie cells other than spares, without macros, taps, fill and decaps)")
    print(f"spare_report: distances from the centres of {sites:,} sites in {len(final.rows)} rows to the nearest "
          "point of the nearest spare of each kind, in Manhattan measure")
    if not SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1]:
        fail(f"spare area share {share:.2%} is outside {SHARE_LIMITS[0]:.0%} to {SHARE_LIMITS[1]:.0%}")
    for kind, (far, x, y) in distance.items():
        if far > DISTANCE_LIMIT:
            fail(f"{kind} is too far: the site at {x:.3f}, {y:.3f} is {far:.2f} um from the nearest spare {kind}, "
                 f"over the limit of {DISTANCE_LIMIT:g} um")

    # metal revision pairs
    pairs = defaultdict(dict)
    for name, cell in sorted(final.cells.items()):
        if "metal_revision" not in name:
            continue
        side = REVISION_MASTERS.get(cell["master"])
        bit = re.findall(r"\d+", name)
        if side is None or not bit:
            fail(f"{name} ({cell['master']}) is no tie cell of a revision bit")
            continue
        if side in pairs[int(bit[-1])]:
            fail(f"revision bit {bit[-1]} has two tie-{side} cells")
        pairs[int(bit[-1])][side] = name
    pairs_failing = 0
    print(f"{'bit':>3s} {'tie-low loads':>13s} {'tie-high loads':>14s} {'centres apart um':>17s}")
    for bit in range(REVISION_BITS):
        pair = pairs.pop(bit, {})
        if set(pair) != {"high", "low"}:
            fail(f"revision bit {bit} has no tie-high and tie-low pair")
            pairs_failing += 1
            continue
        loads = {}
        for side, name in pair.items():
            outputs = [net for direction, net in final.terms[name].values() if direction == "OUTPUT"]
            if len(outputs) != 1:
                raise CheckError(f"{name} has {len(outputs)} outputs")
            others = [entry for entry in final.nets.get(outputs[0], []) if entry[0] != name]
            loads[side] = len(others) + len(final.ports.get(outputs[0], [])) if outputs[0] else 0
        low, high = final.cells[pair["low"]]["box"], final.cells[pair["high"]]["box"]
        apart = final.um(abs(low[0] + low[2] - high[0] - high[2]) / 2 + abs(low[1] + low[3] - high[1] - high[3]) / 2)
        print(f"{bit:3d} {loads['low']:13d} {loads['high']:14d} {apart:17.2f}")
        failed = False
        if loads["low"] == 0:
            fail(f"revision bit {bit}: the tie-low {pair['low']} drives nothing")
            failed = True
        if loads["high"] != 0:
            fail(f"revision bit {bit}: the tie-high {pair['high']} drives {loads['high']} pins")
            failed = True
        if apart > PAIR_LIMIT:
            fail(f"revision bit {bit}: the tie cells are {apart:.2f} um apart, over {PAIR_LIMIT:g} um")
            failed = True
        pairs_failing += failed
    for bit in sorted(pairs):
        fail(f"revision bit {bit} is outside bits 0 to {REVISION_BITS - 1}")
        pairs_failing += 1

    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_groups {len(members)}")
    print(f"FIGURE spare_area_share {share:.4f}")
    if distance:
        print(f"FIGURE spare_distance_um {max(far for far, _, _ in distance.values()):.2f}")
    print(f"FIGURE spares_changed {changed}")
    print(f"FIGURE revision_pairs_failing {pairs_failing}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
