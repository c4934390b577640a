import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy

# stream layers of the kit
SIGNAL_LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
MESH_LAYERS = {"M8": 80, "M9": 90}
BOUNDARY = (235, 0)

# shapes this wide or wider are the power straps on M5 to M7, every signal wire being narrower
STRAP_WIDTH = 0.1
RAIL_PITCH = 0.54
TILE = 1.08

# wiring density steps, as shares of the tile area, light to dark from the first step up
STEPS = [0.02, 0.04, 0.06, 0.08, 0.10, 0.12, 0.15, 0.20]
COLOURS = [0xFFF3C4, 0xFDDC8A, 0xFBBD5C, 0xF39A3A, 0xE2742A, 0xC9521F, 0xA13517, 0x6E1F10]

source = db.Layout()
source.read(os.environ["GDS"])
top = source.top_cell()
unit = round(1 / source.dbu)
design = top.name

boundary = source.find_layer(*BOUNDARY)
if boundary is None or top.shapes(boundary).is_empty():
    sys.exit(f"no boundary shape on {BOUNDARY[0]}/{BOUNDARY[1]} in {os.environ['GDS']}")
die = top.shapes(boundary).each().__next__().dbbox()


def shapes_of(number):
    index = source.find_layer(number, 0)
    if index is None or top.shapes(index).is_empty():
        sys.exit(f"no shapes on layer {number}/0 in {os.environ['GDS']}")
    return top.shapes(index).each()


# macro outlines
# the macros are empty cells in the stream, so their outlines are taken from the LEF sizes
# placed by each instance's transformation.
sizes = {}
for path in os.environ["MACRO_LEFS"].split():
    with open(path) as lef:
        text = lef.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))
macros = []
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    if not cell.is_empty():
        continue
    if cell.name not in sizes:
        sys.exit(f"empty cell {cell.name} has no size in {os.environ['MACRO_LEFS']}")
    width, height = sizes[cell.name]
    macros.append(instance.dcplx_trans * db.DBox(0, 0, width, height))
if not macros:
    sys.exit("no macro instances in the stream")

# power mesh and signal wiring
# the followpin rails on M2 run along the row edges and are left out of the wiring.
mesh = {name: db.Region() for name in MESH_LAYERS}
wiring = {name: db.Region() for name in SIGNAL_LAYERS}
wide = round(STRAP_WIDTH * unit)
rail = round(RAIL_PITCH * unit)
for name, number in SIGNAL_LAYERS.items():
    for shape in shapes_of(number):
        box = shape.bbox()
        if min(box.width(), box.height()) >= wide:
            continue
        elif name == "M2" and box.width() > unit and box.center().y % rail == 0:
            continue
        else:
            wiring[name].insert(shape.polygon)
for name, number in MESH_LAYERS.items():
    for shape in shapes_of(number):
        mesh[name].insert(shape.polygon)

# density per tile
columns = int(numpy.ceil(die.width() / TILE - 1e-6))
rows = int(numpy.ceil(die.height() / TILE - 1e-6))
area = numpy.zeros((rows, columns))


class Collect(db.TileOutputReceiver):
    def put(self, column, row, tile, value, dbu, clip):
        area[row, column] = value


tiling = db.TilingProcessor()
tiling.dbu = source.dbu
tiling.threads = int(os.environ.get("NUM_CORES", "4"))
tiling.tile_size(TILE, TILE)
tiling.tile_origin(die.left, die.bottom)
for name, region in wiring.items():
    tiling.input(name, region)
tiling.output("area", Collect())
tiling.queue("_output(area, " + " + ".join(f"{name}.area(_tile.bbox)" for name in wiring) + ")")
tiling.execute("wiring density")

# tiles at the top and right edges are cut by the die
widths = numpy.minimum(TILE, die.width() - TILE * numpy.arange(columns))
heights = numpy.minimum(TILE, die.height() - TILE * numpy.arange(rows))
density = area * source.dbu ** 2 / numpy.outer(heights, widths) / len(wiring)
if not density.any():
    sys.exit("no signal wiring found")
