#!/usr/bin/env python3
# Tables of the ECO for its run record: spares used, hold repairs, chains and changed layers

import argparse
import json
import os


# What each gate of the patch computes
FUNCTIONS = {
    "hold_write_n": "NAND of the pclk reset and pwdata[17]",
    "hold_next": "next state of HOLD (load, keep, reset)",
    "hold_delay": "hold delay ahead of HOLD's D pin",
    "hold_source": "HOLD in true polarity, into the clk copy",
    "ready_usable": "copy usable and HOLD not taken, into s_axis_tready",
    "held_copy": "copy valid and HOLD taken",
    "held_taken": "... and the remote reset released",
    "held_buffer": "input buffer empty",
    "held_results": "no result beat waiting",
    "held_empty": "buffer empty and no result beat",
    "held_partial_n": "NAND of HOLD taken and empty",
    "held_live": "HELD, with the engine's admit and loader terms",
    "held_same": "XNOR of HELD and its snapshot",
    "status_dirty": "status dirty or HELD changed",
    "held_next": "next state of STATUS.HELD in pclk",
    "read_hold": "CTRL read data bit 17",
    "read_strobe": "read strobe with the pclk reset",
    "read_low": "address bits 4 and 2 low",
    "read_id_status_n": "NAND of the ID and STATUS read terms",
    "read_not_held": "address bit 3 and HELD low",
    "read_held": "read data bit 1 (ID, STATUS.HELD)",
}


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
        function = spare["function"] if spare["role"] == "flop" else FUNCTIONS.get(spare["function"])
        if function is None:
            raise SystemExit(f"report: no description of {spare['function']}")
        rows.append([spare["spare"], spare["cell"], function, f"{spare['x_um']:.3f}, {spare['y_um']:.3f}",
                     "" if spare["farthest_load_um"] is None else f"{spare['farthest_load_um']:.1f}"])
    for repair in repairs:
        rows.append([repair["spare"], repair["cell"], f"hold delay ahead of {repair['endpoint']}",
                     f"{repair['x_um']:.3f}, {repair['y_um']:.3f}", f"{repair['distance_um']:.1f}"])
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
