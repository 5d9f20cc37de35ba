#!/usr/bin/env python3
# DRC markers of the ECO's tiles against the same tiles of the start layout

import argparse
import collections
import os
import sys

import klayout.db  # noqa: F401  (binds the shape types that the report's values return)
import klayout.rdb as rdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from drc_tiles import rule_name  # noqa: E402


def tile_markers(path):
    if not os.path.exists(path):
        raise SystemExit(f"drc_compare: no report {path}")
    database = rdb.ReportDatabase("")
    database.load(path)
    found = collections.Counter()
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        cell = database.cell_by_id(item.cell_id()).name()
        for value in item.each_value():
            box = None
            if value.is_box():
                box = value.box()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_path():
                box = value.path().bbox()
            if box is None:
                raise SystemExit(f"drc_compare: a marker of {rule} in {path} has no shape")
            found[(rule, cell, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the raw tile reports of two whole-die DRC runs")
    parser.add_argument("start", help="tile folder of the start layout")
    parser.add_argument("final", help="tile folder of the ECO's layout")
    parser.add_argument("--tiles", nargs="+", required=True, metavar="COLUMN,ROW")
    arguments = parser.parse_args()
    added = collections.Counter()
    removed = collections.Counter()
    for tile in arguments.tiles:
        column, row = tile.split(",")
        name = f"tile_{column}_{row}.lyrdb"
        start = tile_markers(os.path.join(arguments.start, name))
        final = tile_markers(os.path.join(arguments.final, name))
        new = final - start
        gone = start - final
        for key, count in new.items():
            added[key[0]] += count
        for key, count in gone.items():
            removed[key[0]] += count
        print(f"drc_compare: tile {tile}: {sum(final.values())} markers, {sum(new.values())} new, "
              f"{sum(gone.values())} gone")
        for key in sorted(new):
            print(f"drc_compare:   new {key[0]} in {key[1]} at ({key[2]}, {key[3]}; {key[4]}, {key[5]})")
    for rule in sorted(set(added) | set(removed)):
        print(f"drc_compare: {rule}: {added[rule]} new, {removed[rule]} gone")
    if added:
        print(f"drc_compare: FAIL, {sum(added.values())} markers the start layout does not have")
        return 1
    print(f"drc_compare: PASS, no new marker in {len(arguments.tiles)} tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
