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


# Markers of a tile's raw report. The clips of two layouts number a kit cell's variants
# differently, so a marker inside a cell is keyed by the cell's name without the variant
# suffix, as a set; a marker of the tile's top cell is keyed by its place, as a multiset.
def tile_markers(path):
    if not os.path.exists(path):
        raise SystemExit(f"drc_compare: no report {path}")
    database = rdb.ReportDatabase("")
    database.load(path)
    top_name = database.top_cell_name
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
            key = (rule, cell.split("$")[0], round(box.left, 3), round(box.bottom, 3), round(box.right, 3),
                   round(box.top, 3))
            if cell == top_name:
                found[key] += 1
            else:
                found[key] = 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the raw tile reports of two whole-die DRC runs")
    parser.add_argument("start", help="tile folder of the start layout")
    parser.add_argument("final", help="tile folder of the ECO's layout")
    parser.add_argument("--tiles", nargs="+", required=True, metavar="COLUMN,ROW")
    parser.add_argument("--stock", help="the sign-off's drc/violations.txt, whose rules are stock")
    arguments = parser.parse_args()
    stock = set()
    if arguments.stock:
        with open(arguments.stock) as source:
            stock = {line.split()[0] for line in source if line.strip()}
        if not stock:
            raise SystemExit(f"drc_compare: no rule in {arguments.stock}")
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
        print(f"drc_compare: {rule}: {added[rule]} new, {removed[rule]} gone"
              f"{' (a stock rule of the sign-off)' if rule in stock else ''}")
    beyond = {rule: count for rule, count in added.items() if rule not in stock}
    if beyond:
        print(f"drc_compare: FAIL, {sum(beyond.values())} new markers in rules beyond the stock ones: "
              f"{' '.join(sorted(beyond))}")
        return 1
    print(f"drc_compare: PASS, {sum(added.values())} new markers in {len(arguments.tiles)} tiles, "
          f"all in stock rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
