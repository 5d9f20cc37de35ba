#!/usr/bin/env python3
"""Loads of the root clock gate's output in a netlist; fails on any load that is not a clock gate."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def kind(cell):
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith("fakeram"):
        return "SRAM"
    if "DFF" in cell or cell.startswith("SDF"):
        return "register"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="u_root_gate.u_cell", help="the root gate's instance")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        instances = [(cell, name.lstrip("\\"), dict(PIN.findall(body)))
                     for cell, name, body in INSTANCE.findall(source.read())]

    roots = [pins for cell, name, pins in instances if name == arguments.gate]
    if len(roots) != 1 or "GCLK" not in roots[0]:
        sys.exit(f"root-loads: FAIL {len(roots)} instances {arguments.gate} with GCLK in {arguments.netlist}")
    net = roots[0]["GCLK"]

    # Count every pin on the net but the root gate's own output
    loads = collections.Counter()
    others = []
    for cell, name, pins in instances:
        for pin, connected in pins.items():
            if connected == net and not (name == arguments.gate and pin == "GCLK"):
                loads[kind(cell)] += 1
                if kind(cell) != "clock gate":
                    others.append(f"{name}/{pin}")
    summary = ", ".join(f"{count} {what}{'' if count == 1 else 's'}" for what, count in sorted(loads.items()))
    print(f"root-loads: {arguments.gate} drives {summary or 'nothing'} in {arguments.netlist}")
    if others or not loads:
        shown = ", ".join(others[:4]) + (f" and {len(others) - 4} more" if len(others) > 4 else "")
        sys.exit(f"root-loads: FAIL {len(others)} loads that are not clock gates: {shown}")
    print("root-loads: PASS every load is a clock gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
