#!/usr/bin/env python3
# Hold repair of the routed ECO with spare buffers

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
import patch  # noqa: E402
from netlist import Netlist  # noqa: E402

UNDER = re.compile(r"^Hold under ([\d.]+) ps: (\S+)\s+(\S+)\s+(-?[\d.]+)$")


# Endpoints under the repair margin in the timing logs, with their least slack

# Write a file only when its content changes, so that make redoes the later steps only then
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as source:
            if source.read() == text:
                return
    with open(path, "w") as target:
        target.write(text)

def read_endpoints(paths, margin):
    endpoints = {}
    for path in paths:
        with open(path) as source:
            for line in source:
                match = UNDER.match(line.strip())
                if match:
                    pin, slack = match.group(3), float(match.group(4))
                    if slack < margin:
                        endpoints[pin] = min(slack, endpoints.get(pin, slack))
    return endpoints


def main():
    parser = argparse.ArgumentParser(description="Put a spare buffer ahead of each hold endpoint under the margin")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the patch, whose spares are taken")
    parser.add_argument("--margin-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_hold_fix_", help="name of the new nets, before their index")
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    endpoints = read_endpoints(arguments.logs, arguments.margin_ps)
    netlist = Netlist(arguments.netlist)
    cells = patch.order_plan.load_cells(os.path.join(os.path.dirname(arguments.plan), "cells.pickle"))
    netlist.bind(cells)
    places, _ = patch.read_places(arguments.def_file)
    with open(arguments.plan) as source:
        taken = {spare["spare"] for spare in json.load(source)["spares"]}

    # Free spare buffers, each still on its tie net with no load
    buffers = {}
    for name, instance in netlist.instances.items():
        match = patch.SPARE.match(name)
        if match and match.group(2) == "buf" and name not in taken:
            if "Y" in instance["pins"] or not instance["pins"].get("A", "").startswith("spare_"):
                continue
            buffers[name] = places[name]

    # One buffer for each endpoint, the nearest free one, between the pin and its net
    edits = []
    new_nets = []
    repairs = []
    for index, (pin_name, slack) in enumerate(sorted(endpoints.items(), key=lambda item: item[1])):
        instance, pin = pin_name.rsplit("/", 1)
        if instance not in netlist.instances or pin not in netlist.instances[instance]["pins"]:
            raise SystemExit(f"hold_fix: no pin {pin_name} in {arguments.netlist}")
        net = netlist.instances[instance]["pins"][pin]
        place = places[instance]
        if not buffers:
            raise SystemExit("hold_fix: no free spare buffer is left")
        distance, spare = min((patch.manhattan(where, place), name) for name, where in buffers.items())
        del buffers[spare]
        new_net = f"{arguments.prefix}{index}"
        new_nets.append(new_net)
        edits += [(spare, "A", net), (spare, "Y", new_net), (instance, pin, new_net)]
        repairs.append({"endpoint": pin_name, "slack_ps": slack, "spare": spare, "net": net,
                        "distance_um": round(distance / 1000, 2), "cell": netlist.instances[spare]["master"],
                        "x_um": places[spare][0] / 1000, "y_um": places[spare][1] / 1000})
        print(f"hold_fix: {pin_name} at {slack:.2f} ps takes {spare}, {distance / 1000:.1f} um away")

    os.makedirs(arguments.out, exist_ok=True)
    edit_text = f"# Written by flow/r13/hold_fix.py from {os.path.basename(arguments.netlist)}\n"
    edit_text += "set eco_new_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n"
    edit_text += "set eco_edits {\n" + "".join(f"  {{{{{i}}} {p} {{{n}}}}}\n" for i, p, n in edits) + "}\n"
    write_if_changed(os.path.join(arguments.out, "edit.tcl"), edit_text)
    changed = sorted({net for _, _, net in edits} | {netlist.instances[i]["pins"].get(p) for i, p, _ in edits
                                                      if netlist.instances[i]["pins"].get(p)})
    write_if_changed(os.path.join(arguments.out, "changed.nets"), "".join(f"{net}\n" for net in changed))
    write_if_changed(os.path.join(arguments.out, "repairs.json"), json.dumps(repairs, indent=1))
    spares = [{"spare": repair["spare"], "cell": repair["cell"], "function": "hold delay",
               "x_um": repair["x_um"], "y_um": repair["y_um"]} for repair in repairs]
    write_if_changed(os.path.join(arguments.out, "plan.json"), json.dumps({"spares": spares}, indent=1))
    print(f"hold_fix: {len(repairs)} endpoints under {arguments.margin_ps} ps, {len(changed)} nets change")


if __name__ == "__main__":
    main()
