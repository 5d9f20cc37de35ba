#!/usr/bin/env python3
"""Global route gate ahead of detailed routing."""

import argparse
import json
import re
import sys


def read_congestion(log_path):
    """Return the edges over the derated capacity after the first route and at the end, and those
    over their tracks at the end."""
    with open(log_path) as log:
        text = log.read()
    reports = text.split("GRT-0096] Final congestion report")
    if len(reports) < 2:
        raise ValueError("%s has no final congestion report" % log_path)
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", reports[1], re.M)
    if not total:
        raise ValueError("%s: no Total line after the final congestion report" % log_path)
    derated = 0
    real = 0
    for line in text.splitlines():
        if "GRT-9010]" not in line:
            continue
        match = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by \d+ tracks; (.*)$", line)
        if not match:
            raise ValueError("%s: unread line: %s" % (log_path, line.strip()))
        derated = int(match.group(1))
        real = 0 if match.group(2).strip().rstrip(".") == "all have free tracks" else derated
    return int(total.group(1)), derated, real


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the global route step")
    parser.add_argument("--metrics", required=True, help="metrics of the global route step (JSON)")
    parser.add_argument("--min-setup", type=float, required=True, help="least setup slack, time units")
    parser.add_argument("--min-hold", type=float, required=True, help="least hold slack, time units")
    args = parser.parse_args()

    failures = []
    try:
        first, derated, real = read_congestion(args.log)
        with open(args.metrics) as handle:
            metrics = json.load(handle)
        setup = float(metrics["globalroute__timing__setup__ws"])
        hold = float(metrics["globalroute__timing__hold__ws"])
    except (OSError, ValueError, KeyError) as error:
        print("route gate: FAIL, cannot read the global route: %s" % error)
        return 1

    print("route gate: %d gcell edges over the derated capacity after the first route, %d at the end,"
          " %d of them over their tracks" % (first, derated, real))
    if real > 0:
        failures.append("%d gcell edges over their tracks" % real)
    print("route gate: setup slack %.1f (least %.1f), hold slack %.1f (least %.1f)"
          % (setup, args.min_setup, hold, args.min_hold))
    if setup < args.min_setup:
        failures.append("setup slack %.1f" % setup)
    if hold < args.min_hold:
        failures.append("hold slack %.1f" % hold)

    if failures:
        print("route gate: FAIL, %s" % ", ".join(failures))
        return 1
    print("route gate: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
