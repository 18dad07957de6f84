#!/usr/bin/env python3
# Netlist patch of the memory test ECO

import argparse
import collections
import fnmatch
import re
import sys

import numpy as np

import netlist as nl

UNITS = [
    ("stage unit 0", "u_su0."),
    ("stage unit 1", "g_second.u_su1."),
    ("scheduler", "u_sched."),
    ("slicer", "u_slicer."),
    ("accumulator", "u_pred."),
    ("controller", "u_mbist."),
]
UNIT_NAMES = [name for name, prefix in UNITS] + ["lane glue"]
DATA_PINS = ("D", "RESET_B", "SET_B")


def set_units(pairs, level):
    global UNITS, UNIT_NAMES
    UNITS = [tuple(pair.split("=", 1)) for pair in pairs]
    UNIT_NAMES = [name for name, prefix in UNITS] + ["%s glue" % level]


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return UNIT_NAMES[-1]


def parse_arguments():
    parser = argparse.ArgumentParser(description="changes that turn the routed lane into the patched netlist")
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist of the start database")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files")
    parser.add_argument("--mux", default="*.u_cell", help="instance pattern of the test multiplexers")
    parser.add_argument("--macro", nargs="*", default=[], help="more cell patterns taken as macros, such as a hardened block")
    parser.add_argument("--unit", nargs="*", default=[], help="NAME=PREFIX of the units to count by, in place of the lane's")
    parser.add_argument("--scan-out", default="scan_out*", help="scan outputs, which the stitched chains drive")
    parser.add_argument("--port-edge", nargs="*", default=[], help="NAME=EDGE of each new port")
    parser.add_argument("--core", nargs=2, type=float, default=[1125.60, 1844.64], help="core width and height, um")
    parser.add_argument("--planned", nargs=2, type=int, default=[600, 900], help="planned cells a lane")
    parser.add_argument("--level", default="lane", help="name of the level in the report")
    parser.add_argument("--words", type=int, default=64, help="random words of 64 patterns")
    parser.add_argument("--biased-words", type=int, default=0, help="more words of mostly 0 and mostly 1")
    parser.add_argument("--changes", required=True, help="change list to write")
    parser.add_argument("--report", required=True, help="report to write")
    return parser.parse_args()


