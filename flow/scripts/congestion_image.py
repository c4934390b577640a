import os
import struct
import subprocess
import sys
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# the router leaves its gcell capacity and usage in the database, so no route is rerun here
EXTRACT = r"""
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no global routing grid in $::env(ROUTE_DB)"
}

proc um {box} {
  global unit
  return [format "%.4f %.4f %.4f %.4f" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

puts "DESIGN [$block getName]"
puts "DIE [um [$block getDieArea]]"
set columns [$grid getGridX]
set rows [$grid getGridY]
puts "COLUMNS [lmap x $columns {expr {$x / $unit}}]"
puts "ROWS [lmap y $rows {expr {$y / $unit}}]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    puts "MACRO [um [$inst getBBox]]"
  }
}

# capacity and usage, one line per layer and gcell row
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lappend capacity [$grid getCapacity $layer $column $row]
      lappend usage [$grid getUsage $layer $column $row]
    }
    puts "CAPACITY $name $row $capacity"
    puts "USAGE $name $row $usage"
  }
}
puts "END"
"""

# usage over capacity, low to high, and gcells over capacity on any layer
# the database's usage counts the blocked tracks with the wires, so the tracks under the
# macros show as full and are covered by the macro outlines.
STEPS = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9]
COLOURS = [0x3B5FA8, 0x4E8FC4, 0x6FBBD3, 0xA6DBC8, 0xDCEFA6, 0xFDE58A, 0xFBB45C, 0xF07C3C, 0xD9452B, 0x9E1A1A]
OVERFLOW = 0x000000

with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
    script.write(EXTRACT)
try:
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                         env=os.environ, capture_output=True, text=True, timeout=1800)
finally:
    os.unlink(script.name)
lines = run.stdout.splitlines()
if run.returncode != 0 or "END" not in lines:
    sys.exit(f"openroad failed on {os.environ['ROUTE_DB']}: {(run.stdout + run.stderr)[-2000:]}")

design = die = None
columns = rows = None
macros = []
capacity = {}
usage = {}
for line in lines:
    word, _, rest = line.partition(" ")
    if word == "DESIGN":
        design = rest
    elif word == "DIE":
        die = db.DBox(*[float(value) for value in rest.split()])
    elif word == "COLUMNS":
        columns = numpy.array([float(value) for value in rest.split()])
    elif word == "ROWS":
        rows = numpy.array([float(value) for value in rest.split()])
    elif word == "MACRO":
        macros.append(db.DBox(*[float(value) for value in rest.split()]))
    elif word in ("CAPACITY", "USAGE"):
        name, row, *values = rest.split()
        table = capacity if word == "CAPACITY" else usage
        if name not in table:
            table[name] = numpy.zeros((len(rows), len(columns)))
        if len(values) != len(columns):
            sys.exit(f"{word.lower()} row {row} of {name} has {len(values)} gcells, {len(columns)} expected")
        table[name][int(row)] = [float(value) for value in values]

# routing layers with any capacity
layers = [name for name in capacity if capacity[name].any()]
if not layers:
    sys.exit("no routing capacity in the gcell grid")
total_capacity = sum(capacity[name] for name in layers)
total_usage = sum(usage[name] for name in layers)
ratio = numpy.divide(total_usage, total_capacity, out=numpy.zeros_like(total_usage), where=total_capacity > 0)
overflow = numpy.zeros(ratio.shape, bool)
for name in usage:
    overflow |= usage[name] > capacity[name]
ratio[overflow] = numpy.inf

print(f"{design}: {len(columns)} x {len(rows)} gcells on {', '.join(layers)}, {len(macros)} macros")
print(f"{'layer':6s} {'capacity':>10s} {'usage':>10s} {'share':>7s} {'overflowed gcells':>18s}")
for name in layers:
    print(f"{name:6s} {capacity[name].sum():10.0f} {usage[name].sum():10.0f} "
          f"{usage[name].sum() / capacity[name].sum():7.2%} {(usage[name] > capacity[name]).sum():18d}")
print(f"{'total':6s} {total_capacity.sum():10.0f} {total_usage.sum():10.0f} "
      f"{total_usage.sum() / total_capacity.sum():7.2%} {overflow.sum():18d}")

