#!/usr/bin/env python3
"""Power of the sign-off's workload by group and by unit."""

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

from report_cells import kind_of

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_TREE_NAMES = r"^(clkbuf|clkload|clkinv)"
UNIT = re.compile(r"^(u_\w+)\.")
GROUPS = ["clock network", "sequential", "combinational", "leakage"]

# Kinds that draw no power, left out of the unit table while they draw none
EMPTY_KINDS = {"fill", "decap", "tap", "endcap"}

# The power check's own groups each hold their cells' leakage too
FIGURES = {"clock network": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw"}

# Sums of a row's columns and of the groups may differ by rounding alone
TOLERANCE = 1e-3


class PowerError(Exception):
    pass


def read_instances(path):
    """Rows of the per-instance power report, in watts."""
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                raise PowerError("%s: the header is %s, not %s" % (path, header, COLUMNS))
            rows = []
            seen = set()
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(COLUMNS):
                    raise PowerError("%s line %d: %d fields, not %d" % (path, number, len(fields), len(COLUMNS)))
                try:
                    internal, switching, leakage, total = (float(field) for field in fields[2:])
                except ValueError:
                    raise PowerError("%s line %d: unparsed power in %s" % (path, number, "\t".join(fields)))
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise PowerError("%s line %d: power that is not a number" % (path, number))
                if abs(internal + switching + leakage - total) > TOLERANCE * max(abs(total), 1e-9):
                    raise PowerError("%s line %d: the columns do not add up to total_w" % (path, number))
                if fields[0] in seen:
                    raise PowerError("%s line %d: instance %s twice" % (path, number, fields[0]))
                seen.add(fields[0])
                rows.append((fields[0], fields[1], internal, switching, leakage))
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error))
    if not rows:
        raise PowerError("%s lists no instance" % path)
    return rows


def read_clock_tree(path):
    """Cells of every clock's network from the clock-tree measurement's log."""
    cells = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if line.startswith("Tree: ") and len(words) == 6:
                    cells.add(words[3])
    except OSError as error:
        raise PowerError("cannot read %s: %s" % (path, error))
    if not cells:
        raise PowerError("%s lists no clock network cell" % path)
    return cells


