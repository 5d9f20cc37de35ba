#!/usr/bin/env python3
"""Clock activity of each register clock gate at the sign-off's workload."""

import argparse
import collections
import csv
import json
import os
import re
import sys

import numpy

from netlist_activity import (InputError, KIT_CELL, read_activity, read_figures, read_liberty, read_netlist,
                              read_power, rtl_base, unit_of)

NO_GATE = "free_running"
FIGURES = ["workload_ns", "power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw"]
OPERAND_LINE = re.compile(r"^OPERAND (\S+) width (\d+) cycles (\d+) used_cycles (\d+) changes (\d+) changed_bits (\d+) "
                          r"idle_changes (\d+) idle_bits (\d+) unused_bits (\d+)$")

# A fit of the registers' internal power that leaves more than this share unexplained is not used
FIT_LIMIT = 0.10
FIT_MINIMUM = 30


class Gate:
    def __init__(self, name, parent, level):
        self.name = name
        self.parent = parent
        self.level = level
        self.registers = []
        self.macros = []
        self.tree = []
        self.children = []
        self.loads = {}


def walk_clock(netlist, clock):
    """Gates, tree cells and sinks below the clock port; each sink and tree cell goes to its nearest gate."""
    if clock not in netlist.ports:
        raise InputError("the netlist has no port %s" % clock)
    gates = {NO_GATE: Gate(NO_GATE, None, 0)}
    queue = collections.deque([(clock, NO_GATE)])
    seen_nets = set()
    seen_cells = set()
    data_pins = []
    while queue:
        net, gate = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            if not KIT_CELL.search(master):
                gates[gate].macros.append(name)
                continue
            if cell.clock_gate:
                if pin not in cell.clock_pins:
                    data_pins.append("%s/%s" % (name, pin))
                    continue
                if name in gates:
                    raise InputError("clock gate %s reached twice" % name)
                gates[name] = Gate(name, gate, gates[gate].level + 1)
                gates[gate].children.append(name)
                for output in netlist.outputs(name):
                    queue.append((output, name))
                continue
            if cell.sequential:
                if pin in cell.clock_pins:
                    gates[gate].registers.append(name)
                else:
                    data_pins.append("%s/%s" % (name, pin))
                continue
            if name in seen_cells:
                continue
            seen_cells.add(name)
            gates[gate].tree.append(name)
            loads = []
            for output in netlist.outputs(name):
                queue.append((output, gate))
                loads += [load for load, _ in netlist.loads.get(output, [])]
            gates[gate].loads[name] = loads
    return gates, data_pins


def exclusive_tree(gate, registers):
    """Tree cells of a gate whose every load, through further tree cells, is one of its registers."""
    own = set(gate.registers)
    verdicts = {}

    def exclusive(cell):
        if cell not in verdicts:
            verdicts[cell] = False
            verdicts[cell] = all(load in own or (load in gate.loads and exclusive(load)) for load in gate.loads[cell])
        return verdicts[cell]

    return [cell for cell in gate.tree if exclusive(cell)]


def rate(activity, key):
    if key not in activity:
        raise InputError("no activity for %s" % key)
    return activity[key][0]


def register_pins(netlist, name):
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    clock_pin = sorted(cell.clock_pins)[0]
    outputs = [pin for pin in cell.outputs if pin in pins]
    if not outputs:
        raise InputError("register %s has no connected output" % name)
    data = "D" if "D" in pins else None
    return clock_pin, outputs[0], data


def fit_clock_energy(registers, power):
    """Internal energy per clock toggle of each register master, by least squares over its registers.

    Each register's internal power is taken as a * clock rate + b * output rate + c * data rate.
    """
    by_master = collections.defaultdict(list)
    for name, (clock_rate, output_rate, data_rate) in registers.items():
        by_master[power[name][0]].append((clock_rate, output_rate, data_rate, power[name][1]))
    energies = {}
    for master, rows in sorted(by_master.items()):
        matrix = numpy.array([row[:3] for row in rows])
        internal = numpy.array([row[3] for row in rows])
        # Too few registers to fit: all of their internal power is put on the clock
        if len(rows) < FIT_MINIMUM:
            clock_energy = internal.sum() / max(matrix[:, 0].sum(), 1e-30)
            energies[master] = (float(clock_energy), 0.0, 0.0, 0.0, len(rows))
            continue
        coefficients, _, _, _ = numpy.linalg.lstsq(matrix, internal, rcond=None)
        residual = numpy.abs(matrix @ coefficients - internal).sum() / max(internal.sum(), 1e-30)
        energies[master] = (float(coefficients[0]), float(coefficients[1]), float(coefficients[2]), residual, len(rows))
    return energies


