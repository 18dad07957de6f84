#!/usr/bin/env python3
# Two netlists compared by simulation at every endpoint

import argparse
import fnmatch
import sys

import numpy as np

import netlist as nl


def endpoints(netlist, skip_ports):
    points = {}
    for name in netlist.registers():
        instance = netlist.instances[name]
        for pin in ("D", "RESET_B", "SET_B"):
            if pin in instance.pins:
                points[("register", name, pin)] = instance.pins[pin]
    for name in netlist.clock_gates():
        instance = netlist.instances[name]
        for pin in ("GATE", "SCE"):
            if pin in instance.pins:
                points[("clock gate", name, pin)] = instance.pins[pin]
    for name in netlist.macros():
        instance = netlist.instances[name]
        cell = netlist.cell(name)
        for pin, net in instance.pins.items():
            if pin.split("[")[0] in cell.inputs and pin.split("[")[0] not in cell.clock_pins:
                points[("macro", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not fnmatch.fnmatchcase(port, skip_ports):
            points[("port", port, "")] = port
    return points


# Port or clock gate behind a register's clock pin, and the inverters on the way
def clock_source(netlist, name):
    net = netlist.instances[name].pins.get("CLK")
    inversions = 0
    for depth in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("none", 0)
        if driver[0] == "port":
            return (driver[1], inversions % 2)
        cell = netlist.cell(driver[0])
        if cell.clock_gate:
            return (driver[0], inversions % 2)
        if not (cell.is_buffer or cell.is_inverter):
            return ("logic " + driver[0], inversions % 2)
        inversions += cell.is_inverter
        net = netlist.instances[driver[0]].pins[cell.inputs[0]]
    return ("none", 0)


def main():
    parser = argparse.ArgumentParser(description="compare two netlists at every endpoint on random register and port values")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"], help="inputs held at a value")
    parser.add_argument("--skip-ports", default="scan_out*")
    parser.add_argument("--words", type=int, default=256, help="random words of 64 patterns")
    parser.add_argument("--biased-words", type=int, default=64, help="more words of mostly 0 and mostly 1")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = nl.read_liberty(arguments.lib)
    reference = nl.Netlist(arguments.reference, cells)
    candidate = nl.Netlist(arguments.netlist, cells)
    words = arguments.words + arguments.biased_words
    leaves = nl.Leaves(arguments.words, seed=7, biased_words=arguments.biased_words)
    held = dict(item.split("=") for item in arguments.hold)
    ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)

    def leaf(key):
        if key[0] == "port" and key[1] in held:
            return ones if held[key[1]] == "1" else np.zeros_like(ones)
        return leaves(key)

    simulators = [nl.Simulator(netlist, words, leaf) for netlist in (reference, candidate)]
    points = [endpoints(netlist, arguments.skip_ports) for netlist in (reference, candidate)]

    # Simulate both at each endpoint of the reference
    lines = []
    missing = sorted(set(points[0]) - set(points[1]))
    extra = sorted(set(points[1]) - set(points[0]))
    differ = []
    for key, net in sorted(points[0].items()):
        if key not in points[1]:
            continue
        values = [simulator.value(point[key]) for simulator, point in zip(simulators, points)]
        if not np.array_equal(values[0], values[1]):
            differ.append(key)
    lines.append("%d endpoints of the reference, %d missing in the netlist, %d extra there, %d differ on %d random patterns"
                 % (len(points[0]), len(missing), len(extra), len(differ), words * 64))
    for key in (missing + differ)[:20]:
        lines.append("  %s %s/%s" % key)

    # Compare the clock of every register
    clocked = [name for name in reference.registers() if name in candidate.instances]
    wrong = [name for name in clocked if clock_source(reference, name) != clock_source(candidate, name)]
    lines.append("%d registers, %d clocked from another source than in the reference" % (len(clocked), len(wrong)))
    for name in wrong[:20]:
        lines.append("  %s: %s, reference %s" % (name, clock_source(candidate, name), clock_source(reference, name)))
    failed = bool(missing or differ or wrong)
    lines.append("FAIL" if failed else "pass")
    for line in lines:
        print("compare_netlists: " + line)
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
