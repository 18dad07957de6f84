#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Rule TM2.bR, as the specification gives it under "Power"
SPACING_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
LAYER_NAME = "TopMetal2.drawing"


def fail(text):
    print(f"tm2_spacing: FAIL {text}")
    sys.exit(1)


def layer_from_properties(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    for entry in tree.iter("properties"):
        if (entry.findtext("name") or "").strip() == LAYER_NAME:
            source = (entry.findtext("source") or "").strip()
            layer, _, datatype = source.partition("/")
            if layer.isdigit() and datatype.isdigit():
                return int(layer), int(datatype)
            fail(f"{LAYER_NAME} has an unreadable source '{source}' in {path}")
    fail(f"{LAYER_NAME} is not in {path}")


def edge_key(edge):
    return tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))


def shape_width(shape, dbu):
    if shape.is_path():
        return round(shape.path_width * dbu, 3), "path"
    box = shape.bbox()
    kind = "box" if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()) else "polygon"
    return round(min(box.width(), box.height()) * dbu, 3), kind


parser = argparse.ArgumentParser(description="TopMetal2 spacing beside lines wider than 5 um (TM2.bR)")
parser.add_argument("gds")
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--expect-none", action="store_true", help="the cell must hold no TopMetal2 at all")
arguments = parser.parse_args()

# Find the layer in the kit
number, datatype = layer_from_properties(arguments.layers)
print(f"tm2_spacing: {LAYER_NAME} is {number}/{datatype} in {arguments.layers}")

# Read the layout
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
top = layout.cell(arguments.top)
if top is None:
    fail(f"no cell {arguments.top} in {arguments.gds}")
dbu = layout.dbu
print(f"tm2_spacing: {arguments.top} from {arguments.gds}, database unit {dbu} um")

# Count every datatype of the layer, then collect the drawn shapes
other = collections.Counter()
drawn_index = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != number:
        continue
    if info.datatype == datatype:
        drawn_index = index
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        other[info.datatype] += 1
        shapes.next()
for kind, count in sorted(other.items()):
    print(f"tm2_spacing: {count} shapes on {number}/{kind}, not drawn metal, left out")

region = db.Region()
widths = collections.Counter()
shape_count = 0
if drawn_index is not None:
    shapes = top.begin_shapes_rec(drawn_index)
    while not shapes.at_end():
        widths[shape_width(shapes.shape(), dbu)] += 1
        shape_count += 1
        shapes.next()
    region = db.Region(top.begin_shapes_rec(drawn_index))

# The lane must leave TopMetal2 to the top
if arguments.expect_none:
    if shape_count:
        fail(f"{shape_count} TopMetal2 shapes in {arguments.top}, which must have none")
    state = "no layer" if drawn_index is None else "an empty layer"
    print(f"tm2_spacing: {arguments.top} has {state} {number}/{datatype}, no TopMetal2 shapes, as expected")
    print(f"tm2_spacing: PASS {arguments.top}")
    sys.exit(0)
if drawn_index is None:
    fail(f"no layer {number}/{datatype} in {arguments.gds}")
if not shape_count:
    fail(f"layer {number}/{datatype} of {arguments.top} holds no shape")

print(f"tm2_spacing: {shape_count} TopMetal2 shapes checked")
for (width, kind), count in sorted(widths.items()):
    print(f"tm2_spacing:   {count:6d} {kind:7s} {width:8.3f} um wide")

# Merge touching shapes into lines, so that a strap drawn in pieces counts as one line
lines = region.merged()
line_widths = collections.Counter()
for polygon in lines.each():
    box = polygon.bbox()
    kind = "rectangles" if polygon.is_box() else "other polygons, bounding box"
    line_widths[(round(min(box.width(), box.height()) * dbu, 3), kind)] += 1
print(f"tm2_spacing: {lines.count()} TopMetal2 lines after merging")
for (width, kind), count in sorted(line_widths.items()):
    print(f"tm2_spacing:   {count:6d} {width:8.3f} um wide ({kind})")

# A line is wider than 5 um where it survives a shrink by 2.5 um on each side
# followed by a grow by the same amount. A line of exactly 5 um vanishes, so
# only widths above 5 um count, and only over the length where the line is
# that wide. Each wide part is then held against every TopMetal2 edge. Two
# lines run side by side where a pair of facing parallel edges overlaps when
# one edge is projected onto the other. That overlap, the parallel run, must
# exceed 50 um, and the spacing is measured square to the edges. Edge pairs
# under 5 um apart with a run over 50 um are violations.
half = int(round(WIDE_UM / 2 / dbu))
wide = lines.sized(-half).sized(half)
print(f"tm2_spacing: {wide.count()} parts wider than {WIDE_UM} um")

space = int(round(SPACING_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
# Shielding stays off. With it on, each wide part's own line edge, which lies on
# the wide part's edge, hides every neighbour and no gap is ever found.
pairs = wide.separation_check(lines, space, False, db.Metrics.Projection, None, run, None, False)

# Keep one edge pair of each gap, which both lines report when both are wide
violations = {}
for pair in pairs.each():
    violations.setdefault(tuple(sorted([edge_key(pair.first), edge_key(pair.second)])), pair)
for pair in violations.values():
    first = pair.first
    second = pair.second
    box = pair.bbox()
    length = max(first.length(), second.length()) * dbu
    print(f"tm2_spacing: violation at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um: "
          f"{pair.distance() * dbu:.3f} um apart over a parallel run of {length:.3f} um, "
          f"edges {first.transformed(db.CplxTrans(dbu))} and {second.transformed(db.CplxTrans(dbu))}")

if violations:
    fail(f"{len(violations)} TopMetal2 spacings under {SPACING_UM} um beside wide lines in {arguments.top}")
print(f"tm2_spacing: no TopMetal2 line within {SPACING_UM} um of a wide line over more than {RUN_UM} um")
print(f"tm2_spacing: PASS {arguments.top}")
