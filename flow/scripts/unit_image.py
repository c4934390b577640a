import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

EXTRACT = r"""
read_db $::env(UNIT_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc um {box} {
  global unit
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

puts "DESIGN [$block getName]"
puts "DIE [um [$block getDieArea]]"

# instances, fill left out
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  puts "INST $name $type [um [$inst getBBox]]"

  # neighbours of cells outside every module
  # scan replacement moved flops to the top module under their old names, so the name is
  # tested here and not the module.
  regsub -all {\\/} $name {} plain
  if {$type in {BLOCK CORE_WELLTAP} || [string first / $plain] >= 0} {
    continue
  }
  set loads {}
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [[$other getInst] getName]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend sources [[$other getInst] getName]
        }
      }
    }
  }
  puts "LOADS $name $loads"
  puts "SOURCES $name $sources"
}

foreach bterm [$block getBTerms] {
  set shapes 0
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts "PIN [$bterm getName] [$bterm getSigType] [um $box]"
      incr shapes
    }
  }
  if {!$shapes} {
    puts "PIN [$bterm getName] [$bterm getSigType]"
  }
}
puts "END"
"""

# units in the order of the data flow
UNITS = {
    "lookup": ("lookup and point input", 0x2F6DB5),
    "patch": ("patch table control", 0xE0A100),
    "evaluator": ("evaluator and snapper", 0xD2462D),
    "assembly": ("queue, assembly, edge setup", 0x17976B),
    "output": ("output stage", 0xA855B8),
    "bist": ("BIST, collars and APB", 0x8C5A3C),
    "top": ("top level, not assigned", 0x909090),
}

# spare cells and the metal revision pairs, drawn apart from the units
SPARE = re.compile(r"^spare_g(\d{2,3})_")
SPARE_COLOUR = 0x00D8F0
REVISION = re.compile(r"metal_revision.*?(\d+)\D*$")
REVISION_COLOUR = 0xFFF000

# hierarchy prefixes, first match wins
RULES = [
    (r"front/(point_input|reuse_cache)", "lookup"),
    (r"front/evaluator", "evaluator"),
    (r"front", "patch"),
    (r"back/triangle_output", "output"),
    (r"back", "assembly"),
    (r"(vertex_bank|row_half)\\\[\d\\\]\.memory|patch_table|bist\\\[\d\\\]\.sequencer", "bist"),
    (r"registers|offset_transfer|bist_transfer|core_reset_sync|apb_reset_sync", "bist"),
    (r"core_reset_to_apb|apb_reset_to_core|bist_mode_to_apb", "bist"),
]
RULES = [(re.compile(pattern + r"(/|$)"), unit) for pattern, unit in RULES]

# macro outlines take the unit they serve
MACRO_UNITS = [
    (re.compile(r"vertex_bank\\\[(\d)\\\]\.memory/(low|high)_half$"), "lookup", "B{}{}"),
    (re.compile(r"row_half\\\[(\d)\\\]\.memory/(low|high)_half$"), "assembly", "R{}{}"),
    (re.compile(r"patch_table/table_macro$"), "patch", "patch table"),
]

# pin groups, with the label's place against the group's bar
PIN_GROUPS = [
    ("points in", re.compile(r"point_"), "lookup", "left"),
    ("patches in", re.compile(r"patch_"), "patch", "center"),
    ("triangles out", re.compile(r"triangle_"), "output", "center"),
    ("clocks, resets", re.compile(r"(apb_)?(clk|reset_n)$"), None, "before"),
    ("APB", re.compile(r"apb_"), "bist", "center"),
    ("test, scan, BIST", re.compile(r"(test_mode|scan_|bist_)"), "bist", "after"),
]


def extract(database):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(EXTRACT)
    try:
        environment = dict(os.environ, UNIT_DB=database)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script.name],
                             env=environment, capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "END" not in lines:
        sys.exit(f"openroad failed on {database}: {(run.stdout + run.stderr)[-2000:]}")
    return lines


def hierarchy_of(name):
    plain = name.replace("\\/", "\0")
    if "/" not in plain:
        return None
    return plain.rsplit("/", 1)[0].replace("\0", "\\/")


def unit_of_path(path):
    for pattern, unit in RULES:
        if pattern.match(path):
            return unit
    sys.exit(f"no unit for the hierarchy {path}")


def tcl_words(text):
    words = []
    for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text):
        words.append(braced or bare)
    return words


