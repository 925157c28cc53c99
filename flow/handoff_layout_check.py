import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--reserved-tracks", action="store_true")
arguments = parser.parse_args()

lines = []
faults = []


def note(text):
    lines.append(text)
    print(text)


def microns(box):
    box = box.bbox()
    return f"({box.left * lef.dbu:.3f}, {box.bottom * lef.dbu:.3f}) to ({box.right * lef.dbu:.3f}, {box.top * lef.dbu:.3f}) um"


def fault(text):
    faults.append(text)
    note(f"FAULT {text}")


for path in (arguments.gds, arguments.lef):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"layout readback: {path} is missing or empty")

# KIT LAYERS
# The kit's stream map gives each metal's drawing, pin and pin-name layers, and the outline's.
map_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
drawing, pin_layers, label_layers = {}, {}, {}
outline_layer = None
with open(map_path) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            label_layers[purposes[0][:-4]] = (number, datatype)
        elif name == "DIEAREA":
            outline_layer = (number, datatype)
        elif "NET" in purposes:
            drawing[name] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            pin_layers[name] = (number, datatype)
if outline_layer is None or "Metal5" not in drawing:
    sys.exit(f"layout readback: {map_path} gives no outline or Metal5 layer")

# GDS
gds = db.Layout()
gds.read(arguments.gds)
tops = [cell.name for cell in gds.top_cells()]
if tops != [arguments.level]:
    fault(f"GDS top cells are {tops}, not {arguments.level} alone")
top = gds.cell(arguments.level)
if top is None:
    sys.exit(f"layout readback: no cell {arguments.level} in {arguments.gds}")


def gds_layer(layout, pair):
    index = layout.find_layer(*pair)
    return index if index is not None else layout.layer(*pair)


gds_outline = db.Region(top.shapes(gds_layer(gds, outline_layer)))
note(f"GDS {os.path.basename(arguments.gds)}: top cell {', '.join(tops)}, outline {gds_outline.bbox()} "
     f"in database units of {gds.dbu} um")

# LEF
options = db.LoadLayoutOptions()
options.lefdef_config.produce_pin_props = True
options.lefdef_config.pin_property_name = 1
lef = db.Layout()
lef.read(arguments.lef, options)
macro = lef.cell(arguments.level)
if macro is None:
    sys.exit(f"layout readback: no macro {arguments.level} in {arguments.lef}")
lef_layers = {lef.get_info(index).name: index for index in lef.layer_indexes()}
lef_outline = db.Region(macro.shapes(lef_layers["OUTLINE"])) if "OUTLINE" in lef_layers else db.Region()
note(f"LEF {os.path.basename(arguments.lef)}: macro {macro.name}, outline {lef_outline.bbox()}")
if lef.dbu != gds.dbu:
    fault(f"LEF database unit {lef.dbu} um differs from the GDS's {gds.dbu} um")

# OUTLINE
if gds_outline.is_empty() or lef_outline.is_empty():
    fault("no outline in the GDS or no SIZE in the LEF")
elif gds_outline.bbox() != lef_outline.bbox() or gds_outline.count() != 1:
    fault(f"GDS outline {gds_outline.bbox()} differs from the LEF's {lef_outline.bbox()}")
elif not top.bbox().inside(lef_outline.bbox()):
    fault(f"GDS shapes reach {top.bbox()}, beyond the outline {lef_outline.bbox()}")
else:
    note(f"outline: GDS and LEF agree, {lef_outline.bbox().width() * lef.dbu:.3f} x "
         f"{lef_outline.bbox().height() * lef.dbu:.3f} um")

# PINS
# Each pin of the abstract has its name in the GDS on the same metal, inside one of its shapes there and
# on the GDS's own pin shape, and the GDS names no pin that the abstract lacks.
pins = {}
for name, index in lef_layers.items():
    if not name.endswith(".PIN"):
        continue
    metal = name[:-4]
    for shape in macro.shapes(index).each():
        pin = shape.property(1)
        if pin is None:
            fault(f"LEF pin shape {shape.box} on {metal} has no pin name")
            continue
        pins.setdefault(str(pin), []).append((metal, shape.box))

labels = {}
for metal, pair in label_layers.items():
    index = gds.find_layer(*pair)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, []).append((metal, shape.text.trans.disp))

