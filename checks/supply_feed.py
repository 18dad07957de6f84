#!/usr/bin/env python3
# Supply feed of the lanes

import argparse
import collections
import fnmatch
import re
import sys

LOWER_LAYER = "TopMetal1"
UPPER_LAYER = "TopMetal2"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r'"[^"]*"|\S+')
SHOWN = 10


def say(text):
    print(f"supply_feed: {text}", flush=True)


def fail(text):
    print(f"supply_feed: FAIL {text}", flush=True)
    sys.exit(1)


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def lef_tokens(text):
    lines = (line.split("#", 1)[0] for line in text.splitlines())
    return TOKEN.findall("\n".join(lines))


def number(token, where):
    try:
        return float(token)
    except ValueError:
        fail(f"{where}: '{token}' is not a number")


def to_units(value, units):
    return int(round(value * units))


def skip_block(tokens, index, name, where):
    # Step past the END that closes a named block
    while index < len(tokens) - 1:
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    fail(f"{where}: no END {name}")


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


# Rectangles as (x1, y1, x2, y2) in database units

def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def intersection(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def normal(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def upright(rect):
    return rect[3] - rect[1] >= rect[2] - rect[0]


def merge_lines(rects):
    # Join pieces of one line: drop nested shapes, then butt or overlap
    # pieces of the same cross-section until nothing changes
    rects = sorted(set(rects))
    rects = [r for r in rects if not any(o != r and inside(r, o) for o in rects)]
    changed = True
    while changed:
        changed = False
        for along in (1, 0):
            groups = collections.defaultdict(list)
            for r in rects:
                key = (r[0], r[2]) if along else (r[1], r[3])
                groups[key].append(r)
            joined = []
            for key, members in groups.items():
                members.sort(key=lambda r: r[along])
                current = members[0]
                for r in members[1:]:
                    if r[along] <= current[along + 2]:
                        end = max(current[along + 2], r[along + 2])
                        current = (current[0], current[1], current[2], end) if along else (current[0], current[1], end, current[3])
                        changed = True
                    else:
                        joined.append(current)
                        current = r
                joined.append(current)
            rects = sorted(set(joined))
    return rects


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def orient_rect(rect, orient):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return normal(x1, y1, x2, y2)


def place_rect(rect, orient, origin, width, height):
    # Turn about the macro origin, then move the turned outline's lower
    # left corner to the placement point, as DEF places a component
    turned = orient_rect(rect, orient)
    outline = orient_rect((0, 0, width, height), orient)
    dx = origin[0] - outline[0]
    dy = origin[1] - outline[1]
    return (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy)


# Technology LEF

def read_technology(path, units):
    tokens = lef_tokens(read_text(path))
    layers = []
    sheet = {}
    cut_resistance = {}
    vias = {}
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "PROPERTYDEFINITIONS":
            index = skip_block(tokens, index, "PROPERTYDEFINITIONS", path)
        elif word == "LAYER" and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = skip_block(tokens, index + 2, name, path)
            body = tokens[index + 2:end - 2]
            kind = None
            for position, token in enumerate(body[:-1]):
                upper = token.upper()
                if upper == "TYPE":
                    kind = body[position + 1].upper()
                elif upper == "RESISTANCE" and body[position + 1].upper() == "RPERSQ":
                    sheet[name] = number(body[position + 2], path)
                elif upper == "RESISTANCE" and kind == "CUT":
                    cut_resistance[name] = number(body[position + 1], path)
            layers.append((name, kind))
            index = end
        elif word == "VIA" and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = skip_block(tokens, index + 2, name, path)
            body = tokens[index + 2:end - 2]
            shapes = collections.defaultdict(list)
            layer = None
            position = 0
            while position < len(body):
                upper = body[position].upper()
                if upper == "LAYER":
                    layer = body[position + 1]
                    position += 2
                elif upper == "RECT":
                    values = body[position + 1:position + 7]
                    if values and values[0].upper() == "MASK":
                        values = values[2:]
                    corners = [to_units(number(v, f"{path} via {name}"), units) for v in values[:4]]
                    shapes[layer].append(normal(*corners))
                    position = skip_statement(body, position)
                elif upper == "POLYGON":
                    fail(f"{path}: via {name} has a polygon, which this check does not read")
                else:
                    position += 1
            vias[name] = dict(shapes)
            index = end
        elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and index + 1 < len(tokens):
            index = skip_block(tokens, index + 2, tokens[index + 1], path)
        else:
            index += 1
    if not layers:
        fail(f"no LAYER in {path}")
    return layers, sheet, cut_resistance, vias


def cut_between(layers, lower, upper, path):
    names = [name for name, _ in layers]
    for layer in (lower, upper):
        if layer not in names:
            fail(f"no layer {layer} in {path}")
    below = names.index(lower)
    above = names.index(upper)
    cuts = [name for name, kind in layers[below + 1:above] if kind == "CUT"]
    if above != below + 2 or len(cuts) != 1:
        fail(f"{path} has no single cut layer between {lower} and {upper}")
    return cuts[0]


# Lane LEF

def read_lane(path, macro, units):
    tokens = lef_tokens(read_text(path))
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index].upper() == "MACRO" and (macro is None or tokens[index + 1] == macro):
            if start is not None and macro is None:
                fail(f"{path} holds more than one macro, name the lane with --macro")
            start = index
    if start is None:
        fail(f"no MACRO {macro} in {path}" if macro else f"no MACRO in {path}")
    name = tokens[start + 1]
    end = skip_block(tokens, start + 2, name, path)
    body = tokens[start + 2:end - 2]

    size = None
    pins = {}
    index = 0
    while index < len(body):
        word = body[index].upper()
        if word == "SIZE":
            size = (to_units(number(body[index + 1], path), units), to_units(number(body[index + 3], path), units))
            index = skip_statement(body, index)
        elif word == "PIN":
            pin = body[index + 1]
            close = skip_block(body, index + 2, pin, f"{path} pin {pin}")
            pin_body = body[index + 2:close - 2]
            use = None
            layer = None
            rects = []
            position = 0
            while position < len(pin_body):
                upper = pin_body[position].upper()
                if upper == "USE":
                    use = pin_body[position + 1].upper()
                    position += 2
                elif upper == "LAYER":
                    layer = pin_body[position + 1]
                    position += 2
                elif upper == "RECT":
                    values = pin_body[position + 1:position + 7]
                    if values and values[0].upper() == "MASK":
                        values = values[2:]
                    if layer == LOWER_LAYER:
                        corners = [to_units(number(v, f"{path} pin {pin}"), units) for v in values[:4]]
                        rects.append(normal(*corners))
                    position = skip_statement(pin_body, position)
                elif upper == "POLYGON" and layer == LOWER_LAYER:
                    fail(f"{path}: pin {pin} has a {LOWER_LAYER} polygon, which this check does not read")
                else:
                    position += 1
            if use in ("POWER", "GROUND"):
                pins[pin] = rects
            index = close
        else:
            index += 1
    if size is None:
        fail(f"macro {name} in {path} has no SIZE")
    if not pins:
        fail(f"macro {name} in {path} has no power or ground pin")
    straps = {}
    for pin, rects in sorted(pins.items()):
        if not rects:
            fail(f"supply pin {pin} of {name} has no {LOWER_LAYER} shape in {path}")
        lines = merge_lines(rects)
        for first in range(len(lines)):
            for second in range(first + 1, len(lines)):
                if overlap(lines[first], lines[second]):
                    fail(f"pin {pin} of {name} has overlapping {LOWER_LAYER} shapes that form no straight strap "
                         f"({lines[first]} and {lines[second]})")
        straps[pin] = lines
    return name, size, straps


# DEF

def def_sections(text, path):
    sections = {}
    for match in re.finditer(r"^[ \t]*(VIAS|COMPONENTS|SPECIALNETS|NETS)[ \t]+(\d+)[ \t]*;", text, re.M):
        name = match.group(1)
        close = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, match.end())
        if close is None:
            fail(f"{path}: section {name} has no END {name}")
        if name in sections:
            fail(f"{path}: section {name} appears twice")
        sections[name] = (int(match.group(2)), text[match.end():close.start()])
    return sections


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def def_via(words, name):
    # A generated via: a centered cut array with its enclosures, moved by
    # ORIGIN and with the metals moved by OFFSET
    options = {}
    shapes = collections.defaultdict(list)
    index = 0
    while index < len(words):
        if words[index] != "+":
            fail(f"via {name}: unexpected '{words[index]}'")
        key = words[index + 1].upper()
        index += 2
        values = []
        while index < len(words) and words[index] != "+":
            values.append(words[index])
            index += 1
        if key == "RECT":
            layer = values[0]
            corners = [v for v in values[1:] if v not in ("(", ")")]
            if corners and corners[0].upper() == "MASK":
                corners = corners[2:]
            shapes[layer].append(normal(*(int(number(v, f"via {name}")) for v in corners[:4])))
        elif key == "POLYGON":
            fail(f"via {name} has a polygon, which this check does not read")
        else:
            options[key] = values
    if "VIARULE" not in options:
        return dict(shapes)
    try:
        cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(v) for v in options["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in options["ENCLOSURE"])
        rows, columns = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
        offsets = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        fail(f"via {name}: unreadable parameters ({error})")
    if "PATTERN" in options:
        fail(f"via {name} has a cut PATTERN, which this check does not read")
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = -width // 2 + origin_x
    low = -height // 2 + origin_y
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes[cut].append((x, y, x + cut_x, y + cut_y))
    array = (left, low, left + width, low + height)
    shapes[bottom].append((array[0] - bottom_x + offsets[0], array[1] - bottom_y + offsets[1],
                           array[2] + bottom_x + offsets[0], array[3] + bottom_y + offsets[1]))
    shapes[top].append((array[0] - top_x + offsets[2], array[1] - top_y + offsets[3],
                        array[2] + top_x + offsets[2], array[3] + top_y + offsets[3]))
    return dict(shapes)


def point(words, index, last, where):
    # ( x y [extension] ), where * repeats the last coordinate
    close = words.index(")", index)
    values = words[index + 1:close]
    if len(values) not in (2, 3):
        fail(f"{where}: unreadable point {' '.join(words[index:close + 1])}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                fail(f"{where}: a point repeats a coordinate before any point")
            coordinates.append(last[axis])
        else:
            coordinates.append(int(number(value, where)))
    extension = int(number(values[2], where)) if len(values) == 3 else 0
    return (coordinates[0], coordinates[1]), extension, close + 1


def segment(last, position, width):
    # Special wires end flush with their points unless a point gives an
    # extension
    (x1, y1), start = last
    (x2, y2), end = position
    half = width // 2
    if y1 == y2:
        (low, low_extension), (high, high_extension) = sorted([(x1, start), (x2, end)])
        return (low - low_extension, y1 - half, high + high_extension, y1 + half)
    (low, low_extension), (high, high_extension) = sorted([(y1, start), (y2, end)])
    return (x1 - half, low - low_extension, x1 + half, high + high_extension)


def special_wiring(words, index, net, vias, wires, placed):
    # One ROUTED, FIXED, COVER or SHIELD block with its NEW pieces, up to
    # the next option of the net
    where = f"special net {net}"
    while True:
        if index + 1 >= len(words):
            fail(f"{where}: wiring ends early")
        layer = words[index]
        width = int(number(words[index + 1], where))
        index += 2
        styled = False
        while index + 2 < len(words) and words[index] == "+" and words[index + 1].upper() in ("SHAPE", "STYLE", "MASK"):
            styled = styled or words[index + 1].upper() == "STYLE"
            index += 3
        if styled and layer == UPPER_LAYER:
            fail(f"{where}: a {UPPER_LAYER} wire with a STYLE, which this check does not read")
        last = None
        while True:
            if index >= len(words) or words[index] in ("+", ";"):
                return index
            word = words[index]
            if word == "NEW":
                index += 1
                break
            if word == "MASK":
                index += 2
            elif word == "(":
                position, extension, index = point(words, index, last[0] if last else None, where)
                if last is not None and position != last[0]:
                    if position[0] != last[0][0] and position[1] != last[0][1]:
                        fail(f"{where}: a diagonal {layer} segment from {last[0]} to {position}")
                    if layer == UPPER_LAYER:
                        wires[net].append(segment(last, (position, extension), width))
                last = (position, extension)
            else:
                if last is None:
                    fail(f"{where}: via {word} before any point")
                if word not in vias:
                    fail(f"{where}: via {word} is defined neither in the DEF nor in the technology LEF")
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                steps = [(0, 0)]
                if index < len(words) and words[index] == "DO":
                    try:
                        count_x, count_y = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    except (IndexError, ValueError):
                        fail(f"{where}: unreadable via array after {word}")
                    steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                x, y = last[0]
                for dx, dy in steps:
                    placed.append((net, word, (x + dx, y + dy), orient))


def regular_vias(words, wanted, placed):
    # Feed vias of a signal net, each at the point before it
    net = words[1]
    where = f"net {net}"
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    last = None
    while index < len(words):
        word = words[index]
        if word == "RECT":
            index = words.index(")", index) + 1
        elif word == "(":
            last, _, index = point(words, index, last, where)
        elif word in ("NEW", "+"):
            last = None
            index += 1
        elif word in wanted:
            if last is None:
                fail(f"{where}: via {word} before any point")
            orient = words[index + 1] if index + 1 < len(words) and words[index + 1] in ORIENTATIONS else "N"
            placed.append((net, word, last, orient))
            index += 1
        else:
            index += 1


def main():
    parser = argparse.ArgumentParser(description="Feed of each lane's TopMetal1 supply pins by the top's TopMetal2 straps")
    parser.add_argument("def_file", metavar="DEF", help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the lane's abstract LEF")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF")
    parser.add_argument("--macro", help="the lane's macro, where its LEF holds several")
    arguments = parser.parse_args()
    path = arguments.def_file

    # Find the sections of the DEF
    text = read_text(path)
    design = re.search(r"^[ \t]*DESIGN[ \t]+(\S+)[ \t]*;", text, re.M)
    unit = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if design is None:
        fail(f"{path}: no DESIGN statement")
    if unit is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS statement")
    if not re.search(r"^[ \t]*END[ \t]+DESIGN\b", text, re.M):
        fail(f"{path}: no END DESIGN, the file is cut short")
    design = design.group(1)
    units = int(unit.group(1))
    sections = def_sections(text, path)
    del text
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in sections:
            fail(f"{path}: no {name} section")
    say(f"{design} from {path}, {units} units a micron")

    # Read the kit's layers and the via between the top metals
    layers, sheet, cut_resistance, vias = read_technology(arguments.tech, units)
    cut = cut_between(layers, LOWER_LAYER, UPPER_LAYER, arguments.tech)
    say(f"{cut} is the cut between {LOWER_LAYER} and {UPPER_LAYER} in {arguments.tech}")
    figures = [f"{layer} {sheet[layer]} ohm/sq" for layer in (LOWER_LAYER, UPPER_LAYER) if layer in sheet]
    if cut in cut_resistance:
        figures.append(f"{cut} {cut_resistance[cut]} ohm a cut")
    if figures:
        say("kit resistance: " + ", ".join(figures))

    # Read the lane's supply straps
    lane, size, lane_straps = read_lane(arguments.lef, arguments.macro, units)
    say(f"lane {lane}, {size[0] / units:.2f} x {size[1] / units:.2f} um, supply pins "
        + ", ".join(f"{pin} ({len(straps)} {LOWER_LAYER} straps)" for pin, straps in lane_straps.items())
        + f", from {arguments.lef}")

    # Collect the vias that hold the cut
    if "VIAS" in sections:
        declared, body = sections["VIAS"]
        found = 0
        for words in statements(TOKEN.findall(body)):
            if words[0] != "-" or len(words) < 2:
                fail(f"{path}: unreadable via '{' '.join(words[:6])}'")
            vias[words[1]] = def_via(words[2:], words[1])
            found += 1
        if found != declared:
            fail(f"{path}: VIAS declares {declared} vias and holds {found}")
    feed_vias = {name for name, shapes in vias.items() if cut in shapes}
    if not feed_vias:
        fail(f"no via with a {cut} cut in {path} or {arguments.tech}")
    for name in sorted(feed_vias):
        if LOWER_LAYER not in vias[name] or UPPER_LAYER not in vias[name]:
            fail(f"via {name} has a {cut} cut without both {LOWER_LAYER} and {UPPER_LAYER}")

    # Find the lane instances
    declared, body = sections["COMPONENTS"]
    instances = []
    found = 0
    for words in statements(TOKEN.findall(body)):
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unreadable component '{' '.join(words[:6])}'")
        found += 1
        if words[2] != lane:
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    origin = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    fail(f"component {words[1]}: unreadable placement")
                if orient not in ORIENTATIONS:
                    fail(f"component {words[1]}: unknown orientation {orient}")
                instances.append((words[1], origin, orient))
                break
        else:
            fail(f"lane instance {words[1]} is not placed")
    if found != declared:
        fail(f"{path}: COMPONENTS declares {declared} components and holds {found}")
    if not instances:
        fail(f"no instance of {lane} in {path}")
    instances.sort()
    say(f"{len(instances)} instances of {lane}: "
        + ", ".join(f"{name} at ({origin[0] / units:.2f}, {origin[1] / units:.2f}) {orient}" for name, origin, orient in instances))

    # Read the special nets: pins, TopMetal2 wires and feed vias
    declared, body = sections["SPECIALNETS"]
    connections = []
    wires = collections.defaultdict(list)
    placed_vias = []
    all_vias = []
    found = 0
    for words in statements(TOKEN.findall(body)):
        if words[0] != "-" or len(words) < 2:
            fail(f"{path}: unreadable special net '{' '.join(words[:6])}'")
        net = words[1]
        where = f"special net {net}"
        found += 1
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            if close - index >= 3:
                connections.append((words[index + 1], words[index + 2], net))
            index = close + 1
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                fail(f"{where}: unexpected '{words[index]}'")
            key = words[index + 1].upper()
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = special_wiring(words, index, net, vias, wires, all_vias)
                continue
            if key == "RECT":
                layer = words[index]
                values = [word for word in words[index + 1:index + 11] if word not in ("(", ")")]
                if values[0] == "+" and values[1].upper() == "MASK":
                    values = values[3:]
                if layer == UPPER_LAYER:
                    wires[net].append(normal(*(int(number(value, where)) for value in values[:4])))
            elif key == "POLYGON" and words[index] in (LOWER_LAYER, UPPER_LAYER):
                fail(f"{where}: a {words[index]} polygon, which this check does not read")
            elif key == "VIA":
                name = words[index]
                index += 1
                if name not in vias:
                    fail(f"{where}: via {name} is defined neither in the DEF nor in the technology LEF")
                orient = "N"
                if words[index] in ORIENTATIONS:
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    position, _, index = point(words, index, None, where)
                    all_vias.append((net, name, position, orient))
                continue
            while index < len(words) and words[index] != "+":
                index += 1
    if found != declared:
        fail(f"{path}: SPECIALNETS declares {declared} nets and holds {found}")
    if not wires:
        fail(f"no {UPPER_LAYER} special wire in {path}")
    placed_vias = [via for via in all_vias if via[1] in feed_vias]
    special_count = len(placed_vias)

    # Take the signal nets' feed vias too, which must not land on a lane
    declared, body = sections["NETS"]
    found = len(re.findall(r"^[ \t]*-[ \t]", body, re.M))
    if found != declared:
        fail(f"{path}: NETS declares {declared} nets and holds {found}")
    if any(name in body for name in feed_vias):
        for words in statements(TOKEN.findall(body)):
            if words[0] == "-" and any(word in feed_vias for word in words):
                regular_vias(words, feed_vias, placed_vias)
    del body, sections
    say(f"{special_count} {cut} vias on special nets, {len(placed_vias) - special_count} on signal nets")

    # Join the TopMetal2 pieces into straps
    upper_straps = {net: merge_lines(rects) for net, rects in wires.items()}
    for net, straps in sorted(upper_straps.items()):
        across = sum(1 for strap in straps if not upright(strap))
        say(f"{net}: {len(straps)} {UPPER_LAYER} straps, {across} horizontal and {len(straps) - across} vertical")

    # Place the via shapes
    placed = []
    for net, name, (x, y), orient in placed_vias:
        shapes = {}
        for layer in (LOWER_LAYER, cut, UPPER_LAYER):
            shapes[layer] = [(r[0] + x, r[1] + y, r[2] + x, r[3] + y)
                             for r in (orient_rect(rect, orient) for rect in vias[name][layer])]
        placed.append({"net": net, "name": name, "at": (x, y), "shapes": shapes,
                       "box": bounding(shapes[LOWER_LAYER] + shapes[cut] + shapes[UPPER_LAYER])})

    problems = collections.defaultdict(list)
    rows = []
    total = 0
    for instance, origin, orient in instances:
        outline = place_rect((0, 0, size[0], size[1]), orient, origin, size[0], size[1])

        # Place the lane pins and find their nets at the top
        straps = []
        for pin, rects in lane_straps.items():
            nets = {net for component, name, net in connections
                    if name == pin and (component == instance or ("*" in component and fnmatch.fnmatchcase(instance, component)))}
            if len(nets) != 1:
                problems["pin"].append(f"{instance} pin {pin} is on {len(nets)} special nets ({', '.join(sorted(nets)) or 'none'})")
                continue
            net = nets.pop()
            for rect in rects:
                straps.append({"pin": pin, "net": net, "rect": place_rect(rect, orient, origin, size[0], size[1]),
                               "users": [], "crossings": []})

        # Cross each lane strap with the same net's TopMetal2
        for strap in straps:
            strap["users"] = [other for other in upper_straps.get(strap["net"], []) if overlap(strap["rect"], other)]
            for piece in sorted(intersection(strap["rect"], other) for other in strap["users"]):
                for crossing in strap["crossings"]:
                    if overlap(crossing["area"], piece):
                        crossing["area"] = bounding([crossing["area"], piece])
                        break
                else:
                    strap["crossings"].append({"area": piece, "vias": 0, "cuts": 0})

        # Give each feed via over the lane to its crossing
        for via in placed:
            if not overlap(via["box"], outline):
                continue
            net = via["net"]
            shapes = via["shapes"]
            here = f"{instance}: {via['name']} of {net} at ({via['at'][0] / units:.3f}, {via['at'][1] / units:.3f}) um"
            below = [strap for strap in straps if any(overlap(rect, strap["rect"]) for rect in shapes[LOWER_LAYER])]
            above = {other_net for other_net, others in upper_straps.items()
                     for other in others if any(overlap(rect, other) for rect in shapes[UPPER_LAYER])}
            joined = {strap["net"] for strap in below} | above | {net}
            if len(joined) > 1:
                problems["short"].append(f"{here} joins {', '.join(sorted(joined))}")
                continue
            if not below:
                problems["off"].append(f"{here} lands on no supply pin of the lane")
                continue
            home = [crossing for strap in below for crossing in strap["crossings"]
                    if all(inside(rect, crossing["area"]) for rect in shapes[cut])]
            if not home:
                problems["off"].append(f"{here} has cuts outside every crossing of {net}")
                continue
            home[0]["vias"] += 1
            home[0]["cuts"] += len(shapes[cut])

        # Count by net
        for net in sorted({strap["net"] for strap in straps}):
            members = [strap for strap in straps if strap["net"] == net]
            users = sorted({other for strap in members for other in strap["users"]})
            widths = sorted({other[2] - other[0] if upright(other) else other[3] - other[1] for other in users})
            directions = sorted({"vertical" if upright(other) else "horizontal" for other in users})
            centres = sorted({(other[0] + other[2]) / 2 if upright(other) else (other[1] + other[3]) / 2 for other in users})
            pitches = sorted({round(second - first) for first, second in zip(centres, centres[1:])})
            largest_gap = 0
            largest_end = 0
            for strap in members:
                rect = strap["rect"]
                along = 1 if upright(rect) else 0
                for crossing in strap["crossings"]:
                    if not crossing["vias"]:
                        area = crossing["area"]
                        problems["missing"].append(f"{instance}: {net} crossing at ({(area[0] + area[2]) / 2 / units:.3f}, "
                                                   f"{(area[1] + area[3]) / 2 / units:.3f}) um has no {cut} via")
                fed = sorted((c["area"][along] + c["area"][along + 2]) / 2 for c in strap["crossings"] if c["vias"])
                if not fed:
                    problems["unfed"].append(f"{instance} {strap['pin']} strap at x {rect[0] / units:.3f} to {rect[2] / units:.3f}, "
                                             f"y {rect[1] / units:.3f} to {rect[3] / units:.3f} um has no fed crossing")
                    continue
                for first, second in zip(fed, fed[1:]):
                    largest_gap = max(largest_gap, second - first)
                largest_end = max(largest_end, fed[0] - rect[along], rect[along + 2] - fed[-1])
            crossings = [crossing for strap in members for crossing in strap["crossings"]]
            fed_count = sum(1 for crossing in crossings if crossing["vias"])
            total += fed_count
            rows.append([instance, net, len(members), len(users), len(crossings), fed_count,
                         sum(crossing["vias"] for crossing in crossings), sum(crossing["cuts"] for crossing in crossings),
                         "/".join(f"{width / units:.3f}" for width in widths) or "-",
                         "/".join(f"{pitch / units:.3f}" for pitch in pitches) or "-",
                         "/".join(directions) or "-",
                         f"{largest_gap / units:.3f}" if fed_count else "-", f"{largest_end / units:.3f}" if fed_count else "-"])

    # Report by lane and net
    say(f"per lane and net: {LOWER_LAYER} straps, {UPPER_LAYER} straps across them, crossings, fed crossings, "
        f"vias, cuts, {UPPER_LAYER} width, pitch and direction, and the largest distance along a lane strap "
        "between fed crossings (gap) and from a strap end to the nearest one (end)")
    header = ["lane", "net", "straps", "across", "crossings", "fed", "vias", "cuts", "width um", "pitch um",
              "direction", "gap um", "end um"]
    for row in [header] + rows:
        say(" ".join(f"{str(cell):>10}" for cell in row))
    measured = [row for row in rows if row[5]]
    if measured:
        say(f"largest distance between fed crossings {max(float(row[11]) for row in measured):.3f} um, "
            f"from a strap end {max(float(row[12]) for row in measured):.3f} um")

    titles = {
        "pin": "lane supply pins without one special net",
        "short": f"{cut} vias joining different nets",
        "off": f"{cut} vias over a lane off its crossings",
        "unfed": "lane straps without a fed crossing",
        "missing": f"crossings without a {cut} via",
    }
    if problems:
        for kind, lines in problems.items():
            say(f"{len(lines)} {titles[kind]}")
            for line in lines[:SHOWN]:
                say(f"  {line}")
            if len(lines) > SHOWN:
                say(f"  and {len(lines) - SHOWN} more")
        fail(", ".join(f"{len(lines)} {titles[kind]}" for kind, lines in problems.items()) + f" in {design}")
    say(f"every lane strap is fed, {total} crossings over {len(instances)} lanes, each with its {cut} via")
    say(f"PASS {design}")


if __name__ == "__main__":
    try:
        main()
    except (IndexError, ValueError) as error:
        fail(f"cannot parse the inputs ({error.__class__.__name__}: {error})")
