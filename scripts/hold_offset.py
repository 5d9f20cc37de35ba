#!/usr/bin/env python3
"""Hold of the ECO's timing against the sign-off's reading of the same layout, endpoint by endpoint."""

import argparse
import collections
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
STAGE = re.compile(r"^\s*(?:(%s)\s+)?(%s)\s+(%s)\s+(%s)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$"
                   % (NUMBER, NUMBER, NUMBER, NUMBER))
# Registers this close to the mean arrival can each become the reference pin of the port budgets
NEAR_MEAN_PS = 0.05
# Offsets are listed apart for endpoints this close to the repair's hold
NEAR_TARGET_PS = 10.0


class OffsetError(Exception):
    pass


class Reading:
    def __init__(self):
        self.holds = collections.defaultdict(dict)
        self.counts = {}
        self.paths = {}
        self.arrivals = {}
        self.arrival_count = None


def read_log(path):
    """Hold slacks, path reports and register arrivals from one run of hold_offset.tcl."""
    reading = Reading()
    ended = False
    report = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if report is not None:
                if line == "Path: end":
                    reading.paths[report[0]] = report[1]
                    report = None
                else:
                    report[1].append(line)
                continue
            words = line.split()
            if line.startswith("Hold: ") and words[2] == "endpoints":
                reading.counts[words[1]] = int(words[3])
            elif line.startswith("Hold: "):
                if len(words) != 5 or not re.fullmatch(NUMBER, words[2]):
                    raise OffsetError("%s: unparsed line: %s" % (path, line))
                reading.holds[words[1]][words[3]] = (float(words[2]), words[4])
            elif line.startswith("Path: "):
                if len(words) != 3:
                    raise OffsetError("%s: unparsed line: %s" % (path, line))
                report = ((words[1], words[2]), [])
            elif line.startswith("Arrival: registers "):
                reading.arrival_count = int(words[2])
            elif line.startswith("Arrival: "):
                if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words[2:]):
                    raise OffsetError("%s: unparsed line: %s" % (path, line))
                reading.arrivals[words[1]] = (float(words[2]), float(words[3]))
            elif line == "Offset: end":
                ended = True
    if not ended or report is not None:
        raise OffsetError("%s: the run did not end" % path)
    for mode, count in reading.counts.items():
        if count == 0 or len(reading.holds[mode]) != count:
            raise OffsetError("%s: %d hold endpoints of %s listed, %d counted"
                              % (path, len(reading.holds[mode]), mode, count))
    if not reading.counts:
        raise OffsetError("%s: no hold endpoints" % path)
    if reading.arrival_count is not None and reading.arrival_count != len(reading.arrivals):
        raise OffsetError("%s: %d register arrivals listed, %d counted"
                          % (path, len(reading.arrivals), reading.arrival_count))
    return reading


def stages(lines):
    """The launch, data and capture stages of a full_clock_expanded report as (pin, time, delay, part)."""
    found = []
    part = "launch"
    slack = None
    for line in lines:
        if "input external delay" in line:
            part = "data"
        elif "data arrival time" in line and part == "data":
            part = "capture"
        match = STAGE.match(line)
        if match:
            found.append((match.group(6), float(match.group(4)), float(match.group(3)), part))
        match = re.match(r"^\s*(%s)\s+slack " % NUMBER, line)
        if match:
            slack = float(match.group(1))
    if not found or slack is None:
        raise OffsetError("a path report without stages or slack")
    return found, slack


def reference_pin(found):
    launch = [stage for stage in found if stage[3] == "launch"]
    return launch[-1] if launch else None


def read_signoff(path):
    """Hold slacks in ps from the sign-off's own listing of one mode and corner."""
    holds = {}
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack" and words[1] == "min" and len(words) >= 7:
                holds[words[5]] = float(words[4]) * 1000.0
    if not holds:
        raise OffsetError("%s: no hold slacks" % path)
    return holds


def spef_equal(first, second):
    """True when two SPEF files differ in nothing but their *DATE line."""
    with open(first) as one, open(second) as two:
        for left, right in zip(one, two):
            if left != right and not (left.startswith("*DATE") and right.startswith("*DATE")):
                return False
        return one.read(1) == "" and two.read(1) == ""