# database
lines = extract(os.environ["UNIT_DB"])
design = die = None
cells = {}
macros = {}
taps = []
spares = {}
revision = {}
loads = {}
sources = {}
pins = defaultdict(list)
for line in lines:
    word, _, rest = line.partition(" ")
    if word == "DESIGN":
        design = rest
    elif word == "DIE":
        die = [float(value) for value in rest.split()]
    elif word == "INST":
        name, kind, *box = rest.split()
        box = [float(value) for value in box]
        if SPARE.match(name):
            spares[name] = box
        elif REVISION.search(name):
            revision[name] = box
        elif kind == "BLOCK":
            macros[name] = box
        elif kind == "CORE_WELLTAP":
            taps.append(box)
        else:
            cells[name] = box
    elif word in ("LOADS", "SOURCES"):
        name, *others = tcl_words(rest)
        (loads if word == "LOADS" else sources)[name] = others
    elif word == "PIN":
        name, kind, *box = rest.split()
        if not box:
            sys.exit(f"port {name} has no pin shape")
        if kind not in ("POWER", "GROUND"):
            pins[name].append([float(value) for value in box])

# units of hierarchical cells
unit_of = {}
for name in cells:
    path = hierarchy_of(name)
    if path is not None:
        unit_of[name] = unit_of_path(path)
by_hierarchy = Counter(unit_of.values())

macro_label = {}
for name in macros:
    for pattern, unit, label in MACRO_UNITS:
        found = pattern.match(name)
        if found:
            unit_of[name] = unit
            macro_label[name] = label.format(found.group(1), "L" if found.group(2) == "low" else "H") \
                if found.groups() else label
            break
    else:
        sys.exit(f"no unit for the macro {name}")
if len(macros) != 21:
    sys.exit(f"{len(macros)} macros, 21 expected")

# top-level cells take the unit of most of their loads, or else of their sources
# buffer chains resolve from the loads backwards, so the passes repeat until nothing changes.
neighbours = {other for side in (loads, sources) for others in side.values() for other in others}
unknown = neighbours - set(cells) - set(macros) - set(spares) - set(revision)
if unknown:
    sys.exit(f"{len(unknown)} connected instances not listed, such as {sorted(unknown)[0]}")
pending = set(loads) - set(spares) - set(revision)
resolved = Counter()
changed = True
while pending and changed:
    changed = False
    for side, way in ((loads, "loads"), (sources, "sources")):
        for name in sorted(pending):
            votes = Counter(unit_of[other] for other in side[name] if other in unit_of)
            if votes:
                unit_of[name] = max(sorted(votes), key=votes.get)
                pending.discard(name)
                resolved[way] += 1
                changed = True
        if changed:
            break
for name in pending:
    unit_of[name] = "top"
unassigned = [name for name in cells if name not in unit_of]
if unassigned:
    sys.exit(f"{len(unassigned)} cells without hierarchy or connections, such as {unassigned[0]}")
by_net = Counter(unit_of[name] for name in loads if name not in spares and name not in revision)

print(f"{len(cells)} standard cells, {len(spares)} spare cells, {len(revision)} revision cells, "
      f"{len(taps)} tap and end cells, {len(macros)} macros")
print(f"{len(loads)} top-level cells: {resolved['loads']} by their loads, {resolved['sources']} by their "
      f"sources, {len(pending)} not assigned")
print(f"{'unit':28s} {'by name':>8s} {'by nets':>8s} {'total':>8s}")
for unit, (label, _) in UNITS.items():
    print(f"{label:28s} {by_hierarchy[unit]:8d} {by_net[unit]:8d} {by_hierarchy[unit] + by_net[unit]:8d}")

# spare groups and revision pairs
spare_groups = defaultdict(list)
for name, cell in spares.items():
    spare_groups[SPARE.match(name).group(1)].append(cell)
revision_pairs = defaultdict(list)
for name, cell in revision.items():
    revision_pairs[REVISION.search(name).group(1)].append(cell)
if not spare_groups or not revision_pairs:
    sys.exit(f"{len(spare_groups)} spare groups and {len(revision_pairs)} metal revision pairs in the database")

# pin groups
grouped = defaultdict(list)
ports = Counter()
for name, boxes in pins.items():
    for label, pattern, _, _ in PIN_GROUPS:
        if pattern.match(name):
            grouped[label].extend(boxes)
            ports[label] += 1
            break
    else:
        sys.exit(f"port {name} belongs to no pin group")
