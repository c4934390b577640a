#!/usr/bin/env python3

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

DESIGN = "tessellator_backend"
REPOSITORY = Path(__file__).resolve().parent.parent
CORNERS = {"slow": ("ss", "LIB_FILES"), "fast": ("ff", "FAST_LIB_FILES")}
MODES = ["func", "bist", "shift"]
METALS = [f"M{index}" for index in range(1, 10)]
SIGNAL_PIN_LAYERS = {"M5", "M7"}
SUPPLY_PIN_LAYERS = {"M9"}

# one pin of each interface
INTERFACES = [
    ("points", "point_data[0]", "clk"),
    ("patches", "patch_data[0]", "clk"),
    ("triangles", "triangle_data[0]", "clk"),
    ("apb", "apb_wdata[0]", "apb_clk"),
    ("test", "scan_in[0]", "clk"),
]

# The model is written from constraints without drivers or port loads, and write_timing_model
# sets the derates aside while it builds the arcs. Under those conditions the flat block must
# give the model's arcs. The views of the netlist, parasitics and constraints must give the
# database's timing.
MODEL_TOLERANCE_PS = 2.0
VIEWS_TOLERANCE_PS = 0.5

# Every session reports each arc in the form the model holds it: for an input, the setup
# or hold constraint against the clock edge at the block's clock pin, the worst over its
# endpoints, and for an output the latest or earliest arrival after that edge.
ARC_PROCS = r"""
proc input_arc { tag port side } {
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 2] {
    if { ![$path_end is_check] } {
      continue
    }
    set start [[$path_end path] start_path]
    set data [expr { [$path_end data_arrival_time] - [$start arrival] }]
    set clock [$path_end target_clk_delay]
    if { $side eq "max" } {
      set value [expr { $data - $clock + [$path_end margin] }]
    } else {
      set value [expr { $clock - $data + [$path_end margin] }]
    }
    if { $worst eq "" || $value > $worst } {
      set worst $value
      set endpoint [get_full_name [$path_end pin]]
    }
  }
  if { $worst eq "" } {
    puts "ARC $tag $port $side none"
  } else {
    puts [format "ARC %s %s %s %.2f %s" $tag $port $side [sta::time_sta_ui $worst] $endpoint]
  }
}

proc output_arc { tag port side } {
  set worst ""
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay $side \
                      -group_path_count 100 -endpoint_path_count 2] {
    set value [$path_end data_arrival_time]
    if { $worst eq "" || ($side eq "max" && $value > $worst) || ($side eq "min" && $value < $worst) } {
      set worst $value
      set startpoint [get_full_name [[[$path_end path] start_path] pin]]
    }
  }
  if { $worst eq "" } {
    puts "ARC $tag $port $side none"
  } else {
    puts [format "ARC %s %s %s %.2f %s" $tag $port $side [sta::time_sta_ui $worst] $startpoint]
  }
}

proc port_drivers { } {
  set ports 0
  foreach port [get_ports *] {
    incr ports
    set name [get_full_name $port]
    set drivers {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [list $name]] -filter "direction == output"] {
      lappend drivers [get_full_name $pin]
    }
    if { [llength $drivers] != ([get_property $port direction] eq "output") } {
      puts "DRIVERS $name [llength $drivers] [join $drivers ,]"
    }
  }
  puts "PORTS $ports"
}

proc worst_slacks { tag } {
  set_cmd_units -time ps
  foreach side {max min} {
    puts [format "SLACK %s %s %.2f" $tag $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  }
}
"""

# session output
# every line of a session is either a result or one of these, so that a message the
# read-back does not know, such as a warning on a view, fails it.
RESULT_LINE = re.compile(r"(?:ARC (\w+) (\S+) (max|min) (?:none|(-?\d+\.\d+) (\S+))"
                         r"|SLACK (\w+) (max|min) (-?\d+\.\d+)|PINS (\d+)"
                         r"|DRIVERS (\S+) (\d+) ?(\S*)|PORTS (\d+))$")
