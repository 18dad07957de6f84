#!/usr/bin/env python3
"""Scan chains of a routed netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:#])
""", re.VERBOSE | re.DOTALL)

PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise SystemExit(f"scan_chains: cannot read the netlist near {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup != "space":
            found.append(match.group())
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def read_modules(path):
    with open(path) as stream:
        words = tokens(stream.read())
    modules = {}
    index = 0

    def expect(word):
        nonlocal index
        if words[index] != word:
            raise SystemExit(f"scan_chains: {path}: expected {word!r}, found {words[index]!r}")
        index += 1

    def read_range():
        nonlocal index
        if words[index] != "[":
            return None
        high, low = int(words[index + 1]), int(words[index + 3])
        index += 5
        return high, low

    def bits(name):
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_expression():
        nonlocal index
        word = words[index]
        if word == "{":
            index += 1
            found = []
            while words[index] != "}":
                found += read_expression()
                if words[index] == ",":
                    index += 1
            index += 1
            return found
        if word == ")":
            return []
        index += 1
        if "'" in word:
            width = int(word.split("'")[0] or 32)
            return ["constant"] * width
        if words[index] == "[":
            if words[index + 2] == ":":
                raise SystemExit(f"scan_chains: {path}: part-select of {word} is not read")
            bit = words[index + 1]
            index += 3
            return [f"{word}[{bit}]"]
        return bits(word)

    # Read each module's ports, wires and instances
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        module = Module(words[index + 1])
        modules[module.name] = module
        index += 2
        while words[index] != ";":
            index += 1
        index += 1
        while words[index] != "endmodule":
            word = words[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = read_range()
                while True:
                    name = words[index]
                    index += 1
                    if width:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports[name] = word
                    if words[index] == ",":
                        index += 1
                        continue
                    break
                expect(";")
                continue
            if word == "assign":
                raise SystemExit(f"scan_chains: {path}: assign statements are not read")
            cell = word
            index += 1
            if words[index] == "#":
                depth = 0
                while True:
                    index += 1
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    if depth == 0:
                        break
                index += 1
            instance = words[index]
            index += 1
            expect("(")
            pins = {}
            while words[index] != ")":
                expect(".")
                pin = words[index]
                index += 1
                expect("(")
                pins[pin] = read_expression()
                expect(")")
                if words[index] == ",":
                    index += 1
            index += 1
            expect(";")
            module.instances.append((cell, instance, pins))
        index += 1
    return modules


class Chains:
    """Follows chains from scan_in to scan_out of one module."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.flops = set()
        self.ends = {}
        self.block_chains = {}

        # Index every pin by its net
        for cell, instance, pins in module.instances:
            if SCAN_FLOP.match(cell):
                self.flops.add(instance)
            for pin, nets in pins.items():
                if cell in blocks:
                    names = self.block_bits(cell, pin, len(nets))
                else:
                    names = [pin] * len(nets)
                for name, net in zip(names, nets):
                    self.loads.setdefault(net, []).append((cell, instance, pins, name))

    def block_bits(self, cell, pin, count):
        block = self.blocks[cell].module
        if pin not in block.widths:
            return [pin]
        high, low = block.widths[pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{bit}]" for bit in range(high, low + step, step)][:count]

    def output_of(self, pins, candidates):
        for pin in candidates:
            if pin in pins and len(pins[pin]) == 1:
                return pins[pin][0]
        return None

    def next_stop(self, net, end):
        """Scan inputs reached from a net through buffers and inverters."""
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == end:
                stops.append(("end", None, parity))
            for cell, instance, pins, pin in self.loads.get(net, []):
                match = PASS_CELL.match(cell)
                if match and pin == "A":
                    output = self.output_of(pins, ("X", "Y"))
                    if output is None:
                        raise SystemExit(f"scan_chains: {instance} has no output")
                    queue.append((output, parity ^ (match.group(1) == "inv")))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    stops.append(("flop", (instance, pins), parity))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", (cell, instance, pins, pin), parity))
        return stops

    def follow(self, number):
        start = f"scan_in[{number}]"
        end = f"scan_out[{number}]"
        net = start
        length = 0
        parity = 0
        members = []
        while True:
            stops = self.next_stop(net, end)
            ends = [stop for stop in stops if stop[0] == "end"]
            onward = [stop for stop in stops if stop[0] != "end"]
            if ends and not onward:
                return length, parity ^ ends[0][2], members, None
            if len(onward) != 1:
                return length, parity, members, f"{len(onward)} scan inputs after {length} flops"
            # Step to the next flop, or through a hard partition's chain
            kind, target, step_parity = onward[0]
            parity ^= step_parity
            if kind == "flop":
                instance, pins = target
                members.append(instance)
                length += 1
                net = self.output_of(pins, ("Q",))
                if net is None:
                    return length, parity, members, f"{instance} has no Q net"
            else:
                cell, instance, pins, pin = target
                block_chain = int(pin[len("scan_in["):-1])
                inner = self.blocks[cell].results[block_chain]
                if inner[3]:
                    return length, parity, members, f"{instance} chain {block_chain}: {inner[3]}"
                length += inner[0]
                parity ^= inner[1]
                members.append(f"{instance}/chain {block_chain}")
                self.block_chains[f"{instance}/chain {block_chain}"] = (cell, block_chain)
                self.ends[f"{instance}/chain {block_chain}"] = (f"{instance}/{inner[2][0]}" if inner[2] else None,
                                                                 f"{instance}/{inner[2][-1]}" if inner[2] else None)
                position = self.block_bits(cell, "scan_out", 99).index(f"scan_out[{block_chain}]")
                nets = pins.get("scan_out", [])
                if position >= len(nets):
                    return length, parity, members, f"{instance} scan_out[{block_chain}] is open"
                net = nets[position]
            if length > 10 * len(self.flops) + 1000:
                return length, parity, members, "chain loops"

    def first_and_last(self, members):
        """First and last flop of a chain, inside a hard partition where it starts or ends there."""
        if not members:
            return "-", "-"
        first = self.ends.get(members[0], (members[0], None))[0]
        last = self.ends.get(members[-1], (None, members[-1]))[1]
        return first or "-", last or "-"

    def places(self, members):
        """Each flop of a chain with its place, 1 being the flop next to scan_in."""
        place = 0
        for member in members:
            if member in self.block_chains:
                cell, block_chain = self.block_chains[member]
                instance = member.rsplit("/chain ", 1)[0]
                for inner in self.blocks[cell].results[block_chain][2]:
                    place += 1
                    yield f"{instance}/{inner}", place
            else:
                place += 1
                yield member, place

    def run(self, count):
        self.results = [self.follow(number) for number in range(count)]
        return self.results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=NETLIST:CHAINS of a hard partition")
    parser.add_argument("--plusargs", help="file of bench arguments to write")
    parser.add_argument("--places", help="regular expression of flops whose chain and place to print")
    arguments = parser.parse_args()

    # Count the chains of the hard partitions first
    blocks = {}
    for entry in arguments.block:
        name, rest = entry.split("=", 1)
        path, count = rest.rsplit(":", 1)
        print(f"scan_chains: reading {name} from {path}", flush=True)
        modules = read_modules(path)
        if name not in modules:
            raise SystemExit(f"scan_chains: {path} holds no module {name}")
        blocks[name] = Chains(modules[name], {})
        for number, (length, parity, members, problem) in enumerate(blocks[name].run(int(count))):
            first, last = blocks[name].first_and_last(members)
            print(f"scan_chains: {name} chain {number}: {length} flops, "
                  f"{'inverting' if parity else 'not inverting'}{', ' + problem if problem else ''}, "
                  f"from {first} to {last}")

    print(f"scan_chains: reading {arguments.top} from {arguments.netlist}", flush=True)
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"scan_chains: {arguments.netlist} holds no module {arguments.top}")
    chains = Chains(modules[arguments.top], blocks)

    # Follow every chain of the level
    failures = 0
    lines = [f"+chains={arguments.chains}"]
    covered = {}
    for number, (length, parity, members, problem) in enumerate(chains.run(arguments.chains)):
        state = f"FAIL {problem}" if problem else "ok"
        first, last = chains.first_and_last(members)
        print(f"scan_chains: {arguments.top} chain {number}: {length} flops, "
              f"{'inverting' if parity else 'not inverting'}, {state}, from {first} to {last}")
        failures += bool(problem) or length == 0
        for member in members:
            covered[member] = covered.get(member, 0) + 1
        lines += [f"+length{number}={length}", f"+invert{number}={parity}"]

    # Check that each scan flop sits in exactly one chain
    missing = [flop for flop in chains.flops if flop not in covered]
    twice = [member for member, count in covered.items() if count > 1]
    print(f"scan_chains: {len(chains.flops)} scan flops of {arguments.top}, "
          f"{len(missing)} in no chain, {len(twice)} in several")
    for flop in sorted(missing)[:5] + sorted(twice)[:5]:
        print(f"scan_chains:   {flop}")
    failures += bool(missing) + bool(twice)

    # Print the chain and place of the flops asked for
    if arguments.places:
        pattern = re.compile(arguments.places)
        found = 0
        for number, (length, parity, members, problem) in enumerate(chains.results):
            for flop, place in chains.places(members):
                if pattern.search(flop):
                    found += 1
                    print(f"scan_chains: place of {flop}: chain {number}, place {place} of {length}")
        if not found:
            print(f"scan_chains: FAIL no scan flop matches {arguments.places}")
            failures += 1

    if failures:
        print(f"scan_chains: FAIL {arguments.top}")
        return 1
    # Write the lengths for the bench
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print(f"scan_chains: {arguments.top} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
