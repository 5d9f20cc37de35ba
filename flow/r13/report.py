#!/usr/bin/env python3
# Tables of the ECO for its run record: spares used, hold repairs, chains and changed layers

import argparse
import json
import os


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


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

    parts = [f".. Written by flow/r13/report.py from {os.path.basename(arguments.plan)}, "
             f"{os.path.basename(arguments.repairs)} and {os.path.basename(arguments.layers)}"]
    rows = []
    for spare in plan["spares"]:
        rows.append([spare["spare"], spare["cell"], spare["function"], f"{spare['x_um']:.3f}, {spare['y_um']:.3f}",
                     "" if spare["farthest_load_um"] is None else f"{spare['farthest_load_um']:.1f}"])
    for repair in repairs:
        rows.append([repair["spare"], "BUFx4_ASAP7_75t_L", f"hold delay ahead of {repair['endpoint']}", "",
                     f"{repair['distance_um']:.1f}"])
    parts.append(table(["Spare", "Cell", "New function", "Place (um)", "Farthest load (um)"], rows))
    chains = [[port, plan["chains_before"][port], plan["chains_after"][port]]
              for port in sorted(plan["chains_before"], key=lambda name: int(name.split("[")[1][:-1]))
              if plan["chains_before"][port] != plan["chains_after"][port]]
    parts.append(table(["Chain", "Flops before", "Flops after"], chains))
    parts.append(table(["Layer", "Shapes changed"], [[layer, count] for layer, count in layers["layers"].items()]))
    with open(arguments.out, "w") as target:
        target.write("\n\n".join(parts) + "\n")
    print(f"report: {len(rows)} spares, {len(chains)} chains changed, {len(layers['layers'])} layers changed")


if __name__ == "__main__":
    main()
