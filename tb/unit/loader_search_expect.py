#!/usr/bin/env python3
"""Expected results of one case for the loader and search bench.

Reads CASE/beats.hex, runs the reference model's loader, hash grid and
search, and writes into OUT:
  lists.hex   per completed brick, 1024 lines of {query point (30 bits),
              count (4 bits), index j = 0..11 (10 bits each), offset j = 0..11
              ({oz, oy, ox}, 9 bits each)}
  grids.hex   per completed brick, the 256 hash grid words, then D
  check.hex   input beats, completed bricks, framing and order errors
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.hash_grid import BUCKETS, build_grid  # noqa: E402
from model.loader import Loader  # noqa: E402
from model.search import LIST_MAX, search  # noqa: E402


def read_beats(path):
    beats = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if len(text) != 17 or text[0] not in "01":
                raise SystemExit(f"{path}:{number}: not a beat line: {line.rstrip()!r}")
            try:
                beats.append((int(text[0]), int(text[1:], 16)))
            except ValueError:
                raise SystemExit(f"{path}:{number}: not hexadecimal: {line.rstrip()!r}")
    if not beats:
        raise SystemExit(f"{path}: no beats")
    return beats


def offset_field(points, query, neighbor):
    field = 0
    for axis in range(3):
        step = points[neighbor][axis] - points[query][axis]
        field |= (step & 7) << (3 * axis)
    return field


def list_line(points, query, neighbors):
    x, y, z = points[query]
    value = (z << 20 | y << 10 | x) << 4 | len(neighbors)
    for j in range(LIST_MAX):
        value = value << 10 | (neighbors[j] if j < len(neighbors) else 0)
    for j in range(LIST_MAX):
        value = value << 9 | (offset_field(points, query, neighbors[j]) if j < len(neighbors) else 0)
    return f"{value:066x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", help="case folder with beats.hex")
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()

    beats = read_beats(os.path.join(args.case, "beats.hex"))
    loader = Loader()
    bricks = []
    framing = 0
    order = 0
    for tlast, data in beats:
        event = loader.feed(tlast, data)
        if event is None:
            continue
        if event[0] == "brick":
            bricks.append(event[1])
        elif event[0] == "framing":
            framing += 1
        else:
            order += 1

    os.makedirs(args.out, exist_ok=True)
    lists = []
    grids = []
    for number, points in enumerate(bricks):
        grid, runs = build_grid(points)
        neighbor_lists, _ = search(points, grid)
        lists += [list_line(points, p, neighbors) for p, neighbors in enumerate(neighbor_lists)]
        grids += [f"{grid.word(b):032x}" for b in range(BUCKETS)]
        grids.append(f"{grid.displacement:032x}")
        print(f"{args.case}: brick {number}: {len(runs)} runs, D {grid.displacement}")

    with open(os.path.join(args.out, "lists.hex"), "w") as f:
        f.write("".join(line + "\n" for line in lists))
    with open(os.path.join(args.out, "grids.hex"), "w") as f:
        f.write("".join(line + "\n" for line in grids))
    with open(os.path.join(args.out, "check.hex"), "w") as f:
        for value in (len(beats), len(bricks), framing, order):
            f.write(f"{value:08x}\n")
    print(f"{args.case}: {len(beats)} beats, {len(bricks)} bricks, {framing} framing and {order} order errors")


if __name__ == "__main__":
    main()