KNOWN_LINES = [re.compile(pattern) for pattern in (
    r"\s*$",
    r"OpenROAD \S+\s*$",
    r"Features included \(\+\) or not \(-\): ",
    r"This program is licensed under the BSD-3 license\. ",
    r"Components of this program may be licensed under more restrictive licenses",
    r"OpenSTA \S+ \S+ Copyright \(c\) \d+, Parallax Software, Inc\.$",
    r"License GPLv3: GNU GPL version 3 ",
    r"This is free software, and you are free to change and redistribute it$",
    r"under certain conditions; type `show_copying' for details\.\s*$",
    r"This program comes with ABSOLUTELY NO WARRANTY; ",
    r"\[INFO ORD-0030\] Using \d+ thread\(s\)\.$",
    # clk and apb_clk are asynchronous outside shift mode
    r"\[WARNING STA-1010\] No common period was found between clocks clk and apb_clk\.$",
)]
UNPARSED_SHOWN = 5

# abstract statements
LEF_LINE = re.compile(
    r"(?:(?P<skip>VERSION [\d.]+ ;|BUSBITCHARS \"\[\]\" ;|DIVIDERCHAR \"/\" ;|UNITS|END UNITS"
    r"|DATABASE MICRONS \d+ ;|FOREIGN \S+ 0 0 ;|CLASS BLOCK ;|PORT|END LIBRARY)"
    r"|MACRO (?P<macro>\S+)|SIZE (?P<width>[\d.]+) BY (?P<height>[\d.]+) ;|PIN (?P<pin>\S+)"
    r"|DIRECTION (?P<direction>INPUT|OUTPUT|INOUT) ;|USE (?P<use>SIGNAL|CLOCK|POWER|GROUND) ;"
    r"|LAYER (?P<layer>\S+) ;|RECT (?P<rect>-?[\d.]+ -?[\d.]+ -?[\d.]+ -?[\d.]+) ;|(?P<obs>OBS)"
    r"|END(?: (?P<end>\S+))?)?$")

# model statements, as write_timing_model writes them
LIBERTY_LINE = re.compile(r"\s*(?:(?P<attribute>\w+)\s*:\s*[^;:]*;?|(?P<group>\w+)\s*\([^()]*\)\s*\{"
                          r"|(?P<complex>\w+)\s*\([^()]*\)\s*;|\}|)\s*$")
LIBERTY_ATTRIBUTES = {
    "area", "base_type", "bit_from", "bit_to", "bit_width", "bus_type", "capacitance", "clock", "comment",
    "current_unit", "data_type", "delay_model", "direction", "input_threshold_pct_fall",
    "input_threshold_pct_rise", "is_macro_cell", "leakage_power_unit", "nom_process", "nom_temperature",
    "nom_voltage", "output_threshold_pct_fall", "output_threshold_pct_rise", "pulling_resistance_unit",
    "related_pin", "simulation", "slew_derate_from_library", "slew_lower_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_upper_threshold_pct_rise",
    "time_unit", "timing_sense", "timing_type", "variable_1", "voltage_unit"}