# drawing
# the picture is drawn as a layout in microns, with the labels as polygons of KLayout's
# own font, so the rendering needs no fonts from the system.
layout = db.Layout()
layout.dbu = 0.001
picture = layout.create_cell("congestion")
styles = []


def layer(colour, fill=0, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill, width))
    return index


def text(index, string, x, y, size):
    glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, size / 0.7)
    picture.shapes(index).insert(glyphs.moved(round(x / layout.dbu), round(y / layout.dbu)))
    return glyphs.bbox().right * layout.dbu


# layers, the first drawn on top
ink = layer(0x202020)
macro_outline = layer(0x202020, fill=1, width=2)
macro_fill = layer(0xB4B4B4)
overflow_layer = layer(OVERFLOW)
step_layers = [layer(colour) for colour in COLOURS]
die_layer = layer(0x505050, fill=1, width=1)

picture.shapes(die_layer).insert(die)
for box in macros:
    picture.shapes(macro_outline).insert(box)
    picture.shapes(macro_fill).insert(box)

rights = numpy.append(columns[1:], die.right)
tops = numpy.append(rows[1:], die.top)
bins = numpy.digitize(ratio, STEPS + [numpy.inf])
for step, index in enumerate(step_layers + [overflow_layer]):
    region = db.Region()
    for row, column in zip(*numpy.nonzero(bins == step)):
        region.insert(db.DBox(columns[column], rows[row], rights[column], tops[row]).to_itype(layout.dbu))
    picture.shapes(index).insert(region.merged())

# legend
LABEL = 2.0
row = die.bottom - 6
x = die.left
x += text(ink, f"{layers[0]}-{layers[-1]} tracks in use per gcell (%):", x, row, LABEL) + 4
bounds = [0] + STEPS + [1]
for step, index in enumerate(step_layers):
    picture.shapes(index).insert(db.DBox(x, row, x + 4, row + LABEL))
    label = f"{bounds[step] * 100:.0f}-{bounds[step + 1] * 100:.0f}"
    x += 5 + text(ink, label, x + 5, row, LABEL) + 4
row -= 5
x = die.left
picture.shapes(overflow_layer).insert(db.DBox(x, row, x + 4, row + LABEL))
x += 5 + text(ink, f"over capacity on a layer ({overflow.sum()} gcells)", x + 5, row, LABEL) + 8
picture.shapes(macro_outline).insert(db.DBox(x, row, x + 4, row + LABEL))
picture.shapes(macro_fill).insert(db.DBox(x, row, x + 4, row + LABEL))
x += 5 + text(ink, f"SRAM macros ({len(macros)})", x + 5, row, LABEL) + 8
text(ink, f"total usage {total_usage.sum():,.0f} of {total_capacity.sum():,.0f} "
     f"({total_usage.sum() / total_capacity.sum():.1%})", x, row, LABEL)
row -= 4.5
text(ink, f"tracks in use are those taken by routed wires and by blockages (power straps, macros, "
     f"the layer adjustment); gcells of {columns[1] - columns[0]:.2f} um", die.left, row, 2.0)
row -= 3.5
text(ink, f"{design} {os.path.basename(os.environ['ROUTE_DB'])}: global route congestion; "
     "generated by flow/scripts/congestion_image.py", die.left, row, 2.0)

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
    properties.dither_pattern = fill
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = db.DBox(die.left - 2, row - 2.5, die.right + 2, die.top + 2)
width = 1600
height = round(width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 1, 0, frame, False)

# provenance note after the header chunk
with open(os.environ["IMAGE"], "rb") as image:
    content = image.read()
if content[12:16] != b"IHDR":
    sys.exit("the picture is not a PNG file")
note = b"Comment\0generated by flow/scripts/congestion_image.py from " + \
    os.path.basename(os.environ["ROUTE_DB"]).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(os.environ["IMAGE"], "wb") as image:
    image.write(content[:33] + chunk + content[33:])
print(f"{os.environ['IMAGE']}: {width} x {height} pixels, {len(content) + len(chunk):,} bytes")
