#!/usr/bin/env python3
"""Idle ratio: standard-cell power of the idle window against the load window."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Limit of the specification
IDLE_LIMIT_PCT = 15.0

# Share of the netlist's pins that the activity must reach
ANNOTATED_MIN_PCT = 95.0

WINDOW_FIGURES = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]
TOP = "power_window_tb"
SCOPE = "power_window_tb/bench/dut"
HERE = os.path.dirname(os.path.abspath(__file__))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "scripts/scan_shift/cells/SDFHx1_ASAP7_75t_R.sv",
          "scripts/scan_shift/cells/SDFHx2_ASAP7_75t_R.sv", "scripts/scan_shift/cells/SDFHx3_ASAP7_75t_R.sv",
          "scripts/scan_shift/cells/DFFASRHQNx1_ASAP7_75t_R.sv", "tb/macros/fakeram_256x128.sv",
          "tb/macros/fakeram7_256x256.sv", "tb/macros/fakeram7_256x32.sv"]
BENCH = ["tb/pse_apb_master.sv", "tb/pse_port_monitor.sv", "tb/wadmal_pse_tb.sv"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class MeasureError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise MeasureError("cannot read %s: %s" % (path, error))


def figures_of(lines, path):
    found = {}
    for line in lines:
        if line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3 or not re.fullmatch(NUMBER, words[2]):
                raise MeasureError("%s: unparsed figure line: %s" % (path, line))
            found[words[1]] = float(words[2])
    return found


def read_windows(path):
    """The window figures of a workload run, which must have passed."""
    lines = read_lines(path)
    closing = [line for line in lines if line.startswith("BENCH ")]
    if closing != ["BENCH PASS"]:
        raise MeasureError("%s: the workload run did not pass" % path)
    found = figures_of(lines, path)
    missing = [name for name in WINDOW_FIGURES if name not in found]
    if missing:
        raise MeasureError("%s: no figure %s" % (path, " ".join(missing)))
    windows = {name: found[name] for name in WINDOW_FIGURES}
    if not (windows["load_start_ns"] < windows["load_end_ns"] <= windows["idle_start_ns"] < windows["idle_end_ns"]):
        raise MeasureError("%s: the windows are out of order: %s" % (path, windows))
    return windows


def is_routed(def_path):
    """Whether the DEF holds routed signal wires."""
    text = "\n".join(read_lines(def_path))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise MeasureError("%s has no NETS section" % def_path)
    return re.search(r"\+ ROUTED ", nets.group(1)) is not None


def saif_duration_ns(path):
    head = "".join(read_lines(path)[:20])
    duration = re.search(r"\(DURATION (%s)\)" % NUMBER, head)
    unit = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns|us)\)", head)
    if not duration or not unit:
        raise MeasureError("%s has no DURATION or TIMESCALE" % path)
    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[unit.group(2)]
    return float(duration.group(1)) * int(unit.group(1)) * scale


def read_pins(path):
    """Every pin of every cell instance in a flat netlist with the net on it, and the ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//.*|/\*.*?\*/", "", text, flags=re.S)
    pins = []
    ports = []
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if words and words[0] in ("input", "output", "inout"):
            bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", words[1], re.S)
            names = [unescape(name) for name in (bus.group(3) if bus else words[1]).split(",")]
            for name in names:
                if bus:
                    low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                    ports += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
                else:
                    ports.append(name)
            continue
        if not words or words[0] in ("wire", "module", "assign") or words[0].startswith("endmodule"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise MeasureError("%s: unparsed statement: %s" % (path, statement.strip()[:80]))
        instance = unescape(match.group(2))
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [part.strip() for part in expression[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins.append((instance, "%s[%d]" % (pin, index), unescape(net)))
            elif expression:
                pins.append((instance, pin, unescape(expression)))
    return pins, ports


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].split()[0]
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def expand_saif(source, scope, pins, ports, target):
    """Rewrite the nets of the scope's level as the pins of its cells, which is where the timer reads them."""
    text = "\n".join(read_lines(source))
    tokens = re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)
    root = []
    stack = [root]
    for token in tokens:
        if token == "(":
            node = []
            stack[-1].append(node)
            stack.append(node)
        elif token == ")":
            if len(stack) == 1:
                raise MeasureError("%s: unbalanced parentheses" % source)
            stack.pop()
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not root or root[0][:1] != ["SAIFILE"]:
        raise MeasureError("%s is not a SAIF file" % source)
    header = {item[0]: item for item in root[0][1:] if isinstance(item, list) and item}
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise MeasureError("%s has no DURATION or TIMESCALE" % source)
    node = root[0]
    for name in scope.split("/"):
        found = [item for item in node
                 if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE" and unescape(item[1]) == name]
        if len(found) != 1:
            raise MeasureError("%s has no instance %s of %s" % (source, name, scope))
        node = found[0]
    activity = {}
    for item in node:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for net in item[1:]:
                activity[unescape(net[0])] = net[1:]

    def entry(name, values):
        return "(%s %s)" % (escape(name), " ".join("(%s)" % " ".join(value) for value in values))

    by_instance = {}
    for instance, pin, net in pins:
        if net in activity:
            by_instance.setdefault(instance, []).append(entry(pin, activity[net]))
    with open(target, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write("(TIMESCALE %s)\n(DURATION %s)\n" % (" ".join(header["TIMESCALE"][1:]), header["DURATION"][1]))
        handle.write("(INSTANCE wadmal_pse\n(NET\n")
        for port in ports:
            if port in activity:
                handle.write(entry(port, activity[port]) + "\n")
        handle.write(")\n")
        for instance, entries in by_instance.items():
            handle.write("(INSTANCE %s\n(NET\n%s\n)\n)\n" % (escape(instance), "\n".join(entries)))
        handle.write(")\n)\n")
    return len(activity), sum(len(entries) for entries in by_instance.values())


def parse_power(lines):
    """Group totals of each window's power report, in watts, and its annotated share."""
    windows = {}
    current = None
    for line in lines:
        match = re.match(r"Power: window (\w+),", line)
        if match:
            current = match.group(1)
            windows[current] = {"groups": {}, "annotated": None}
            continue
        if line.startswith("Power: end of window"):
            current = None
            continue
        if current is None:
            continue
        words = line.split()
        if words and words[0] in GROUPS:
            if len(words) < 5 or not all(re.fullmatch(NUMBER, word) for word in words[1:5]):
                raise MeasureError("unparsed power report line: %s" % line)
            windows[current]["groups"][words[0]] = float(words[4])
        match = re.match(r"Power: annotated (\d+) of (\d+) pins", line)
        if match and int(match.group(2)) > 0:
            windows[current]["annotated"] = 100.0 * int(match.group(1)) / int(match.group(2))
    return windows


def run(command, log_path):
    with open(log_path, "w") as log:
        return subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of wadmal_pse (final, or placed until routed)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files}, {top} and {plusargs} filled in")
    parser.add_argument("--activity", required=True,
                        help="simulator options that write the activity, with {saif} and {from_ps} filled in")
    parser.add_argument("--power-tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--period-ns", type=float, default=0.938)
    parser.add_argument("--corner", default="TT", help="power corner of the kit's Liberty (default: %(default)s)")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--macros", default="fakeram_256x128 fakeram7_256x256 fakeram7_256x32")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"))
    parser.add_argument("--bench", default=" ".join(BENCH),
                        help="source files of the top-level testbench (default: %(default)s)")
    parser.add_argument("--work", default="build/measure/idle", help="folder for the runs (default: %(default)s)")
    args = parser.parse_args()

    def fail(message):
        print("idle ratio: %s" % message)
        print("idle ratio: FAIL")
        return 1

    try:
        routed = is_routed(args.def_file)
        if routed:
            print("idle ratio: routed layout %s, parasitics extracted" % args.def_file)
        else:
            print("idle ratio: placed layout %s, parasitics estimated from the placement and no clock tree, "
                  "so the figure is an estimate until the routed layout exists" % args.def_file)

        # Put every flavour on the kit's RVT models, which are the only ones it has, and every clock gate
        # size on the one clock gate model, since sizes differ only in drive
        os.makedirs(args.work, exist_ok=True)
        sim_netlist = os.path.join(args.work, "wadmal_pse.v")
        print("idle ratio: netlist %s" % args.netlist, flush=True)
        with open(args.netlist) as source, open(sim_netlist, "w") as target:
            target.write(re.sub(r"\bICGx\w+?_ASAP7_75t_R\b", "ICGx1_ASAP7_75t_R",
                                 re.sub(r"_ASAP7_75t_(L|SL|R)\b", "_ASAP7_75t_R", source.read())))
        stdcell = os.path.join(args.kit, "verilog", "stdcell")
        files = [os.path.join(stdcell, name) for name in KIT_MODELS] + MODELS
        print("idle ratio: testbench %s" % args.bench)
        files += [sim_netlist] + args.bench.split() + [os.path.join(HERE, "power_window_tb.sv")]
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise MeasureError("missing model or source: %s" % " ".join(missing))
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")

        # Run the workload on the netlist once to find its windows
        plusargs = "+test=workload +period_ns=%g" % args.period_ns
        log_path = os.path.join(args.work, "workload_sim.log")
        print("idle ratio: simulating the workload on the netlist, log %s" % log_path, flush=True)
        status = run(args.simulator.format(files=file_list, top=TOP, plusargs=plusargs), log_path).wait()
        if status != 0:
            raise MeasureError("%s: the simulator ended with status %d" % (log_path, status))
        windows = read_windows(log_path)
        print("idle ratio: load window %.1f to %.1f ns, idle window %.1f to %.1f ns"
              % tuple(windows[name] for name in WINDOW_FIGURES))
    except (OSError, MeasureError) as error:
        return fail(error)

    # Run it again twice side by side, each writing the activity of one window
    stops = {"load": "+stop_ns=%.1f" % windows["load_end_ns"], "idle": ""}
    processes = {}
    for window, stop in stops.items():
        saif = os.path.join(args.work, window + ".saif")
        if os.path.exists(saif):
            os.remove(saif)
        command = args.simulator.format(files=file_list, top=TOP, plusargs=(plusargs + " " + stop).strip())
        command += " " + args.activity.format(saif=saif, from_ps=int(round(windows[window + "_start_ns"] * 1000)))
        log_path = os.path.join(args.work, window + "_sim.log")
        print("idle ratio: simulating the %s window, log %s" % (window, log_path), flush=True)
        try:
            processes[window] = run(command, log_path)
        except OSError as error:
            return fail("cannot start the simulator: %s" % error)
    statuses = {window: process.wait() for window, process in processes.items()}

    try:
        for window in stops:
            log_path = os.path.join(args.work, window + "_sim.log")
            lines = read_lines(log_path)
            if statuses[window] != 0:
                raise MeasureError("%s: the simulator ended with status %d" % (log_path, statuses[window]))
            failures = [line for line in lines if "BENCH FAIL" in line]
            if failures:
                raise MeasureError("%s: %s" % (log_path, failures[0]))
            if window == "load":
                if not any(line.startswith("power window: run stopped at") for line in lines):
                    raise MeasureError("%s: the run did not reach the end of the load window" % log_path)
            elif read_windows(log_path) != windows:
                raise MeasureError("%s: the windows moved between two runs of the netlist" % log_path)
            saif = os.path.join(args.work, window + ".saif")
            duration = saif_duration_ns(saif)
            expected = windows[window + "_end_ns"] - windows[window + "_start_ns"]
            if abs(duration - expected) > args.period_ns:
                raise MeasureError("%s covers %.1f ns, the window %.1f ns" % (saif, duration, expected))
            print("idle ratio: %s activity covers %.1f ns (%.0f clk cycles)"
                  % (window, duration, duration / args.period_ns), flush=True)

        # Give every cell pin the activity of its net
        pins, ports = read_pins(args.netlist)
        for window in stops:
            nets, annotated = expand_saif(os.path.join(args.work, window + ".saif"), SCOPE, pins, ports,
                                          os.path.join(args.work, window + "_pins.saif"))
            print("idle ratio: %s activity of %d nets put on %d of %d cell pins"
                  % (window, nets, annotated, len(pins)), flush=True)
    except (OSError, MeasureError) as error:
        return fail(error)

    # Report the power of each window
    environment = dict(os.environ, POWER_KIT=args.kit, POWER_CORNER=args.corner, POWER_MACROS=args.macros,
                       POWER_DEF=args.def_file, POWER_SDC=args.sdc, POWER_SCOPE="wadmal_pse",
                       POWER_PARASITICS="extract" if routed else "estimate",
                       POWER_SPEF=os.path.join(args.work, "extracted.spef"),
                       POWER_LOAD_SAIF=os.path.join(args.work, "load_pins.saif"),
                       POWER_IDLE_SAIF=os.path.join(args.work, "idle_pins.saif"))
    log_path = os.path.join(args.work, "power.log")
    print("idle ratio: power at %s, log %s" % (args.corner, log_path), flush=True)
    command = shlex.split(args.power_tool) + [os.path.join(HERE, "idle_power.tcl")]
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        if status != 0:
            raise MeasureError("the power run ended with status %d" % status)
        power = parse_power(read_lines(log_path))
        totals = {}
        for window in stops:
            if window not in power:
                raise MeasureError("%s has no report of the %s window" % (log_path, window))
            groups = power[window]["groups"]
            missing = [group for group in GROUPS if group not in groups]
            if missing:
                raise MeasureError("%s: %s window has no %s row" % (log_path, window, " ".join(missing)))
            annotated = power[window]["annotated"]
            if annotated is None:
                raise MeasureError("%s: %s window has no annotation count" % (log_path, window))
            if annotated < ANNOTATED_MIN_PCT:
                raise MeasureError("%s: activity reaches %.1f%% of the pins in the %s window, %g%% needed"
                                   % (log_path, annotated, window, ANNOTATED_MIN_PCT))
            cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
            if abs(cells + groups["Macro"] + groups["Pad"] - groups["Total"]) > 0.01 * groups["Total"]:
                raise MeasureError("%s: the %s window's groups do not add up to its total" % (log_path, window))
            totals[window] = cells
            print("idle ratio: %s window: standard cells %.4f mW (sequential %.4f, combinational %.4f, "
                  "clock %.4f), macros %.4f mW left out, activity on %.1f%% of the pins"
                  % (window, cells * 1e3, groups["Sequential"] * 1e3, groups["Combinational"] * 1e3,
                     groups["Clock"] * 1e3, groups["Macro"] * 1e3, annotated))
        if totals["load"] <= 0:
            raise MeasureError("no standard-cell power in the load window")
    except (OSError, MeasureError) as error:
        return fail(error)

    ratio = 100.0 * totals["idle"] / totals["load"]
    print("FIGURE idle_ratio_pct %.2f" % ratio)
    layout = "routed" if routed else "placed, estimated"
    if ratio <= IDLE_LIMIT_PCT:
        print("idle ratio: PASS (%.2f%%, limit %g%%, %s layout)" % (ratio, IDLE_LIMIT_PCT, layout))
        return 0
    print("idle ratio: FAIL (%.2f%%, limit %g%%, %s layout)" % (ratio, IDLE_LIMIT_PCT, layout))
    return 1


if __name__ == "__main__":
    sys.exit(main())
