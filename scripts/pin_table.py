#!/usr/bin/env python3
"""Pin table of a routed level"""

import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"LAYER (\S+)", block).group(1)
        x, y = (int(v) for v in re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block).groups())
        pins.append((name, layer, x, y))
    return units, die, pins


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    match = re.match(r"(eq|dec)(\d)_(data|valid)$", base)
    if match:
        return f"``{match.group(1)}{match.group(2)}_data``, ``{match.group(1)}{match.group(2)}_valid``"
    return f"``{base}``"


def main():
    units, die, pins = read_pins(sys.argv[1])
    groups = {}
    for name, layer, x, y in pins:
        edge = edge_of(die, x, y)
        along = x if edge in ("north", "south") else y
        key = (edge, layer, group_of(name))
        groups.setdefault(key, []).append((along / units, name))
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    rows = sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1])[0]))
    print(f"die {die[2] / units:.2f} x {die[3] / units:.2f} um, {len(pins)} signal pins")
    for (edge, layer, label), places in rows:
        low = min(places)[0]
        high = max(places)[0]
        names = sorted(name for _, name in places)
        print(f"{edge:6} {layer:8} {low:9.2f} {high:9.2f} {len(names):4}  {label}")
    for (edge, layer, label), places in rows:
        for along, name in places:
            if name in ("clk", "cap_clk", "rst_n", "cap_rst_n", "scan_en", "test_mode"):
                print(f"{name} on the {edge} edge at {along:.2f} um")


if __name__ == "__main__":
    main()
