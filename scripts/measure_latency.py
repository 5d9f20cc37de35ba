#!/usr/bin/env python3
"""Normal latency from the normal pipeline's unit bench."""

import argparse
import os
import re
import subprocess
import sys
import time

# Limit of the specification, in clk cycles
LATENCY_LIMIT = 64

RUNS = ["full", "gaps", "reset"]
FIGURE = re.compile(r"^FIGURE normal_latency_max (\d+)\s*$")


class MeasureError(Exception):
    pass


def read_run(path):
    """The latency figure of one run's log, which must have passed."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise MeasureError("cannot read %s: %s" % (path, error))
    figures = []
    for line in lines:
        if line.startswith("FIGURE normal_latency_max"):
            match = FIGURE.match(line)
            if not match:
                raise MeasureError("%s: unparsed figure line: %s" % (path, line))
            figures.append(int(match.group(1)))
    if len(figures) != 1:
        raise MeasureError("%s: %d normal_latency_max figures, expected one" % (path, len(figures)))
    closing = [line for line in lines if not line.startswith("- ")]
    if not closing or closing[-1] != "BENCH PASS":
        raise MeasureError("%s: the run did not end with BENCH PASS" % path)
    return figures[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", default="build/unit_normal",
                        help="folder of the bench's run logs (default: %(default)s)")
    parser.add_argument("--run", action="store_true", help="run make unit-normal first")
    args = parser.parse_args()

    # Run the bench, or take the logs of its last run
    if args.run:
        print("latency: running make unit-normal", flush=True)
        if subprocess.call(["make", "--no-print-directory", "unit-normal"]) != 0:
            print("latency: make unit-normal failed")
            print("latency: FAIL")
            return 1

    worst = None
    for run in RUNS:
        path = os.path.join(args.logs, run + ".log")
        try:
            latency = read_run(path)
        except MeasureError as error:
            print("latency: %s" % error)
            print("latency: FAIL")
            return 1
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        print("latency: run %s (log %s, %s): at most %d cycles" % (run, path, stamp, latency))
        worst = latency if worst is None else max(worst, latency)

    print("FIGURE normal_latency_max %d" % worst)
    if worst <= LATENCY_LIMIT:
        print("latency: PASS (%d cycles, limit %d)" % (worst, LATENCY_LIMIT))
        return 0
    print("latency: FAIL (%d cycles, limit %d)" % (worst, LATENCY_LIMIT))
    return 1


if __name__ == "__main__":
    sys.exit(main())
