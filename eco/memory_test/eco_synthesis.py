#!/usr/bin/env python3
# Synthesized netlist of the memory test ECO

import argparse
import collections
import re
import sys

import netlist as nl
from compare_netlists import endpoints

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUS_PIN = re.compile(r"(\w+)\[(\d+)\]$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="apply a change list taken against the frozen netlist to that netlist")
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist, for the ports")
    parser.add_argument("--changes", required=True, help="change list computed with the frozen netlist as the routed one")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files")
    parser.add_argument("--skip-ports", default="scan_out*", help="outputs left out of the endpoints")
    parser.add_argument("--out", required=True, help="netlist to write")
    parser.add_argument("--report", required=True, help="report to write")
    return parser.parse_args()


def read_changes(path):
    changes = []
    with open(path) as stream:
        for line in stream:
            fields = re.findall(r"\{([^}]*)\}", line)
            if fields:
                changes.append(fields)
    return changes


# Module statement and port declarations, as the patched netlist has them
def read_header(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"^\s*module\b[^;]*;", text, re.M)
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text[module.end():], re.M)
    return [module.group(0).strip()] + ["  " + item.strip() for item in declarations]


class Editor:
    def __init__(self, arguments):
        self.arguments = arguments
        self.cells = nl.read_liberty(arguments.lib)
        self.frozen = nl.Netlist(arguments.frozen, self.cells)
        self.patched = nl.Netlist(arguments.patched, self.cells)
        self.instances = collections.OrderedDict(
            (name, [instance.cell, dict(instance.pins)]) for name, instance in self.frozen.instances.items())
        self.ports = dict(self.frozen.ports)
        self.classes = {}
        self.new_cells = set()
        self.changed_pins = []
        self.report = []

    def say(self, text=""):
        print("eco_synthesis: " + text if text else "")
        self.report.append(text)

    def fail(self, text):
        self.say("FAIL: " + text)
        self.write_report()
        sys.exit(1)

    def write_report(self):
        with open(self.arguments.report, "w") as stream:
            stream.write("\n".join(self.report) + "\n")

    def resolve(self, net):
        if net.startswith("class:"):
            return self.classes[net][0]
        return net

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def rename_net(self, old, new):
        for master, pins in self.instances.values():
            for pin, net in pins.items():
                if net == old:
                    pins[pin] = new

    def output_pin(self, master):
        return list(self.cells[master].outputs)[0]

    # Clock net of a new register: the port, or the output of the clock gate
    def clock_net(self, source, inversions):
        if inversions != "0":
            self.fail("register clocked through %s inverters from %s" % (inversions, source))
        if source in self.ports:
            return source
        if source not in self.instances:
            self.fail("no clock source %s" % source)
        master, pins = self.instances[source]
        return pins[self.output_pin(master)]

    def apply(self, changes):
        by_kind = collections.defaultdict(list)
        for fields in changes:
            by_kind[fields[0]].append(fields[1:])

        # Ports, classes and cells
        for port, direction, edge in by_kind["port"]:
            self.ports[port] = direction
        for fields in by_kind["class"]:
            self.classes[fields[0]] = fields[1:]
        for name, master, unit in by_kind["cell"]:
            if name in self.instances:
                self.fail("new cell %s is already in the frozen netlist" % name)
            if master not in self.cells:
                self.fail("no Liberty cell %s for %s" % (master, name))
            self.instances[name] = [master, {}]
            self.new_cells.add(name)

        # Connections of the new cells
        for name, pin, net in by_kind["connect"]:
            self.instances[name][1][pin] = self.resolve(net)

        # Endpoints moved to their new cones
        for name, pin, old, new in by_kind["reconnect"]:
            new = self.resolve(new)
            if name == "port":
                self.reconnect_port(pin, old, new)
                continue
            if self.pin_net(name, pin) != old:
                self.fail("%s/%s is on %s, not on %s" % (name, pin, self.pin_net(name, pin), old))
            if new:
                self.instances[name][1][pin] = new
            else:
                del self.instances[name][1][pin]
            self.changed_pins.append((name, pin))

        # One tie cell a pin, after the reconnections, which leave a tied
        # endpoint open
        for name, master, owner, pin, unit in by_kind["tie"]:
            net = name + "_net"
            self.instances[name] = [master, {self.output_pin(master): net}]
            self.new_cells.add(name)
            self.instances[owner][1][pin] = net

        # New outputs, which take the name of their port
        for port, net in by_kind["drive"]:
            net = self.resolve(net)
            if net != port:
                if net in self.ports:
                    self.fail("%s would drive port %s directly" % (net, port))
                self.rename_net(net, port)

        for name, source, inversions in by_kind["register"]:
            self.instances[name][1]["CLK"] = self.clock_net(source, inversions)

        # Gates that drive nothing now
        for name, master, unit in by_kind["remove"]:
            if name not in self.instances or self.instances[name][0] != master:
                self.fail("no %s %s to remove" % (master, name))
            del self.instances[name]

    # The port's old driver keeps its cone on a net of its own
    def reconnect_port(self, port, old, new):
        if old != port:
            self.fail("port %s is on %s" % (port, old))
        if new in self.ports:
            self.fail("port %s would be driven by port %s" % (port, new))
        self.rename_net(port, port + "_frozen")
        self.rename_net(new, port)
        self.changed_pins.append(("port", port))

    # Nets with one driver each, and no input pin left open
    def check_connections(self):
        drivers = collections.Counter()
        loads = set()
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if pin.split("[")[0] in cell.outputs:
                    drivers[net] += 1
                else:
                    loads.add(net)
            for pin in cell.inputs:
                if pin not in pins and not any(key.startswith(pin + "[") for key in pins):
                    self.fail("input %s/%s is open" % (name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                drivers[port] += 1
            else:
                loads.add(port)
        doubled = [net for net, count in drivers.items() if count > 1]
        undriven = sorted(net for net in loads if not drivers[net])
        if doubled:
            self.fail("%d nets with more than one driver, such as %s" % (len(doubled), doubled[0]))
        if undriven:
            self.fail("%d nets without a driver, such as %s" % (len(undriven), undriven[0]))
        unloaded = [name for name, (master, pins) in self.instances.items()
                    if not self.cells[master].sequential and not nl.is_macro(self.cells[master])
                    and not self.cells[master].is_tie
                    and all(pins.get(pin) not in loads for pin in self.cells[master].outputs)]
        self.say("%d cells, %d new, %d ports, every net with one driver; %d gates drive nothing"
                 % (len(self.instances), len(self.new_cells), len(self.ports), len(unloaded)))

    def verilog_name(self, name):
        if name.startswith("1'b") or name in self.ports or SIMPLE_NAME.match(name):
            return name
        if BUS_PIN.match(name) and BUS_PIN.match(name).group(1) + "[0]" in self.ports:
            return name
        return "\\%s " % name

    def write(self, path):
        patched_ports = set(self.patched.ports)
        if set(self.ports) != patched_ports:
            self.fail("ports differ from the patched netlist's: %s"
                      % sorted(set(self.ports) ^ patched_ports)[:5])
        lines = ["// Frozen lane netlist with the memory test's change list applied"]
        lines += read_header(self.arguments.patched)

        # Wires in order of first use
        wires = {}
        for master, pins in self.instances.values():
            for net in pins.values():
                if net not in self.ports and not net.startswith("1'b"):
                    wires.setdefault(net, None)
        for net in wires:
            if BUS_PIN.match(net) and BUS_PIN.match(net).group(1) + "[0]" in self.ports:
                self.fail("net %s takes the name of a port bit" % net)
            lines.append("  wire %s;" % self.verilog_name(net))

        # Instances, with bus pins joined again
        for name, (master, pins) in self.instances.items():
            buses = collections.OrderedDict()
            for pin, net in pins.items():
                match = BUS_PIN.match(pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    buses[pin] = None
            connections = []
            for pin, bits in buses.items():
                if bits is None:
                    connections.append(".%s(%s)" % (pin, self.verilog_name(pins[pin])))
                    continue
                if sorted(bits) != list(range(len(bits))):
                    self.fail("bus pin %s/%s is not connected on every bit" % (name, pin))
                nets = [self.verilog_name(bits[index]) for index in sorted(bits, reverse=True)]
                connections.append(".%s({ %s })" % (pin, " , ".join(nets)))
            lines.append("  %s %s (" % (master, self.verilog_name(name)))
            lines.append(",\n".join("    " + item for item in connections))
            lines.append("  );")
        lines.append("endmodule")
        with open(path, "w") as stream:
            stream.write("\n".join(lines) + "\n")


# Driver of a net as names that both netlists share
def driver_of(netlist, net):
    while net in netlist.assigns:
        net = netlist.assigns[net]
    if net.startswith("1'b"):
        return ("constant", net[-1])
    return netlist.drivers.get(net)


# Endpoints whose cone in the ECO netlist is the frozen one cell for cell:
# the same instances with the same masters, each input pin driven from the
# same instance pin, port or constant, up to the leaves.
def compare_cones(written, frozen, skip_ports):
    cells = written.cells
    verdict = {}

    def leaf(instance):
        cell = cells[written.instances[instance].cell]
        return cell.sequential or cell.clock_gate or nl.is_macro(cell)

    def same_cell(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in verdict:
                stack.pop()
                continue
            mine = written.instances[current]
            theirs = frozen.instances.get(current)
            if theirs is None or theirs.cell != mine.cell:
                verdict[current] = False
                stack.pop()
                continue
            cell = cells[mine.cell]
            inputs = [pin for pin in mine.pins if pin.split("[")[0] in cell.inputs]
            if sorted(inputs) != sorted(pin for pin in theirs.pins if pin.split("[")[0] in cell.inputs):
                verdict[current] = False
                stack.pop()
                continue
            drivers = [(driver_of(written, mine.pins[pin]), driver_of(frozen, theirs.pins[pin])) for pin in inputs]
            if any(a != b for a, b in drivers):
                verdict[current] = False
                stack.pop()
                continue
            pending = [a[0] for a, b in drivers
                       if a and a[0] not in ("port", "constant") and not leaf(a[0]) and a[0] not in verdict]
            if pending:
                stack.extend(pending)
                continue
            verdict[current] = all(verdict[a[0]] for a, b in drivers
                                   if a and a[0] not in ("port", "constant") and not leaf(a[0]))
            stack.pop()
        return verdict[name]

    frozen_points = endpoints(frozen, skip_ports)
    same, differ, new = [], [], []
    for key, net in sorted(endpoints(written, skip_ports).items()):
        if key not in frozen_points:
            new.append(key)
            continue
        mine = driver_of(written, net)
        theirs = driver_of(frozen, frozen_points[key])
        kept = mine == theirs and (mine is None or mine[0] in ("port", "constant") or leaf(mine[0]) or same_cell(mine[0]))
        (same if kept else differ).append(key)
    gone = sorted(set(frozen_points) - set(same) - set(differ))
    return same, differ, new, gone


def endpoint_key(netlist, name, pin):
    if name == "port":
        return ("port", pin, "")
    cell = netlist.cell(name)
    if cell.clock_gate:
        return ("clock gate", name, pin)
    if nl.is_macro(cell):
        return ("macro", name, pin)
    return ("register", name, pin)


def main():
    sys.setrecursionlimit(100000)
    arguments = parse_arguments()
    editor = Editor(arguments)
    changes = read_changes(arguments.changes)
    kinds = collections.Counter(fields[0] for fields in changes)
    editor.say("%s: %s" % (arguments.changes, ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))

    # Apply the change list and write the netlist
    editor.apply(changes)
    editor.check_connections()
    editor.write(arguments.out)
    editor.say("wrote %s" % arguments.out)

    # Read it back and compare every cone with the frozen netlist's
    written = nl.Netlist(arguments.out, editor.cells)
    same, differ, new, gone = compare_cones(written, editor.frozen, arguments.skip_ports)
    changed = {endpoint_key(written, name, pin) for name, pin in editor.changed_pins}
    editor.say("%d endpoints keep the frozen cone cell for cell, %d take a new cone, %d are new, %d of the frozen ones are gone"
               % (len(same), len(differ), len(new), len(gone)))
    kinds = collections.Counter(key[0] for key in differ)
    editor.say("new cones: " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))
    unexpected = sorted(set(differ) - changed)
    untouched = sorted(changed - set(differ))
    editor.say("%d endpoints moved by the change list, %d new cones outside it, %d moved ones still on the frozen cone"
               % (len(changed), len(unexpected), len(untouched)))
    for key in (unexpected + gone)[:20]:
        editor.say("  %s %s/%s" % key)
    if unexpected or gone:
        editor.fail("the ECO netlist leaves the frozen cone at endpoints that the change list keeps")
    editor.say("pass")
    editor.write_report()


if __name__ == "__main__":
    main()
