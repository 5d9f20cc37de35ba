#!/usr/bin/env python3
# Tiles of the whole-die DRC grid that hold wires of the nets the ECO changed

import argparse
import json
import re
import sys


# Boxes of the wires of the named nets, in um: each segment from point to point, and vias
def net_boxes(path, names):
    with open(path) as source:
        text = source.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    boxes = []
    found = set()
    for match in re.finditer(r"\n\s*-\s+(\S+)([^;]*);", text[start:end]):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        body = match.group(2)
        routed = body.find("+ ROUTED")
        if routed < 0:
            continue
        for segment in re.split(r"\s+NEW\s+|\+\s+ROUTED\s+", body[routed:]):
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
                # A star repeats the previous coordinate
                last_x = points[-1][0] if x == "*" else int(x) / 1000
                last_y = points[-1][1] if y == "*" else int(y) / 1000
                points.append((last_x, last_y))
            if points:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes, found


def main():
    parser = argparse.ArgumentParser(description="List the DRC tiles that hold changed wires")
    parser.add_argument("--layers", required=True, help="JSON of flow/r13/layers.py with the changed nets")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="DEFs before and after")
    parser.add_argument("--die", nargs=4, type=float, required=True, help="die box in um")
    parser.add_argument("--tiles", nargs=2, type=int, required=True, help="columns and rows")
    parser.add_argument("--border", type=float, default=2.0)
    arguments = parser.parse_args()
    with open(arguments.layers) as source:
        names = {name for name in json.load(source)["nets"] if not name.endswith("(special)")}
    if not names:
        raise SystemExit("changed_tiles: no changed net")
    x0, y0, x1, y1 = arguments.die
    columns, rows = arguments.tiles
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    tiles = set()
    for path in arguments.defs:
        boxes, found = net_boxes(path, names)
        missing = names - found
        if path == arguments.defs[-1] and missing:
            raise SystemExit(f"changed_tiles: {len(missing)} changed nets not in {path}, such as {sorted(missing)[0]}")
        # A wire within the border of a neighbouring tile counts there too
        for left, bottom, right, top in boxes:
            first_column = max(0, int((left - arguments.border - x0) // width))
            last_column = min(columns - 1, int((right + arguments.border - x0) // width))
            first_row = max(0, int((bottom - arguments.border - y0) // height))
            last_row = min(rows - 1, int((top + arguments.border - y0) // height))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    tiles.add((column, row))
    print(" ".join(f"{column},{row}" for column, row in sorted(tiles)))
    print(f"changed_tiles: {len(tiles)} of {columns * rows} tiles", file=sys.stderr)


if __name__ == "__main__":
    main()