def fit_gate_energy(gates, netlist, activity, power):
    """Internal energy of a register clock gate per toggle of its input and of its output clock."""
    rows = []
    for gate in gates.values():
        if gate.name == NO_GATE or gate.name.startswith("u_") or gate.children or gate.macros:
            continue
        master = netlist.instances[gate.name][0]
        cell = netlist.cells[master]
        clock_pin = sorted(cell.clock_pins)[0]
        rows.append((rate(activity, "%s.%s" % (gate.name, clock_pin)),
                     rate(activity, "%s.%s" % (gate.name, cell.outputs[0])), power[gate.name][1]))
    if not rows:
        raise InputError("no register clock gate")

    # Too few gates to fit: all of their internal power is put on the input clock
    if len(rows) < FIT_MINIMUM:
        return sum(row[2] for row in rows) / max(sum(row[0] for row in rows), 1e-30), 0.0
    matrix = numpy.array([row[:2] for row in rows])
    internal = numpy.array([row[2] for row in rows])
    coefficients, _, _, _ = numpy.linalg.lstsq(matrix, internal, rcond=None)
    return float(coefficients[0]), float(coefficients[1])


def read_changes(path):
    """Cycles with any change of each probed group, from a run of the probe bench."""
    changes = {}
    ended = False
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line == "OPERAND_END":
                    ended = True
                if line.startswith("OPERAND ") and line.split()[1].startswith("gate:"):
                    match = OPERAND_LINE.match(line)
                    if not match:
                        raise InputError("%s: unparsed line: %s" % (path, line))
                    changes[match.group(1)[5:]] = (int(match.group(3)), int(match.group(5)))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not ended:
        raise InputError("%s: the probe run did not end" % path)
    if not changes:
        raise InputError("%s: no group counts" % path)
    return changes


