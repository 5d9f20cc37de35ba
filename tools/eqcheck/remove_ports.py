#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"remove_ports: no module {top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Drop each port from the header and declare it as a wire
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"remove_ports: {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, found = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if not found:
            raise SystemExit(f"remove_ports: no output declaration of {port}")
        print(f"remove_ports: {port} is now a wire of {top}")

    head = text[:header.start()] + f"module {top}(" + ", ".join(names) + ");"
    return head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.output, "w") as target:
        target.write(remove_ports(text, arguments.top, arguments.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