LIBERTY_GROUPS = {
    "library", "cell", "type", "bus", "pin", "timing", "lu_table_template", "cell_rise", "cell_fall",
    "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
LIBERTY_COMPLEX = {"capacitive_load_unit", "library_features", "index_1", "values"}

PIN_ROW = re.compile(r"(?P<name>[\w\[\]]+),(?P<direction>input|output|inout),"
                     r"(?P<edge>north|south|east|west|area),(?P<layer>M\d),"
                     r"(?P<x>-?[\d.]+),(?P<y>-?[\d.]+),(?P<width>[\d.]+),(?P<height>[\d.]+)$")


def fail(faults, message):
    faults.append(message)
    print(f"FAIL {message}")


def unparsed(faults, source, lines):
    for line in lines[:UNPARSED_SHOWN]:
        fail(faults, f"{source}: unparsed line: {line}")
    if len(lines) > UNPARSED_SHOWN:
        fail(faults, f"{source}: {len(lines) - UNPARSED_SHOWN} more unparsed lines")


def read_lef(lef_file, faults):
    abstract = {"macro": None, "size": None, "pins": {}, "obstructions": collections.defaultdict(list)}
    section = None
    pin = None
    layer = None
    rejected = []
    for number, line in enumerate(lef_file.read_text().splitlines(), 1):
        line = " ".join(line.split())
        match = LEF_LINE.fullmatch(line)
        if not match:
            rejected.append(f"{number}: {line.strip()}")
            continue
        if match["macro"]:
            abstract["macro"] = match["macro"]
        elif match["width"]:
            abstract["size"] = (float(match["width"]), float(match["height"]))
        elif match["pin"]:
            section = "pin"
            pin = abstract["pins"].setdefault(match["pin"], {"direction": None, "use": None, "shapes": []})
        elif match["direction"] and section == "pin":
            pin["direction"] = match["direction"].lower()
        elif match["use"] and section == "pin":
            pin["use"] = match["use"].lower()
        elif match["layer"]:
            layer = match["layer"]
        elif match["rect"] and section in ("pin", "obs"):
            box = tuple(float(value) for value in match["rect"].split())
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                abstract["obstructions"][layer].append(box)
        elif match["obs"]:
            section = "obs"
        elif match["end"] is not None and section == "pin" and pin is abstract["pins"].get(match["end"]):
            section = None
        elif line.strip() == "END" and section == "obs":
            section = None
        elif not (match["skip"] or match["end"] or line.strip() in ("", "END")):
            rejected.append(f"{number}: {line.strip()}")
    unparsed(faults, lef_file.name, rejected)
    incomplete = [name for name, pin in abstract["pins"].items()
                  if pin["direction"] is None or pin["use"] is None or not pin["shapes"]]
    if incomplete:
        fail(faults, f"{len(incomplete)} LEF pins lack a direction, use or shape, such as {incomplete[:3]}")
    if abstract["size"] is None:
        fail(faults, f"{lef_file.name} has no SIZE")
        abstract["size"] = (0.0, 0.0)
    return abstract


def read_pin_view(pins_file, faults):
    lines = pins_file.read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by flow/scripts/pins_view.tcl "):
        fail(faults, f"{pins_file.name} lacks its generator line")
    if len(lines) < 2 or lines[1] != "pin,direction,edge,layer,x_um,y_um,width_um,height_um":
        fail(faults, f"{pins_file.name} lacks its column line")
    rows = []
    rejected = []
    for number, line in enumerate(lines[2:], 3):
        match = PIN_ROW.fullmatch(line)
        if match:
            rows.append(match.groupdict())
        else:
            rejected.append(f"{number}: {line}")
    unparsed(faults, pins_file.name, rejected)
    return rows


def layer_names(platform):
    # the kit's KLayout technology carries the stream layer of each LEF layer and purpose
    technology = (Path(platform) / "KLayout" / "asap7.lyt").read_text()
    names = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", technology):
        names[(int(layer), int(datatype))] = name
    return names


def boxes_of(layout, cell, layer, recursive=False):
    if layer is None:
        return db.Region()
    if recursive:
        return db.Region(cell.begin_shapes_rec(layer))
    return db.Region(cell.shapes(layer))


def key(box):
    if isinstance(box, tuple):
        return tuple(round(value, 4) for value in box)
    return tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))