for label, _, _, _ in PIN_GROUPS:
    if not grouped[label]:
        sys.exit(f"no pins in the group {label}")

# drawing
# the picture is drawn as a layout in microns, with the labels as polygons of KLayout's
# own font, so the rendering needs no fonts from the system.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
styles = []


def layer(colour, fill=True, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill, width))
    return index


def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def text(index, string, x, y, size, align="left"):
    glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, size / 0.7)
    width = glyphs.bbox().right * layout.dbu
    shift = {"left": 0, "center": width / 2, "right": width}[align]
    top.shapes(index).insert(glyphs.moved(round((x - shift) / layout.dbu), round(y / layout.dbu)))
    return width


def shade(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + ((255 if share > 0 else 0) - value) * abs(share)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# layers, the first drawn on top
# each arrow has its own layer pair, so that a crossing arrow breaks the one below it.
ink = layer(0x202020)
arrows = [(layer(0x101010), layer(0xFFFFFF)) for _ in range(3)]
outline = layer(0x303030, fill=False, width=2)
revision_layer = layer(REVISION_COLOUR)
revision_frame = layer(0x101010, fill=False, width=2)
spare_layer = layer(SPARE_COLOUR)
spare_frame = layer(0x101010, fill=False, width=1)
macro_layers = {unit: layer(shade(colour, 0.8)) for unit, (_, colour) in UNITS.items()}
pin_layers = {unit: layer(shade(UNITS[unit][1], -0.1) if unit else 0x202020)
              for unit in {group[2] for group in PIN_GROUPS}}
cell_layers = {unit: layer(colour) for unit, (_, colour) in UNITS.items()}
tap_layer = layer(0xC4C4C4)
die_layer = layer(0x505050, fill=False, width=1)

x0, y0, x1, y1 = die
box(die_layer, x0, y0, x1, y1)
centers = defaultdict(list)
for name, cell in cells.items():
    box(cell_layers[unit_of[name]], *cell)
    centers[unit_of[name]].append(((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2))
for tap in taps:
    box(tap_layer, *tap)

# spares and revision pairs
# each group is framed, because its cells are only a pixel or two wide at this scale. A revision
# pair is drawn as one marker, about a micron across, for the same reason.
for group in spare_groups.values():
    for cell in group:
        box(spare_layer, *cell)
    box(spare_frame, min(cell[0] for cell in group) - 0.3, min(cell[1] for cell in group) - 0.3,
        max(cell[2] for cell in group) + 0.3, max(cell[3] for cell in group) + 0.3)
for pair in revision_pairs.values():
    middle_x = (min(cell[0] for cell in pair) + max(cell[2] for cell in pair)) / 2
    middle_y = (min(cell[1] for cell in pair) + max(cell[3] for cell in pair)) / 2
    box(revision_layer, middle_x - 0.6, middle_y - 0.6, middle_x + 0.6, middle_y + 0.6)
    box(revision_frame, middle_x - 0.6, middle_y - 0.6, middle_x + 0.6, middle_y + 0.6)

# macros
for name, (mx0, my0, mx1, my1) in macros.items():
    box(macro_layers[unit_of[name]], mx0, my0, mx1, my1)
    box(outline, mx0, my0, mx1, my1)
    size = 2.6 if mx1 - mx0 < 20 else 3.2
    text(ink, macro_label[name], (mx0 + mx1) / 2, (my0 + my1) / 2 - size / 2, size, "center")

# pin groups, as bars outside the die
LABEL = 2.6
bars = {}
for label, _, unit, place in PIN_GROUPS:
    boxes = grouped[label]
    left = min(pin[0] for pin in boxes)
    right = max(pin[2] for pin in boxes)
    middle = (left + right) / 2
    left, right = min(left, middle - 0.8), max(right, middle + 0.8)
    north = min(pin[1] for pin in boxes) > (y0 + y1) / 2
    bottom = y1 + 0.5 if north else y0 - 2.1
    box(pin_layers[unit], left, bottom, right, bottom + 1.6)
    bars[label] = (middle, y0 if not north else y1)
    x, align = {"left": (left, "left"), "center": (middle, "center"),
                "before": (left - 0.8, "right"), "after": (right + 0.8, "left")}[place]
    text(ink, f"{label} ({ports[label]})", x, y1 + 2.8 if north else y0 - 2.8 - LABEL, LABEL, align)

# data flow, from unit centroid to unit centroid
centroid = {unit: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for unit, points in centers.items()}
table = next(box for name, box in macros.items() if unit_of[name] == "patch")
paths = [
    [(table[0] + 5, bars["patches in"][1]), (table[0] + 5, table[1])],
    [(table[2] - 6, table[1]), centroid["evaluator"]],
    [bars["points in"], centroid["lookup"], centroid["evaluator"], centroid["assembly"],
     centroid["output"], bars["triangles out"]],
]
for path, (flow, halo) in zip(paths, arrows):
    for (ax, ay), (bx, by) in zip(path, path[1:]):
        length = ((bx - ax) ** 2 + (by - ay) ** 2) ** 0.5
        ux, uy = (bx - ax) / length, (by - ay) / length
        start = db.DPoint(ax + 1.5 * ux, ay + 1.5 * uy)
        tip = db.DPoint(bx - 1.5 * ux, by - 1.5 * uy)
        neck = db.DPoint(tip.x - 3.2 * ux, tip.y - 3.2 * uy)
        head = db.DPolygon([tip, db.DPoint(neck.x - 1.6 * uy, neck.y + 1.6 * ux),
                            db.DPoint(neck.x + 1.6 * uy, neck.y - 1.6 * ux)])
        top.shapes(flow).insert(db.DPath([start, neck], 0.7))
        top.shapes(flow).insert(head)
        top.shapes(halo).insert(db.DPath([start, neck], 2.1))
        top.shapes(halo).insert(db.Region(head.to_itype(layout.dbu)).sized(round(0.7 / layout.dbu)))

# legend
row = y0 - 11
entries = [(unit, f"{label} ({by_hierarchy[unit] + by_net[unit]:,})")
           for unit, (label, _) in UNITS.items() if unit != "top" or by_net[unit]]
columns = [x0]
for column in range(3):
    widest = 0
    for index, (unit, label) in enumerate(entries[column::3]):
        y = row - index * 4.5
        box(cell_layers[unit], columns[-1], y, columns[-1] + 3.5, y + LABEL)
        widest = max(widest, text(ink, label, columns[-1] + 5, y, LABEL))
    columns.append(columns[-1] + widest + 12)
row -= (len(entries) + 2) // 3 * 4.5
box(outline, x0, row, x0 + 3.5, row + LABEL)
text(ink, "B vertex bank, R row buffer half, L/H low/high half", x0 + 5, row, LABEL)
box(tap_layer, columns[2], row, columns[2] + 3.5, row + LABEL)
text(ink, f"tap and end cells ({len(taps):,})", columns[2] + 5, row, LABEL)
row -= 4.5
box(spare_layer, x0, row, x0 + 3.5, row + LABEL)
box(spare_frame, x0, row, x0 + 3.5, row + LABEL)
text(ink, f"spare cells ({len(spares):,} in {len(spare_groups)} groups)", x0 + 5, row, LABEL)
box(revision_layer, columns[1], row, columns[1] + 3.5, row + LABEL)
box(revision_frame, columns[1], row, columns[1] + 3.5, row + LABEL)
text(ink, f"metal revision pairs ({len(revision_pairs)})", columns[1] + 5, row, LABEL)
row -= 5
stage = os.path.splitext(os.path.basename(os.environ["UNIT_DB"]))[0]
text(ink, f"{design} {stage}: {len(cells):,} standard cells by unit, {len(macros)} macros; "
     "generated by flow/scripts/unit_image.py", x0, row, 2.0)

# view
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for index, colour, fill, width in reversed(styles):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = db.DBox(x0 - 3, row - 3, x1 + 3, y1 + 7)
width = 1300
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 1, 0, frame, False)

# provenance note after the header chunk
with open(os.environ["IMAGE"], "rb") as image:
    picture = image.read()
if picture[12:16] != b"IHDR":
    sys.exit("the picture is not a PNG file")
note = b"Comment\0generated by flow/scripts/unit_image.py from " + os.path.basename(os.environ["UNIT_DB"]).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(os.environ["IMAGE"], "wb") as image:
    image.write(picture[:33] + chunk + picture[33:])
print(f"{os.environ['IMAGE']}: {width} x {height} pixels, {len(picture) + len(chunk):,} bytes")
