#!/usr/bin/env python3
# DRC window coverage
#
# Lists which windows of the die the sign-off's DRC runs checked, from the window layouts that
# each run leaves in its drc/ folder, and the markers of each run by rule. Which rules count is the
# sign-off's judgement (its drc check), not this script's. A window
# layout holds every shape that touches its window, so the window is found from the narrow
# extents of its layers.
#
# With --die-report, it also reads the markers of the flow's DRC deck run over the whole die (the
# stand-in for the windows that the draws leave out, see make drc-die), places each marker in its
# window, and fails on a marker of any rule that the draws' runs did not report: those runs passed
# the sign-off's drc check with the rules they list, so a rule seen only in the whole-die run would
# be one that the check was never shown on this layout. A report that cannot be read, an item
# outside every window or in a cell with no path to the top cell fails as well.

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        # Long wires and the grid reach past the window, so only the narrow extents count
        if box.width() < 2.5 * width / columns:
            xs.append(box.center().x)
        if box.height() < 2.5 * height / rows:
            ys.append(box.center().y)
    if not xs or not ys:
        raise ValueError(f"{path}: no window found")
    center = db.DPoint(sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2])
    column = min(int(center.x / (width / columns)), columns - 1)
    row = min(int(center.y / (height / rows)), rows - 1)
    return column, row


def value_box(value):
    """The box of one marker value, in its cell's coordinates, or None if it has no shape."""
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        point = value.text().position()
        return db.DBox(point, point)
    return None


def rule_name(category):
    """A category's rule, named as the sign-off's marker list names it. The deck leaves one name
    blank (M1.S.2), whose description names it, and gives a few the rule twice followed by the
    description (LIG.LISD.S.7LIG.LISD.S.7 : ...), where a comma is missing."""
    name = category.name().strip()
    if not name:
        name = category.description.split(":")[0].strip()
    if not name:
        raise ValueError("a category has neither a name nor a described rule")
    name = name.split(" : ")[0].split()[0]
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def top_transforms(database, cell_id, top_id, depth=0):
    """Every transformation from a cell of the report to its top cell."""
    if cell_id == top_id:
        return [db.DCplxTrans()]
    if depth > 64:
        raise ValueError("report cells nest deeper than 64 levels")
    cell = database.cell_by_id(cell_id)
    found = []
    for reference in cell.each_reference():
        for upper in top_transforms(database, reference.parent_cell_id, top_id, depth + 1):
            found.append(upper * reference.trans)
    if not found:
        raise ValueError(f"report cell {cell.name()} has no path to the top cell")
    return found


def die_markers(path, columns, rows, width, height):
    """Markers of a whole-die report as {rule: {(column, row): count}}."""
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such report")
    database = rdb.ReportDatabase("")
    database.load(path)
    top_name = database.top_cell_name
    top_ids = [cell.rdb_id() for cell in database.each_cell() if cell.name() == top_name]
    if top_name and not top_ids:
        # Markers all in the top cell: the report may hold no cell entry for it
        top_ids = [None]
    top_id = top_ids[0] if top_ids else None
    markers = {}
    transforms = {}
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        cell_id = item.cell_id()
        if cell_id not in transforms:
            cell = database.cell_by_id(cell_id)
            if cell is None or cell.name() == top_name:
                transforms[cell_id] = [db.DCplxTrans()]
            else:
                transforms[cell_id] = top_transforms(database, cell_id, top_id)
        boxes = [box for box in (value_box(value) for value in item.each_value()) if box is not None]
        if not boxes:
            raise ValueError(f"{path}: a marker of {rule} has no shape")
        box = db.DBox()
        for part in boxes:
            box += part
        for trans in transforms[cell_id]:
            center = (trans * box).center()
            if not (0 <= center.x <= width and 0 <= center.y <= height):
                raise ValueError(f"{path}: a marker of {rule} at {center} lies outside the die")
            column = min(int(center.x / (width / columns)), columns - 1)
            row = min(int(center.y / (height / rows)), rows - 1)
            windows = markers.setdefault(rule, {})
            windows[(column, row)] = windows.get((column, row), 0) + 1
    return markers


