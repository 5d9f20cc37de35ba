"""Per-brick work counts."""

import argparse
import sys
from collections import Counter

from .gen_cases import CASES
from .engine import run
from .hash_grid import cell_key
from .search import probe_keys


def words_touched(start, count):
    return ((start + count - 1) >> 2) - (start >> 2) + 1


def brick_counts(brick):
    """Work of one completed brick in the units that the RTL spends cycles on.

    Probes are counted once per occupied cell, since the 27 lookups are shared
    by the cell's queries. Point-store words and candidates are counted per
    query over the ranges of its 27 cells, tag collisions included. A word
    shared by two ranges counts twice in the words total and once in the
    distinct count.
    """
    grid = brick.grid
    keys = [cell_key(p) for p in brick.points]
    cells = sorted(set(keys))
    probes = 0
    buckets = 0
    for key in cells:
        for probe in probe_keys(key):
            probes += 1
            buckets += grid.lookup(probe)[1]

    words = []
    distinct = []
    candidates = []
    for query in range(len(brick.points)):
        touched = 0
        checked = 0
        union = set()
        for probe in probe_keys(keys[query]):
            for start, count in grid.lookup(probe)[0]:
                touched += words_touched(start, count)
                checked += count
                union.update(range(start >> 2, ((start + count - 1) >> 2) + 1))
        words.append(touched)
        distinct.append(len(union))
        candidates.append(checked)

    sizes = Counter(len(neighbors) for neighbors in brick.lists)
    return {
        "cells": len(cells),
        "slots": grid.used_slots,
        "D": grid.displacement,
        "insert_reads": grid.insert_reads,
        "probes": probes,
        "bucket_reads": buckets,
        "bucket_bound": probes * (grid.displacement + 1),
        "words_total": sum(words),
        "words_mean": sum(words) / len(words),
        "words_max": max(words),
        "distinct_mean": sum(distinct) / len(distinct),
        "distinct_max": max(distinct),
        "candidates_mean": sum(candidates) / len(candidates),
        "candidates_max": max(candidates),
        "list_sizes": dict(sorted(sizes.items())),
        "list_mean": sum(n * c for n, c in sizes.items()) / len(brick.lists),
        "components": brick.emitted[-1][2] + 1,
    }


def print_counts(name, number, counts):
    sizes = " ".join(f"{n}:{c}" for n, c in counts["list_sizes"].items())
    print(f"{name} brick {number}: {counts['cells']} cells, {counts['slots']} slots, D {counts['D']}, "
          f"{counts['insert_reads']} insert reads")
    print(f"  lookups: {counts['probes']} probes, {counts['bucket_reads']} bucket reads "
          f"(bound {counts['bucket_bound']})")
    print(f"  point-store words per query: mean {counts['words_mean']:.2f}, max {counts['words_max']}, "
          f"total {counts['words_total']} (distinct words: mean {counts['distinct_mean']:.2f}, "
          f"max {counts['distinct_max']})")
    print(f"  candidates per query: mean {counts['candidates_mean']:.2f}, max {counts['candidates_max']}")
    print(f"  list sizes: mean {counts['list_mean']:.2f} ({sizes}), {counts['components']} components")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print per-brick work counts of the test cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: every port-level case)")
    args = parser.parse_args(argv)
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"unknown case: {', '.join(unknown)}", file=sys.stderr)
        return 1
    for name in names:
        beats, ctrl, view = CASES[name]()
        result = run(beats, ctrl, view)
        for number, brick in enumerate(result.bricks):
            print_counts(name, number, brick_counts(brick))
    return 0


if __name__ == "__main__":
    sys.exit(main())
