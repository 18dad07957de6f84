#!/usr/bin/env python3
# Cells that the ECO levels added, as boxes on the block

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_routed import read_def  # noqa: E402

# Fill, tap and antenna cells are left out, as the block picture leaves them
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tap")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def units(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS\s+(\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"new_cells: {path} has no distance units")


def added_boxes(start, final, sizes, scale):
    boxes = []
    for name, (master, _, place) in final["components"].items():
        if name in start["components"] or master.startswith(SKIPPED) or place is None:
            continue
        if master not in sizes:
            sys.exit(f"new_cells: no size for {master} of {name}")
        width, height = sizes[master]
        x, y = int(place[0]) / scale, int(place[1]) / scale
        boxes.append((x, y, x + width, y + height))
    return boxes


def die_size(design, scale):
    numbers = [int(value) for value in re.findall(r"-?\d+", design["die"])]
    return (numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale


# Lane coordinates into the top's, by the placement of one lane instance
def place_box(box, origin, orient, width, height):
    x1, y1, x2, y2 = box
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"new_cells: lane orientation {orient} is not handled")
    return (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-start", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane-start", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-master", default="icf_lane")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    designs = {}
    for key in ("top_start", "top", "lane_start", "lane"):
        path = getattr(args, key)
        print(f"new_cells: reading {path}")
        designs[key] = read_def(path)
    top_scale = units(args.top)
    lane_scale = units(args.lane)

    # Add the top's own cells, then each lane's at its placement
    boxes = added_boxes(designs["top_start"], designs["top"], sizes, top_scale)
    print(f"new_cells: {len(boxes)} cells added at the top")
    lane_boxes = added_boxes(designs["lane_start"], designs["lane"], sizes, lane_scale)
    width, height = die_size(designs["lane"], lane_scale)
    lanes = 0
    for name, (master, _, place) in sorted(designs["top"]["components"].items()):
        if master != args.lane_master:
            continue
        origin = (int(place[0]) / top_scale, int(place[1]) / top_scale)
        boxes.extend(place_box(box, origin, place[2], width, height) for box in lane_boxes)
        lanes += 1
    print(f"new_cells: {len(lane_boxes)} cells added in each of {lanes} lanes")
    if not lanes:
        sys.exit(f"new_cells: no {args.lane_master} instance in {args.top}")

    with open(args.out, "w") as stream:
        for box in boxes:
            stream.write("%.3f %.3f %.3f %.3f\n" % box)
    print(f"new_cells: {len(boxes)} boxes written to {args.out}")


if __name__ == "__main__":
    main()
