#!/usr/bin/env python3
"""Clock skew, insertion delay, tree cells, port-register arrivals and SRAM clock leads of the built clock tree."""

import argparse
import collections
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
TREE_ROLES = ("buffer", "inverter", "logic", "gate")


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


def run_timing(tool, script, work, corner, def_file, sdc, macros, kit, routed, log_path, **extra):
    """Run one Tcl script of the measurements at one corner, its output in log_path."""
    environment = dict(os.environ, **extra)
    environment.update(TIMING_KIT=kit, TIMING_CORNER=corner, TIMING_MACROS=macros,
                       TIMING_DEF=def_file, TIMING_SDC=sdc,
                       TIMING_PARASITICS="extract" if routed else "estimate",
                       TIMING_SPEF=os.path.join(work, "extracted_%s.spef" % corner.lower()))
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(tool) + [script], stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status != 0:
        raise MeasureError("the timing run at %s ended with status %d (log %s)" % (corner, status, log_path))


class Report:
    def __init__(self):
        self.clocks = {}
        self.sinks = {}
        self.port_registers = set()
        self.tree = collections.defaultdict(list)
        self.data_pins = collections.defaultdict(list)
        self.walks = {}
        self.macro_drivers = collections.defaultdict(list)
        self.macro_counts = {}


def read_report(path):
    """Clocks, sink arrivals, port registers, tree cells and macro drivers from one corner's log."""
    report = Report()
    unclocked = None
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if line.startswith("Clock: ") and " period " in line:
                match = re.match(r"Clock: (\S+) period (%s) source (\S+) port_net_loads (\d+)$" % NUMBER, line)
                if not match:
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
                report.clocks[match.group(1)] = (float(match.group(2)), match.group(3), int(match.group(4)))
            elif line.startswith("Sink: "):
                if len(words) != 6 or not all(re.fullmatch(NUMBER, word) for word in words[4:6]):
                    raise MeasureError("%s: no arrival in: %s" % (path, line))
                report.sinks[words[3]] = (words[1], words[2], (float(words[4]) + float(words[5])) / 2.0)
            elif line.startswith("Clock: unclocked registers "):
                unclocked = int(line.split()[-1])
            elif line.startswith("Unclocked: "):
                print("clock tree: no clock at %s" % line.split(None, 1)[1])
            elif line.startswith("Port register: "):
                report.port_registers.add(line.split(None, 2)[2])
            elif line.startswith("Tree: "):
                if len(words) == 6 and words[2] in TREE_ROLES and words[5].isdigit():
                    report.tree[words[1]].append((words[2], words[3], words[4], int(words[5])))
                elif len(words) == 4 and words[2] == "data":
                    report.data_pins[words[1]].append(words[3])
                else:
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
            elif line.startswith("Clock: walk "):
                match = re.match(r"Clock: walk (\S+) registers (\d+) macros (\d+) unreached (\d+)$", line)
                if not match:
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
                report.walks[match.group(1)] = tuple(int(match.group(index)) for index in (2, 3, 4))
            elif line.startswith("Unreached: "):
                print("clock tree: the walk did not reach %s" % line.split(None, 1)[1])
            elif line.startswith("Macro driver: "):
                if len(words) != 4:
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
                report.macro_drivers[words[2]].append(words[3])
            elif line.startswith("Macro drivers: "):
                match = re.match(r"Macro drivers: (\S+) registers (\d+) others (\d+)$", line)
                if not match:
                    raise MeasureError("%s: unparsed line: %s" % (path, line))
                report.macro_counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif line == "Clock: end":
                ended = True
    if not ended:
        raise MeasureError("%s: the report did not end" % path)
    if not report.clocks:
        raise MeasureError("%s: no clocks" % path)
    if unclocked is None:
        raise MeasureError("%s: no count of unclocked registers" % path)
    if unclocked > 0:
        raise MeasureError("%d register clock pins without a clock" % unclocked)
    for clock in report.clocks:
        if clock not in report.walks:
            raise MeasureError("%s: no walk of the clock network of %s" % (path, clock))
        if report.walks[clock][2] > 0:
            raise MeasureError("the walk of %s did not reach %d of its register clock pins"
                               % (clock, report.walks[clock][2]))
        if report.data_pins[clock]:
            raise MeasureError("%s reaches %d data pins, such as %s" % (clock, len(report.data_pins[clock]),
                                                                         report.data_pins[clock][0]))
    for pin, (registers, _) in report.macro_counts.items():
        if len(report.macro_drivers[pin]) != registers:
            raise MeasureError("%s: %d drivers of %s listed, %d counted"
                               % (path, len(report.macro_drivers[pin]), pin, registers))
    return report


def stats(values):
    return min(values), sum(values) / len(values), max(values)


