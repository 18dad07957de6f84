#!/usr/bin/env python3
# Views of the ECO'd lane

import argparse
import re
import sys


def lef_pins(path):
    with open(path) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "",
            "gate": [float(value) for value in re.findall(r"ANTENNAGATEAREA ([\d.]+)", body)],
            "diffusion": [float(value) for value in re.findall(r"ANTENNADIFFAREA ([\d.]+)", body)],
            "shapes": sorted(re.findall(r"LAYER (\S+) ;\s+RECT\s+([^;]+);", body)),
        }
    return (size.groups() if size else None), pins


def liberty_pins(path):
    with open(path) as stream:
        text = stream.read()
    return text, set(re.findall(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text, re.M)) \
        | set(re.findall(r'^\s*bus\s*\(\s*"?([\w\[\]]+)"?\s*\)', text, re.M))


# Bodies of the groups that open with the pattern
def groups(text, pattern):
    found = []
    for match in re.finditer(pattern, text, re.M):
        start = text.index("{", match.end())
        depth = 0
        for index in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                found.append(text[start + 1:index])
                break
    return found


# Mean of the first entries of the pin's clock-to-output tables
def clock_to_output(text, pin):
    values = []
    for body in groups(text, r'^\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin)):
        for timing in groups(body, r"timing\s*\(\s*\)"):
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge", timing):
                continue
            for table in re.finditer(r'cell_(rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"', timing):
                values.append(float(table.group(2).split(",")[0]))
    return sum(values) / len(values) if values else None


def main():
    parser = argparse.ArgumentParser(description="new pins, antenna areas and corners of the ECO'd lane's views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", help="abstract of the start, whose outline and pins must stand")
    parser.add_argument("--lib", nargs="+", required=True, help="slow, typ and fast views, in that order")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--arc", required=True, help="output whose clock-to-output the corners must order")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    lines = []
    failed = False

    def say(text):
        lines.append(text)
        print("check_views: " + text)

    # Abstract: new pins with antenna areas, every signal pin with one
    size, pins = lef_pins(arguments.lef)
    say("abstract %s by %s um, %d pins" % (size[0], size[1], len(pins)))
    for name in arguments.pins:
        pin = pins.get(name)
        if pin is None:
            say("FAIL %s is not in the abstract" % name)
            failed = True
            continue
        values = pin["gate"] if pin["direction"] == "INPUT" else pin["diffusion"]
        kind = "gate" if pin["direction"] == "INPUT" else "diffusion"
        say("%s %s, antenna %s area %s um2, on %s" % (name, pin["direction"].lower(), kind,
            ", ".join("%.4f" % value for value in values) or "none", ", ".join(shape[0] for shape in pin["shapes"])))
        failed = failed or not values
    bare = [name for name, pin in pins.items() if pin["use"] == "SIGNAL"
            and not (pin["gate"] if pin["direction"] == "INPUT" else pin["diffusion"])]
    say("signal pins without an antenna area: %d%s" % (len(bare), (" (%s)" % ", ".join(bare[:10])) if bare else ""))
    failed = failed or bool(bare)

    # Outline and the start's pins unchanged
    if arguments.reference:
        reference_size, reference_pins = lef_pins(arguments.reference)
        moved = [name for name, pin in reference_pins.items() if name not in pins or pins[name]["shapes"] != pin["shapes"]]
        added = sorted(set(pins) - set(reference_pins))
        say("outline %s against the start's %s, %d of %d start pins changed, new pins %s" % (
            "x".join(size), "x".join(reference_size), len(moved), len(reference_pins), " ".join(added)))
        for name in moved[:10]:
            say("  changed %s" % name)
        failed = failed or size != reference_size or bool(moved) or sorted(added) != sorted(arguments.pins)

    # Timing views: new pins in each, and the corners in order
    delays = []
    for path in arguments.lib:
        text, names = liberty_pins(path)
        missing = [name for name in arguments.pins if name not in names]
        delay = clock_to_output(text, arguments.arc)
        delays.append(delay)
        say("%s: %s, %s clock-to-output %s ns" % (path.split("/")[-1], "new pins present" if not missing else
            "FAIL missing " + " ".join(missing), arguments.arc, "%.3f" % delay if delay is not None else "none"))
        failed = failed or bool(missing) or delay is None
    if None not in delays and not delays[0] > delays[1] > delays[2]:
        say("FAIL %s clock-to-output is not slow > typ > fast" % arguments.arc)
        failed = True

    say("FAIL" if failed else "pass")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
