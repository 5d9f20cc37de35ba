#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run."""

import argparse
import fnmatch
import os
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_POINT = re.compile(r"^([\^v])\s+(\S+)\s+\((\S+)\)$")
CHECK_ROWS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
              "output external delay", "max_delay", "min_delay", "clock network delay (propagated)",
              "clock network delay (ideal)", "time borrowed from endpoint", "time given to startpoint")


class ReportError(Exception):
    pass


def parse_point(line):
    """Columns of one row of a path: fanout, cap, slew, delay, time, and its description."""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if len(numbers) < 2:
        return None
    columns = dict(zip(("fanout", "cap", "slew", "delay", "time")[-len(numbers):], numbers))
    columns["text"] = " ".join(words)
    match = PIN_POINT.match(columns["text"])
    if match:
        columns["edge"], columns["pin"], columns["cell"] = match.groups()
    return columns


def parse_paths(path):
    """Every path of a full report_checks report, each with its launch and capture rows."""
    if not os.path.exists(path):
        raise ReportError("no report %s" % path)
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        head = {}
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            match = re.search(r"^%s: (.*)$" % key, block, re.M)
            if not match:
                raise ReportError("%s: a path without '%s'" % (path, key))
            head[key] = match.group(1).strip()
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise ReportError("%s: path to %s has no slack" % (path, head["Endpoint"]))
        table = block[block.index("\n---") + 1:]
        arrival, required = [], []
        rows = arrival
        for line in table.splitlines()[1:]:
            if not line.strip() or line.startswith("---"):
                continue
            point = parse_point(line)
            if point is None:
                if re.match(r"^\s+-?\d+\.\d+\s+data (arrival|required) time", line):
                    if "arrival" in line:
                        rows = required
                    else:
                        break
                    continue
                raise ReportError("%s: unparsed row '%s'" % (path, line.strip()))
            if point["text"] in ("data arrival time", "data required time"):
                continue
            rows.append(point)
        paths.append({
            "start": head["Startpoint"].split(" (")[0],
            "start_kind": head["Startpoint"],
            "end": head["Endpoint"].split(" (")[0],
            "group": head["Path Group"],
            "type": head["Path Type"],
            "slack": float(slack.group(1)),
            "arrival": arrival,
            "required": required,
        })
    return paths


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def analyse(path):
    """Split a path's slack into clock latencies, data path and check terms, all in ns."""
    arrival, required = path["arrival"], path["required"]
    if not arrival or not required:
        raise ReportError("path to %s: launch or capture rows missing" % path["end"])

    # Launch: the clock edge, the latency to the start point's clock pin, then the data rows
    launch_edge = arrival[0]["time"] if arrival[0]["text"].startswith("clock ") else 0.0
    start_instance = path["start"]
    launch_latency = 0.0
    external = 0.0
    data_from = 0
    for index, point in enumerate(arrival):
        if point.get("pin") and instance_of(point["pin"]) == start_instance and point["pin"] != start_instance:
            launch_latency = point["time"] - launch_edge
            data_from = index + 1
            break
        if point["text"].startswith("clock network delay"):
            launch_latency = point["delay"]
        if point["text"].endswith("input external delay"):
            external = point["delay"]
            data_from = index + 1
    data_rows = arrival[data_from:]

    # An input delay counts from its reference pin's clock arrival, where the constraints give one
    reference = ""
    if data_from and arrival[data_from - 1]["text"].endswith("input external delay"):
        launch_latency = arrival[data_from - 1]["time"] - external - launch_edge
        reference = next((point["pin"] for point in reversed(arrival[:data_from - 1]) if point.get("pin")), "")
    data_start = arrival[data_from - 1]["time"] if data_from else launch_edge
    data_delay = arrival[-1]["time"] - data_start

    # Capture: the clock edge, the latency to the end point's clock pin, then the check terms
    capture_edge = required[0]["time"] if required[0]["text"].startswith("clock ") else 0.0
    end_instance = instance_of(path["end"]) if "/" in path["end"] else path["end"]
    capture_latency = 0.0
    terms = []
    for point in required[1:]:
        text = point["text"]
        if text in CHECK_ROWS or text.endswith("external delay"):
            if text.startswith("clock network delay"):
                capture_latency = point["delay"]
            else:
                terms.append((text, point["delay"]))
        elif point.get("pin"):
            capture_latency = point["time"] - capture_edge
        elif text in ("clock source latency",) or text.startswith("clock "):
            continue
        else:
            terms.append((text, point["delay"]))
    required_time = required[-1]["time"]
    arrival_time = arrival[-1]["time"]
    slack = required_time - arrival_time if path["type"] == "max" else arrival_time - required_time
    if abs(slack - path["slack"]) > 0.00015:
        raise ReportError("path to %s: rows give a slack of %.4f, the report %.4f" % (path["end"], slack, path["slack"]))

    # Stages of the data path: the first is the start point's own arc, the last row is the wire into the end
    stages = [point for point in data_rows if point.get("pin")]
    return {
        "launch_edge": launch_edge,
        "capture_edge": capture_edge,
        "launch_latency": launch_latency,
        "capture_latency": capture_latency,
        "external": external,
        "reference": reference,
        "data_delay": data_delay,
        "stages": stages,
        "terms": terms,
        "end_instance": end_instance,
    }


