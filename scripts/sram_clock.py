#!/usr/bin/env python3
"""SRAM clock arrivals and leads at FF and SS, and what an earlier tap of the SRAM clocks would change."""

import argparse
import collections
import math
import re
import sys

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
# flow/r12/cts_repair.tcl lays one repeater for each 40 um of the way from its tap to the SRAM
REPEATER_PITCH_UM = 40.0


class SramError(Exception):
    pass


class Corner:
    def __init__(self):
        self.name = None
        self.trunk = []
        self.root_in = None
        self.root_out = None
        self.srams = collections.OrderedDict()
        self.stages = {}
        self.drivers = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}


def middle(early, late):
    return (float(early) + float(late)) / 2.0


def numbers(words, path, line):
    if not all(re.fullmatch(NUMBER, word) for word in words):
        raise SramError("%s: unparsed line: %s" % (path, line))
    return [float(word) for word in words]


def read_log(path):
    """One corner's arrivals, chains, input registers and slacks from a run of sram_clock.tcl."""
    corner = Corner()
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if not words or not words[0].endswith(":") or words[0] not in (
                    "Sram:", "Trunk:", "Root:", "Chain:", "Driver:", "Input:", "Output:"):
                continue
            kind = words[0]
            if kind == "Sram:" and words[1] == "corner":
                corner.name = words[2]
            elif kind == "Sram:" and words[1] == "end":
                ended = True
            elif kind == "Sram:" and len(words) == 7:
                early, late, x, y = numbers(words[3:7], path, line)
                corner.srams[words[1]] = (words[2], middle(early, late), x, y)
            elif kind == "Trunk:" and len(words) == 6:
                early, late, x, y = numbers(words[2:6], path, line)
                corner.trunk.append((words[1], middle(early, late), x, y))
            elif kind == "Root:" and words[1] == "in" and len(words) == 7:
                early, late, x, y = numbers(words[3:7], path, line)
                corner.root_in = (words[2], middle(early, late), x, y)
            elif kind == "Root:" and words[1] == "out" and len(words) == 5:
                early, late = numbers(words[3:5], path, line)
                corner.root_out = (words[2], middle(early, late))
            elif kind == "Chain:" and len(words) == 4 and words[3].isdigit():
                corner.stages[words[1]] = (words[2], int(words[3]))
            elif kind == "Driver:" and len(words) == 5:
                early, late = numbers(words[3:5], path, line)
                corner.drivers[words[1]].append((words[2], middle(early, late)))
            elif kind in ("Input:", "Output:") and len(words) == 8 and words[2] == "hold" and words[5] == "setup":
                hold, setup = numbers([words[3], words[6]], path, line)
                (corner.inputs if kind == "Input:" else corner.outputs)[words[1]] = (hold, words[4], setup, words[7])
            else:
                raise SramError("%s: unparsed line: %s" % (path, line))
    if not ended:
        raise SramError("%s: the run did not end" % path)
    if corner.name is None or corner.root_in is None or corner.root_out is None or not corner.trunk:
        raise SramError("%s: no corner, root gate or clock trunk" % path)
    if not corner.srams:
        raise SramError("%s: no SRAMs" % path)
    for name in corner.srams:
        for table, what in ((corner.stages, "repeater chain"), (corner.drivers, "input registers"),
                            (corner.inputs, "input slacks"), (corner.outputs, "output slacks")):
            if name not in table or not table[name]:
                raise SramError("%s: %s has no %s" % (path, name, what))
        if corner.stages[name][0] != corner.root_out[0].rsplit("/", 1)[0]:
            raise SramError("%s: %s is not clocked from the root gate but from %s" % (path, name, corner.stages[name][0]))
    return corner


