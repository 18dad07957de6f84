#!/usr/bin/env python3
# Antenna test layout

import argparse
import json
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_NAMES = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Recog.diode"]

# Gate of 0.5 um2 and a Metal1 pad of 0.2 um2 that every case shares
GATE_UM2 = 0.5
PAD_UM2 = 0.2
WIRE_WIDTH_UM = 0.5
CASE_PITCH_UM = 20.0

# Each case is a wire length on Metal2 and the way a diode joins the gate
CASES = [
    ("bare", 1000.0, None),
    ("diode_metal1", 1000.0, "metal1"),
    ("diode_metal3", 1000.0, "metal3"),
    ("standing", 209.6, None),
]

# Net held wholly inside a block that the top places twice, as a lane's own
# nets are, with its wire on Metal2
BLOCK_WIRE_UM = 300.0
BLOCK_PLACES = [(0.0, 200.0), (0.0, 240.0)]


def fail(text):
    print(f"antenna_strict_selftest: FAIL {text}")
    sys.exit(1)


def kit_layers(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    sources = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if name and "/" in source:
            sources[name] = source
    layers = {}
    for name in LAYER_NAMES:
        key = name if "." in name else f"{name}.drawing"
        if key not in sources:
            fail(f"{path} has no layer {key}")
        layer, datatype = sources[key].split("@")[0].split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


def build(layers):
    layout = db.Layout()
    layout.dbu = 0.001
    index = {name: layout.layer(*number) for name, number in layers.items()}

    # Transistor with its gate contact, placed as a cell of its own so that
    # every net crosses a cell edge, as the lanes' nets do at the top
    device = layout.create_cell("selftest_gate")
    device.shapes(index["Activ"]).insert(box(0.0, 0.0, 1.5, 1.0))
    device.shapes(index["GatPoly"]).insert(box(0.5, -0.3, 1.0, 1.3))
    device.shapes(index["GatPoly"]).insert(box(0.4, 1.3, 1.1, 1.8))
    device.shapes(index["Cont"]).insert(box(0.67, 1.47, 0.83, 1.63))
    device.shapes(index["Metal1"]).insert(box(0.5, 1.35, 1.0, 1.75))
    device.shapes(index["Via1"]).insert(box(0.655, 1.455, 0.845, 1.645))

    # Diode of 1 um2 with its contact and Metal1 pad
    diode = layout.create_cell("selftest_diode")
    diode.shapes(index["Activ"]).insert(box(0.0, 0.0, 1.0, 1.0))
    diode.shapes(index["Recog.diode"]).insert(box(-0.1, -0.1, 1.1, 1.1))
    diode.shapes(index["Cont"]).insert(box(0.42, 0.42, 0.58, 0.58))
    diode.shapes(index["Metal1"]).insert(box(0.3, 0.3, 0.7, 0.7))

    top = layout.create_cell("antenna_selftest")
    expected = []
    for number, (name, length, diode_join) in enumerate(CASES):
        y = number * CASE_PITCH_UM
        top.insert(db.DCellInstArray(device.cell_index(), db.DTrans(0.0, y)))
        top.shapes(index["Metal2"]).insert(box(0.5, y + 1.3, 0.5 + length, y + 1.8))
        gate_box = box(0.5, y, 1.0, y + 1.0)

        # Diode beside the gate, joined on Metal1
        if diode_join == "metal1":
            top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(-2.0, y + 1.0)))
            top.shapes(index["Metal1"]).insert(box(-1.7, y + 1.35, 0.6, y + 1.65))

        # Diode past the wire's end, joined by a Metal3 bridge over a gap in Metal2
        if diode_join == "metal3":
            end = 0.5 + length
            top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(end + 3.0, y + 1.0)))
            top.shapes(index["Via2"]).insert(box(end - 0.4, y + 1.455, end - 0.21, y + 1.645))
            top.shapes(index["Metal3"]).insert(box(end - 0.5, y + 1.3, end + 3.8, y + 1.8))
            top.shapes(index["Via2"]).insert(box(end + 3.4, y + 1.455, end + 3.59, y + 1.645))
            top.shapes(index["Metal2"]).insert(box(end + 3.2, y + 1.3, end + 3.8, y + 1.8))
            top.shapes(index["Via1"]).insert(box(end + 3.405, y + 1.405, end + 3.595, y + 1.595))
            top.shapes(index["Metal1"]).insert(box(end + 3.3, y + 1.3, end + 3.7, y + 1.7))

        ratio = (PAD_UM2 + length * WIRE_WIDTH_UM) / GATE_UM2
        expected.append({
            "case": name,
            "diode": diode_join,
            "ratio_metal2": round(ratio, 3),
            "gate": [gate_box.center().x, gate_box.center().y],
        })

    block = layout.create_cell("selftest_block")
    block.insert(db.DCellInstArray(device.cell_index(), db.DTrans(0.0, 0.0)))
    block.shapes(index["Metal2"]).insert(box(0.5, 1.3, 0.5 + BLOCK_WIRE_UM, 1.8))
    for x, y in BLOCK_PLACES:
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(x, y)))
        expected.append({
            "case": "block",
            "diode": None,
            "ratio_metal2": round((PAD_UM2 + BLOCK_WIRE_UM * WIRE_WIDTH_UM) / GATE_UM2, 3),
            "gate": [x + 0.75, y + 0.5],
        })
    return layout, expected


