#!/usr/bin/env python3
"""SLVT share of the standard cells in a placed or routed DEF."""

import argparse
import re
import sys

# Limit of the specification
SLVT_LIMIT_PCT = 25.0

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\S+_ASAP7_75t_(L|R|SL|SRAM)$")


class MeasureError(Exception):
    pass


def read_components(path):
    """Masters of every component, and whether any signal net is routed."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise MeasureError("cannot read %s: %s" % (path, error))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise MeasureError("%s has no COMPONENTS section" % path)
    declared = int(section.group(1))
    masters = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise MeasureError("unparsed component statement: %s" % statement[:80])
        masters[words[1]] = words[2]
    if len(masters) != declared:
        raise MeasureError("COMPONENTS declares %d components, %d read" % (declared, len(masters)))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise MeasureError("%s has no NETS section" % path)
    routed = re.search(r"\+ ROUTED ", nets.group(1)) is not None
    return masters, routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of wadmal_pse")
    args = parser.parse_args()

    print("vt share: reading %s" % args.def_file, flush=True)
    try:
        masters, routed = read_components(args.def_file)
    except MeasureError as error:
        print("vt share: %s" % error)
        print("vt share: FAIL")
        return 1
    print("vt share: %d components, %s layout" % (len(masters), "routed" if routed else "placed (not routed)"))

    # Count the standard cells by flavour; taps, fill and decap are left out
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    others = {}
    for master in masters.values():
        match = KIT_CELL.match(master)
        if match is None:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            counts[FLAVOURS[match.group(1)]] += 1
    cells = sum(counts.values())
    print("vt share: %d taps, fill and decap cells left out" % physical)
    for master, count in sorted(others.items()):
        print("vt share: %d x %s left out (not a standard cell)" % (count, master))
    if cells == 0:
        print("vt share: no standard cells found")
        print("vt share: FAIL")
        return 1

    print("vt share: %-6s %8s %8s" % ("flavour", "cells", "share"))
    for name, count in counts.items():
        print("vt share: %-6s %8d %7.2f%%" % (name, count, 100.0 * count / cells))
    print("vt share: %-6s %8d" % ("total", cells))

    share = 100.0 * counts["SLVT"] / cells
    print("FIGURE slvt_share_pct %.2f" % share)
    if share <= SLVT_LIMIT_PCT:
        print("vt share: PASS (SLVT %.2f%% of cells, limit %g%%)" % (share, SLVT_LIMIT_PCT))
        return 0
    print("vt share: FAIL (SLVT %.2f%% of cells, limit %g%%)" % (share, SLVT_LIMIT_PCT))
    return 1


if __name__ == "__main__":
    sys.exit(main())