def describe(path, corner, figure):
    """Lines that name a path and what sets its slack, in ps."""
    result = analyse(path)
    lines = []
    check = "setup" if path["type"] == "max" else "hold"
    lines.append("  %s at %s: %+.1f ps, path group %s%s" % (check, corner, path["slack"] * 1000, path["group"], figure))
    lines.append("    from %s" % path["start_kind"])
    lines.append("    to   %s" % path["end"])
    skew = result["capture_latency"] - result["launch_latency"]
    lines.append("    clock latency at launch %.1f ps, at capture %.1f ps, skew %+.1f ps (capture minus launch)" %
                 (result["launch_latency"] * 1000, result["capture_latency"] * 1000, skew * 1000))
    if result["reference"]:
        lines.append("    input delay %.1f ps after the clock arrival at %s" % (result["external"] * 1000, result["reference"]))
    stages = result["stages"]
    if stages:
        first = stages[0]
        wire = stages[-1]["delay"] if not stages[-1].get("fanout") else 0.0
        logic = result["data_delay"] - first["delay"] - wire
        lines.append("    data path %.1f ps in %d stages: first arc %.1f ps (%s, %s), then %.1f ps of cells and their input "
                     "wires, %.1f ps of wire into the end pin" %
                     (result["data_delay"] * 1000, len(stages), first["delay"] * 1000, first["pin"], first["cell"],
                      logic * 1000, wire * 1000))
        largest = sorted(stages[1:-1], key=lambda point: -point["delay"])[:3]
        if largest:
            lines.append("    largest stages: " + "; ".join(
                "%s %s %.1f ps, fanout %d, %.1f fF" % (point["pin"], point["cell"], point["delay"] * 1000,
                                                      point.get("fanout", 0), point.get("cap", 0.0))
                for point in largest))
    terms = ", ".join("%s %+.1f" % (name, delay * 1000) for name, delay in result["terms"])
    lines.append("    check terms (ps): %s" % terms)
    if check == "hold":
        lines.append("    slack = launch latency + data path - capture latency - check terms: %.1f + %.1f - %.1f - (%s) = %+.1f ps" %
                     (result["launch_latency"] * 1000 + result["external"] * 1000, result["data_delay"] * 1000,
                      result["capture_latency"] * 1000,
                      " + ".join("%.1f" % (delay * 1000) for _, delay in result["terms"]), path["slack"] * 1000))
    else:
        lines.append("    slack = edge %.1f + capture latency %.1f + check terms (%s) - launch latency %.1f - data path %.1f = %+.1f ps" %
                     ((result["capture_edge"] - result["launch_edge"]) * 1000, result["capture_latency"] * 1000,
                      " + ".join("%.1f" % (delay * 1000) for _, delay in result["terms"]),
                      result["launch_latency"] * 1000 + result["external"] * 1000, result["data_delay"] * 1000,
                      path["slack"] * 1000))
    return lines


def tsv_worst(folder, delay):
    """The run's own worst slack of a mode and corner, from its table."""
    path = os.path.join(folder, "sta.tsv")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and fields[1] == delay:
                return float(fields[2])
    return None


