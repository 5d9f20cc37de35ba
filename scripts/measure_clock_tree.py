#!/usr/bin/env python3
"""Clock skew, insertion delay and port-register arrivals of the built clock tree."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["SS", "FF"]

# The sign-off's window for registers on port paths: the larger of 5% of the period and 30 ps,
# around the mean arrival of those registers
PORT_WINDOW_PCT = 5.0
PORT_WINDOW_MIN_PS = 30.0

# A clock port that drives more pins than this directly has no tree
TREE_ROOT_LOADS = 32

# Period of clk in the specification, which also tells the report's time unit (ps)
CLK_PERIOD_PS = 938.0

HERE = os.path.dirname(os.path.abspath(__file__))
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class MeasureError(Exception):
    pass


def is_routed(def_path):
    try:
        with open(def_path) as handle:
            text = handle.read()
    except OSError as error:
        raise MeasureError("cannot read %s: %s" % (def_path, error))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise MeasureError("%s has no NETS section" % def_path)
    return re.search(r"\+ ROUTED ", nets.group(1)) is not None


def read_report(path):
    """Clocks, sink arrivals and port registers from one corner's log."""
    clocks = {}
    sinks = {}
    port_registers = set()
    unclocked = None
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Clock: ") and " period " in line:
                match = re.match(r"Clock: (\S+) period (%s) source (\S+) port_net_loads (\d+)$" % NUMBER, line)
                if not match:
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
                clocks[match.group(1)] = (float(match.group(2)), match.group(3), int(match.group(4)))
            elif line.startswith("Sink: "):
                words = line.split()
                if len(words) != 6 or not all(re.fullmatch(NUMBER, word) for word in words[4:6]):
                    raise MeasureError("%s: no arrival in: %s" % (path, line))
                sinks[words[3]] = (words[1], words[2], (float(words[4]) + float(words[5])) / 2.0)
            elif line.startswith("Clock: unclocked registers "):
                unclocked = int(line.split()[-1])
            elif line.startswith("Unclocked: "):
                print("clock tree: no clock at %s" % line.split(None, 1)[1])
            elif line.startswith("Port register: "):
                port_registers.add(line.split(None, 2)[2])
            elif line == "Clock: end":
                ended = True
    if not ended:
        raise MeasureError("%s: the report did not end" % path)
    if not clocks:
        raise MeasureError("%s: no clocks" % path)
    if unclocked is None:
        raise MeasureError("%s: no count of unclocked registers" % path)
    if unclocked > 0:
        raise MeasureError("%d register clock pins without a clock" % unclocked)
    return clocks, sinks, port_registers


