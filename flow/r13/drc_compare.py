#!/usr/bin/env python3
# DRC markers of the ECO's tiles against the same tiles of the start layout

import argparse
import collections
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from drc_tiles import TileError, tile_boxes, tile_markers  # noqa: E402

QUANTUM = 4000  # quarter nanometres per micron, the kit's database unit


# Place a tile's markers as make drc-die merges them: each at every placement that carries it,
# and only where its centre lies in the tile's own box. Markers that the clip's cut edges make
# in the border, inside a clipped cell too, are left out, and the clips' own cell names and
# variant numbers play no part.
def placed_markers(path, own, die):
    markers, border = tile_markers(path, os.path.splitext(path)[0] + ".gds", own, die)
    found = collections.Counter()
    for rule, box in markers:
        found[(rule, round(box.left * QUANTUM), round(box.bottom * QUANTUM), round(box.right * QUANTUM),
               round(box.top * QUANTUM))] += 1
    return found, border


def place_text(key):
    return f"({key[1] / QUANTUM:g}, {key[2] / QUANTUM:g}; {key[3] / QUANTUM:g}, {key[4] / QUANTUM:g})"


def main():
    parser = argparse.ArgumentParser(description="Compare the raw tile reports of two whole-die DRC runs")
    parser.add_argument("start", help="tile folder of the start layout")
    parser.add_argument("final", help="tile folder of the ECO's layout")
    parser.add_argument("--tiles", nargs="+", required=True, metavar="COLUMN,ROW")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--die", nargs=4, type=float, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"))
    parser.add_argument("--stock", help="the sign-off's drc/violations.txt, whose rules are stock")
    arguments = parser.parse_args()
    stock = set()
    if arguments.stock:
        with open(arguments.stock) as source:
            stock = {line.split()[0] for line in source if line.strip()}
        if not stock:
            raise SystemExit(f"drc_compare: no rule in {arguments.stock}")
    die = db.DBox(*arguments.die)
    added = collections.Counter()
    removed = collections.Counter()
    for tile in arguments.tiles:
        match = re.fullmatch(r"(\d+),(\d+)", tile)
        if not match or int(match.group(1)) >= arguments.grid[0] or int(match.group(2)) >= arguments.grid[1]:
            raise SystemExit(f"drc_compare: no tile {tile} in a grid of {arguments.grid[0]} x {arguments.grid[1]}")
        column, row = int(match.group(1)), int(match.group(2))
        own, _ = tile_boxes(die, arguments.grid[0], arguments.grid[1], column, row, 0)
        name = f"tile_{column}_{row}.lyrdb"
        try:
            start, _ = placed_markers(os.path.join(arguments.start, name), own, die)
            final, border = placed_markers(os.path.join(arguments.final, name), own, die)
        except TileError as error:
            raise SystemExit(f"drc_compare: FAIL, tile {tile}: {error}")
        new = final - start
        gone = start - final
        for key, count in new.items():
            added[key[0]] += count
        for key, count in gone.items():
            removed[key[0]] += count
        print(f"drc_compare: tile {tile}: {sum(final.values())} markers in its own box ({border} in the border "
              f"left out), {sum(new.values())} new, {sum(gone.values())} gone")
        for key in sorted(new.elements()):
            print(f"drc_compare:   new {key[0]} at {place_text(key)}")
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
