#!/usr/bin/env python3
"""Hold buffers of a layout by the kind of path they sit on."""

import argparse
import collections
import csv
import os
import sys

from measure_clock_tree import MeasureError, is_routed, run_timing

HERE = os.path.dirname(os.path.abspath(__file__))

KINDS = [
    ("scan_same_leaf", "scan input from the chain's previous flop, same clock leaf"),
    ("scan_other_leaf", "scan input from the chain's previous flop, different leaves"),
    ("sram_input", "into an SRAM input pin"),
    ("input_port", "from an input port"),
    ("reg_same_leaf", "register to register, same leaf"),
    ("reg_same_level", "register to register, different leaves at one gate level"),
    ("reg_across_levels", "register to register, across gate levels"),
    ("other", "other"),
]
LABELS = dict(KINDS)


def classify(start, end, end_pin, si_driver):
    """Kind of a path, and for the kind other, the reason."""
    start_kind, start_name, start_clock, start_leaf, start_level = start
    end_kind, end_name, end_clock, end_leaf, end_level = end
    if end_kind == "register" and end_pin == "SI" and start_kind == "register" and si_driver == start_name:
        return ("scan_same_leaf" if start_leaf == end_leaf else "scan_other_leaf"), ""
    if end_kind == "macro":
        return "sram_input", ""
    if start_kind == "port":
        return "input_port", ""
    if start_kind == "register" and end_kind == "register":
        if "-" in (start_leaf, end_leaf) or start_clock != end_clock:
            return "other", "between registers of different or unknown clocks"
        if start_leaf == end_leaf:
            return "reg_same_leaf", ""
        return ("reg_same_level" if start_level == end_level else "reg_across_levels"), ""
    if start_kind == "macro":
        return "other", "from an SRAM output"
    if end_kind == "gate":
        return "other", "into a clock gate enable"
    if end_kind == "port":
        return "other", "into an output port"
    return "other", "from %s into %s" % (start_kind, end_kind)


def read_report(path):
    """One row per hold buffer from the timing run's log."""
    rows = []
    count = None
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if line.startswith("Hold buffer: "):
                if len(words) == 6 and words[5] == "none":
                    rows.append(dict(name=words[2], master=words[3], role=words[4], slack="", kind="other",
                                     reason="no timed path through it", start="", end="", end_pin="",
                                     start_leaf="", end_leaf=""))
                    continue
                if len(words) != 18:
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
                try:
                    slack = float(words[5])
                except ValueError:
                    raise MeasureError("%s: no slack in: %s" % (path, line))
                start, end = words[6:11], words[11:16]
                kind, reason = classify(start, end, words[16], words[17])
                rows.append(dict(name=words[2], master=words[3], role=words[4], slack="%.2f" % slack,
                                 kind=kind, reason=reason, start=start[1], end=end[1], end_pin=words[16],
                                 start_leaf=start[3], end_leaf=end[3]))
            elif line.startswith("Hold buffers: "):
                if len(words) != 3 or not words[2].isdigit():
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
                count = int(words[2])
            elif line == "Hold: end":
                ended = True
    if not ended or count is None:
        raise MeasureError("%s: the report did not end" % path)
    if count != len(rows):
        raise MeasureError("%s: %d hold buffers counted, %d listed" % (path, count, len(rows)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of wadmal_pse, routed or placed")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--pattern", default="hold*",
                        help="names of the hold buffers (default: %(default)s, as the flow's repair, the ECO's hold "
                             "step and the hold step after routing name them)")
    parser.add_argument("--corner", default="FF", help="corner of the hold paths (default: %(default)s)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram7_256x256 fakeram7_256x32")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--work", default="build/measure/hold", help="folder for the log (default: %(default)s)")
    parser.add_argument("--csv", help="also write one row per hold buffer here")
    parser.add_argument("--max-buffers", type=int, help="most hold buffers allowed")
    args = parser.parse_args()

    try:
        routed = is_routed(args.def_file)
        os.makedirs(args.work, exist_ok=True)
        log_path = os.path.join(args.work, "hold_%s.log" % args.corner.lower())
        print("hold buffers: %s, %s layout, paths at %s, log %s" % (args.def_file, "routed" if routed else "placed",
                                                                     args.corner, log_path), flush=True)
        run_timing(args.tool, os.path.join(HERE, "hold_buffers.tcl"), args.work, args.corner, args.def_file,
                   args.sdc, args.macros, args.kit, routed, log_path, HOLD_PATTERN=args.pattern)
        rows = read_report(log_path)
        if not rows:
            raise MeasureError("no cell is named %s" % args.pattern)
        not_buffers = [row["name"] for row in rows if row["role"] != "buffer"]
        if not_buffers:
            raise MeasureError("%d cells named %s are no buffers, such as %s"
                               % (len(not_buffers), args.pattern, not_buffers[0]))
    except (OSError, MeasureError) as error:
        print("hold buffers: %s" % error)
        print("hold buffers: FAIL")
        return 1

    # Count the buffers and their endpoints by kind
    buffers = collections.Counter(row["kind"] for row in rows)
    endpoints = collections.defaultdict(set)
    for row in rows:
        if row["end"]:
            endpoints[row["kind"]].add((row["end"], row["end_pin"]))
    print()
    print("%-62s %8s %7s %10s" % ("Kind of path", "Buffers", "Share", "Endpoints"))
    for kind, label in KINDS:
        print("%-62s %8d %6.1f%% %10d" % (label, buffers[kind], 100.0 * buffers[kind] / len(rows),
                                          len(endpoints[kind])))
    print("%-62s %8d %6.1f%% %10d" % ("all", len(rows), 100.0, sum(len(ends) for ends in endpoints.values())))
    reasons = collections.Counter(row["reason"] for row in rows if row["kind"] == "other")
    for reason, count in reasons.most_common():
        print("  other: %-53s %8d" % (reason, count))
    masters = collections.Counter(row["master"] for row in rows)
    print("Masters: %s" % ", ".join("%d %s" % (count, master) for master, count in masters.most_common()))
    print()
    print("FIGURE hold_buffers %d" % len(rows))
    for kind, _ in KINDS:
        print("FIGURE hold_buffers_%s %d" % (kind, buffers[kind]))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            fields = ["name", "master", "kind", "reason", "slack", "start", "end", "end_pin", "start_leaf", "end_leaf"]
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            writer.writerows(rows)
        print("hold buffers: one row per buffer in %s" % args.csv)

    if args.max_buffers is not None:
        if len(rows) > args.max_buffers:
            print("hold buffers: %d, target at most %d" % (len(rows), args.max_buffers))
            print("hold buffers: FAIL")
            return 1
        print("hold buffers: PASS (%d, target at most %d)" % (len(rows), args.max_buffers))
    else:
        print("hold buffers: PASS (counted, no target given)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
