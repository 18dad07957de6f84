#!/usr/bin/env python3
# Lane cell of a merged top GDS against the ECO'd lane's own

import argparse
import hashlib
import sys

import klayout.db as db


# Shapes of the cell itself by layer, and its instances, as one checksum
def cell_digest(layout, cell):
    digest = hashlib.sha1()
    count = 0
    for layer in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(layer)
        shapes = sorted(str(shape.text if shape.is_text() else shape.polygon) for shape in cell.shapes(layer).each())
        if shapes:
            count += len(shapes)
            digest.update(("%d/%d\n" % (info.layer, info.datatype)).encode())
            for item in shapes:
                digest.update(item.encode())
    children = sorted("%s %s" % (instance.cell.name, instance.trans) for instance in cell.each_inst())
    for item in children:
        digest.update(item.encode())
    return digest.hexdigest(), count, len(children)


def labels(layout, cell):
    found = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.STexts):
            found.add(shape.text_string)
    return found


def main():
    parser = argparse.ArgumentParser(description="the lane cell inside a merged GDS")
    parser.add_argument("--merged", required=True)
    parser.add_argument("--lane", required=True, help="GDS of the ECO'd lane")
    parser.add_argument("--cell", default="icf_lane")
    parser.add_argument("--pins", nargs="+", required=True, help="labels the lane cell must carry")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    lines = []
    failed = False

    def say(text):
        lines.append(text)
        print("check_merged: " + text)

    merged = db.Layout()
    merged.read(arguments.merged)
    lane = db.Layout()
    lane.read(arguments.lane)
    merged_cell = merged.cell(arguments.cell)
    lane_cell = lane.cell(arguments.cell)
    if merged_cell is None or lane_cell is None:
        say("FAIL no cell %s in %s" % (arguments.cell, arguments.merged if merged_cell is None else arguments.lane))
        failed = True
    else:
        instances = sum(1 for instance in merged.top_cell().each_inst() if instance.cell.name == arguments.cell)
        say("%d instances of %s in %s" % (instances, arguments.cell, merged.top_cell().name))
        merged_digest, merged_count, merged_children = cell_digest(merged, merged_cell)
        lane_digest, lane_count, lane_children = cell_digest(lane, lane_cell)
        same = merged_digest == lane_digest
        say("%s: %d shapes and %d instances in the merged GDS, %d and %d in the ECO'd lane's, %s" % (arguments.cell,
            merged_count, merged_children, lane_count, lane_children, "the same" if same else "FAIL they differ"))
        missing = [pin for pin in arguments.pins if pin not in labels(merged, merged_cell)]
        say("pin labels %s: %s" % (" ".join(arguments.pins), "present" if not missing else "FAIL missing " + " ".join(missing)))
        failed = not same or bool(missing) or instances == 0
    say("FAIL" if failed else "pass")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