def corner_targets(text, option):
    """Targets of the form CORNER=VALUE, one or more, comma-separated."""
    targets = {}
    for item in text.split(","):
        match = re.fullmatch(r"\s*(\w+)\s*=\s*(%s)\s*" % NUMBER, item)
        if not match or match.group(1).upper() not in CORNERS:
            raise MeasureError("%s wants CORNER=PS with a corner of %s, not '%s'" % (option, ", ".join(CORNERS), item))
        targets[match.group(1).upper()] = float(match.group(2))
    return targets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of wadmal_pse after the clock tree, routed or placed")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram7_256x256 fakeram7_256x32")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--work", default="build/measure/clocks", help="folder for the logs (default: %(default)s)")
    parser.add_argument("--clock", default="clk", help="clock that the targets below apply to (default: %(default)s)")
    parser.add_argument("--max-tree-cells", type=int,
                        help="most buffers, inverters and other non-gate cells in the clock's network")
    parser.add_argument("--max-insertion-ps", default="",
                        help="most mean insertion over the clock's registers, as CORNER=PS[,CORNER=PS]")
    parser.add_argument("--max-skew-ps", default="", help="most register skew, as CORNER=PS[,CORNER=PS]")
    parser.add_argument("--max-port-offset-ps", default="",
                        help="farthest port register from the registers' mean arrival, as CORNER=PS[,CORNER=PS]")
    parser.add_argument("--min-sram-lead-ps", default="",
                        help="least clock lead of every SRAM over the registers that drive it, as CORNER=PS[,...]")
    parser.add_argument("--sram-lead-of", choices=("min", "mean"), default="min",
                        help="lead taken from the earliest or the mean driving register (default: %(default)s)")
    args = parser.parse_args()

    def fail(message):
        print("clock tree: %s" % message)
        print("clock tree: FAIL")
        return 1

    try:
        targets = {name: corner_targets(text, option) if text else {}
                   for name, text, option in (("insertion", args.max_insertion_ps, "--max-insertion-ps"),
                                              ("skew", args.max_skew_ps, "--max-skew-ps"),
                                              ("port", args.max_port_offset_ps, "--max-port-offset-ps"),
                                              ("lead", args.min_sram_lead_ps, "--min-sram-lead-ps"))}
        routed = is_routed(args.def_file)
    except MeasureError as error:
        return fail(error)
    print("clock tree: %s, %s layout, parasitics %s" % (args.def_file, "routed" if routed else "placed",
                                                        "extracted" if routed else "estimated from the placement"))
    os.makedirs(args.work, exist_ok=True)

    misses = []
    checked = []
    tree_counts = {}
    for corner in CORNERS:
        # Time the layout at the corner
        log_path = os.path.join(args.work, "clock_%s.log" % corner.lower())
        print("clock tree: arrivals at %s, log %s" % (corner, log_path), flush=True)
        try:
            run_timing(args.tool, os.path.join(HERE, "clock_tree.tcl"), args.work, corner, args.def_file,
                       args.sdc, args.macros, args.kit, routed, log_path)
            report = read_report(log_path)
            clocks, sinks, port_registers = report.clocks, report.sinks, report.port_registers
            if abs(clocks.get("clk", (0,))[0] - CLK_PERIOD_PS) > 0.5:
                raise MeasureError("clk has a period of %s, not %g ps" % (clocks.get("clk", (None,))[0],
                                                                            CLK_PERIOD_PS))
            unknown = [pin for pin in port_registers if pin not in sinks]
            if unknown:
                raise MeasureError("port registers without a clock arrival: %s" % " ".join(sorted(unknown)[:3]))
            if args.clock not in clocks:
                raise MeasureError("no clock %s in the report" % args.clock)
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

        # Cells of the target clock's network
        # The walk follows the clock from its port through every cell to the register and macro clock
        # pins; every cell on the way that is not a clock gate counts as a tree cell.
        clock = args.clock
        tag = "%s_%s" % (clock, corner.lower())
        cells = report.tree[clock]
        tree_cells = [cell for cell in cells if cell[0] != "gate"]
        gates = collections.Counter(level for role, _, _, level in cells if role == "gate")
        by_master = collections.Counter((role, master) for role, _, master, _ in tree_cells)
        tree_counts[corner] = (len(tree_cells), sorted(gates.items()))
        if corner == CORNERS[0]:
            print("clock tree: %s network: %d tree cells (%s), %d clock gates (%s)"
                  % (clock, len(tree_cells),
                     ", ".join("%d %s %s" % (count, master, role) for (role, master), count in by_master.most_common()),
                     sum(gates.values()),
                     ", ".join("%d at level %d" % (gates[level], level) for level in sorted(gates))))
            print("FIGURE %s_tree_cells %d" % (clock, len(tree_cells)))
            for level in sorted(gates):
                print("FIGURE %s_gates_level%d %d" % (clock, level, gates[level]))
            if args.max_tree_cells is not None:
                checked.append("tree cells")
                if len(tree_cells) > args.max_tree_cells:
                    misses.append("%s: %d tree cells, target at most %d" % (clock, len(tree_cells), args.max_tree_cells))
        elif tree_counts[corner] != tree_counts[CORNERS[0]]:
            return fail("the walks at %s and %s found different networks" % (CORNERS[0], corner))

        # Insertion and skew over the target clock's registers, the macro clock pins apart
        macro_pins = {pin for pin, (sink_clock, kind, _) in sinks.items() if sink_clock == clock and kind == "macro"}
        arrivals = {pin: time for pin, (sink_clock, kind, time) in sinks.items()
                    if sink_clock == clock and kind == "register" and pin not in macro_pins}
        walked_registers = report.walks[clock][0]
        if len(arrivals) != walked_registers:
            return fail("%s at %s: %d register arrivals, the walk reached %d registers"
                        % (clock, corner, len(arrivals), walked_registers))
        low, mean, high = stats(list(arrivals.values()))
        print("clock tree: %s at %s: %d registers without the SRAM clock pins, insertion %.1f to %.1f ps "
              "(mean %.1f), skew %.1f ps" % (clock, corner, len(arrivals), low, high, mean, high - low))
        print("FIGURE %s_register_insertion_mean_ps %.1f" % (tag, mean))
        print("FIGURE %s_register_skew_ps %.1f" % (tag, high - low))
        if corner in targets["insertion"]:
            checked.append("insertion at %s" % corner)
            if mean > targets["insertion"][corner]:
                misses.append("%s at %s: mean insertion %.1f ps, target at most %g ps"
                              % (clock, corner, mean, targets["insertion"][corner]))
        if corner in targets["skew"]:
            checked.append("skew at %s" % corner)
            if high - low > targets["skew"][corner]:
                misses.append("%s at %s: register skew %.1f ps, target at most %g ps"
                              % (clock, corner, high - low, targets["skew"][corner]))

        # Port registers against the registers' mean
        offsets = [sinks[pin][2] - mean for pin in port_registers if sinks[pin][0] == clock]
        farthest = max(offsets, key=abs)
        print("clock tree: %s at %s: %d port registers %+.1f to %+.1f ps from the registers' mean (mean %+.1f)"
              % (clock, corner, len(offsets), min(offsets), max(offsets), sum(offsets) / len(offsets)))
        print("FIGURE %s_port_offset_ps %.1f" % (tag, abs(farthest)))
        if corner in targets["port"]:
            checked.append("port offset at %s" % corner)
            if abs(farthest) > targets["port"][corner]:
                misses.append("%s at %s: a port register %+.1f ps from the registers' mean, target within %g ps"
                              % (clock, corner, farthest, targets["port"][corner]))

        # Clock lead of each SRAM over the registers that drive its inputs
        leads = {}
        for pin in sorted(macro_pins):
            if pin not in report.macro_counts:
                return fail("%s at %s: no drivers listed for %s" % (clock, corner, pin))
            drivers = [sinks[driver][2] for driver in report.macro_drivers[pin]
                       if driver in sinks and sinks[driver][0] == clock]
            if not drivers:
                return fail("%s at %s: no register of %s drives %s" % (clock, corner, clock, pin))
            driver_low, driver_mean, _ = stats(drivers)
            own = sinks[pin][2]
            leads[pin] = (driver_low - own, driver_mean - own)
            others = len(report.macro_drivers[pin]) - len(drivers) + report.macro_counts[pin][1]
            print("clock tree: %s at %s: %s at %.1f ps, %d registers drive it from %.1f ps (mean %.1f), "
                  "lead %+.1f ps (mean %+.1f)%s"
                  % (clock, corner, pin, own, len(drivers), driver_low, driver_mean, driver_low - own,
                     driver_mean - own, ", %d other starts left out" % others if others else ""))
        if leads:
            index = 0 if args.sram_lead_of == "min" else 1
            worst = min(lead[index] for lead in leads.values())
            print("FIGURE %s_sram_lead_%s_ps %.1f" % (tag, args.sram_lead_of, worst))
            if corner in targets["lead"]:
                checked.append("SRAM lead at %s" % corner)
                for pin, lead in sorted(leads.items()):
                    if lead[index] < targets["lead"][corner]:
                        misses.append("%s at %s: %s leads its drivers by %+.1f ps (%s), target at least %g ps"
                                      % (clock, corner, pin, lead[index], args.sram_lead_of, targets["lead"][corner]))
        elif targets["lead"]:
            return fail("%s at %s: no SRAM clock pins to take a lead from" % (clock, corner))

    if misses:
        for miss in misses:
            print("clock tree: %s" % miss)
        print("clock tree: FAIL (%d misses)" % len(misses))
        return 1
    print("clock tree: PASS (port registers within the window at %s)" % " and ".join(CORNERS))
    if checked:
        print("clock tree: PASS (%s targets: %s)" % (args.clock, ", ".join(checked)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