def start_kind(start, clocks):
    if "/" in start:
        return "registers"
    port = start.split("[")[0]
    return "%s ports (%s)" % (clocks.get(start, clocks.get(port, "other")), port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow_log", help="hold_offset.tcl in the flow's style, as the ECO times")
    parser.add_argument("signoff_log", help="hold_offset.tcl in the sign-off's style")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--signoff-listing", help="the sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--spef", nargs=2, metavar=("FLOW", "SIGNOFF"), help="the two extractions to compare")
    parser.add_argument("--endpoint", action="append", default=[], help="endpoint pin to compare stage by stage")
    parser.add_argument("--target-ps", type=float, required=True, help="the sign-off's hold target")
    parser.add_argument("--repair-ps", type=float, required=True, help="the hold to which the flow repairs")
    args = parser.parse_args()

    def fail(message):
        print("hold offset: %s" % message)
        print("hold offset: FAIL")
        return 1

    try:
        flow = read_log(args.flow_log)
        signoff = read_log(args.signoff_log)
        listing = read_signoff(args.signoff_listing) if args.signoff_listing else None
    except (OSError, OffsetError) as error:
        return fail(error)
    mode = args.mode
    if mode not in flow.holds or mode not in signoff.holds:
        return fail("no hold endpoints of %s in both runs" % mode)
    print("hold offset: %s, %d endpoints in the flow's reading, %d in the sign-off's"
          % (mode, len(flow.holds[mode]), len(signoff.holds[mode])))

    # Compare the extractions
    if args.spef:
        same = spef_equal(*args.spef)
        print("hold offset: the two SPEF files are %s" % ("equal but for their date" if same else "different"))

    # Compare every endpoint, grouped by the kind of start
    # Scan chain 16 shifts on pclk
    clocks = {"scan_in": "clk", "scan_in[16]": "pclk", "s_axis_tdata": "clk", "s_axis_tvalid": "clk", "s_axis_tlast": "clk",
              "m_axis_tready": "clk", "apb_paddr": "pclk", "apb_psel": "pclk", "apb_penable": "pclk",
              "apb_pwrite": "pclk", "apb_pwdata": "pclk"}
    common = sorted(set(flow.holds[mode]) & set(signoff.holds[mode]))
    if len(common) != len(flow.holds[mode]) or len(common) != len(signoff.holds[mode]):
        return fail("%d endpoints of the flow's reading are missing from the sign-off's, and %d of the sign-off's "
                    "from the flow's" % (len(flow.holds[mode]) - len(common), len(signoff.holds[mode]) - len(common)))
    groups = collections.defaultdict(list)
    for pin in common:
        slack, start = flow.holds[mode][pin]
        kind = start_kind(signoff.holds[mode][pin][1], clocks)
        if not pin.count("/"):
            kind = "output ports"
        groups[kind].append(slack - signoff.holds[mode][pin][0])
    print("hold offset: flow minus sign-off style, by start (ps)")
    highest = None
    for kind, offsets in sorted(groups.items()):
        offsets.sort()
        print("hold offset:   %-34s %6d endpoints  %+8.3f to %+8.3f, median %+8.3f"
              % (kind, len(offsets), offsets[0], offsets[-1], offsets[len(offsets) // 2]))
        if highest is None or offsets[-1] > highest[0]:
            highest = (offsets[-1], kind)
    if listing is not None:
        missing = [pin for pin in common if pin not in listing]
        if missing:
            return fail("%d endpoints are missing from the sign-off's listing, such as %s" % (len(missing), missing[0]))
        apart = sorted(signoff.holds[mode][pin][0] - listing[pin] for pin in common)
        print("hold offset: sign-off style minus the sign-off's own listing: %+.3f to %+.3f ps over %d endpoints"
              % (apart[0], apart[-1], len(apart)))
    for kind, reading in (("flow", flow), ("sign-off style", signoff)):
        pin, (slack, start) = min(reading.holds[mode].items(), key=lambda item: item[1][0])
        print("hold offset: worst hold in the %s reading %.2f ps at %s from %s" % (kind, slack, pin, start))

    # Compare the named endpoints stage by stage
    misses = []
    for pin in args.endpoint:
        key = (mode, pin)
        if key not in flow.paths or key not in signoff.paths:
            return fail("no path report of %s in both runs" % pin)
        try:
            flow_stages, flow_slack = stages(flow.paths[key])
            signoff_stages, signoff_slack = stages(signoff.paths[key])
        except OffsetError as error:
            return fail("%s: %s" % (pin, error))
        line = "hold offset: %s: flow %.2f ps, sign-off style %.2f ps" % (pin, flow_slack, signoff_slack)
        if listing is not None and pin in listing:
            line += ", sign-off %.2f ps" % listing[pin]
        print(line)
        first = None
        for part in ("launch", "data", "capture"):
            left = [stage for stage in flow_stages if stage[3] == part]
            right = [stage for stage in signoff_stages if stage[3] == part]
            for index in range(max(len(left), len(right))):
                one = left[index] if index < len(left) else None
                two = right[index] if index < len(right) else None
                if one and two and one[0] == two[0]:
                    print("hold offset:   %-7s %-64s %9.3f %9.3f  %+7.3f"
                          % (part, one[0], one[1], two[1], one[1] - two[1]))
                else:
                    print("hold offset:   %-7s %-64s %9s %9s  differs"
                          % (part, (one or two)[0] + (" | " + two[0] if one and two else ""),
                             "%.3f" % one[1] if one else "-", "%.3f" % two[1] if two else "-"))
                    if first is None:
                        first = (part, one, two)
        if first is None:
            print("hold offset:   %s: both readings pass the same stages" % pin)
        else:
            part, one, two = first
            print("hold offset:   %s: the readings part at the %s clock, %s against %s"
                  % (pin, part, one[0] if one else "-", two[0] if two else "-"))
        for kind, found in (("flow", flow_stages), ("sign-off style", signoff_stages)):
            reference = reference_pin(found)
            if reference and any(stage[3] == "data" for stage in found):
                print("hold offset:   reference pin of the %s reading: %s at %.3f ps" % (kind, reference[0], reference[1]))

    # Spread of early arrival among the registers that lie nearest the mean
    if signoff.arrivals:
        middles = {pin: (early + late) / 2.0 for pin, (early, late) in signoff.arrivals.items()}
        mean = sum(middles.values()) / len(middles)
        near = sorted((signoff.arrivals[pin][0], pin) for pin, middle in middles.items()
                      if abs(middle - mean) <= NEAR_MEAN_PS)
        if near:
            print("hold offset: %d clk registers within %.2f ps of the mean arrival %.3f ps, early arrival "
                  "%.3f to %.3f ps (%.3f ps apart)"
                  % (len(near), NEAR_MEAN_PS, mean, near[0][0], near[-1][0], near[-1][0] - near[0][0]))

    # Every endpoint that the flow repairs past must meet the target at the sign-off
    worst, kind = highest
    near = [flow.holds[mode][pin][0] - signoff.holds[mode][pin][0] for pin in common
            if signoff.holds[mode][pin][0] < args.repair_ps + NEAR_TARGET_PS]
    print("hold offset: the flow reads hold up to %+.3f ps over the sign-off style (%s), and up to %+.3f ps on "
          "the %d endpoints under %.1f ps; margin %.3f ps"
          % (worst, kind, max(near) if near else 0.0, len(near), args.repair_ps + NEAR_TARGET_PS,
             args.repair_ps - args.target_ps))
    for pin in common:
        flow_slack, signoff_slack = flow.holds[mode][pin][0], signoff.holds[mode][pin][0]
        if flow_slack >= args.repair_ps and signoff_slack < args.target_ps:
            misses.append("%s: the flow reads %.2f ps, at or over its repair to %.2f ps, the sign-off style %.2f ps, "
                          "under the target of %.2f ps" % (pin, flow_slack, args.repair_ps, signoff_slack,
                                                            args.target_ps))
    if misses:
        for miss in misses:
            print("hold offset: %s" % miss)
        print("hold offset: FAIL")
        return 1
    print("hold offset: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
