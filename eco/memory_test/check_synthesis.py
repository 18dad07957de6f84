#!/usr/bin/env python3
# Patched synthesis against its first stage and the frozen netlist

import argparse
import fnmatch
import re
import sys


def instances(path):
    with open(path) as stream:
        text = stream.read()
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\").replace("/", ".")
        found[name] = cell
    return found


def kept_cell(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^\s*(sg13g2_\w+)\s+(\w+)\s*\(", text, re.M)
    if not match:
        sys.exit("check_synthesis: no library cell in %s" % path)
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description="test multiplexers, clock gates and register names of a patched synthesis")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--first-stage", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--mux-source", required=True)
    parser.add_argument("--clock-gate", default="sg13g2_slgcp_1")
    parser.add_argument("--renamed", default="", help="pattern of registers that may be renamed")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failed = False

    def say(text):
        lines.append(text)
        print("check_synthesis: " + text)

    patched = instances(arguments.patched)
    first = instances(arguments.first_stage)
    frozen = instances(arguments.frozen)

    # Test multiplexers and clock gates from the first stage to the netlist
    mux_cell, mux_name = kept_cell(arguments.mux_source)
    for label, cell, suffix in (("test multiplexers", mux_cell, "." + mux_name), ("clock gates", arguments.clock_gate, "")):
        wanted = sorted(name for name, kind in first.items() if kind == cell and name.endswith(suffix))
        lost = [name for name in wanted if patched.get(name) != cell]
        say("%d %s (%s) in the first stage, %d lost" % (len(wanted), label, cell, len(lost)))
        for name in lost[:20]:
            say("  lost %s" % name)
        failed = failed or bool(lost) or not wanted

    # Frozen registers by name
    registers = [name for name, cell in frozen.items() if re.match(r"sg13g2_s?df", cell)]
    missing = [name for name in registers if name not in patched]
    renamed = [name for name in missing if arguments.renamed and fnmatch.fnmatchcase(name, arguments.renamed)]
    lost = [name for name in missing if name not in renamed]
    say("%d frozen registers, %d missing by name (%d of them renamed where allowed)" % (len(registers), len(missing), len(renamed)))
    for name in lost[:20]:
        say("  missing %s" % name)
    failed = failed or bool(lost)

    say("FAIL" if failed else "pass")
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