def probe_text(groups, prefix):
    """A probe bench that counts, for each group, the cycles in which any of its RTL variables changes."""
    lines = ["// Change counts of clock-gate groups, written by scripts/clock_activity.py", "`timescale 1ns/1ps", "",
             "module clock_group_probe;", ""]
    for index, group in enumerate(groups):
        variables = sorted({rtl_base(register) for register in group["register_names"] if register.startswith("u_")})
        value = ", ".join("{>>{%s.%s}}" % (prefix, variable) for variable in variables)
        width = " + ".join("$bits(%s.%s)" % (prefix, variable) for variable in variables)
        # A group of spare flops alone has no RTL variable, and its tied flops never change
        if not variables:
            value, width = "1'b0", "1"
        lines += ["  operand_probe #(.NAME(\"gate:%s\"), .WIDTH(%s)) u_group_%d (" % (group["key"], width, index),
                  "    .clk      (operand_activity_tb.bench.clk),",
                  "    .counting (operand_activity_tb.counting),",
                  "    .value    ({%s})," % value,
                  "    .used     (1'b1)",
                  "  );", ""]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def summarize(names, limit=3):
    counts = collections.Counter(rtl_base(name) for name in names)
    parts = ["%s (%d)" % (re.sub(r"^u_\w+\.", "", base), count) for base, count in counts.most_common(limit)]
    if len(counts) > limit:
        parts.append("%d more" % (len(counts) - limit))
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the sign-off run with the power check")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--changes", help="log of the probe bench, with the change counts of the groups")
    parser.add_argument("--write-probe", help="write a probe bench for the groups with the most idle clock power")
    parser.add_argument("--probe-groups", type=int, default=40, help="groups in the probe bench (default: %(default)s)")
    parser.add_argument("--probe-prefix", default="operand_activity_tb.bench.dut")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--csv", help="write one row per clock gate here")
    parser.add_argument("--json", help="write the groups and figures here")
    args = parser.parse_args()

    def fail(message):
        print("clock activity: %s" % message)
        print("clock activity: FAIL")
        return 1

    try:
        netlist_path = os.path.join(args.run, "layout", "final.v")
        print("clock activity: reading Liberty, %s" % netlist_path, flush=True)
        cells = read_liberty(args.liberty)
        netlist = read_netlist(netlist_path, cells)
        print("clock activity: %d instances; reading the activity and the power" % len(netlist.instances), flush=True)
        activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        power = read_power(os.path.join(args.run, "power", "instances.tsv"))
        figures = read_figures(os.path.join(args.run, "report.json"), FIGURES)
        changes = read_changes(args.changes) if args.changes else {}

        # Walk the clock network
        gates, data_pins = walk_clock(netlist, args.clock)
        if data_pins:
            raise InputError("%s reaches %d data pins, such as %s" % (args.clock, len(data_pins), data_pins[0]))
        seconds = figures["workload_ns"] * 1e-9
        clock_rate = rate(activity, args.clock)
        clock_cycles = clock_rate * seconds / 2.0
        print("clock activity: %s toggles at %.4g per s, %.0f cycles in %.1f ns; %d gates, %d registers"
              % (args.clock, clock_rate, clock_cycles, figures["workload_ns"], len(gates) - 1,
                 sum(len(gate.registers) for gate in gates.values())), flush=True)

        # Clock, output and data rates of every register, and the clock energy of each master
        registers = {}
        for gate in gates.values():
            for name in gate.registers:
                clock_pin, output_pin, data_pin = register_pins(netlist, name)
                registers[name] = (rate(activity, "%s.%s" % (name, clock_pin)),
                                   rate(activity, "%s.%s" % (name, output_pin)),
                                   rate(activity, "%s.%s" % (name, data_pin)) if data_pin else 0.0)
                if name not in power:
                    raise InputError("no power for register %s" % name)
        energies = fit_clock_energy(registers, power)
        for master, (clock_energy, output_energy, data_energy, residual, count) in energies.items():
            print("clock activity: %s: %.3g fJ per clock toggle, %.3g per output toggle, %.3g per data toggle, "
                  "%.1f%% unexplained, %d registers" % (master, clock_energy * 1e15, output_energy * 1e15,
                                                       data_energy * 1e15, 100 * residual, count))
            if residual > FIT_LIMIT:
                raise InputError("the fit of %s leaves %.1f%% of its internal power unexplained"
                                 % (master, 100 * residual))
        gate_energy = fit_gate_energy(gates, netlist, activity, power)
        print("clock activity: register clock gates: %.3g fJ per input clock toggle, %.3g per output toggle"
              % (1e15 * gate_energy[0], 1e15 * gate_energy[1]))
        for name in netlist.instances:
            if name not in power:
                raise InputError("no power for instance %s" % name)
    except InputError as error:
        return fail(error)

    # Figures of each gate
    def clock_pin_power(names):
        return sum(energies[power[name][0]][0] * registers[name][0] for name in names)

    rows = []
    parts = collections.OrderedDict()
    for gate in gates.values():
        if not gate.registers and not gate.children and gate.name != NO_GATE:
            continue
        if gate.name == NO_GATE:
            gated_rate = clock_rate
            enable_duty = 1.0
            enable_net = "-"
            own = (0.0, 0.0, 0.0)
        else:
            master, pins = netlist.instances[gate.name]
            cell = netlist.cells[master]
            output = cell.outputs[0]
            gated_rate = rate(activity, "%s.%s" % (gate.name, output))
            enable = [pin for pin in pins if pin not in cell.clock_pins and pin != output and pin != "SE"]
            if len(enable) != 1:
                return fail("clock gate %s has enable pins %s" % (gate.name, enable))
            enable_duty = activity.get("%s.%s" % (gate.name, enable[0]), (0.0, 0.0))[1]
            enable_net = pins[enable[0]]
            own = power[gate.name][1:4]
        shares = [registers[name][1] / registers[name][0] for name in gate.registers if registers[name][0] > 0]
        exclusive = exclusive_tree(gate, registers)
        exclusive_power = sum(power[name][1] + power[name][2] for name in exclusive)
        leaf_gate = not gate.children and not gate.macros and gate.name != NO_GATE
        row = {
            "gate": gate.name,
            "master": netlist.instances[gate.name][0] if gate.name in netlist.instances else "-",
            "parent": gate.parent or "-",
            "level": gate.level,
            "enable_net": enable_net,
            "unit": collections.Counter(unit_of(name) for name in gate.registers).most_common(1)[0][0]
                    if gate.registers else "-",
            "registers": len(gate.registers),
            "register_names": gate.registers,
            "child_gates": len(gate.children),
            "macros": len(gate.macros),
            "tree_cells": len(gate.tree),
            "clocked_share": gated_rate / clock_rate,
            "enable_duty": enable_duty,
            "change_share_mean": sum(shares) / len(shares) if shares else 0.0,
            "change_share_max": max(shares) if shares else 0.0,
            "pin_power_w": clock_pin_power(gate.registers),
            "register_power_w": sum(power[name][1] + power[name][2] for name in gate.registers),
            "gate_power_w": own[0] + own[1],
            "tree_power_w": sum(power[name][1] + power[name][2] for name in gate.tree),
            "exclusive_tree_power_w": exclusive_power,
        }
        rows.append(row)

        # A gate of the RTL (root, phase) or no gate: one part for each RTL variable below it, each of
        # which could take an enable of its own. A register gate: one part, keyed by its enable net.
        if gate.name == NO_GATE or gate.name.startswith("u_"):
            by_variable = collections.OrderedDict()
            for name in gate.registers:
                by_variable.setdefault(rtl_base(name), []).append(name)
            for variable, names in by_variable.items():
                parts.setdefault("%s@%s" % (variable, gate.name), []).append(
                    (row, names, exclusive_power * len(names) / len(gate.registers), 0.0))
        else:
            parts.setdefault("%s@%s" % (enable_net, gate.parent), []).append(
                (row, gate.registers, exclusive_power, own[1] if leaf_gate else 0.0))

    # Groups: the parts that share one enable
    groups = []
    for key, members in parts.items():
        names = [name for _, member_names, _, _ in members for name in member_names]
        if not names:
            continue
        clocked = sum(registers[name][0] for name in names) * seconds / 2.0
        toggles = sum(registers[name][1] for name in names) * seconds
        shares = [registers[name][1] / registers[name][0] for name in names if registers[name][0] > 0]
        pins = clock_pin_power(names)
        tree = sum(tree_share for _, _, tree_share, _ in members)
        gate_switching = sum(switching for _, _, _, switching in members)
        group = {
            "key": key,
            "gates": sorted({row["gate"] for row, _, _, _ in members}),
            "parent": members[0][0]["parent"] if not key.endswith("@" + members[0][0]["gate"]) else members[0][0]["gate"],
            "unit": collections.Counter(unit_of(name) for name in names).most_common(1)[0][0],
            "registers": len(names),
            "register_names": names,
            "variables": summarize(names),
            "clocked_share": clocked / len(names) / clock_cycles,
            "clocked_cycles_per_register": clocked / len(names),
            "change_share_mean": toggles / clocked if clocked else 0.0,
            "change_share_max": max(shares) if shares else 0.0,
            "pin_power_w": pins,
            "register_power_w": sum(power[name][1] + power[name][2] for name in names),
            "tree_power_w": tree,
            "gate_switching_w": gate_switching,
            "savable_power_w": pins + tree + gate_switching,
            "new_gate_w": 0.0,
        }

        # Idle share: measured where the probe counted the group, else its upper bound
        if key in changes:
            _, changed = changes[key]
            group["changed_cycles"] = changed
            clocked_cycles = group["clocked_cycles_per_register"]
            group["idle_share"] = max(0.0, 1.0 - changed / clocked_cycles) if clocked_cycles >= 1 else 0.0
            group["idle_from"] = "measured"
        else:
            group["idle_share"] = 1.0 - group["change_share_max"]
            group["idle_from"] = "bound"
        group["idle_power_w"] = group["idle_share"] * group["savable_power_w"]

        # A group without a register gate of its own needs a new gate, whose input clock toggles
        # whenever its parent's does
        if members[0][0]["gate"] == NO_GATE or members[0][0]["gate"].startswith("u_"):
            group["new_gate_w"] = gate_energy[0] * group["clocked_share"] * clock_rate
        group["saving_w"] = group["idle_power_w"] - group["new_gate_w"]
        groups.append(group)

    # Totals against the power check's own figures
    total_pins = sum(group["pin_power_w"] for group in groups)
    total_registers = sum(group["register_power_w"] for group in groups)
    total_tree = sum(row["tree_power_w"] + row["gate_power_w"] for row in rows)
    print()
    print("Clock network of %s: %d gates, %d groups, %d registers, %d tree cells"
          % (args.clock, len(rows) - 1, len(groups), len(registers), sum(row["tree_cells"] for row in rows)))
    print("  registers' power %.3f mW, of which clock pins %.3f mW (fit); gates and tree cells %.3f mW"
          % (1e3 * total_registers, 1e3 * total_pins, 1e3 * total_tree))
    print("  the check's sequential_power_mw %.3f, clock_power_mw %.3f" % (figures["sequential_power_mw"],
                                                                           figures["clock_power_mw"]))

    # Units
    print()
    print("%-24s %6s %9s %9s %9s %9s" % ("Unit", "Regs", "Clocked", "Changed", "Pins mW", "Tree mW"))
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        for name in row["register_names"]:
            entry = units[unit_of(name)]
            entry[0] += 1
            entry[1] += registers[name][0] * seconds / 2.0
            entry[2] += registers[name][1] * seconds
            entry[3] += energies[power[name][0]][0] * registers[name][0]
        trunk = row["gate"] == NO_GATE or row["gate"].startswith("u_")
        units["clock trunk" if trunk else row["unit"]][4] += row["tree_power_w"] + row["gate_power_w"]
    for unit, (count, clocked, toggles, pins, tree) in sorted(units.items(), key=lambda item: -item[1][3]):
        print("%-24s %6d %8.1f%% %8.1f%% %9.3f %9.3f" % (unit, count, 100 * clocked / max(count, 1) / clock_cycles,
                                                         100 * toggles / max(clocked, 1), 1e3 * pins, 1e3 * tree))

    # Groups with the most clock power in cycles without a change
    ranked = sorted(groups, key=lambda group: -group["idle_power_w"])
    print()
    print("%-3s %-44s %-18s %5s %8s %8s %8s %8s %8s %8s" % ("#", "Group", "Unit", "Regs", "Clocked", "Changed",
                                                            "Idle", "Clock mW", "Idle mW", "Save mW"))
    for index, group in enumerate(ranked[:args.top], start=1):
        print("%-3d %-44s %-18s %5d %7.1f%% %7.1f%% %7.1f%%%s %8.3f %8.3f %8.3f" % (
            index, group["key"][:44], group["unit"][:18], group["registers"], 100 * group["clocked_share"],
            100 * group["change_share_mean"], 100 * group["idle_share"], "" if group["idle_from"] == "measured" else "*",
            1e3 * group["savable_power_w"], 1e3 * group["idle_power_w"], 1e3 * group["saving_w"]))
        print("    %s" % group["variables"])
    top_idle = sum(group["idle_power_w"] for group in ranked[:args.top])
    print("FIGURE clock_activity_top%d_idle_mw %.3f" % (args.top, 1e3 * top_idle))
    print("FIGURE clock_activity_top%d_saving_mw %.3f" % (args.top, 1e3 * sum(group["saving_w"]
                                                                           for group in ranked[:args.top])))
    print("FIGURE clock_activity_all_idle_mw %.3f" % (1e3 * sum(group["idle_power_w"] for group in groups)))
    print("FIGURE clock_activity_pin_mw %.3f" % (1e3 * total_pins))
    unmeasured = [group["key"] for group in ranked[:args.top] if group["idle_from"] != "measured"]

    if args.write_probe:
        probed = [group for group in ranked if group["registers"]][:args.probe_groups]
        with open(args.write_probe, "w") as handle:
            handle.write(probe_text(probed, args.probe_prefix))
        print("clock activity: probe bench of %d groups written to %s" % (len(probed), args.write_probe))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            columns = ["gate", "master", "parent", "level", "enable_net", "unit", "registers", "child_gates",
                       "macros", "tree_cells", "clocked_share", "enable_duty", "change_share_mean",
                       "change_share_max", "pin_power_w", "register_power_w", "gate_power_w", "tree_power_w",
                       "exclusive_tree_power_w"]
            writer.writerow(columns + ["variables"])
            for row in rows:
                writer.writerow(["%.4g" % row[column] if isinstance(row[column], float) else row[column]
                                 for column in columns] + [summarize(row["register_names"], 4)])
        print("clock activity: %d gates written to %s" % (len(rows), args.csv))
    if args.json:
        result = {
            "run": os.path.abspath(args.run),
            "clock": args.clock,
            "clock_cycles": clock_cycles,
            "energies_fj": {master: {"clock": 1e15 * values[0], "output": 1e15 * values[1], "data": 1e15 * values[2],
                                     "unexplained": values[3], "registers": values[4]}
                            for master, values in energies.items()},
            "figures": {name: figures[name] for name in FIGURES},
            "groups": [{key: value for key, value in group.items() if key != "register_names"} for group in ranked],
        }
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1, sort_keys=True)
            handle.write("\n")
        print("clock activity: groups written to %s" % args.json)

    if args.changes and unmeasured:
        return fail("the probe did not count %d of the top %d groups, such as %s"
                    % (len(unmeasured), args.top, unmeasured[0]))
    print("clock activity: PASS (%d groups, top %d idle %.3f mW%s)"
          % (len(groups), args.top, 1e3 * top_idle, "" if args.changes else ", idle shares are bounds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