def kit_markers(report):
    import klayout.rdb as rdb
    database = rdb.ReportDatabase("kit")
    try:
        database.load(report)
    except Exception as error:
        fail(f"cannot read the kit's report {report}: {error}")
    found = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id()).name()
        for value in item.each_value():
            if value.is_polygon():
                centre = value.polygon().bbox().center()
                found.append((database.category_by_id(item.category_id()).name(), cell, centre.x, centre.y))
    return found


def verify(args):
    with open(args.cases) as handle:
        cases = json.load(handle)["cases"]
    with open(args.summary) as handle:
        summary = json.load(handle)
    limits = summary["limits"]
    factor = summary["stand_factor"]
    strict = [marker for marker in summary["markers"] if marker["ratio"] is not None]
    kit = kit_markers(args.kit_report)

    # Find each case's gate among the markers of both readings
    failures = 0
    print(f"{'case':<13} {'diode':<7} {'ratio':>9}   {'strict reading':<30} {'kit reading':<18} result")
    for case in cases:
        x, y = case["gate"]
        own = [marker for marker in strict
               if any(abs(px - x) < 0.01 and abs(py - y) < 0.01 for px, py in marker["points"])]
        ratios = sorted({round(marker["ratio"], 2) for marker in own})
        over = [marker for marker in own if marker["ratio"] > limits[marker["rule"]] * factor]
        if not own:
            reading, wanted = "no marker", case["ratio_metal2"] < 200 or case["diode"] == "metal1"
        else:
            kind = "over" if over else "standing"
            reading = f"{kind} {len(own)} rules, ratio {'/'.join(f'{r:g}' for r in ratios)}"
            wanted = case["diode"] != "metal1" and ratios == [round(case["ratio_metal2"], 2)] and \
                (kind == "over") == (case["ratio_metal2"] > 200 * factor)
        kit_own = [marker for marker in kit if marker[1] == "antenna_selftest" and abs(marker[2] - x) < 0.01
                   and abs(marker[3] - y) < 0.01] if case["case"] != "block" else \
            [marker for marker in kit if marker[1] == "selftest_block"]
        kit_reading = f"{len(kit_own)} markers" if kit_own else "no marker"
        kit_wanted = bool(kit_own) == (case["diode"] is None)
        result = "as expected" if wanted and kit_wanted else "WRONG"
        failures += result != "as expected"
        print(f"{case['case']:<13} {case['diode'] or '-':<7} {case['ratio_metal2']:9.2f}   {reading:<30} "
              f"{kit_reading:<18} {result}")
    if failures:
        fail(f"{failures} cases read wrong")
    print("antenna_strict_selftest: PASS, the strict reading flags the diode joined on Metal3 and the kit's does not")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    layout = commands.add_parser("layout", help="write the test GDS and its cases")
    layout.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--cases", required=True, help="JSON file of the cases and their ratios")

    check = commands.add_parser("verify", help="hold both readings of the test GDS to its cases")
    check.add_argument("--cases", required=True)
    check.add_argument("--summary", required=True, help="summary.json of the strict reading")
    check.add_argument("--kit-report", required=True, help="report of the kit's own deck")

    args = parser.parse_args()
    if args.command == "verify":
        verify(args)
        return
    layers = kit_layers(args.layers)
    print("antenna_strict_selftest: layers " + ", ".join(f"{name} {number[0]}/{number[1]}" for name, number in layers.items()))
    layout, expected = build(layers)
    layout.write(args.gds)
    with open(args.cases, "w") as handle:
        json.dump({"top": "antenna_selftest", "cases": expected}, handle, indent=2)
    for case in expected:
        print(f"antenna_strict_selftest: {case['case']:<13} ratio {case['ratio_metal2']:9.3f} gate at "
              f"({case['gate'][0]:.2f}, {case['gate'][1]:.2f}) diode {case['diode'] or 'none'}")
    print(f"antenna_strict_selftest: wrote {args.gds}")


if __name__ == "__main__":
    main()