def logic_cells(path, columns, rows, width, height):
    """Placed cells by window from a DEF, fill, taps and decaps left out, by their origins."""
    counts = {}
    in_components = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    units = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if not match or re.search(r"FILL|TAP|DECAP", match.group(2)):
                    continue
                if match.group(2).startswith("fakeram"):
                    continue
                x = int(match.group(3)) / units
                y = int(match.group(4)) / units
                column = min(max(int(x / (width / columns)), 0), columns - 1)
                row = min(max(int(y / (height / rows)), 0), rows - 1)
                counts[(column, row)] = counts.get((column, row), 0) + 1
    if units is None or not in_components:
        raise ValueError(f"{path}: no units or no components")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of signoff runs with a drc check")
    parser.add_argument("--die", nargs=2, type=float, default=(218.592, 174.96))
    parser.add_argument("--windows", nargs=2, type=int, default=(22, 18), help="columns and rows")
    parser.add_argument("--min-share", type=float, default=0.0, help="fail under this share of windows")
    parser.add_argument("--die-report", help="report of the flow's DRC deck over the whole die")
    parser.add_argument("--def", dest="def_file", help="routed DEF: print the share checked by cells in a window")
    arguments = parser.parse_args()

    columns, rows = arguments.windows
    covered = {}
    for run in arguments.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
        if not paths:
            print(f"drc_windows: FAIL, no window layouts in {run}/drc")
            return 1
        found = set()
        for path in paths:
            window = window_of(path, columns, rows, *arguments.die)
            found.add(window)
            covered.setdefault(window, []).append(os.path.basename(run.rstrip("/")))
        print(f"drc_windows: {run}: {len(paths)} windows, {len(found)} distinct")

    total = columns * rows
    print(f"drc_windows: {len(covered)} of {total} windows checked ({100.0 * len(covered) / total:.1f}%)")
    print("drc_windows: map, row 0 at the bottom ('#' checked, '.' not)")
    for row in reversed(range(rows)):
        print(f"  {row:2d} " + "".join("#" if (column, row) in covered else "." for column in range(columns)))
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in covered]
    print("drc_windows: not checked (column, row): " + " ".join(f"{c},{r}" for c, r in missing))
    if arguments.def_file:
        try:
            counts = logic_cells(arguments.def_file, columns, rows, *arguments.die)
        except (OSError, ValueError) as error:
            print(f"drc_windows: FAIL, {error}")
            return 1
        print("drc_windows: windows checked, by the placed cells in them (no fill, taps or SRAMs)")
        bands = [(0, 0), (1, 49), (50, 149), (150, 249), (250, None)]
        for low, high in bands:
            members = [(c, r) for r in range(rows) for c in range(columns)
                       if counts.get((c, r), 0) >= low and (high is None or counts.get((c, r), 0) <= high)]
            checked = sum(1 for window in members if window in covered)
            label = f"{low}" if high == low else (f"{low} to {high}" if high is not None else f"{low} or more")
            print(f"  {label:12s} cells: {checked:3d} of {len(members):3d} windows checked")
    draw_rules = set()
    for run in arguments.runs:
        rules = {}
        with open(os.path.join(run, "drc", "violations.txt")) as source:
            for line in source:
                if line.strip():
                    rule = line.split()[0]
                    rules[rule] = rules.get(rule, 0) + 1
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items(), key=lambda item: -item[1]))
        print(f"drc_windows: {os.path.basename(run.rstrip('/'))}: {sum(rules.values())} markers: {listed}")
        draw_rules.update(rules)
    status = 0
    if len(covered) < arguments.min_share * total:
        print(f"drc_windows: FAIL, under {100 * arguments.min_share:.0f}% of the windows")
        status = 1
    if arguments.die_report:
        try:
            markers = die_markers(arguments.die_report, columns, rows, *arguments.die)
        except Exception as error:  # an unreadable report is a failed check
            print(f"drc_windows: FAIL, whole-die report: {error}")
            return 1
        print(f"drc_windows: whole die, {arguments.die_report}: markers by rule, in the windows the draws "
              "checked / not checked")
        new_rules = []
        for rule in sorted(markers, key=lambda name: -sum(markers[name].values())):
            windows = markers[rule]
            inside = sum(count for window, count in windows.items() if window in covered)
            outside = sum(count for window, count in windows.items() if window not in covered)
            mark = "" if rule in draw_rules else "  NOT IN THE DRAWS"
            print(f"  {rule:16s} {inside:7d} / {outside:7d}  in {len(windows)} windows{mark}")
            if rule not in draw_rules:
                new_rules.append(rule)
        print(f"drc_windows: whole die: {sum(sum(w.values()) for w in markers.values())} markers in "
              f"{len(markers)} rules")
        for rule in new_rules:
            places = " ".join(f"{c},{r}" for c, r in sorted(markers[rule]))
            print(f"drc_windows: FAIL, rule {rule} has markers that no draw reported, in windows {places}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
