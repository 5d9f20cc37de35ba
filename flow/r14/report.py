#!/usr/bin/env python3
# Tables of release 1.4's ECO for its run record

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "r13"))
from report import table  # noqa: E402

FUNCTIONS = {
    "admit_bar_n": "NOR of the first-beat bar of the input ready and first_beat_accepted",
    "admit_bar": "first-beat bar with first_beat_accepted, into the bar's OR4",
    "read_low_n": "NAND of the read strobe and address bits 4 and 2 low",
    "read_id": "a read of ID (index 0), also into the AO22 of read data bit 1",
    "read_id_n": "not a read of ID",
    "id_bit0_old_n": "read data bit 0's next state, inverted",
    "id_bit0": "read data bit 0 cleared on an ID read",
    "id_bit2": "read data bit 2 set on an ID read",
}


def main():
    parser = argparse.ArgumentParser(description="Write the ECO's tables in reStructuredText")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--repairs", required=True)
    parser.add_argument("--layers", required=True, help="JSON of flow/r13/layers.py")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.plan) as source:
        plan = json.load(source)
    with open(arguments.repairs) as source:
        repairs = json.load(source)
    with open(arguments.layers) as source:
        layers = json.load(source)

    parts = [f".. Written by flow/r14/report.py from {os.path.basename(arguments.plan)}, "
             f"{os.path.basename(arguments.repairs)} and {os.path.basename(arguments.layers)}"]
    rows = []
    for spare in plan["spares"]:
        function = FUNCTIONS.get(spare["function"])
        if function is None:
            raise SystemExit(f"report: no description of {spare['function']}")
        rows.append([spare["spare"], spare["cell"], function, f"{spare['x_um']:.3f}, {spare['y_um']:.3f}",
                     "" if spare["farthest_load_um"] is None else f"{spare['farthest_load_um']:.1f}"])
    for repair in repairs:
        rows.append([repair["spare"], repair["cell"], f"hold delay ahead of {repair['endpoint']}",
                     f"{repair['x_um']:.3f}, {repair['y_um']:.3f}", f"{repair['distance_um']:.1f}"])
    parts.append(table(["Spare", "Cell", "New function", "Place (um)", "Farthest load (um)"], rows))
    chains = [[port, plan["chains_before"][port], plan["chains_after"][port]]
              for port in sorted(plan["chains_before"], key=lambda name: int(name.split("[")[1][:-1]))]
    parts.append(table(["Chain", "Flops before", "Flops after"], chains))
    parts.append(table(["Layer", "Shapes changed"], [[layer, count] for layer, count in layers["layers"].items()]))
    parts.append(f"Spare gates free before the change: {plan['free_spares_before']}; pin edits: {plan['edits']}; "
                 f"nets changed: {plan['nets_changed']}, {len(repairs)} more by the hold repair.")
    with open(arguments.out, "w") as target:
        target.write("\n\n".join(parts) + "\n")
    print(f"report: {len(rows)} spares, {len(layers['layers'])} layers changed")


if __name__ == "__main__":
    main()
