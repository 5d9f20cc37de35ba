#!/usr/bin/env python3
# DRC window coverage
#
# Lists which windows of the die the sign-off's DRC runs checked, from the window layouts that
# each run leaves in its drc/ folder, and the markers of each run by rule. Which rules count is the
# sign-off's judgement (its drc check), not this script's. A window
# layout holds every shape that touches its window, so the window is found from the narrow
# extents of its layers.

import argparse
import glob
import os
import re
import sys

import klayout.db as db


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="output folders of signoff runs with a drc check")
    parser.add_argument("--die", nargs=2, type=float, default=(218.592, 174.96))
    parser.add_argument("--windows", nargs=2, type=int, default=(22, 18), help="columns and rows")
    parser.add_argument("--min-share", type=float, default=0.0, help="fail under this share of windows")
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
    for run in arguments.runs:
        rules = {}
        with open(os.path.join(run, "drc", "violations.txt")) as source:
            for line in source:
                if line.strip():
                    rule = line.split()[0]
                    rules[rule] = rules.get(rule, 0) + 1
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items(), key=lambda item: -item[1]))
        print(f"drc_windows: {os.path.basename(run.rstrip('/'))}: {sum(rules.values())} markers: {listed}")
    if len(covered) < arguments.min_share * total:
        print(f"drc_windows: FAIL, under {100 * arguments.min_share:.0f}% of the windows")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
