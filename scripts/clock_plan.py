#!/usr/bin/env python3
"""Estimate of the gated clock distribution from a sign-off run's power check and the gates' open shares."""

import argparse
import collections
import csv
import math
import re
import sys

from netlist_activity import InputError, KIT_CELL, read_liberty, read_netlist, read_power

SRAMS = ["u_point_store", "u_hash_grid", "u_neighbors0", "u_neighbors1", "u_normals", "u_labels0", "u_labels1",
         "u_labels2", "u_labels3"]
PHASES = ["u_loader_gate", "u_search_gate", "u_normal_gate", "u_refine_gate", "u_walk_gate"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_places(path):
    """Lower-left corner of every component of a DEF, in um."""
    places = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        raise InputError("%s: no placed component" % path)
    return places


def read_shares(path):
    shares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                raise InputError("%s: unparsed line %s" % (path, line.strip()))
            shares[fields[0]] = float(fields[1])
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder with layout/ and power/")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gates", required=True, help="power run 3's gate table (unit of each register gate)")
    parser.add_argument("--shares", required=True, help="open shares of the new gates (make gate-shares)")
    parser.add_argument("--root", default="u_root_gate.u_cell")
    parser.add_argument("--trunk-uw-per-um", type=float, default=0.2,
                        help="power of a buffered M5 trunk per um at every clock cycle, in uW")
    parser.add_argument("--trunk-um-per-buffer", type=float, default=60.0)
    parser.add_argument("--csv", help="table of the branches")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = read_netlist(args.run + "/layout/final.v", cells)
    power = read_power(args.run + "/power/instances.tsv")
    places = read_places(args.run + "/layout/final.def")
    shares = read_shares(args.shares)
    with open(args.gates) as handle:
        gate_unit = {row["gate"]: row["unit"] for row in csv.DictReader(handle)}
    print("clock plan: %d cells, %d instances with power, %d gates with an open share" %
          (len(netlist.instances), len(power), len(shares)))

    # Sort each sink of the root gate's tree into the branch that the new network gives it
    def branch(name):
        master = netlist.instances[name][0]
        top = name.split(".")[0]
        if top in SRAMS:
            return top
        cell = netlist.cells.get(master)
        if cell is None or not KIT_CELL.search(master):
            return top
        if cell.clock_gate:
            unit = gate_unit.get(name, top)
            if name.split(".")[0] in PHASES:
                return name.split(".")[0]
            return unit
        if cell.sequential:
            return top
        return None

    down = {}
    tree = set()

    def walk(net):
        found = collections.Counter()
        for name, pin in netlist.loads.get(net, []):
            sink = branch(name)
            if sink is None:
                tree.add(name)
                below = collections.Counter()
                for output in netlist.outputs(name):
                    below.update(walk(output))
                down[name] = below
                found.update(below)
            else:
                found[sink] += 1
        return found

    if args.root not in netlist.instances:
        raise InputError("no root gate %s" % args.root)
    sinks = walk(netlist.outputs(args.root)[0])
    attributed = collections.Counter()
    places_of = collections.defaultdict(list)
    for cell in tree:
        watts = sum(power[cell][1:4])
        count = sum(down[cell].values())
        for sink, number in down[cell].items():
            attributed[sink] += watts * number / count
    for name, _ in netlist.loads.get(netlist.outputs(args.root)[0], []):
        pass
    for name in netlist.instances:
        top = name.split(".")[0]
        if name in places:
            places_of[top].append(places[name])
    total = sum(sum(power[cell][1:4]) for cell in tree)
    root_share = shares.get(args.root)
    if root_share is None:
        raise InputError("no open share of the root gate %s" % args.root)
    print("clock plan: %d tree cells below %s take %.3f mW, open %.1f%%" %
          (len(tree), args.root, total * 1e3, 100 * root_share))

    # Place the cluster at the weighted median of the branches' centres and the clock port
    def centre(unit):
        points = places_of.get(unit) or places_of.get(unit.replace("_gate", ""))
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    rows = []
    for sink in sorted(attributed, key=lambda s: -attributed[s]):
        if sink in SRAMS:
            gate = sink + ".u_gate.u_cell"
        elif sink in PHASES:
            gate = sink + ".u_cell"
        else:
            gate = None
        if gate is not None:
            share = shares.get(gate)
            if share is None:
                raise InputError("no open share of %s" % gate)
        else:
            named = [value for key, value in shares.items() if key.startswith(sink + ".")]
            if not named:
                raise InputError("no gate of %s in the shares" % sink)
            share = max(named)
            gate = "%s (%d gates, the most open)" % (sink, len(named))
        rows.append([sink, gate, sinks[sink], attributed[sink], share, centre(sink if sink not in PHASES else
                                                                             sink.replace("_gate", ""))])
    ends = [(r[5], r[4]) for r in rows if r[5] is not None]
    port = places.get("clk")
    def median(index):
        items = sorted(((point[index], weight) for point, weight in ends), key=lambda item: item[0])
        half = sum(weight for _, weight in items) / 2
        acc = 0.0
        for value, weight in items:
            acc += weight
            if acc >= half:
                return value
    cluster = (median(0), median(1))
    print("clock plan: cluster at about (%.1f, %.1f) um" % cluster)

    saved = 0.0
    added = 0.0
    buffers = 0
    out = []
    for sink, gate, count, watts, share, point in rows:
        now = watts * 1e3
        new = now * share / root_share
        trunk = 0.0
        length = 0.0
        if point is not None:
            length = abs(point[0] - cluster[0]) + abs(point[1] - cluster[1])
            trunk = length * args.trunk_uw_per_um * share * 1e-3
            buffers += int(math.ceil(length / args.trunk_um_per_buffer))
        saved += now - new
        added += trunk
        out.append((sink, gate, count, now, share, new, length, trunk))
        print("clock plan: %-16s %4d sinks, %.4f mW now, open %5.1f%% -> %.4f mW, trunk %5.1f um %.4f mW" %
              (sink, count, now, 100 * share, new, length, trunk))
    print("FIGURE clock_plan_tree_below_root_mw %.3f" % (total * 1e3))
    print("FIGURE clock_plan_saving_mw %.3f" % (saved - added))
    print("FIGURE clock_plan_trunk_mw %.3f" % added)
    print("FIGURE clock_plan_trunk_buffers %d" % buffers)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["branch", "gate", "sinks", "now_mw", "open_share", "gated_mw", "trunk_um", "trunk_mw"])
            for row in out:
                writer.writerow([row[0], row[1], row[2], "%.4f" % row[3], "%.4f" % row[4], "%.4f" % row[5],
                                 "%.1f" % row[6], "%.4f" % row[7]])


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit("clock plan: %s" % error)