class Patch:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cells = nl.read_liberty(arguments.lib)
        self.frozen = nl.Netlist(arguments.frozen, self.cells)
        self.patched = nl.Netlist(arguments.patched, self.cells)
        self.routed = nl.Netlist(arguments.routed, self.cells)
        self.size = (arguments.words + arguments.biased_words) * 64
        self.lines = []
        self.report = []
        self.new_cells = {}
        self.new_nets = set()
        self.connections = []
        self.reconnections = []
        self.ties = []
        self.mapped = {}
        self.classes = {}
        self.copied = collections.Counter()
        self.used_names = set(self.routed.instances)
        self.used_nets = set(self.routed.drivers) | set(self.routed.loads)

    def say(self, text=""):
        print(text)
        self.report.append(text)

    # Registers of the patched netlist by the frozen one's names
    def match_registers(self):
        frozen = set(self.frozen.registers())
        by_base = collections.defaultdict(list)
        for name in frozen:
            by_base[nl.register_base(name)].append(name)
        self.register_map = {}
        for name in self.patched.registers():
            if name in frozen:
                self.register_map[name] = name
            elif len(by_base.get(nl.register_base(name), [])) == 1:
                self.register_map[name] = by_base[nl.register_base(name)][0]
        self.new_registers = sorted(set(self.patched.registers()) - set(self.register_map))
        self.missing_registers = sorted(frozen - set(self.register_map.values()))

    def leaf_key(self, netlist, key):
        if netlist is self.patched and key[0] == "register":
            name = self.register_map.get(key[1])
            return ("register", name) if name else ("new register", key[1])
        return key

    def simulate(self):
        self.leaves = nl.Leaves(self.arguments.words, biased_words=self.arguments.biased_words)
        words = self.arguments.words + self.arguments.biased_words
        self.simulators = {}
        for label, netlist in (("frozen", self.frozen), ("patched", self.patched), ("routed", self.routed)):
            self.simulators[label] = nl.Simulator(netlist, words,
                                                  lambda key, netlist=netlist: self.leaves(self.leaf_key(netlist, key)))

    # Endpoints by kind, each with the net at its pin
    def endpoints(self, netlist, register_name):
        points = {}
        for name in netlist.registers():
            instance = netlist.instances[name]
            for pin in DATA_PINS:
                if pin in instance.pins:
                    points[("register", register_name(name), pin)] = (name, pin, instance.pins[pin])
        for name in netlist.clock_gates():
            instance = netlist.instances[name]
            for pin in ("GATE", "SCE"):
                if pin in instance.pins:
                    points[("clock gate", name, pin)] = (name, pin, instance.pins[pin])
        for name in netlist.macros():
            instance = netlist.instances[name]
            cell = netlist.cell(name)
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in cell.inputs and pin.split("[")[0] not in cell.clock_pins:
                    points[("macro", name, pin)] = (name, pin, net)
        for port, direction in netlist.ports.items():
            if direction == "output" and not fnmatch.fnmatchcase(port, self.arguments.scan_out):
                points[("port", port, "")] = ("port", port, port)
        return points

    def value(self, label, net):
        if net.startswith("1'b"):
            simulator = self.simulators[label]
            return simulator.ones if net.endswith("1") else simulator.zeros
        return self.simulators[label].value(net)

    def compare(self):
        frozen_points = self.endpoints(self.frozen, lambda name: name)
        patched_points = self.endpoints(self.patched, lambda name: self.register_map.get(name, "new:" + name))
        routed_points = self.endpoints(self.routed, lambda name: name)
        self.changed = {}
        self.new_points = {}
        disagreements = 0
        for key, (name, pin, net) in frozen_points.items():
            if key not in routed_points:
                continue
            if not np.array_equal(self.value("frozen", net), self.value("routed", routed_points[key][2])):
                disagreements += 1
                if disagreements <= 5:
                    self.say("warning: routed netlist differs from the frozen one at %s" % (key,))
        self.say("frozen against routed netlist: %d of %d endpoints differ" % (disagreements, len(frozen_points)))
        if disagreements:
            sys.exit("netlist_changes: the routed netlist does not simulate as the frozen one")
        for key, point in patched_points.items():
            if key not in frozen_points:
                self.new_points[key] = point
            elif not np.array_equal(self.value("patched", point[2]), self.value("frozen", frozen_points[key][2])):
                self.changed[key] = (point, frozen_points[key], routed_points.get(key))
        self.removed_points = sorted(set(frozen_points) - set(patched_points))
        self.frozen_points = frozen_points
        self.routed_points = routed_points

    # Buffers of the patched netlist between a pin and the cell that drives it
    def source(self, net):
        while True:
            driver = self.patched.drivers.get(net)
            if driver is None or driver[0] == "port":
                return net, driver
            cell = self.patched.cell(driver[0])
            if not cell.is_buffer:
                return net, driver
            net = self.patched.instances[driver[0]].pins[cell.inputs[0]]

    def test_mux(self, net, old_value):
        net, driver = self.source(net)
        if driver is None or driver[0] == "port":
            return None
        instance = self.patched.instances[driver[0]]
        cell = self.cells[instance.cell]
        if not fnmatch.fnmatchcase(instance.name, self.arguments.mux) or sorted(cell.inputs) != ["A0", "A1", "S"]:
            return None
        for function_pin, test_pin in (("A0", "A1"), ("A1", "A0")):
            if np.array_equal(self.value("patched", instance.pins[function_pin]), old_value):
                return instance.name, function_pin, test_pin
        return None

    def healthy(self, value):
        ones = nl.ones_count(value)
        return 16 <= ones <= self.size - 16

    # Signatures of the routed nets that new logic may take as inputs
    def index_routed(self):
        routed = self.routed
        clock_nets = set()
        pending = []
        for instance in routed.instances.values():
            cell = self.cells[instance.cell]
            for pin in cell.clock_pins:
                if pin in instance.pins:
                    pending.append(instance.pins[pin])
        while pending:
            net = pending.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            driver = routed.drivers.get(net)
            if driver and driver[0] != "port":
                cell = routed.cell(driver[0])
                if cell.is_buffer or cell.is_inverter:
                    pending.append(routed.instances[driver[0]].pins[cell.inputs[0]])
        self.routed_by_value = collections.defaultdict(list)
        for net, driver in routed.drivers.items():
            if net in clock_nets:
                continue
            if driver[0] != "port":
                cell = routed.cell(driver[0])
                if cell.clock_gate or not cell.outputs.get(driver[1]):
                    if not nl.is_macro(cell):
                        continue
            value = self.value("routed", net)
            if self.healthy(value):
                self.routed_by_value[nl.signature(value)].append(net)

    # Names for new cells and nets
    def cell_name(self, wanted):
        name = wanted
        count = 1
        while name in self.used_names or name in self.used_nets:
            name = "%s_eco%d" % (wanted, count)
            count += 1
        self.used_names.add(name)
        return name

    def net_name(self, wanted):
        name = wanted
        count = 1
        while name in self.used_nets or name in self.new_nets or name in self.used_names:
            name = "%s_eco%d" % (wanted, count)
            count += 1
        self.new_nets.add(name)
        return name

    def add_cell(self, name, master, origin):
        self.new_cells[name] = (master, unit_of(origin))

    # A net of the routed design that carries the patched net, copying gates
    # where none does
    def map_net(self, net):
        if net.startswith("1'b"):
            return "tie:" + net[-1]
        key = net
        if key in self.mapped:
            return self.mapped[key]
        driver = self.patched.drivers.get(net)
        if driver is None:
            return "tie:0"
        if driver[0] == "port":
            if driver[1] in self.routed.ports:
                result = self.port_net(driver[1], net)
            else:
                result = self.new_port_nets[driver[1]]
            self.mapped[key] = result
            return result
        instance = self.patched.instances[driver[0]]
        cell = self.cells[instance.cell]
        if driver[0] in self.new_register_q:
            return self.new_register_q[driver[0]][driver[1]]
        if driver[0] in self.inserted_outputs:
            return self.inserted_outputs[driver[0]]
        if nl.is_macro(cell) and driver[0] in self.routed.instances \
                and driver[1] not in self.routed.instances[driver[0]].pins:
            output = self.net_name("%s_%s" % (driver[0], driver[1]))
            self.mapped[key] = output
            self.connections.append((driver[0], driver[1], output))
            self.new_macro_pins.append((driver[0], driver[1], output))
            return output
        constant = self.constant(net)
        if constant is not None:
            return "tie:" + constant
        value = self.value("patched", net)
        candidates = self.routed_by_value.get(nl.signature(value))
        if candidates:
            result = self.net_class(candidates)
            self.mapped[key] = result
            return result
        if cell.sequential or cell.clock_gate or nl.is_macro(cell):
            sys.exit("netlist_changes: no routed net carries %s, driven by %s" % (net, driver[0]))
        name = self.cell_name(instance.name + "_eco" if instance.name in self.used_names or instance.name in self.used_nets
                              else instance.name)
        self.add_cell(name, instance.cell, instance.name)
        self.copied[unit_of(instance.name)] += 1
        output = self.net_name(net if net not in self.used_nets else net + "_eco")
        self.mapped[key] = output
        self.connections.append((name, driver[1], output))
        for pin in cell.inputs:
            if pin in instance.pins:
                self.connect_new(name, pin, self.map_net(instance.pins[pin]))
        return output

    # Value of a net that a tie cell drives through buffers and inverters
    def constant(self, net):
        inverted = False
        while True:
            driver = self.patched.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            cell = self.patched.cell(driver[0])
            if cell.is_tie:
                value = cell.outputs[driver[1]] == "1"
                return "1" if value != inverted else "0"
            if not (cell.is_buffer or cell.is_inverter):
                return None
            inverted ^= cell.is_inverter
            net = self.patched.instances[driver[0]].pins[cell.inputs[0]]

    def port_net(self, port, net):
        value = self.value("patched", net)
        candidates = self.routed_by_value.get(nl.signature(value), [])
        return self.net_class(candidates) if candidates else port

    # Equal routed nets, of which the stage takes the nearest once the new
    # cells are placed
    def net_class(self, candidates):
        if len(candidates) == 1:
            return candidates[0]
        key = tuple(sorted(candidates))
        if key not in self.classes:
            self.classes[key] = "class:%d" % len(self.classes)
        return self.classes[key]

    def connect_new(self, instance, pin, net):
        if net.startswith("tie:"):
            self.ties.append((instance, pin, net[4:]))
        else:
            self.connections.append((instance, pin, net))

    def build(self):
        patched = self.patched
        routed = self.routed
        self.inserted_outputs = {}
        self.new_register_q = {}
        self.new_port_nets = {}
        self.inserted = []
        self.copies = []
        self.new_macro_pins = []

        # New ports
        self.new_ports = []
        edges = dict(item.split("=", 1) for item in self.arguments.port_edge)
        for port, direction in patched.ports.items():
            if port in routed.ports:
                continue
            edge = edges.get(port, edges.get(port.split("[")[0]))
            if edge is None:
                sys.exit("netlist_changes: no edge given for the new port %s" % port)
            self.new_ports.append((port, direction, edge))
            if direction == "input":
                self.new_port_nets[port] = self.net_name(port)

        # New registers and their output nets
        for name in self.new_registers:
            instance = patched.instances[name]
            cell = self.cells[instance.cell]
            self.add_cell(self.cell_name(name), instance.cell, name)
            self.new_register_q[name] = {}
            for pin in cell.outputs:
                if pin in instance.pins:
                    net = instance.pins[pin]
                    self.new_register_q[name][pin] = self.net_name(net)
                    self.connections.append((name, pin, self.new_register_q[name][pin]))

        # Test multiplexers at the D pins of frozen registers
        for key, (point, frozen_point, routed_point) in sorted(self.changed.items()):
            if key[0] != "register" or routed_point is None:
                continue
            found = self.test_mux(point[2], self.value("frozen", frozen_point[2]))
            if found is None:
                continue
            mux, function_pin, test_pin = found
            if not np.array_equal(self.value("routed", routed_point[2]), self.value("frozen", frozen_point[2])):
                sys.exit("netlist_changes: routed %s/%s does not carry the frozen cone" % routed_point[:2])
            name = self.cell_name(mux)
            self.add_cell(name, patched.instances[mux].cell, mux)
            output = self.net_name(patched.instances[mux].pins["X"])
            self.inserted_outputs[mux] = output
            self.inserted.append((key, routed_point, name, function_pin, test_pin, output, mux))

        # Pins of the inserted multiplexers
        for key, routed_point, name, function_pin, test_pin, output, mux in self.inserted:
            register, pin, old_net = routed_point
            source = patched.instances[mux]
            self.connections.append((name, "X", output))
            self.connections.append((name, function_pin, old_net))
            self.connect_new(name, test_pin, self.map_net(source.pins[test_pin]))
            self.connect_new(name, "S", self.map_net(source.pins["S"]))
            self.reconnections.append((register, pin, old_net, output))

        # Gated macro enables at their routed drivers
        self.gate_enables()

        # Cones copied in for the other changed endpoints
        for key, (point, frozen_point, routed_point) in sorted(self.changed.items()):
            if any(item[0] == key for item in self.inserted) or key in self.gated_points:
                continue
            if routed_point is None:
                sys.exit("netlist_changes: %s has no routed endpoint" % (key,))
            name, pin, old_net = routed_point
            new_net = self.map_net(point[2])
            self.copies.append((key, routed_point, new_net))
            if name == "port":
                self.reconnections.append(("port", pin, old_net, new_net))
            elif new_net.startswith("tie:"):
                self.reconnections.append((name, pin, old_net, ""))
                self.ties.append((name, pin, new_net[4:]))
            else:
                self.reconnections.append((name, pin, old_net, new_net))

        # Inputs of the new registers and the new output ports
        for name in self.new_registers:
            instance = patched.instances[name]
            cell = self.cells[instance.cell]
            for pin in cell.inputs:
                if pin in cell.clock_pins or pin not in instance.pins:
                    continue
                self.connect_new(name, pin, self.map_net(instance.pins[pin]))

        # New input pins of the macros that the routed design holds
        for key, (name, pin, net) in sorted(self.new_points.items()):
            if key[0] == "macro" and name in routed.instances and pin not in routed.instances[name].pins:
                self.connect_new(name, pin, self.map_net(net))
                self.new_macro_pins.append((name, pin, self.map_net(net)))
        self.port_drivers = {}
        for port, direction, edge in self.new_ports:
            if direction == "output":
                self.port_drivers[port] = self.map_net(port)

        # Clock of each new register, by the net that clocks it in the patch
        self.clocks = {}
        for name in self.new_registers:
            self.clocks[name] = self.clock_source(patched, name)

    # A changed macro enable whose patched gate takes the frozen enable and
    # one more input gets a gate at the routed branch toward its pins, so
    # that the routed buffers and hold cells between there and the pins stay.
    # The gate goes where the last net shared with other logic leaves toward
    # the pins, and takes over the loads that lead only to them.
    def gate_enables(self):
        self.gated_points = set()
        self.gates = []
        groups = collections.defaultdict(list)
        for key, (point, frozen_point, routed_point) in sorted(self.changed.items()):
            if key[0] != "macro" or routed_point is None or any(item[0] == key for item in self.inserted):
                continue
            if not np.array_equal(self.value("routed", routed_point[2]), self.value("frozen", frozen_point[2])):
                continue
            net, driver = self.source(point[2])
            if driver is None or driver[0] == "port":
                continue
            instance = self.patched.instances[driver[0]]
            cell = self.cells[instance.cell]
            inputs = [pin for pin in cell.inputs if pin in instance.pins]
            if len(inputs) != 2:
                continue
            old_value = self.value("frozen", frozen_point[2])
            others = [pin for pin in inputs
                      if not np.array_equal(self.value("patched", instance.pins[pin]), old_value)
                      and not np.array_equal(self.value("patched", instance.pins[pin]), ~old_value)]
            if len(others) != 1:
                continue
            groups[net].append((key, routed_point, instance.pins[others[0]]))
        for net, members in sorted(groups.items()):
            self.gate_enable(net, members)

    def gate_enable(self, patched_net, members):
        routed = self.routed
        pins = {(routed_point[0], routed_point[1]) for key, routed_point, gating in members}
        exclusive = {}

        def passes(instance):
            cell = routed.cell(instance)
            return cell.is_buffer or cell.is_inverter

        def output_of(instance):
            cell = routed.cell(instance)
            return routed.instances[instance].pins[list(cell.outputs)[0]]

        def only_to_pins(net):
            if net not in exclusive:
                exclusive[net] = False
                loads = routed.loads.get(net, [])
                exclusive[net] = bool(loads) and all(
                    load in pins or (load[0] in routed.instances and passes(load[0]) and only_to_pins(output_of(load[0])))
                    for load in loads)
            return exclusive[net]

        def parity(load):
            if load in pins:
                return {0}
            inverted = 1 if routed.cell(load[0]).is_inverter else 0
            below = set()
            for item in routed.loads.get(output_of(load[0]), []):
                below |= parity(item)
            return {value ^ inverted for value in below}

        # Branch nets and the loads that move to the gate
        moves = collections.defaultdict(set)
        for key, routed_point, gating in members:
            net = routed_point[2]
            while only_to_pins(net):
                driver = routed.drivers.get(net)
                if driver is None or driver[0] == "port" or not passes(driver[0]):
                    break
                net = routed.instances[driver[0]].pins[routed.cell(driver[0]).inputs[0]]
            for load in routed.loads.get(net, []):
                if load in pins or (load[0] in routed.instances and passes(load[0]) and only_to_pins(output_of(load[0]))):
                    moves[net].add(load)
        target = self.value("patched", patched_net)
        gating = members[0][2]
        plans = []
        for branch, loads in sorted(moves.items()):
            by_parity = collections.defaultdict(list)
            for load in sorted(loads):
                found = parity(load)
                if len(found) != 1:
                    return
                by_parity[found.pop()].append(load)
            for inverted, group in sorted(by_parity.items()):
                wanted = ~target if inverted else target
                choice = self.two_input_gate(self.value("routed", branch), self.value("patched", gating), wanted)
                if choice is None:
                    return
                plans.append((branch, group, choice))
        for branch, group, (master, branch_pin, gating_pin, output_pin) in plans:
            origin = self.patched.drivers[patched_net][0]
            name = self.cell_name(origin + "_gate")
            self.add_cell(name, master, origin)
            output = self.net_name(name + "_net")
            self.connections.append((name, output_pin, output))
            self.connections.append((name, branch_pin, branch))
            self.connect_new(name, gating_pin, self.map_net(gating))
            for load in group:
                self.reconnections.append((load[0], load[1], branch, output))
            self.gates.append((name, master, branch, group))
        for key, routed_point, gating in members:
            self.gated_points.add(key)

    # Gate of two inputs that gives the wanted value from the branch and the
    # gating input
    def two_input_gate(self, branch_value, gating_value, wanted):
        simulator = self.simulators["routed"]
        for master in ("sg13g2_nor2b_1", "sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_nor2_1",
                       "sg13g2_nand2_1", "sg13g2_nand2b_1"):
            cell = self.cells.get(master)
            if cell is None or len(cell.inputs) != 2 or len(cell.outputs) != 1:
                continue
            output_pin = list(cell.outputs)[0]
            function = simulator.function(cell, output_pin)
            for branch_pin, gating_pin in (cell.inputs, cell.inputs[::-1]):
                value = function({branch_pin: branch_value, gating_pin: gating_value})
                if np.array_equal(value, wanted):
                    return master, branch_pin, gating_pin, output_pin
        return None

    def clock_source(self, netlist, name):
        instance = netlist.instances[name]
        net = instance.pins["CLK"]
        inversions = 0
        for depth in range(64):
            driver = netlist.drivers.get(net)
            if driver is None:
                return ("none", inversions)
            if driver[0] == "port":
                return (driver[1], inversions)
            cell = netlist.cell(driver[0])
            if cell.clock_gate:
                return (driver[0], inversions)
            if cell.is_inverter:
                inversions += 1
            elif not cell.is_buffer:
                return ("logic " + driver[0], inversions)
            net = netlist.instances[driver[0]].pins[cell.inputs[0]]
        return ("none", inversions)

    # Gates of the routed design that drive nothing once the endpoints move
    def sweep(self):
        routed = self.routed
        loads = {net: list(items) for net, items in routed.loads.items()}
        for instance, pin, old_net, new_net in self.reconnections:
            if instance == "port":
                loads[old_net] = [load for load in loads.get(old_net, []) if load != ("port", pin)]
            else:
                loads[old_net] = [load for load in loads.get(old_net, []) if load != (instance, pin)]
        used = collections.Counter(net for instance, pin, net in self.connections)
        self.removed = []
        pending = [old_net for instance, pin, old_net, new_net in self.reconnections]
        while pending:
            net = pending.pop()
            if loads.get(net) or used.get(net):
                continue
            driver = routed.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in self.removed:
                continue
            instance = routed.instances[driver[0]]
            cell = self.cells[instance.cell]
            if cell.sequential or cell.clock_gate or nl.is_macro(cell):
                continue
            outputs = [instance.pins[pin] for pin in cell.outputs if pin in instance.pins]
            if any(loads.get(output) or used.get(output) for output in outputs):
                continue
            self.removed.append(driver[0])
            for pin in cell.inputs:
                source = instance.pins.get(pin)
                if source and not source.startswith("1'b"):
                    loads[source] = [load for load in loads.get(source, []) if load != (driver[0], pin)]
                    pending.append(source)

    def write(self):
        lines = []

        def record(*fields):
            lines.append(" ".join("{%s}" % field for field in fields))

        for port, direction, edge in self.new_ports:
            record("port", port, direction, edge)
        for net in sorted(self.new_nets):
            record("net", net)
        for members, name in sorted(self.classes.items(), key=lambda item: item[1]):
            record("class", name, *members)
        for name, (master, unit) in sorted(self.new_cells.items()):
            record("cell", name, master, unit)
        for index, (instance, pin, value) in enumerate(self.ties):
            master = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
            name = self.cell_name("mbist_tie_%d" % index)
            record("tie", name, master, instance, pin, unit_of(instance))
        for instance, pin, net in self.connections:
            record("connect", instance, pin, net)
        for instance, pin, old_net, new_net in self.reconnections:
            record("reconnect", instance, pin, old_net, new_net)
        for port, net in sorted(self.port_drivers.items()):
            record("drive", port, net)
        for name in self.new_registers:
            source, inversions = self.clocks[name]
            record("register", name, source, inversions)
        for key, routed_point, name, function_pin, test_pin, output, mux in self.inserted:
            record("mux", name, routed_point[0], function_pin)
        for name in self.removed:
            record("remove", name, self.routed.instances[name].cell, unit_of(name))
        with open(self.arguments.changes, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def summarize(self):
        self.say()
        self.say("registers: %d frozen registers by name, %d new, %d frozen ones missing" %
                 (len(self.register_map), len(self.new_registers), len(self.missing_registers)))
        for name in self.missing_registers[:20]:
            self.say("  missing %s" % name)
        kinds = collections.Counter(key[0] for key in self.changed)
        self.say("changed endpoints: " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))
        new_kinds = collections.Counter(key[0] for key in self.new_points)
        self.say("new endpoints: " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(new_kinds.items())))
        if self.removed_points:
            self.say("endpoints gone: %d, such as %s" % (len(self.removed_points), self.removed_points[0]))
        by_unit = collections.Counter(unit_of(item[1][0]) for item in self.inserted)
        self.say("test multiplexers inserted at D pins: %d (%s)" % (len(self.inserted),
                 ", ".join("%s %d" % (unit, by_unit[unit]) for unit in UNIT_NAMES if by_unit[unit])))
        for key, routed_point, name, function_pin, test_pin, output, mux in self.inserted:
            if unit_of(routed_point[0]) not in ("stage unit 0", "stage unit 1"):
                self.say("  %s/%s <- %s" % (routed_point[0], routed_point[1], name))
        self.say("macro enables gated at their routed branch: %d endpoints, %d gates" % (len(self.gated_points), len(self.gates)))
        for name, master, branch, group in self.gates:
            self.say("  %s (%s) on %s, ahead of %s" % (name, master, branch, ", ".join("%s/%s" % load for load in group)))
        self.say("cones copied in: %d endpoints" % len(self.copies))
        for key, routed_point, new_net in self.copies:
            self.say("  %s %s/%s <- %s" % (key[0], routed_point[0], routed_point[1], new_net))
        self.say("new ports: " + ", ".join("%s (%s, %s)" % item for item in self.new_ports))
        if self.new_macro_pins:
            self.say("new macro pins: %d" % len(self.new_macro_pins))
            for name, pin, net in sorted(self.new_macro_pins):
                self.say("  %s/%s on %s" % (name, pin, net))

        # Cells by unit
        added = collections.Counter()
        added_area = collections.Counter()
        for name, (master, unit) in self.new_cells.items():
            added[unit] += 1
            added_area[unit] += self.cells[master].area
        for instance, pin, value in self.ties:
            master = "sg13g2_tiehi" if value == "1" else "sg13g2_tielo"
            added[unit_of(instance)] += 1
            added_area[unit_of(instance)] += self.cells[master].area
        removed = collections.Counter(unit_of(name) for name in self.removed)
        removed_area = collections.Counter()
        for name in self.removed:
            removed_area[unit_of(name)] += self.cells[self.routed.instances[name].cell].area
        self.say()
        self.say("%-14s %7s %7s %10s %10s" % ("unit", "added", "removed", "added um2", "removed um2"))
        for unit in UNIT_NAMES:
            self.say("%-14s %7d %7d %10.1f %10.1f" % (unit, added[unit], removed[unit], added_area[unit], removed_area[unit]))
        total_added = sum(added.values())
        area = sum(added_area.values()) - sum(removed_area.values())
        core = self.arguments.core[0] * self.arguments.core[1]
        level = self.arguments.level
        self.say("%-14s %7d %7d %10.1f %10.1f" % (level, total_added, sum(removed.values()),
                                                sum(added_area.values()), sum(removed_area.values())))
        low, high = self.arguments.planned
        planned = "%d" % low if low == high else "%d to %d" % (low, high)
        self.say("cells added %d against the plan's %s a %s%s" %
                 (total_added, planned, level, "" if low <= total_added <= high else " (outside the plan)"))
        self.say("added area %.1f um2 net, %.3f%% of the %s core of %.1f um2 (limit 1%%)" % (area, 100.0 * area / core, level, core))
        self.area_share = area / core

    def run(self):
        self.match_registers()
        self.simulate()
        self.compare()
        self.index_routed()
        self.build()
        self.sweep()
        self.write()
        self.summarize()
        with open(self.arguments.report, "w") as stream:
            stream.write("\n".join(self.report) + "\n")
        if self.area_share > 0.01:
            sys.exit("netlist_changes: the added area passes 1%% of the %s core" % self.arguments.level)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    arguments = parse_arguments()
    nl.MACRO_PATTERNS.extend(arguments.macro)
    if arguments.unit:
        set_units(arguments.unit, arguments.level)
    Patch(arguments).run()
