#!/usr/bin/env python3
"""Longest displacement D and bucket reads of surface bricks, by the reference model.

Counts what the specification's Hash grid section states for surface bricks of 300 to
420 occupied cells with slopes up to 0.25, facing each axis at random places:

  plane  height floor(a u + b v + c)
  noise  height round(a u + b v + c + e), e uniform in [-0.6, 0.6] at each point
  bump   height floor(a u + b v + c) + 1 or - 1 at a random share (5 to 30%) of points

and two named bricks. Brick i of a family is drawn from a seed of its own, so the counts
do not depend on -j and any brick can be drawn again. The bucket reads are those of the
27 probes of every occupied cell, as the neighbor search makes them.

  python3 scripts/surface_counts.py [-n BRICKS_PER_FAMILY] [-j JOBS]

The default of 48,000 bricks a family takes about 8 minutes at -j 14.
"""

import argparse
import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.gen_cases import facing  # noqa: E402
from model.hash_grid import build_grid, cell_key  # noqa: E402
from model.morton import sort_points  # noqa: E402
from model.search import probe_keys  # noqa: E402

FAMILIES = ("plane", "noise", "bump")
SLOPE_MAX = 0.25
CELLS = (300, 420)


def probe_work(points):
    """D of the brick and the bucket reads of the 27 probes of every occupied cell."""
    grid, _ = build_grid(sort_points(points))
    reads = 0
    for key in {cell_key(p) for p in points}:
        for probe in probe_keys(key):
            reads += grid.lookup(probe)[1]
    return grid.displacement, reads


def surface(origin, height, axis):
    x0, y0, z0 = origin
    return [facing((x0 + u, z0 + v), y0 + height(u, v), axis) for u in range(32) for v in range(32)]


def bumped_floor():
    """A plane of slope 0.2 facing y with one-voxel bumps on two points in seven."""
    def bump(u, v):
        return 1 if (3 * u + 5 * v) % 7 == 0 else -1 if (5 * u + 3 * v) % 7 == 0 else 0
    return surface((719, 420, 588), lambda u, v: (2 - 2 * v) // 10 + bump(u, v), "y")


def steep_plane():
    """A plane facing z with slope 0.247, found by an earlier draw of this kind."""
    a, b, c = -0.24667542309249207, 0.00025286690672710055, 0.869576646178079
    return surface((655, 579, 973), lambda u, v: math.floor(a * u + b * v + c), "z")


def draw(family, index):
    """Brick `index` of `family`, facing x, y, z in turn, from a seed of its own."""
    rng = random.Random(f"{family} {index}")
    axis = "xyz"[index % 3]
    a = rng.uniform(-SLOPE_MAX, SLOPE_MAX)
    b = rng.uniform(-SLOPE_MAX, SLOPE_MAX)
    c = rng.random()
    origin = (rng.randrange(992), rng.randrange(16, 992), rng.randrange(992))
    if family == "plane":
        return surface(origin, lambda u, v: math.floor(a * u + b * v + c), axis)
    if family == "noise":
        off = {(u, v): rng.uniform(-0.6, 0.6) for u in range(32) for v in range(32)}
        return surface(origin, lambda u, v: round(a * u + b * v + c + off[u, v]), axis)
    share = rng.uniform(0.05, 0.3)
    off = {(u, v): rng.choice((-1, 1)) if rng.random() < share else 0 for u in range(32) for v in range(32)}
    return surface(origin, lambda u, v: math.floor(a * u + b * v + c) + off[u, v], axis)


def count(job):
    family, index = job
    points = draw(family, index)
    cells = len({cell_key(p) for p in points})
    if not CELLS[0] <= cells <= CELLS[1]:
        return family, index, None
    return family, index, probe_work(points) + (cells,)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("-n", type=int, default=48000, help="bricks drawn of each family")
    parser.add_argument("-j", type=int, default=1, help="parallel processes")
    args = parser.parse_args()

    found = {family: [] for family in FAMILIES}
    jobs = [(family, index) for family in FAMILIES for index in range(args.n)]
    with Pool(args.j) as pool:
        for family, index, result in pool.imap_unordered(count, jobs, chunksize=50):
            if result:
                found[family].append((index,) + result)

    print(f"{args.n} bricks drawn of each family; those of {CELLS[0]} to {CELLS[1]} cells counted")
    print("family  bricks  D: bricks                             most reads (brick)")
    for family in FAMILIES:
        if not found[family]:
            sys.exit(f"no {family} brick of {CELLS[0]} to {CELLS[1]} cells")
        histogram = {}
        for _, d, _, _ in found[family]:
            histogram[d] = histogram.get(d, 0) + 1
        most = max(found[family], key=lambda f: (f[2], -f[0]))
        highest = sorted(i for i, d, _, _ in found[family] if d == max(histogram))
        print(f"{family:6}  {len(found[family]):6}  {str(dict(sorted(histogram.items()))):36}  "
              f"{most[2]:6} ({family} {most[0]})")
        print(f"        D = {max(histogram)}: {family} " + ", ".join(str(i) for i in highest[:10])
              + (" ..." if len(highest) > 10 else ""))
    for name, points in (('bumped floor', bumped_floor()), ('steep plane', steep_plane())):
        d, reads = probe_work(points)
        print(f"{name}: {len({cell_key(p) for p in points})} cells, D = {d}, {reads} reads")


if __name__ == "__main__":
    main()