def check_layout(views, faults):
    print("== LEF and GDS")
    lef_file = views / f"{DESIGN}.lef"
    gds_file = views / f"{DESIGN}.gds"
    pins_file = views / f"{DESIGN}.pins.csv"
    abstract = read_lef(lef_file, faults)
    pins = {name: (pin["direction"], pin["use"]) for name, pin in abstract["pins"].items()}
    if abstract["macro"] != DESIGN:
        fail(faults, f"LEF macro {abstract['macro']}, expected {DESIGN}")

    lef = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.pin_property_name = "pin"
    options.lefdef_config = config
    lef.read(str(lef_file), options)
    macro = lef.cell(DESIGN)
    if macro is None:
        fail(faults, f"KLayout finds no cell {DESIGN} in {lef_file.name}")
        return pins
    lef_layers = {lef.get_info(index).name: index for index in lef.layer_indexes()}

    gds = db.Layout()
    gds.read(str(gds_file))
    top = gds.top_cells()
    if len(top) != 1 or top[0].name != DESIGN:
        fail(faults, f"GDS top cells {[cell.name for cell in top]}, expected {DESIGN}")
        return pins
    top = top[0]
    names = layer_names(os.environ["PLATFORM_DIR"])
    gds_layers = {}
    for index in gds.layer_indexes():
        info = gds.get_info(index)
        gds_layers[names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = index

    # outline
    outline = boxes_of(lef, macro, lef_layers.get("OUTLINE")).bbox().to_dtype(lef.dbu)
    die = boxes_of(gds, top, gds_layers.get("DIEAREA")).bbox().to_dtype(gds.dbu)
    extent = top.dbbox()
    print(f"block: LEF size {abstract['size'][0]:g} x {abstract['size'][1]:g} um, outline "
          f"{outline.width():g} x {outline.height():g} um, GDS die area {die.width():g} x {die.height():g} um, "
          f"GDS extent {extent}")
    if key(outline) != key(die) or key(outline) != key(extent) \
            or key((0, 0) + abstract["size"]) != key(outline):
        fail(faults, f"LEF size {abstract['size']} and outline {outline} differ from the GDS die area {die} "
                     f"or extent {extent}")

    # pins
    supply = sorted(name for name, (_, use) in pins.items() if use in ("power", "ground"))
    print(f"LEF pins: {len(pins)} ({len(pins) - len(supply)} signal, supply {' '.join(supply)})")
    pin_layers = collections.Counter()
    for name, pin in abstract["pins"].items():
        layers = {layer for layer, _ in pin["shapes"]}
        allowed = SUPPLY_PIN_LAYERS if name in supply else SIGNAL_PIN_LAYERS
        pin_layers[("supply" if name in supply else "signal", tuple(sorted(layers)))] += 1
        if not layers <= allowed:
            fail(faults, f"pin {name} on {sorted(layers)}, allowed {sorted(allowed)}")
    for (kind, layers), count in sorted(pin_layers.items()):
        print(f"{kind} pins on {' and '.join(layers)}: {count}")

    lef_shapes = collections.defaultdict(list)
    for layer in METALS:
        for shape in macro.shapes(lef_layers[f"{layer}.PIN"]).each() if f"{layer}.PIN" in lef_layers else []:
            lef_shapes[layer].append((shape.property("pin"), shape.dbox))
    parsed_shapes = {(name, layer, key(box)) for name, pin in abstract["pins"].items() for layer, box in pin["shapes"]}
    read_shapes = {(name, layer, key(box)) for layer, shapes in lef_shapes.items() for name, box in shapes}
    if parsed_shapes != read_shapes:
        fail(faults, f"KLayout reads other pin shapes from the LEF than its text holds, for example "
                     f"{sorted(parsed_shapes ^ read_shapes)[:3]}")
    for layer in METALS:
        gds_pins = []
        if f"{layer}.PIN" in gds_layers:
            gds_pins = [shape.dbox for shape in top.shapes(gds_layers[f"{layer}.PIN"]).each()]
        gds_labels = []
        if f"{layer}.LABEL" in gds_layers:
            gds_labels = [shape.dtext for shape in top.shapes(gds_layers[f"{layer}.LABEL"]).each()
                          if shape.is_text()]
        named = {name for name, _ in lef_shapes[layer]}
        if not lef_shapes[layer] and not gds_pins:
            continue
        print(f"{layer}: LEF {len(named)} pins in {len(lef_shapes[layer])} shapes, "
              f"GDS {len(gds_pins)} pin shapes and {len(gds_labels)} labels")
        if sorted(key(box) for _, box in lef_shapes[layer]) != sorted(key(box) for box in gds_pins):
            fail(faults, f"{layer} pin shapes differ between LEF and GDS")
        labelled = set()
        for label in gds_labels:
            point = db.DPoint(label.x, label.y)
            if not any(name == label.string and box.contains(point) for name, box in lef_shapes[layer]):
                fail(faults, f"GDS label {label.string} on {layer} lies on no LEF shape of that pin")
            labelled.add(label.string)
        if labelled != named:
            fail(faults, f"{layer} pin names differ between the LEF and the GDS labels: "
                         f"{sorted(named ^ labelled)[:5]}")
    placed = {name for shapes in lef_shapes.values() for name, _ in shapes}
    if placed != set(pins):
        fail(faults, f"LEF pins without a shape: {sorted(set(pins) - placed)[:5]}")

    # pin view against the LEF
    rows = read_pin_view(pins_file, faults)
    csv_shapes = set()
    for row in rows:
        x, y, width, height = (float(row[field]) for field in ("x", "y", "width", "height"))
        csv_shapes.add((row["name"], row["layer"], key((x - width / 2, y - height / 2, x + width / 2, y + height / 2))))
        if pins.get(row["name"], (None,))[0] != row["direction"]:
            fail(faults, f"{pins_file.name}: {row['name']} is {row['direction']}, in the LEF "
                         f"{pins.get(row['name'], ('missing',))[0]}")
    edges = collections.Counter((row["edge"], row["layer"]) for row in rows)
    print(f"pin view: {len(rows)} shapes ({', '.join(f'{edge} {layer} {count}' for (edge, layer), count in sorted(edges.items()))}), "
          f"{len(csv_shapes ^ parsed_shapes)} differ from the LEF")
    if csv_shapes != parsed_shapes:
        fail(faults, f"{pins_file.name} differs from the LEF pins, for example {sorted(csv_shapes ^ parsed_shapes)[:3]}")

    # obstructions, and the drawn metal that they must cover
    block = db.Region(outline.to_itype(gds.dbu))
    scale = db.ICplxTrans(lef.dbu / gds.dbu)
    open_everywhere = block.dup()
    for layer in METALS:
        obstruction = boxes_of(lef, macro, lef_layers.get(f"{layer}.OBS")).transformed(scale)
        pin_region = boxes_of(lef, macro, lef_layers.get(f"{layer}.PIN")).transformed(scale)
        free = block - obstruction
        open_everywhere &= free
        share = 100.0 * obstruction.merged().area() / block.area()
        free_boxes = ", ".join(
            f"x {box.left:g} to {box.right:g} y {box.bottom:g} to {box.top:g}"
            for box in (polygon.bbox().to_dtype(gds.dbu) for polygon in free.merged().each()))
        drawn = boxes_of(gds, top, gds_layers.get(layer), True) + \
            boxes_of(gds, top, gds_layers.get(f"{layer}.PIN"), True)
        uncovered = drawn - obstruction - pin_region
        print(f"{layer}: obstructed {share:.1f}% of the block, free {free_boxes or 'nothing'}; "
              f"drawn shapes {drawn.count()}, outside the abstract {uncovered.count()}")
        if not uncovered.is_empty():
            fail(faults, f"{layer} has drawn metal outside the LEF obstruction and pins, "
                         f"first at {uncovered.bbox().to_dtype(gds.dbu)}")
    print(f"free on every metal: {100.0 * open_everywhere.area() / block.area():.1f}% of the block")
    return pins


def check_models(views, pins, faults):
    print("== models")
    connections = collections.defaultdict(list)
    for statement in (views / f"{DESIGN}.v").read_text().split(";"):
        assigned = re.fullmatch(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*", statement)
        if assigned:
            for net in assigned.groups():
                connections[net].append(("assign", ""))
            continue
        instance = re.match(r"\s*(\w+)\s+\S+\s*\(", statement)
        if instance:
            for pin, net in re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", statement):
                connections[net].append((instance.group(1), pin))
    held = set(re.findall(r"^set_case_analysis [01] \[get_ports \{(\S+)\}\]$",
                          (views / f"{DESIGN}_func_ss.sdc").read_text(), re.M))
    for suffix in ("ss", "ff"):
        model = views / f"{DESIGN}_{suffix}.lib"
        rejected = []
        for number, line in enumerate(model.read_text().splitlines(), 1):
            match = LIBERTY_LINE.fullmatch(line)
            if not match or (match["attribute"] and match["attribute"] not in LIBERTY_ATTRIBUTES) \
                    or (match["group"] and match["group"] not in LIBERTY_GROUPS) \
                    or (match["complex"] and match["complex"] not in LIBERTY_COMPLEX):
                rejected.append(f"{number}: {line.strip()}")
        unparsed(faults, model.name, rejected)

        # A port without an arc is unused, constant or held by the mode's case analysis.
        # Anything else would leave a real path unconstrained at the chip level.
        arcs_of = {}
        for block in re.split(r'\n\s*pin\("', model.read_text())[1:]:
            arcs_of[block.split('"')[0]] = re.findall(r"timing_type : (\w+);", block)
        if set(arcs_of) != set(pins):
            fail(faults, f"{model.name} pins differ from the LEF: {sorted(set(arcs_of) ^ set(pins))[:5]}")
        kinds = collections.Counter()
        for name, types in sorted(arcs_of.items()):
            if types or pins.get(name, ("", ""))[1] in ("power", "ground"):
                continue
            uses = connections.get(name, [])
            if name in held:
                kinds["held by case analysis"] += 1
            elif pins[name][0] == "input" and not uses:
                kinds["unused inputs"] += 1
            elif pins[name][0] == "output" and uses and all(re.fullmatch(r"TIE(LO|HI)x\d+_ASAP7_75t_\w+", master)
                                                           for master, _ in uses):
                kinds["constant outputs"] += 1
            else:
                fail(faults, f"{model.name}: {pins[name][0]} {name} has no arc, yet it is used in the netlist")
        with_arcs = sum(1 for types in arcs_of.values() if types)
        print(f"{model.name}: {len(arcs_of)} pins, {with_arcs} with arcs; without: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


def wrapper_netlist(pins, path):
    buses = collections.OrderedDict()
    for name, (direction, use) in sorted(pins.items()):
        if use in ("power", "ground"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        entry = buses.setdefault(base, [direction, []])
        if match:
            entry[1].append(int(match.group(2)))
    lines = [f"module read_back_top ({', '.join(buses)});"]
    for base, (direction, indexes) in buses.items():
        width = f" [{max(indexes)}:{min(indexes)}]" if indexes else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append(f"  {DESIGN} block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def arcs(pins, tag, outputs_only=False):
    lines = ["set_cmd_units -time ps"]
    for _, port, _ in INTERFACES:
        kind = "input_arc" if pins[port][0] == "input" else "output_arc"
        if kind == "output_arc" or not outputs_only:
            lines += [f"{kind} {tag} {{{port}}} max", f"{kind} {tag} {{{port}}} min"]
    return "\n".join(lines) + "\n"


def libraries(corner):
    files = os.environ.get(CORNERS[corner][1], "").split()
    if not files:
        raise SystemExit(f"{CORNERS[corner][1]} is not set; run through make views-read-back")
    return " ".join(files)


def scripts(views, database, corner, pins, work):
    suffix = CORNERS[corner][0]
    spef = views / f"{DESIGN}_{corner}.spef"
    libraries_read = f"""source {os.environ['PLATFORM_DIR']}/liberty_suppressions.tcl
foreach library {{{libraries(corner)}}} {{
  read_liberty $library
}}
"""
    sessions = {}

    # the model in a top level of its own, with the clocks and port loads of the constraints
    constraints = views / f"{DESIGN}_func_{suffix}.sdc"
    environment = [line for line in constraints.read_text().splitlines()
                   if re.match(r"(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) ", line)]
    delays = []
    for _, port, clock in INTERFACES:
        command = "set_input_delay" if pins[port][0] == "input" else "set_output_delay"
        delays.append(f"{command} 0 -clock {clock} [get_ports {{{port}}}]")
    sessions["model"] = ("sta", ARC_PROCS + f"""
read_liberty {views / f"{DESIGN}_{suffix}.lib"}
read_verilog {work / "read_back_top.v"}
link_design read_back_top
puts "PINS [llength [get_pins block/*]]"
""" + "\n".join(environment + delays) + "\n" + arcs(pins, "model")
        + "set_load 0 [all_outputs]\n" + arcs(pins, "unloaded", True))

    # The block as signed off, from the database and the parasitics written beside it, with
    # the constraints of each mode. The parasitics are read again after the constraints,
    # because a port load set after them is not timed until they are.
    parasitics = database.with_suffix(".spef")
    flat = ARC_PROCS + f"""
read_db {database}
{libraries_read}
read_spef {parasitics}
set ::env(SIGNOFF_ROLE) {corner}
set ::clock_tree_built 1
read_sdc CONSTRAINTS
read_spef {parasitics}
"""
    for mode in MODES:
        script = flat.replace("CONSTRAINTS", str(REPOSITORY / "constraints" / f"{mode}.sdc")) \
            + f"worst_slacks flat_{mode}\n"
        if mode == "func":
            script += arcs(pins, "flat") + "unset_timing_derate\n" + arcs(pins, "underated")
        sessions[f"flat_{mode}"] = ("openroad", script)

    # the block under the model's own conditions
    own = work / "func_without_drivers_and_loads.sdc"
    own.write_text(re.sub(r"(?m)^\s*(set_driving_cell|set_load)\s.*$", "",
                          (REPOSITORY / "constraints" / "func.sdc").read_text()))
    sessions["own"] = ("openroad", flat.replace("CONSTRAINTS", str(own))
                       + "unset_timing_derate\n" + arcs(pins, "own"))

    # the netlist, parasitics and constraints views alone, as a flat chip level reads them,
    # one mode a session
    for mode in MODES:
        script = ARC_PROCS + f"""
if {{ [info commands suppress_message] eq "" }} {{
  proc suppress_message {{ tool id }} {{
    suppress_msg $id
  }}
}}
{libraries_read}
read_verilog {views / f"{DESIGN}.v"}
link_design {DESIGN}
read_sdc {views / f"{DESIGN}_{mode}_{suffix}.sdc"}
read_spef {spef}
worst_slacks views_{mode}
"""
        if mode == "func":
            script += arcs(pins, "views")
            if corner == "slow":
                script += "port_drivers\n"
        sessions[f"views_{mode}"] = ("sta", script)
    return sessions


def run_session(name, tool, script, work):
    script_file = work / f"{name}.tcl"
    log_file = work / f"{name}.log"
    script_file.write_text(script)
    if tool == "openroad":
        command = ["openroad", "-no_init", "-exit", "-threads", "1", str(script_file)]
    else:
        command = ["sta", "-no_init", "-exit", str(script_file)]
    with open(log_file, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return name, status, log_file.read_text()


def parse_session(name, status, log, faults):
    values = {}
    if status != 0:
        fail(faults, f"session {name} exited with {status}, see {name}.log")
    rejected = []
    for line in log.splitlines():
        match = RESULT_LINE.fullmatch(line)
        if match is None:
            if not any(pattern.match(line) for pattern in KNOWN_LINES):
                rejected.append(line)
            continue
        (arc_tag, port, side, value, endpoint, slack_tag, slack_side, slack, pin_count,
         driven, driver_count, drivers, port_count) = match.groups()
        if arc_tag and value is None:
            fail(faults, f"session {name} has no {side} arc at {port}")
        elif arc_tag:
            values[(arc_tag, port, side)] = (float(value), endpoint)
        elif slack_tag:
            values[(slack_tag, "slack", slack_side)] = float(slack)
        elif pin_count:
            values["pins"] = int(pin_count)
        elif driven:
            values[("drivers", driven)] = (int(driver_count), drivers)
        else:
            values["ports"] = int(port_count)
    unparsed(faults, f"session {name}", rejected)
    return values


def checkout():
    described = subprocess.run(["git", "-C", str(REPOSITORY), "describe", "--always", "--dirty", "--abbrev=7"],
                               capture_output=True, text=True)
    return described.stdout.strip() or "unknown"


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back and compare the "
                                                 "block models with the flat block")
    parser.add_argument("views", type=Path, help="folder of the views")
    parser.add_argument("database", type=Path, help="final database the views were written from")
    parser.add_argument("--work", type=Path, help="folder for the sessions' scripts and logs")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions run at once")
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    database = arguments.database.resolve()
    work = (arguments.work or views.parent / "read_back").resolve()
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    print(f"views {views}, database {database}, checkout {checkout()}")

    expected = [f"{DESIGN}{suffix}" for suffix in (".gds", ".lef", ".pins.csv", ".v")]
    for corner, (suffix, _) in CORNERS.items():
        expected += [f"{DESIGN}_{corner}.spef", f"{DESIGN}_{suffix}.lib"]
        expected += [f"{DESIGN}_{mode}_{suffix}.sdc" for mode in MODES]
    for name in expected:
        if not (views / name).is_file():
            fail(faults, f"{name} is missing from {views}")
    for name in (database, database.with_suffix(".spef")):
        if not name.is_file():
            fail(faults, f"{name} is missing")
    if faults:
        print(f"read-back: {len(faults)} faults")
        return 1

    pins = check_layout(views, faults)
    missing = [name for _, port, clock in INTERFACES for name in (port, clock) if name not in pins]
    if missing:
        fail(faults, f"{sorted(set(missing))} are not pins of the LEF")
        print(f"read-back: {len(faults)} faults")
        return 1
    check_models(views, pins, faults)
    wrapper_netlist(pins, work / "read_back_top.v")

    sessions = {}
    for corner in CORNERS:
        for kind, session in scripts(views, database, corner, pins, work).items():
            sessions[(corner, kind)] = session
    results = collections.defaultdict(dict)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = {pool.submit(run_session, f"{corner}_{kind}", tool, script, work): corner
                   for (corner, kind), (tool, script) in sessions.items()}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]].update(parse_session(*future.result(), faults))

    # one driver on each output of the netlist view and none on an input
    signal = [name for name, (_, use) in pins.items() if use not in ("power", "ground")]
    print("== netlist")
    print(f"ports in the netlist view: {results['slow'].get('ports')}, LEF signal pins: {len(signal)}")
    if results["slow"].get("ports") != len(signal):
        fail(faults, f"the netlist view has {results['slow'].get('ports')} ports, the LEF {len(signal)} signal pins")
    for entry, value in sorted(results["slow"].items(), key=str):
        if isinstance(entry, tuple) and entry[0] == "drivers":
            fail(faults, f"netlist view: port {entry[1]} has {value[0]} drivers {value[1]}")

    print("== timing")
    for corner in CORNERS:
        values = results[corner]
        if values.get("pins") != len(pins):
            fail(faults, f"{corner} model has {values.get('pins')} pins, the LEF {len(pins)}")
        for mode in MODES:
            for side in ("max", "min"):
                flat = values.get((f"flat_{mode}", "slack", side))
                read = values.get((f"views_{mode}", "slack", side))
                if flat is None or read is None:
                    fail(faults, f"{corner} {mode} worst {side} slack missing from a session")
                    continue
                print(f"{corner} {mode} worst {side} slack: database {flat:.2f} ps, views {read:.2f} ps")
                if max(abs(flat), abs(read)) > 1e6:
                    fail(faults, f"{corner} {mode} {side}: no path timed")
                elif abs(flat - read) > VIEWS_TOLERANCE_PS:
                    fail(faults, f"{corner} {mode} worst {side} slack from the views differs from the database's")

    # flat - model = derates + drivers and load + model error
    print("arcs in ps; difference = derates + drivers and load + model error")
    print(f"{'pin':16} {'arc':5} {'corner':6} {'model':>8} {'flat':>8} {'views':>8} {'difference':>10} "
          f"{'derates':>8} {'drivers':>8} {'model error':>11}  flat end")
    for _, port, _ in INTERFACES:
        output = pins[port][0] == "output"
        for corner in CORNERS:
            values = results[corner]
            for side, arc in zip(("max", "min"), ("max", "min") if output else ("setup", "hold")):
                found = {tag: values.get((tag, port, side)) for tag in ("model", "flat", "underated", "own", "views")}
                found["unloaded"] = values.get(("unloaded", port, side)) if output else found["model"]
                if None in found.values():
                    fail(faults, f"{corner} {arc} of {port} missing from a session")
                    continue
                model, flat, underated, own, read, unloaded = (
                    found[tag][0] for tag in ("model", "flat", "underated", "own", "views", "unloaded"))
                derates = flat - underated
                drivers = (underated - own) - (model - unloaded)
                error = own - unloaded
                print(f"{port:16} {arc:5} {corner:6} {model:8.2f} {flat:8.2f} {read:8.2f} {flat - model:10.2f} "
                      f"{derates:8.2f} {drivers:8.2f} {error:11.2f}  {found['flat'][1]}")
                if abs(read - flat) > VIEWS_TOLERANCE_PS:
                    fail(faults, f"{corner} {arc} of {port} from the views is {read:.2f} ps, "
                                 f"from the database {flat:.2f} ps")
                if output and side == "min":
                    # the model's output arcs carry the latest arrival alone
                    print(f"note: {corner} model {port} min is the late arrival, {error:.2f} ps from the earliest")
                elif abs(error) > MODEL_TOLERANCE_PS:
                    fail(faults, f"{corner} model {arc} of {port} is {unloaded:.2f} ps, the block under the "
                                 f"model's conditions {own:.2f} ps")

    print(f"read-back: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
