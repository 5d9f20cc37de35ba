#!/usr/bin/env python3
# Exposed gate ends against a DRC report's markers of one rule
#
# Reads the gate layer (7/0) of a final GDS, merges it, and lists every place where a gate line
# ends short of both its neighbours at the gate pitch (54 nm to each side) while they go on past
# its end: the middle gate leaves the two outer ones facing each other over 88 nm along the
# step. It then reads the markers of --rule in a KLayout report (the whole-die run of make
# drc-die), groups them by place, and prints both lists side by side, with the cells that drew
# the three gates. It fails when the GDS or report cannot be read, the rule has no markers, or a
# gate polygon is not a rectangle.
#
#   python3 scripts/gate_ends.py GDS REPORT --rule GATE.S.1

import argparse
import sys
from collections import defaultdict

import klayout.db as db
import klayout.rdb as rdb

GATE = (7, 0)
PITCH_NM = 54


def gate_boxes(layout):
    top = layout.top_cell()
    index = layout.find_layer(*GATE)
    if index is None:
        sys.exit("gate_ends: no gate layer 7/0 in the layout")
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    boxes = []
    for polygon in region.each():
        if not polygon.is_box():
            sys.exit(f"gate_ends: gate polygon is not a rectangle: {polygon}")
        boxes.append(polygon.bbox())
    return boxes


def exposed_ends(layout, boxes):
    """Places where the middle of three gates at the pitch ends while both outer ones go on."""
    pitch = round(PITCH_NM / 1000 / layout.dbu)
    by_left = defaultdict(list)
    for box in boxes:
        by_left[box.left].append(box)

    def covering(left, y):
        return [b for b in by_left.get(left, []) if b.bottom < y < b.top]

    places = []
    for box in boxes:
        for end, inward in ((box.top, -1), (box.bottom, 1)):
            beyond = end - inward  # one database unit past the middle gate's end
            outer = [covering(box.left - pitch, beyond), covering(box.left + pitch, beyond)]
            if all(outer):
                reach = min(b.top for b in outer[0] + outer[1]) if inward < 0 else \
                    max(b.bottom for b in outer[0] + outer[1])
                places.append((box, end, reach))
    return places


def cells_at(layout, box):
    top = layout.top_cell()
    index = layout.find_layer(*GATE)
    names = set()
    shapes = top.begin_shapes_rec_touching(index, box.enlarged(1, 1))
    while not shapes.at_end():
        names.add(shapes.cell().name)
        shapes.next()
    return sorted(names)


def marker_places(path, rule):
    report = rdb.ReportDatabase()
    report.load(path)
    categories = [c for c in report.each_category() if c.name() == rule]
    if not categories:
        sys.exit(f"gate_ends: no rule {rule} in {path}")
    places = defaultdict(int)
    for item in report.each_item_per_category(categories[0].rdb_id()):
        for value in item.each_value():
            if not value.is_box():
                sys.exit(f"gate_ends: marker is not a box: {value.to_s()}")
            box = value.box()
            places[(round(box.left, 3), round(box.right, 3))] += 1
    if not places:
        sys.exit(f"gate_ends: rule {rule} has no markers in {path}")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("--rule", default="GATE.S.1")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    boxes = gate_boxes(layout)
    places = exposed_ends(layout, boxes)
    print(f"gate_ends: {len(boxes)} merged gate lines, {len(places)} exposed ends between two longer neighbours")
    pitch = PITCH_NM / 1000
    for box, end, reach in sorted(places, key=lambda p: (p[0].left, p[1])):
        left = box.left * dbu
        span = db.Box(box.left - round(pitch / dbu), end - 1, box.right + round(pitch / dbu), end + 1)
        print(f"  gate x {left:.3f} ends at y {end * dbu:.4f}, neighbours reach {reach * dbu:.4f}; "
              f"facing edges x {left - pitch + 0.020:.3f} to {left + pitch:.3f}; "
              f"cells {', '.join(cells_at(layout, span))}")
    markers = marker_places(args.report, args.rule)
    print(f"gate_ends: {sum(markers.values())} {args.rule} markers at {len(markers)} places")
    for (x1, x2), count in sorted(markers.items()):
        print(f"  x {x1:.3f} to {x2:.3f}: {count} markers")


if __name__ == "__main__":
    main()
