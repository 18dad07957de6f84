"""Picture of the block from its merged GDS"""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--mark", help="file of boxes to mark, one 'x1 y1 x2 y2' in um a line")
args = parser.parse_args()

# Read the block, whose GDS holds the lanes' own
print(f"picture: reading {args.gds}")
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = top.dbbox()
height = int(args.width * box.height() / box.width())

# Draw each placed cell and macro as a box on a layer of its own, down
# through the lanes. Fill, tap and antenna cells are left out.
cells = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
outlines = layout.layer(1002, 0)
skipped = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")
counts = {"cells": 0, "macros": 0}


def is_partition(cell):
    return any(layout.cell(inst.cell_index).name.startswith("sg13g2_") for inst in cell.each_inst())


def draw(cell, trans):
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        place = trans * inst.dcplx_trans
        box = child.dbbox().transformed(place)
        if child.name.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(box)
            counts["macros"] += 1
        elif child.name.startswith("sg13g2_"):
            if not child.name.startswith(skipped):
                top.shapes(cells).insert(box)
                counts["cells"] += 1
        elif is_partition(child):
            top.shapes(outlines).insert(box)
            draw(child, place)


draw(top, db.DCplxTrans())
top.shapes(outlines).insert(box)
print(f"picture: {counts['cells']} cells and {counts['macros']} macros drawn")

# Mark the boxes given, such as the cells that an ECO added, over the rest
layers = [(cells, 0x4f9a5a, True), (macros, 0x2f5fb0, True), (outlines, 0x202020, False)]
if args.mark:
    marks = layout.layer(1003, 0)
    with open(args.mark) as stream:
        for line in stream:
            x1, y1, x2, y2 = (float(value) for value in line.split())
            top.shapes(marks).insert(db.DBox(x1, y1, x2, y2))
    layers.append((marks, 0xd8262e, True))
    print(f"picture: {top.shapes(marks).size()} boxes marked from {args.mark}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer, colour, fill in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@{index + 1}"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Draw, then keep the file small
view.save_image(args.png, args.width, height)
print(f"picture: {args.png}, {args.width} x {height} pixels, {os.path.getsize(args.png) // 1024} kB")