print(f"{design}: {len(macros)} macros, {sum(region.count() for region in wiring.values()):,} wire shapes, "
      f"density mean {density.mean():.1%}, 99th percentile {numpy.percentile(density, 99):.1%}, "
      f"maximum {density.max():.1%}")

# drawing
# the picture is drawn as a layout in microns, with the labels as polygons of KLayout's
# own font, so the rendering needs no fonts from the system.
layout = db.Layout()
layout.dbu = 0.001
picture = layout.create_cell("routed")
styles = []


def layer(colour, fill=0, width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill, width))
    return index


def text(index, string, x, y, size):
    glyphs = db.TextGenerator.default_generator().text(string, layout.dbu, size / 0.7)
    picture.shapes(index).insert(glyphs.moved(round(x / layout.dbu), round(y / layout.dbu)))
    return glyphs.bbox().right * layout.dbu


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box.to_itype(layout.dbu))
    return region.merged()


# layers, the first drawn on top
ink = layer(0x202020)
mesh_layers = {"M9": layer(0x1F4E9C, fill=1), "M8": layer(0x178080, fill=1)}
macro_outline = layer(0x303030, fill=1, width=2)
macro_fill = layer(0xB4B4B4)
step_layers = [layer(colour) for colour in COLOURS]
die_layer = layer(0x505050, fill=1, width=1)

picture.shapes(die_layer).insert(die)
scale = source.dbu / layout.dbu
for name, index in mesh_layers.items():
    picture.shapes(index).insert(mesh[name].merged().transformed(db.ICplxTrans(scale)))
picture.shapes(macro_fill).insert(region_of(macros))
for box in macros:
    picture.shapes(macro_outline).insert(box)

bins = numpy.digitize(density, STEPS)
for step, index in enumerate(step_layers, start=1):
    rows_of, columns_of = numpy.nonzero(bins == step)
    boxes = [db.DBox(die.left + TILE * column, die.bottom + TILE * row,
                     min(die.right, die.left + TILE * (column + 1)), min(die.top, die.bottom + TILE * (row + 1)))
             for row, column in zip(rows_of, columns_of)]
    picture.shapes(index).insert(region_of(boxes))

# legend
LABEL = 2.0
row = die.bottom - 6
x = die.left
x += text(ink, f"M2-M7 signal metal per {TILE} um tile, blank below {STEPS[0]:.0%}:", x, row, LABEL) + 4
for step, index in enumerate(step_layers):
    picture.shapes(index).insert(db.DBox(x, row, x + 4, row + LABEL))
    if step + 1 < len(STEPS):
        label = f"{STEPS[step] * 100:.0f}-{STEPS[step + 1]:.0%}"
    else:
        label = f"> {STEPS[step]:.0%}"
    x += 5 + text(ink, label, x + 5, row, LABEL) + 4
row -= 5
x = die.left
for index, label in ((macro_fill, f"SRAM macros ({len(macros)})"), (mesh_layers["M9"], "M9 straps"),
                     (mesh_layers["M8"], "M8 straps")):
    picture.shapes(index).insert(db.DBox(x, row, x + 4, row + LABEL))
    if index == macro_fill:
        picture.shapes(macro_outline).insert(db.DBox(x, row, x + 4, row + LABEL))
    x += 5 + text(ink, label, x + 5, row, LABEL) + 8
row -= 4.5
text(ink, f"{design} {os.path.basename(os.environ['GDS'])}: routed layout; "
     "generated by flow/scripts/routed_image.py", die.left, row, 2.0)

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
note = b"Comment\0generated by flow/scripts/routed_image.py from " + os.path.basename(os.environ["GDS"]).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(os.environ["IMAGE"], "wb") as image:
    image.write(content[:33] + chunk + content[33:])
print(f"{os.environ['IMAGE']}: {width} x {height} pixels, {len(content) + len(chunk):,} bytes")