supplies = 0
for name, shapes in sorted(pins.items()):
    found = False
    for metal, point in labels.get(name, []):
        pin_index = gds.find_layer(*pin_layers[metal]) if metal in pin_layers else None
        gds_pins = db.Region(top.shapes(pin_index)) if pin_index is not None else db.Region()
        on_lef = any(lef_metal == metal and box.contains(point) for lef_metal, box in shapes)
        on_gds = not gds_pins.interacting(db.Region(db.Box(point, point).enlarged(1, 1))).is_empty()
        if on_lef and on_gds:
            found = True
            break
    if not found:
        fault(f"pin {name} of the LEF ({shapes[0][0]}) has no label in the GDS on its shapes")
    if name in ("VDD", "VSS"):
        supplies += 1
extra = sorted(set(labels) - set(pins))
for name in extra[:10]:
    fault(f"GDS label {name} names no pin of the LEF")
if len(extra) > 10:
    fault(f"{len(extra) - 10} more GDS labels name no pin of the LEF")
note(f"pins: {len(pins) - supplies} signal and {supplies} supply pins of the LEF, "
     f"{sum(len(places) for places in labels.values())} GDS labels")

# RESERVED METAL5 TRACKS
# Tracks at a whole number of periods from the origin, with the rule's keep-out (half a minimum wire and
# the minimum spacing) on each side, hold no Metal5 pin or obstruction of the abstract, which closes the
# rest of Metal5, and no Metal5 shape of the GDS at any level of its hierarchy.
if arguments.reserved_tracks:
    with open("flow/metal5_rule.tcl") as rule:
        period_match = re.search(r"^set reserved_period ([0-9.]+)", rule.read(), re.M)
    with open(os.environ["TECH_LEF"]) as tech:
        layer_match = re.search(r"^LAYER Metal5\n(.*?)^END Metal5", tech.read(), re.M | re.S)
    width_match = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", layer_match.group(1), re.M) if layer_match else None
    spacing_match = re.search(r"^\s*WIDTH\s+0\.0+\s+([0-9.]+)", layer_match.group(1), re.M) if layer_match else None
    if not (period_match and width_match and spacing_match):
        sys.exit("layout readback: no reservation period, Metal5 width or Metal5 spacing found")
    period = round(float(period_match.group(1)) / lef.dbu)
    keep_out = round((float(width_match.group(1)) / 2 + float(spacing_match.group(1))) / lef.dbu)

    outline = lef_outline.bbox()
    bands = db.Region()
    first = -(-(outline.bottom - keep_out) // period)
    for track in range(first * period, outline.top + keep_out + 1, period):
        bands.insert(db.Box(outline.left, track - keep_out, outline.right, track + keep_out))
    bands &= db.Region(outline)
    tracks = bands.count()

    metal5 = db.Region()
    for name in ("Metal5.OBS", "Metal5.PIN"):
        if name in lef_layers:
            metal5.insert(macro.shapes(lef_layers[name]))
    blocked = metal5 & bands
    for polygon in list(blocked.each())[:10]:
        fault(f"LEF Metal5 shape over a reserved track at {microns(polygon)}")
    left_open = db.Region(outline) - bands - metal5
    for polygon in list(left_open.each())[:10]:
        fault(f"LEF leaves Metal5 open off the reserved tracks at {microns(polygon)}")

    drawn = db.Region()
    for purpose in (drawing, pin_layers):
        index = gds.find_layer(*purpose["Metal5"])
        if index is not None:
            drawn.insert(top.begin_shapes_rec(index))
    drawn_on_tracks = drawn & bands
    for polygon in list(drawn_on_tracks.each())[:10]:
        fault(f"GDS Metal5 over a reserved track at {microns(polygon)}")
    note(f"reserved Metal5 tracks: {tracks} tracks at a {period * lef.dbu:.2f} um period, {keep_out * lef.dbu:.2f} um "
         f"keep-out, LEF shapes on them {blocked.count()}, LEF Metal5 left open elsewhere {left_open.count()}, "
         f"GDS Metal5 shapes {drawn.count()}, on them {drawn_on_tracks.count()}")

verdict = "READBACK PASS" if not faults else f"READBACK FAIL: {len(faults)} faults"
note(verdict)
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