def through_session(folder, run, pattern, corner, others, say):
    """The worst setup paths through the named cells, from a session held to the run's own worst slack."""
    log_path = os.path.join(folder, "session.log")
    if not os.path.exists(log_path):
        raise ReportError("no log %s" % log_path)
    with open(log_path) as handle:
        found = re.findall(r"^Through: worst setup slack of the design (-?\d+\.\d+) ns$", handle.read(), re.M)
    if len(found) != 1:
        raise ReportError("%s: no worst setup slack of the design" % log_path)
    session_worst = float(found[0])
    run_worst = tsv_worst(os.path.join(run, "timing", "func", corner), "max")
    if run_worst is None:
        raise ReportError("the run has no worst setup slack of func at %s" % corner)
    if abs(session_worst - run_worst) > 0.0001:
        raise ReportError("the session times the design's worst setup at %.4f ns, the run at %.6f ns"
                          % (session_worst, run_worst))
    report = os.path.join(folder, "setup_%s.rpt" % corner)
    print("report_worst_paths: reading %s" % report)
    paths = [path for path in parse_paths(report) if path["type"] == "max"]
    if not paths:
        raise ReportError("%s holds no setup path" % report)
    for path in paths:
        analyse(path)
        cells = {instance_of(point["pin"]) for point in path["arrival"] if point.get("pin")}
        if not fnmatch.filter(cells, pattern):
            raise ReportError("path to %s passes no cell %s" % (path["end"], pattern))
    paths.sort(key=lambda path: path["slack"])
    worst = paths[0]
    passing = sorted(fnmatch.filter({instance_of(point["pin"]) for point in worst["arrival"] if point.get("pin")},
                                    pattern))
    figure = "; the design's worst %+.2f ps in the same session" % (session_worst * 1000)
    for text in describe(worst, corner, figure):
        say(text)
    say("    through %s" % " ".join(passing))
    for path in paths[1:1 + others]:
        say("    next: %+.1f ps %s -> %s (%s)" % (path["slack"] * 1000, path["start"], path["end"], path["group"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off run (it holds timing/MODE/CORNER)")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--others", type=int, default=4, help="next paths to list after the worst")
    parser.add_argument("--through", help="name pattern of cells whose worst setup paths are also reported")
    parser.add_argument("--through-dir", help="folder of the session that timed the paths through those cells")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()
    if bool(args.through) != bool(args.through_dir):
        parser.error("--through and --through-dir go together")
    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    timing = os.path.join(args.run, "timing")
    modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        failures.append("no timing/MODE folder in %s" % args.run)
    say("Worst paths of %s" % os.path.abspath(args.run))
    for mode in modes:
        say()
        say("%s:" % mode)
        for check, corner, report, delay in (("setup", args.setup_corner, "setup.rpt", "max"),
                                             ("hold", args.hold_corner, "hold.rpt", "min")):
            folder = os.path.join(timing, mode, corner)
            try:
                print("report_worst_paths: reading %s" % os.path.join(folder, report))
                paths = [path for path in parse_paths(os.path.join(folder, report)) if path["type"] == delay]
                if not paths:
                    raise ReportError("%s holds no %s path" % (os.path.join(folder, report), check))
                paths.sort(key=lambda path: path["slack"])
                worst = paths[0]

                # Check the rows of every path against its slack
                for path in paths:
                    analyse(path)

                # Hold the report's worst path to the run's own worst slack
                run_worst = tsv_worst(folder, delay)
                if run_worst is None:
                    raise ReportError("%s has no worst %s slack" % (os.path.join(folder, "sta.tsv"), check))
                figure = "; the run's worst %s slack %+.2f ps" % (check, run_worst * 1000)
                if abs(run_worst - worst["slack"]) > 0.00006:
                    raise ReportError("%s %s %s: the report's worst path has %.4f ns, the run's table %.6f ns"
                                      % (mode, corner, check, worst["slack"], run_worst))
                for text in describe(worst, corner, figure):
                    say(text)
                for path in paths[1:1 + args.others]:
                    say("    next: %+.1f ps %s -> %s (%s)" % (path["slack"] * 1000, path["start"], path["end"], path["group"]))
            except ReportError as error:
                failures.append(str(error))
                say("  %s at %s: not read (%s)" % (check, corner, error))

    # Paths through the named cells, in func at the setup corner
    if args.through:
        say()
        say("func, through %s:" % args.through)
        try:
            through_session(args.through_dir, args.run, args.through, args.setup_corner, args.others, say)
        except ReportError as error:
            failures.append(str(error))
            say("  setup at %s through %s: not read (%s)" % (args.setup_corner, args.through, error))

    if args.out:
        with open(args.out, "w") as handle:
            verdict = ["FAIL: " + failure for failure in failures] or ["PASS: every mode's worst paths were read"]
            handle.write("\n".join(lines + verdict) + "\n")
    for failure in failures:
        print("report_worst_paths: FAIL: %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
