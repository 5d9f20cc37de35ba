#!/usr/bin/env python3
"""Clock each SRAM macro of a netlist from the input of the clock gate that drives it."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def pins(body):
    return {pin: net for pin, net in PIN.findall(body)}


def ungate(text, cells, clock_pin, gate_name):
    instances = [(match, pins(match.group(4))) for match in INSTANCE.finditer(text)]
    gates = {}
    for match, connections in instances:
        if match.group(2).startswith("ICG") and "GCLK" in connections:
            gates.setdefault(connections["GCLK"], []).append((match.group(3), connections.get("CLK")))

    # Find each macro's gate and the clock above it
    changes = []
    for match, connections in instances:
        if match.group(2) not in cells:
            continue
        name = match.group(3)
        net = connections.get(clock_pin)
        if net is None:
            raise SystemExit(f"ungate_macros: {name} has no pin {clock_pin}")
        drivers = gates.get(net, [])
        if len(drivers) != 1 or not drivers[0][1]:
            raise SystemExit(f"ungate_macros: the {clock_pin} of {name} ({net}) comes from {len(drivers)} clock gates, "
                             "expected exactly one")
        gate, source = drivers[0]
        expected = name.rsplit(".", 1)[0] + "." + gate_name
        if gate.strip() != expected:
            raise SystemExit(f"ungate_macros: the {clock_pin} of {name} comes from {gate}, not from {expected}")
        body = re.sub(r"\." + clock_pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)", f".{clock_pin}({source})",
                      match.group(4), count=1)
        changes.append((match.start(4), match.end(4), body))
        print(f"ungate_macros: {name} clocked from {source}, the input of {gate}")
    if not changes:
        raise SystemExit(f"ungate_macros: no instance of {', '.join(sorted(cells))}")

    # Rewrite from the end, so that earlier offsets hold
    for start, end, body in sorted(changes, reverse=True):
        text = text[:start] + body + text[end:]
    return text, len(changes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", action="append", required=True, help="macro cell, once for each")
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--gate", default="u_gate.u_cell", help="the gate's name beside the macro in its wrapper")
    parser.add_argument("--count", type=int, help="the number of macros that must be found")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text, count = ungate(source.read(), set(arguments.cell), arguments.clock_pin, arguments.gate)
    if arguments.count is not None and count != arguments.count:
        raise SystemExit(f"ungate_macros: {count} macros, expected {arguments.count}")
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"ungate_macros: {count} macros in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
