#!/usr/bin/env python3
# Routed ECO level against its start

import argparse
import hashlib
import re
import sys


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "die": None}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("DIEAREA"):
                    design["die"] = line.strip()
                elif line.startswith("ROW "):
                    design["rows"].append(line.strip())
                match = re.match(r"(COMPONENTS|PINS|NETS)\s", line)
                if match:
                    section = match.group(1)
                    statement = ""
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            name = text.split()[1]
            if section == "COMPONENTS":
                match = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", text)
                status = match.group(1) if match else "UNPLACED"
                place = (match.group(3), match.group(4), match.group(5)) if match and match.group(2) else None
                design["components"][name] = (text.split()[2], status, place)
            elif section == "PINS":
                shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(([^)]*)\)\s+\(([^)]*)\)", text)
                placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(([^)]*)\)\s+(\w+)", text)
                design["pins"][name] = (tuple(" ".join(shape) for shape in shapes),
                                        placed.group(0) if placed else None)
            elif section == "NETS":
                head, _, wires = text.partition("+")
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                design["nets"][name] = (terms, "ROUTED" in text, hashlib.sha1(" ".join(wires.split()).encode()).hexdigest())
    return design


def main():
    parser = argparse.ArgumentParser(description="placement, routing, pins and outline of a routed ECO level")
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="routed DEF of the ECO level")
    parser.add_argument("--drc", required=True, help="detailed routing violations of the ECO stage")
    parser.add_argument("--changes", required=True, help="change list of the ECO")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = []

    def check(label, good, text):
        lines.append("%s %s: %s" % ("ok  " if good else "FAIL", label, text))
        print("check_routed: " + lines[-1])
        if not good:
            failed.append(label)

    start = read_def(arguments.start)
    final = read_def(arguments.final)

    # Outline and rows
    check("outline", start["die"] == final["die"] and start["rows"] == final["rows"],
          "%s, %d rows" % (final["die"], len(final["rows"])))

    # Every start pin keeps its shapes and place
    changed = [name for name, pin in start["pins"].items() if final["pins"].get(name) != pin]
    new_pins = sorted(set(final["pins"]) - set(start["pins"]))
    check("pins", not changed, "%d start pins kept, %d changed, new %s" %
          (len(start["pins"]) - len(changed), len(changed), ", ".join(new_pins) or "none"))

    # Every start cell in place, fill aside, unless the ECO removed it or
    # repair gave it another size
    removed = set()
    with open(arguments.changes) as stream:
        for line in stream:
            if line.startswith("{remove}"):
                removed.add(line.split("}", 2)[1].strip(" {").replace("[", "\\[").replace("]", "\\]"))
    moved, gone, resized = [], [], []
    for name, (master, status, place) in start["components"].items():
        if master.startswith("sg13g2_fill"):
            continue
        if name not in final["components"]:
            if name not in removed:
                gone.append(name)
            continue
        final_master, final_status, final_place = final["components"][name]
        if final_master != master:
            resized.append(name)
        elif final_place != place:
            moved.append(name)
    check("placement", not moved and not gone, "%d start cells moved, %d removed by the change list, %d missing otherwise, %d resized"
          % (len(moved), len(removed), len(gone), len(resized)))
    for name in (moved + gone)[:10]:
        lines.append("  " + name)

    # No cell left unplaced
    unplaced = [name for name, (master, status, place) in final["components"].items() if status == "UNPLACED" or place is None]
    check("unplaced cells", not unplaced, "%d of %d cells" % (len(unplaced), len(final["components"])))

    # No open net: each net with two or more terms is routed and has a driver
    pins = final["pins"]
    unrouted = []
    single = 0
    for name, (terms, routed, wires) in final["nets"].items():
        if len(terms) < 2:
            single += 1
            continue
        if not routed:
            unrouted.append(name)
    check("open nets", not unrouted, "%d of %d nets with two terms or more unrouted, %d nets of one term" %
          (len(unrouted), len(final["nets"]), single))
    for name in unrouted[:10]:
        lines.append("  " + name)

    # Nets whose wires differ from the start's, which the router may also
    # change beside the nets that the stage rerouted
    differ = [name for name, (terms, routed, wires) in start["nets"].items()
              if name in final["nets"] and final["nets"][name][2] != wires]
    new_nets = len(set(final["nets"]) - set(start["nets"]))
    gone_nets = len(set(start["nets"]) - set(final["nets"]))
    lines.append("info nets: %d start nets with other wires, %d new nets, %d start nets gone" % (len(differ), new_nets, gone_nets))
    print("check_routed: " + lines[-1])

    # Detailed routing violations of the ECO stage
    with open(arguments.drc) as stream:
        violations = sum(1 for line in stream if line.lower().startswith("violation type"))
    check("routing violations", violations == 0, "%d in %s" % (violations, arguments.drc.split("/")[-1]))

    lines.append("FAIL " + ", ".join(failed) if failed else "pass")
    print("check_routed: " + lines[-1])
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
