# ----------------------------------------------------------------------
# ir_map.py
# PNG map of static IR drop over the die
# ----------------------------------------------------------------------
#
# $PYTHON_EXE scripts/ir_map.py --voltages NET.voltage.csv --outlines FILE
#   --net VDD --title TEXT --png FILE

import argparse
import csv
import struct
import sys
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--voltages", required=True)
parser.add_argument("--outlines", required=True)
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--limit-pct", type=float, default=2.0)
parser.add_argument("--bin", type=float, default=1.0)
parser.add_argument("--title", default="")
parser.add_argument("--png", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------
# Drop per point
# ----------------------------------------------------------------------

rail = args.supply if args.net == "VDD" else 0.0
names = []
points = []
with open(args.voltages, newline="") as handle:
    rows = csv.reader(handle)
    header = next(rows)
    if header[3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"ir_map: unexpected header in {args.voltages}: {header}")
    for row in rows:
        names.append(row[0].replace("\\", ""))
        points.append((float(row[3]), float(row[4]), abs(rail - float(row[5]))))
if not points:
    sys.exit(f"ir_map: no points in {args.voltages}")
points = numpy.array(points)
drop_pct = 100.0 * points[:, 2] / args.supply
worst = int(numpy.argmax(drop_pct))

die = None
macros = []
with open(args.outlines, newline="") as handle:
    for row in csv.DictReader(handle):
        box = db.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
        if row["kind"] == "die":
            die = box
        else:
            macros.append(box)
if die is None:
    sys.exit(f"ir_map: no die outline in {args.outlines}")

# Worst drop in each square bin, in eight steps up to the limit and one
# class above it
steps = numpy.linspace(args.limit_pct / 8, args.limit_pct, 8)
columns = int(numpy.ceil(die.width() / args.bin))
lines = int(numpy.ceil(die.height() / args.bin))
grid = numpy.full((lines, columns), -1.0)
column = numpy.clip(((points[:, 0] - die.left) / args.bin).astype(int), 0, columns - 1)
line = numpy.clip(((points[:, 1] - die.bottom) / args.bin).astype(int), 0, lines - 1)
numpy.maximum.at(grid, (line, column), drop_pct)
classes = numpy.where(grid < 0, -1, numpy.searchsorted(steps, grid))

# ----------------------------------------------------------------------
# Layout of the map
# ----------------------------------------------------------------------

colours = [0x2b83ba, 0x64abb0, 0x9dd3a7, 0xc7e9ad, 0xedf8b9,
           0xfee08b, 0xfdae61, 0xf46d43, 0x9e0142]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
bands = [layout.layer(index + 1, 0) for index in range(len(steps) + 1)]
outline = layout.layer(100, 0)
marker = layout.layer(101, 0)
label = layout.layer(102, 0)

# Runs of equal class along each line of bins become one box
for index in range(lines):
    start = 0
    while start < columns:
        level = classes[index, start]
        end = start
        while end + 1 < columns and classes[index, end + 1] == level:
            end += 1
        if level >= 0:
            top.shapes(bands[level]).insert(db.DBox(
                die.left + start * args.bin, die.bottom + index * args.bin,
                die.left + (end + 1) * args.bin, die.bottom + (index + 1) * args.bin))
        start = end + 1

# A macro is one node to the solver, so its whole outline takes its drop
for box in macros:
    inside = ((points[:, 0] >= box.left) & (points[:, 0] <= box.right)
              & (points[:, 1] >= box.bottom) & (points[:, 1] <= box.top))
    if inside.any():
        level = int(numpy.searchsorted(steps, drop_pct[inside].max()))
        top.shapes(bands[level]).insert(box)

for box in [die] + macros:
    for edge in (db.DBox(box.left, box.bottom, box.right, box.bottom + 0.5),
                 db.DBox(box.left, box.top - 0.5, box.right, box.top),
                 db.DBox(box.left, box.bottom, box.left + 0.5, box.top),
                 db.DBox(box.right - 0.5, box.bottom, box.right, box.top)):
        top.shapes(outline).insert(edge)

# Cross on the worst point
x, y = points[worst, 0], points[worst, 1]
top.shapes(marker).insert(db.DBox(x - 4.0, y - 0.6, x + 4.0, y + 0.6))
top.shapes(marker).insert(db.DBox(x - 0.6, y - 4.0, x + 0.6, y + 4.0))
top.shapes(label).insert(db.DText(
    f"worst {1e3 * points[worst, 2]:.1f} mV ({drop_pct[worst]:.2f}%) at {names[worst]}",
    db.DTrans(die.left, die.bottom - 8.0)))
top.shapes(label).insert(db.DText(args.title, db.DTrans(die.left, die.top + 4.0)))

# Colour key beside the die
key_left = die.right + 8.0
key_height = die.height() / (len(steps) + 1)
for index, layer in enumerate(bands):
    bottom = die.bottom + index * key_height
    top.shapes(layer).insert(db.DBox(key_left, bottom, key_left + 8.0, bottom + 0.8 * key_height))
    low = 0.0 if index == 0 else steps[index - 1]
    text = f"{low:.2f} to {steps[index]:.2f}%" if index < len(steps) else f"over {args.limit_pct:.2f}%"
    top.shapes(label).insert(db.DText(text, db.DTrans(key_left + 10.0, bottom + 0.3 * key_height)))

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                      ("text-color", "#000000"), ("text-visible", "true")):
    view.set_config(option, value)
view.max_hier()


def show(layer, colour):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


for layer, colour in zip(bands, colours):
    show(layer, colour)
for layer in (outline, marker, label):
    show(layer, 0x000000)

view.zoom_box(db.DBox(die.left - 6.0, die.bottom - 14.0, key_left + 60.0, die.top + 10.0))
view.save_image(args.png, 1200, 930)

# Name the generator in the PNG's own text chunk
with open(args.png, "rb") as handle:
    data = handle.read()
text = b"Software\x00scripts/ir_map.py"
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(args.png, "wb") as handle:
    handle.write(data[:33] + chunk + data[33:])
print(f"ir_map: {args.png}, worst {1e3 * points[worst, 2]:.1f} mV ({drop_pct[worst]:.2f}%) at {names[worst]}")