def estimate(corner, name):
    """The SRAM's arrival now, from the earliest tap with a gate of its own, and from the earliest
    tap without one, each midway between early and late (ps)."""
    master, now, x, y = corner.srams[name]
    stages = corner.stages[name][1]
    gate = corner.root_out[1] - corner.root_in[1]
    stage = (now - corner.root_out[1]) / stages if stages else 0.0
    # A tap ahead of the root gate with a gate of its own, of the root gate's delay, and the same
    # repeaters from the centre arrives when the pin does now. A tap at the clock's first buffer,
    # by the port, skips the trunk to the centre but lays the repeaters from there.
    root_buffer, root_arrival, root_x, root_y = corner.trunk[0]
    count = max(1, int(math.ceil((abs(x - root_x) + abs(y - root_y)) / REPEATER_PITCH_UM)))
    from_port = root_arrival + count * stage
    gated = min(now, from_port + gate)
    where = "%s, %d repeaters" % (root_buffer.rsplit("/", 1)[0], count) if gated < now else "root gate input"
    # Without a gate the SRAM clock also runs while the engine idles
    ungated = min(now - gate, from_port)
    return now, gated, where, ungated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fast_log", help="sram_clock.tcl at FF")
    parser.add_argument("slow_log", help="sram_clock.tcl at SS")
    args = parser.parse_args()

    try:
        fast = read_log(args.fast_log)
        slow = read_log(args.slow_log)
        if set(fast.srams) != set(slow.srams):
            raise SramError("the two corners list different SRAMs")
    except (OSError, SramError) as error:
        print("sram clock: %s" % error)
        print("sram clock: FAIL")
        return 1

    for corner in (fast, slow):
        print("sram clock: %s: clock root buffer %s at %.1f ps, root gate in %.1f ps, out %.1f ps (gate %.1f ps)"
              % (corner.name, corner.trunk[0][0], corner.trunk[0][1], corner.root_in[1], corner.root_out[1],
                 corner.root_out[1] - corner.root_in[1]))

    # One row for each SRAM at each corner
    header = ("corner", "SRAM", "repeaters", "arrival", "registers", "lead", "input hold", "input setup",
              "output setup", "output hold", "gated tap", "gain", "tap", "ungated tap", "gain")
    print("sram clock: " + " | ".join(header))
    rows = []
    for name in fast.srams:
        for corner in (fast, slow):
            now, gated, where, ungated = estimate(corner, name)
            registers = [arrival for _, arrival in corner.drivers[name]]
            earliest = min(registers)
            hold_in, _, setup_in, _ = corner.inputs[name]
            hold_out, _, setup_out, _ = corner.outputs[name]
            row = (corner.name, name, corner.stages[name][1], now, earliest, sum(registers) / len(registers),
                   earliest - now, hold_in, setup_in, setup_out, hold_out, gated, now - gated, where, ungated,
                   now - ungated)
            rows.append(row)
            print("sram clock: %s | %s | %d | %.1f | %.1f (mean %.1f) | %+.1f | %.1f | %.1f | %.1f | %.1f "
                  "| %.1f | %.1f | %s | %.1f | %.1f" % row)
            tag = "%s_%s" % (name.split(".")[0][2:], corner.name.lower())
            print("FIGURE sram_%s_lead_ps %.1f" % (tag, earliest - now))
            print("FIGURE sram_%s_gated_tap_gain_ps %.1f" % (tag, now - gated))
            print("FIGURE sram_%s_ungated_tap_gain_ps %.1f" % (tag, now - ungated))

    # The same slacks with the SRAM clock earlier by each tap's gain
    print("sram clock: with an earlier tap (first order: each slack moves by the gain), gated / ungated")
    for row in rows:
        gains = (row[12], row[15])
        print("sram clock:   %s %-22s lead %s, input hold %s, input setup %s, output setup %s, output hold %s"
              % (row[0], row[1], *["%+.1f / %+.1f" % (row[6] + gains[0], row[6] + gains[1])],
                 *["%.1f / %.1f" % (base + sign * gains[0], base + sign * gains[1])
                   for base, sign in ((row[7], 1), (row[8], -1), (row[9], 1), (row[10], -1))]))
    for corner in (fast, slow):
        leads = [row[6] for row in rows if row[0] == corner.name]
        print("FIGURE sram_lead_min_%s_ps %.1f" % (corner.name.lower(), min(leads)))
    print("sram clock: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
