#!/usr/bin/env python3
"""Operand toggles of the multipliers, lanes and vote while their results are unused, and the power behind them."""

import argparse
import collections
import json
import os
import re
import sys

from netlist_activity import InputError, KIT_CELL, read_liberty, read_netlist, read_power

OPERAND_LINE = re.compile(r"^OPERAND (\S+) width (\d+) cycles (\d+) used_cycles (\d+) changes (\d+) changed_bits (\d+) "
                          r"idle_changes (\d+) idle_bits (\d+) unused_bits (\d+)$")

# Registers of the routed netlist that hold each probed operand, and the enable that uses it
OPERANDS = [
    ("normal.covariance.beat_offset", r"u_neighbor_search\.u_writer\.(slot_offset\[0\]|beat)\[", "beat_take"),
    ("normal.covariance.sums", r"u_normal_pipeline\.u_covariance\.(count|first_sum|square_sum|cross_sum)\[",
     "sums_valid"),
    ("normal.loop.square_operand", r"u_normal_pipeline\.u_loop\.square_operand\[", "op_valid"),
    ("normal.loop.cross_operand", r"u_normal_pipeline\.u_loop\.cross_operand_[ab]\[", "op_valid"),
    ("normal.loop.partial_products",
     r"u_normal_pipeline\.u_loop\.g_(multiplier|square)\[\d\]\.u_(multiplier|square)\."
     r"(low_q|middle_q|high_q|high_square_q|high_low_q|low_square_q)\[", "mh_valid"),
    ("normal.rsqrt.square_operand", r"u_normal_pipeline\.u_rsqrt\.square_operand\[", "valid[2]"),
    ("normal.rsqrt.refine_operands", r"u_normal_pipeline\.u_rsqrt\.(fraction_q|seed_square_q)\[", "valid[6]"),
    ("normal.rsqrt.newton_operands", r"u_normal_pipeline\.u_rsqrt\.(seed\[8\]|u_refine\.result)\[", "valid[8]"),
    ("normal.rsqrt.scale_operands", r"u_normal_pipeline\.u_rsqrt\.(unit_operand|u_newton\.result)\[", "valid[10]"),
    ("normal.orient.projection", r"u_normal_pipeline\.u_orient\.(normal|view_offset)\[", "valid[1]"),
    ("search.lanes.candidate_word", r"u_point_store\.rdata\[", "lane_valid && lane_active[0]"),
    ("search.lanes.query", r"u_neighbor_search\.u_fetch\.(context_key|context_index|context_coord|"
                           r"token_word\[4\]|token_half\[4\]|token_parity\[4\])\[", "lane_valid && lane_active[0]"),
    ("refine.vote.label_words", r"u_labels[0-3]\.rdata\[", "delay_valid[2]"),
    ("refine.vote.lane_select", r"u_label_refine\.delay\[", "delay_valid[2]"),
    ("refine.score.counts", r"u_label_refine\.u_vote\.counts\[", "count_valid"),
    ("refine.score.normal_word", r"u_normals\.rdata\[|u_label_refine\.u_vote\.count_tag\[", "count_valid"),
]


def read_operands(path):
    counts = {}
    ended = False
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line == "OPERAND_END":
                    ended = True
                elif line.startswith("OPERAND ") and not line.split()[1].startswith("gate:"):
                    match = OPERAND_LINE.match(line)
                    if not match:
                        raise InputError("%s: unparsed line: %s" % (path, line))
                    values = [int(value) for value in match.groups()[1:]]
                    counts[match.group(1)] = dict(zip(["width", "cycles", "used_cycles", "changes", "changed_bits",
                                                       "idle_changes", "idle_bits", "unused_bits"], values))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not ended:
        raise InputError("%s: the probe run did not end" % path)
    missing = [name for name, _, _ in OPERANDS if name not in counts]
    if missing:
        raise InputError("%s: no counts for %s" % (path, ", ".join(missing)))
    return counts


def fanout_cone(netlist, starts):
    """Combinational cells reached from the outputs of the start registers, up to registers, gates and macros."""
    cone = set()
    queue = collections.deque(net for name in starts for net in netlist.outputs(name))
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in netlist.loads.get(net, []):
            master = netlist.instances[name][0]
            cell = netlist.cells[master]
            if not KIT_CELL.search(master) or cell.sequential or cell.clock_gate or name in cone:
                continue
            cone.add(name)
            queue.extend(netlist.outputs(name))
    return cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the sign-off run with the power check")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--probe-log", required=True, help="log of the probe bench's workload run")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    def fail(message):
        print("operand activity: %s" % message)
        print("operand activity: FAIL")
        return 1

    try:
        print("operand activity: reading %s" % args.probe_log, flush=True)
        counts = read_operands(args.probe_log)
        cells = read_liberty(args.liberty)
        netlist = read_netlist(os.path.join(args.run, "layout", "final.v"), cells)
        power = read_power(os.path.join(args.run, "power", "instances.tsv"))
    except InputError as error:
        return fail(error)

    registers = [name for name, (master, _) in netlist.instances.items() if netlist.cells[master].sequential
                 and not netlist.cells[master].clock_gate]
    results = []
    print()
    print("%-30s %5s %5s %8s %8s %8s %8s %6s %9s %9s" % ("Operand", "Regs", "Bits", "Used", "Toggling", "Idle",
                                                        "Unused", "Cone", "Cone mW", "Unused mW"))
    for name, pattern, enable in OPERANDS:
        matcher = re.compile("^(%s)" % pattern)
        starts = [register for register in registers if matcher.match(register)]
        if not starts:
            return fail("no register of the netlist matches %s (%s)" % (pattern, name))
        cone = fanout_cone(netlist, starts)
        missing = [cell for cell in cone if cell not in power]
        if missing:
            return fail("no power for %s" % missing[0])
        cone_power = sum(power[cell][1] + power[cell][2] for cell in cone)
        count = counts[name]
        cycles = count["cycles"]
        toggled = count["changed_bits"]
        unused_share = count["unused_bits"] / toggled if toggled else 0.0
        result = {
            "operand": name,
            "enable": enable,
            "registers": len(starts),
            "width": count["width"],
            "used_share": count["used_cycles"] / cycles,
            "toggle_share": count["changes"] / cycles,
            "idle_toggle_share": count["idle_changes"] / cycles,
            "unused_bit_share": unused_share,
            "cone_cells": len(cone),
            "cone_power_w": cone_power,
            "unused_power_w": cone_power * unused_share,
            "counts": count,
        }
        results.append(result)
        print("%-30s %5d %5d %7.1f%% %7.1f%% %7.2f%% %7.1f%% %6d %9.4f %9.4f" % (
            name, len(starts), count["width"], 100 * result["used_share"], 100 * result["toggle_share"],
            100 * result["idle_toggle_share"], 100 * unused_share, len(cone), 1e3 * cone_power,
            1e3 * result["unused_power_w"]))
    total = sum(result["unused_power_w"] for result in results)
    print("FIGURE operand_unused_cone_mw %.4f" % (1e3 * total))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"run": os.path.abspath(args.run), "operands": results}, handle, indent=1, sort_keys=True)
            handle.write("\n")
        print("operand activity: written to %s" % args.json)
    print("operand activity: PASS (%d operands, %.4f mW of cone power on unused toggles)" % (len(results), 1e3 * total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