def stats(values):
    return min(values), sum(values) / len(values), max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of wadmal_pse after the clock tree, routed or placed")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram7_256x256 fakeram7_256x32")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--work", default="build/measure/clocks", help="folder for the logs (default: %(default)s)")
    args = parser.parse_args()

    def fail(message):
        print("clock tree: %s" % message)
        print("clock tree: FAIL")
        return 1

    try:
        routed = is_routed(args.def_file)
    except MeasureError as error:
        return fail(error)
    print("clock tree: %s, %s layout, parasitics %s" % (args.def_file, "routed" if routed else "placed",
                                                        "extracted" if routed else "estimated from the placement"))
    os.makedirs(args.work, exist_ok=True)

    misses = []
    for corner in CORNERS:
        # Time the layout at the corner
        log_path = os.path.join(args.work, "clock_%s.log" % corner.lower())
        print("clock tree: arrivals at %s, log %s" % (corner, log_path), flush=True)
        environment = dict(os.environ, CLOCK_KIT=args.kit, CLOCK_CORNER=corner, CLOCK_MACROS=args.macros,
                           CLOCK_DEF=args.def_file, CLOCK_SDC=args.sdc,
                           CLOCK_PARASITICS="extract" if routed else "estimate",
                           CLOCK_SPEF=os.path.join(args.work, "extracted_%s.spef" % corner.lower()))
        try:
            with open(log_path, "w") as log:
                status = subprocess.call(shlex.split(args.tool) + [os.path.join(HERE, "clock_tree.tcl")],
                                         stdout=log, stderr=subprocess.STDOUT, env=environment)
            if status != 0:
                raise MeasureError("the timing run at %s ended with status %d" % (corner, status))
            clocks, sinks, port_registers = read_report(log_path)
            if abs(clocks.get("clk", (0,))[0] - CLK_PERIOD_PS) > 0.5:
                raise MeasureError("clk has a period of %s, not %g ps" % (clocks.get("clk", (None,))[0],
                                                                            CLK_PERIOD_PS))
            unknown = [pin for pin in port_registers if pin not in sinks]
            if unknown:
                raise MeasureError("port registers without a clock arrival: %s" % " ".join(sorted(unknown)[:3]))
        except (OSError, MeasureError) as error:
            return fail(error)

        for clock, (period, source, loads) in sorted(clocks.items()):
            if loads > TREE_ROOT_LOADS:
                return fail("%s at %s: port %s drives %d pins directly, so no clock tree is built"
                            % (clock, corner, source, loads))
            registers = [time for kind_clock, kind, time in sinks.values() if kind_clock == clock and kind == "register"]
            macros = [time for kind_clock, kind, time in sinks.values() if kind_clock == clock and kind == "macro"]
            if not registers:
                return fail("%s at %s: no registers" % (clock, corner))
            tag = "%s_%s" % (clock, corner.lower())

            # Insertion delay and skew over every register and macro clock pin
            low, mean, high = stats(registers + macros)
            print("clock tree: %s at %s: %d registers, %d macros, insertion %.1f to %.1f ps (mean %.1f), "
                  "skew %.1f ps" % (clock, corner, len(registers), len(macros), low, high, mean, high - low))
            register_low, register_mean, register_high = stats(registers)
            print("clock tree: %s at %s: registers %.1f to %.1f ps (mean %.1f)"
                  % (clock, corner, register_low, register_high, register_mean))
            if macros:
                macro_low, macro_mean, macro_high = stats(macros)
                print("clock tree: %s at %s: macros %.1f to %.1f ps (mean %.1f)"
                      % (clock, corner, macro_low, macro_high, macro_mean))
            print("FIGURE %s_insertion_max_ps %.1f" % (tag, high))
            print("FIGURE %s_insertion_mean_ps %.1f" % (tag, mean))
            print("FIGURE %s_skew_ps %.1f" % (tag, high - low))

            # Registers on port paths against the sign-off's window
            ports = [sinks[pin][2] for pin in port_registers if sinks[pin][0] == clock]
            if not ports:
                return fail("%s at %s: no registers on port paths" % (clock, corner))
            port_low, port_mean, port_high = stats(ports)
            deviation = max(port_high - port_mean, port_mean - port_low)
            window = max(PORT_WINDOW_PCT / 100.0 * period, PORT_WINDOW_MIN_PS)
            print("clock tree: %s at %s: %d port registers, %.1f to %.1f ps (mean %.1f), spread %.1f ps, "
                  "farthest %.1f ps from the mean, window %.1f ps"
                  % (clock, corner, len(ports), port_low, port_high, port_mean, port_high - port_low,
                     deviation, window))
            print("FIGURE %s_port_spread_ps %.1f" % (tag, port_high - port_low))
            print("FIGURE %s_port_deviation_ps %.1f" % (tag, deviation))
            if deviation > window:
                misses.append("%s at %s: port registers %.1f ps from their mean, window %.1f ps"
                              % (clock, corner, deviation, window))

    if misses:
        for miss in misses:
            print("clock tree: %s" % miss)
        print("clock tree: FAIL (port registers outside the window)")
        return 1
    print("clock tree: PASS (port registers within the window at %s)" % " and ".join(CORNERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
