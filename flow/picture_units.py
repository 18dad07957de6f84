"""Picture of a placed level with its units in colours"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--unit", nargs="+", required=True, help="NAME=PREFIX, drawn in this order")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Read the cell sizes from the abstracts
sizes = {}
for path in args.lef:
    with open(path) as lef:
        master = None
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
print(f"picture: {len(sizes)} cell sizes read")

# Read the placed components
units = [entry.split("=", 1) for entry in args.unit]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(1000 + index, 0) for index, (name, prefix) in enumerate(units)}
others = layout.layer(1100, 0)
macros = layout.layer(1101, 0)
outline = layout.layer(1102, 0)
skipped = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")
counts = {name: 0 for name, prefix in units} | {"other": 0}
with open(args.def_file) as def_file:
    text = def_file.read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
top.shapes(outline).insert(db.DBox(*(int(value) / scale for value in die.groups())))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for entry in section.split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master.startswith(skipped) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    name = name.replace("\\", "")
    if not master.startswith("sg13g2_"):
        top.shapes(macros).insert(box)
        continue
    for unit, prefix in units:
        if name.startswith(prefix):
            top.shapes(layers[unit]).insert(box)
            counts[unit] += 1
            break
    else:
        top.shapes(others).insert(box)
        counts["other"] += 1
print("picture: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

# Draw each unit in its own colour, the rest in grey
colours = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = [(others, 0xb0b0b0, True)] + [(layers[name], colours[number % len(colours)], True)
                                        for number, (name, prefix) in enumerate(units)]
styles += [(macros, 0x303030, True), (outline, 0x000000, False)]
for layer, colour, fill in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
print(f"picture: {args.png}, {os.path.getsize(args.png) // 1024} kB")
