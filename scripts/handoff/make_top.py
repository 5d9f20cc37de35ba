#!/usr/bin/env python3
"""Empty top around the hand-off block."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise SystemExit(f"make_top: {path} holds {len(macros)} macros, expected one")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        if not use or not direction:
            raise SystemExit(f"make_top: pin {name} has no USE or DIRECTION")
        if use.group(1) == "SIGNAL":
            pins[name] = direction.group(1).lower()
    return macros[0], pins


def group_buses(pins):
    ports = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": direction, "bits": []})
        if port["direction"] != direction:
            raise SystemExit(f"make_top: bus {base} mixes directions")
        if bit is not None:
            port["bits"].append(bit)
    for base, port in ports.items():
        bits = sorted(port["bits"])
        if bits and bits != list(range(bits[-1] + 1)):
            raise SystemExit(f"make_top: bus {base} has gaps: {bits}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--top", default="handoff_top")
    arguments = parser.parse_args()

    macro, pins = read_pins(arguments.lef)
    if not pins:
        raise SystemExit(f"make_top: {arguments.lef} has no signal pins")
    ports = group_buses(pins)

    # Write the top with the block's own port names
    lines = [f"module {arguments.top} ("]
    declarations = []
    for base, port in sorted(ports.items()):
        width = f"[{max(port['bits'])}:0] " if port["bits"] else ""
        declarations.append(f"  {port['direction']} {width}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(ports))
    lines.append(f"  {macro} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"make_top: {arguments.output} holds {macro} with {len(pins)} signal pins in {len(ports)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
