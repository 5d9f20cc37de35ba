#!/usr/bin/env python3
"""Output arrivals through the timing models against flat timing of the routed block."""

import argparse
import csv
import pathlib
import sys


def read(path):
    if not path.exists():
        raise SystemExit(f"compare_ports: missing {path}")
    times = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            times[(row["corner"], row["port"])] = (float(row["late_ps"]), float(row["early_ps"]))
    if not times:
        raise SystemExit(f"compare_ports: {path} holds no arrivals")
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    # Interpolation in the models' load tables alone moved an arrival by up to 3 ps
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    arguments = parser.parse_args()

    model = read(arguments.folder / "model_arrivals_slow.tsv")
    flat = {}
    for corner in ("slow", "fast"):
        flat.update(read(arguments.folder / f"flat_arrivals_{corner}.tsv"))

    # Compare every output that either side times
    failures = 0
    worst = {}
    rows = []
    for key in sorted(set(model) | set(flat)):
        corner, port = key
        if key not in model or key not in flat:
            print(f"FAIL: {port} at {corner} is timed on one side only")
            failures += 1
            continue
        late = model[key][0] - flat[key][0]
        early = model[key][1] - flat[key][1]
        rows.append((corner, port, flat[key][0], model[key][0], flat[key][1], model[key][1]))
        for side, difference in (("late", late), ("early", early)):
            if abs(difference) > abs(worst.get((corner, side), (0.0, ""))[0]):
                worst[(corner, side)] = (difference, port)
            if abs(difference) > arguments.tolerance_ps:
                print(f"FAIL: {port} at {corner}, {side} arrival {difference:+.2f} ps off flat timing")
                failures += 1

    with open(arguments.folder / "port_arrivals.tsv", "w") as target:
        target.write("corner\tport\tflat_late_ps\tmodel_late_ps\tflat_early_ps\tmodel_early_ps\n")
        for row in rows:
            target.write("{}\t{}\t{:.2f}\t{:.2f}\t{:.2f}\t{:.2f}\n".format(*row))
    for (corner, side), (difference, port) in sorted(worst.items()):
        print(f"compare_ports: {corner} {side}, largest difference {difference:+.2f} ps at {port}")
    print(f"compare_ports: {len(rows)} output arrivals compared, {failures} beyond {arguments.tolerance_ps} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