def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise PowerError("cannot read the figures of %s: %s" % (path, error))
    wanted = ["power_mw", "macro_power_mw", "leakage_power_mw"] + list(FIGURES.values())
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError("%s has no figure %s" % (path, ", ".join(missing)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the power check's per-instance report (power/instances.tsv of a sign-off run)")
    parser.add_argument("--figures", help="the run's report.json, to hold the sums against its power figures")
    parser.add_argument("--clock-tree", help="a log of the clock-tree measurement, whose walk names the clock "
                                             "network's cells; without it they are the clock gates and the cells "
                                             "named as the tree builder names them")
    parser.add_argument("--clock-names", default=CLOCK_TREE_NAMES,
                        help="names of the tree builder's cells (default: %(default)s)")
    parser.add_argument("--json", help="also write the breakdown here")
    args = parser.parse_args()

    try:
        print("power breakdown: reading %s" % args.report, flush=True)
        rows = read_instances(args.report)
        tree_cells = read_clock_tree(args.clock_tree) if args.clock_tree else None
        figures = read_figures(args.figures) if args.figures else None
    except PowerError as error:
        print("power breakdown: %s" % error)
        print("power breakdown: FAIL")
        return 1
    clock_names = re.compile(args.clock_names)

    # Sort each standard cell into its group and its unit
    groups = collections.Counter()
    with_leakage = collections.Counter()
    columns = collections.Counter()
    units = collections.Counter()
    cells = collections.Counter()
    macros = collections.Counter()
    for name, master, internal, switching, leakage in rows:
        if not KIT_CELL.search(master):
            macros["internal"] += internal
            macros["switching"] += switching
            macros["leakage"] += leakage
            macros["count"] += 1
            continue
        in_tree = name in tree_cells if tree_cells is not None else bool(clock_names.search(name))
        if CLOCK_GATE.search(master) or in_tree:
            group = "clock network"
        elif REGISTER.search(master):
            group = "sequential"
        else:
            group = "combinational"
        groups[group] += internal + switching
        groups["leakage"] += leakage
        with_leakage[group] += internal + switching + leakage
        columns["internal"] += internal
        columns["switching"] += switching
        columns["leakage"] += leakage
        match = UNIT.match(name)
        unit = match.group(1) if match else "no unit: " + kind_of(name, master)
        units[unit] += internal + switching + leakage
        cells[unit] += 1

    standard = sum(groups.values())
    milliwatts = lambda watts: 1e3 * watts
    print()
    print("Standard cells by group, mW")
    print()
    print("%-34s %10s %7s" % ("Group", "Power", "Share"))
    for group in GROUPS:
        print("%-34s %10.3f %6.1f%%" % (group, milliwatts(groups[group]), 100.0 * groups[group] / standard))
    print("%-34s %10.3f %6.1f%%" % ("standard cells", milliwatts(standard), 100.0))
    print("%-34s %10.3f" % ("SRAM macros, their own rows", milliwatts(sum(macros[key] for key in
                                                                            ("internal", "switching", "leakage")))))
    print()
    print("Standard cells by unit, mW")
    print()
    print("%-42s %8s %10s %7s" % ("Unit or cells without one", "Cells", "Power", "Share"))
    for unit, power in sorted(units.items(), key=lambda item: (-item[1], item[0])):
        if power == 0 and unit.split(": ")[-1] in EMPTY_KINDS:
            continue
        print("%-42s %8d %10.3f %6.1f%%" % (unit, cells[unit], milliwatts(power), 100.0 * power / standard))
    print()

    print("FIGURE standard_cell_power_mw %.3f" % milliwatts(standard))
    for group in GROUPS:
        print("FIGURE %s_mw %.3f" % (group.replace(" ", "_"), milliwatts(groups[group])))

    # Hold the sums against the power check's own figures
    failures = []
    if figures:
        expected = figures["power_mw"] - figures["macro_power_mw"]
        print("power breakdown: standard cells %.3f mW, the check's power_mw less macro_power_mw %.3f mW"
              % (milliwatts(standard), expected))
        if abs(milliwatts(standard) - expected) > TOLERANCE * expected:
            failures.append("the instances add up to %.3f mW of standard cells, the check's figures to %.3f mW"
                            % (milliwatts(standard), expected))
        for group, figure in FIGURES.items():
            print("power breakdown: %s with its leakage %.3f mW, the check's %s %.3f mW"
                  % (group, milliwatts(with_leakage[group]), figure, figures[figure]))

    if args.json:
        result = {
            "report": os.path.abspath(args.report),
            "definitions": {
                "clock network": "internal_w + switching_w of the clock gates (masters ICG*) and of the clock "
                                 "tree's cells (%s)" % ("cells that the walk in %s names" % args.clock_tree
                                                         if args.clock_tree else "names matching " + args.clock_names),
                "sequential": "internal_w + switching_w of the registers (masters DFF*, SDF*, DHL*, DLL*, ASYNC*)",
                "combinational": "internal_w + switching_w of every other cell of the kit",
                "leakage": "leakage_w of every cell of the kit",
                "units": "total_w of the kit's cells by the first part of the instance name (u_*); cells without "
                         "one are grouped by the kind that their name or master gives",
            },
            "standard_cells_mw": milliwatts(standard),
            "groups_mw": {group: milliwatts(groups[group]) for group in GROUPS},
            "groups_with_leakage_mw": {group: milliwatts(with_leakage[group]) for group in FIGURES},
            "columns_mw": {column: milliwatts(value) for column, value in columns.items()},
            "units_mw": {unit: milliwatts(power) for unit, power in sorted(units.items())},
            "unit_cells": dict(sorted(cells.items())),
            "macros_mw": milliwatts(sum(macros[key] for key in ("internal", "switching", "leakage"))),
            "macro_instances": macros["count"],
        }
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=2, sort_keys=True)
            handle.write("\n")
        print("power breakdown: written to %s" % args.json)

    for failure in failures:
        print("power breakdown: %s" % failure)
    if failures:
        print("power breakdown: FAIL")
        return 1
    print("power breakdown: PASS (%d instances, %.3f mW of standard cells)" % (len(rows), milliwatts(standard)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
