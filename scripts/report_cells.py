#!/usr/bin/env python3
"""Placed cells by kind and by the step that made them."""

import argparse
import collections
import json
import os
import re
import sys

STEP_NAMES = {
    "2_floorplan": "floorplan",
    "3_3_place_gp": "global placement",
    "3_place": "placement repair",
    "4_cts": "tree and post-tree repair",
    "5_1_grt": "global-route repair",
    "5_2_route": "detailed route",
    "5_route": "detailed route and fill",
    "6_final": "detailed route and fill",
}

# Kinds by instance name, first match wins; the flow's own scripts and OpenROAD's commands name them so
# Spare cells for metal-only ECOs are a kind of their own, whatever their master.
NAME_KINDS = [
    (re.compile(r"^spare_"), "spare"),
    (re.compile(r"^PHY_EDGE_ROW"), "endcap"),
    (re.compile(r"^TAP_TAPCELL_ROW"), "tap"),
    (re.compile(r"^FILLER_"), "fill"),
    (re.compile(r"^clkbuf_"), "clock tree buffer"),
    (re.compile(r"^clkload"), "clock tree load"),
    (re.compile(r"^hold\d+$"), "hold buffer"),
    (re.compile(r"^input\d+$"), "port buffer"),
    (re.compile(r"^output\d+$"), "port buffer"),
    (re.compile(r"^scan_en_tree_"), "scan enable tree"),
    (re.compile(r"^scan_out_(gate|buffer)_"), "scan output gate"),
    (re.compile(r"^rebuffer\d+$"), "repair buffer"),
    (re.compile(r"^split\d+$"), "repair buffer"),
    (re.compile(r"^load_slew\d+$"), "repair buffer"),
    (re.compile(r"^max_(cap|length)\d+$"), "repair buffer"),
    (re.compile(r"^wire\d+$"), "repair buffer"),
    (re.compile(r"^remap\d+$"), "rebuilt logic"),
    (re.compile(r"^clone\d+$"), "cloned gate"),
    (re.compile(r"^eco_order_patch_"), "ECO patch logic"),
    (re.compile(r"^eco_order_cell_"), "ECO cone copy"),
    (re.compile(r"^hold_eco"), "ECO hold buffer"),
]

# Kinds by master for the rest
MASTER_KINDS = [
    (re.compile(r"^fakeram"), "macro"),
    (re.compile(r"^FILLER"), "fill"),
    (re.compile(r"^DECAP"), "decap"),
    (re.compile(r"^TAPCELL"), "tap"),
    (re.compile(r"^TIE(HI|LO)"), "tie"),
    (re.compile(r"^ICG"), "clock gate"),
    (re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)"), "register"),
    (re.compile(r"^(BUF|HB)"), "buffer"),
    (re.compile(r"^INV"), "inverter"),
]

# Kinds and masters that the sign-off leaves out of its placed cells
NOT_PLACED = {"fill", "decap", "tap", "endcap", "macro"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"x\d+(p\d+)?(f)?$")

# OpenROAD's messages that count what a step added or removed
LOG_COUNTS = [
    ("TAP-0004", r"Inserted (\d+) endcaps", "endcaps inserted"),
    ("TAP-0005", r"Inserted (\d+) tapcells", "taps inserted"),
    ("RSZ-0026", r"Removed (\d+) buffers", "buffers removed"),
    ("RSZ-0027", r"Inserted (\d+) \S+ input buffers", "input buffers"),
    ("RSZ-0028", r"Inserted (\d+) \S+ output buffers", "output buffers"),
    ("RSZ-0038", r"Inserted (\d+) buffers in \d+ nets", "design repair buffers"),
    ("RSZ-0039", r"Resized (\d+) instances", "design repair resizes"),
    ("CTS-0018", r"Created (\d+) clock buffers", "clock buffers"),
    ("RSZ-0040", r"Inserted (\d+) buffers", "setup repair buffers"),
    ("RSZ-0059", r"Removed (\d+) buffers", "setup repair buffers removed"),
    ("RSZ-0051", r"Resized (\d+) instances", "setup repair resizes"),
    ("RSZ-0032", r"Inserted (\d+) hold buffers", "hold buffers"),
    ("RSZ-0132", r"Resized (\d+) instances", "hold repair resizes"),
    ("DPL-0001", r"Placed (\d+) filler instances", "fill cells"),
]

# Logs of the flow's steps between two saved stages
STAGE_LOGS = {
    "2_floorplan": ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn"],
    "3_3_place_gp": ["3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp"],
    "3_place": ["3_4_place_resized", "3_5_place_dp"],
    "4_cts": ["4_1_cts"],
    "5_1_grt": ["5_1_grt"],
    "5_route": ["5_2_route", "5_3_fillcell"],
    "6_final": ["5_2_route", "5_3_fillcell", "6_1_fill"],
}

# Steps of a functional ECO on the routed layout. Its start is the base variant's detailed route
# before fill, so the start's logs are the base flow's, in the folder beside the ECO's.
ECO_STEP_NAMES = {
    "0_start": "release 1.0 to route",
    "1_insert": "ECO insertion",
    "3_route": "ECO routing",
    "4_hold": "ECO hold repair",
    "4_1_route": "ECO hold routing",
    "6_final": "ECO fill and final",
}
ECO_STAGE_LOGS = {
    "0_start": ["../base/" + stem for stem in STAGE_LOGS["2_floorplan"] + STAGE_LOGS["3_3_place_gp"] +
                STAGE_LOGS["3_place"] + STAGE_LOGS["4_cts"] + STAGE_LOGS["5_1_grt"] + ["5_2_route"]],
    "1_insert": ["1_insert"],
    "3_route": ["3_route"],
    "4_hold": ["4_hold"],
    "4_1_route": ["4_1_route"],
    "6_final": ["5_route", "6_1_fill"],
}

# The counts of their own cells that the insertion and the hold step log, which every kind that the
# step added must add up to
ECO_LOG_COUNTS = [("ECO: inserted", r"ECO: inserted (\d+) cells", "ECO cells inserted"),
                  ("Hold: ", r"^Hold: (\d+) cells inserted", "ECO hold cells inserted")]
ECO_TOTALS = {"1_insert": "ECO cells inserted", "4_hold": "ECO hold cells inserted"}

# Release 1.2's flow: the router's stage ends at 5_2_route, then hold in both modes, its routes
# and fill are stages of their own. The SRAM clock pins are hung back on the root gate's net
# through repeaters after the tree is built, which takes out the tree's leaf buffer of each
# SRAM, so the tree's log counts one buffer more for each SRAM than the layout keeps.
R12_STAGE_LOGS = dict(STAGE_LOGS)
R12_STAGE_LOGS["5_route"] = ["5_2_route", "5_3_hold", "5_4_route", "5_route"]
R12_STAGE_LOGS["6_final"] = R12_STAGE_LOGS["5_route"] + ["6_1_fill"]
R12_NAME_KINDS = [
    (re.compile(r"^sram_clock_"), "SRAM clock repeater"),
    (re.compile(r"^hold_route"), "route hold buffer"),
    (re.compile(r"^hold_eco"), "post-route hold buffer"),
]
R12_LOG_COUNTS = [("Hold: ", r"^Hold: (\d+) cells inserted", "post-route hold cells inserted")]

# Release 1.3: the HOLD logic wired into release 1.2's spare cells, metal only. Each of its stages
# keeps release 1.2's final cells, masters and places. A spare is in use once one of its inputs
# has left its group's tie nets or its output drives a net, and the ECO's plan must name exactly
# those. An unused spare flop may take a new scan input where its chain was joined round a flop
# that moved to the pclk chain.
R13_STEP_NAMES = {
    "0_start": "release 1.2 routed",
    "1_edit": "ECO pin moves",
    "2_route": "ECO routing",
    "5_route": "ECO timing gate",
    "6_final": "ECO final report",
}
SPARE_NAME = re.compile(r"^spare_\d+_([a-z]+)\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}
FLOP_SPARE = re.compile(r"^(SDF|DFF)")

# Added cells whose count must equal the step's own log lines
LOG_MATCHES = [
    (["endcap"], ["endcaps inserted"]),
    (["tap"], ["taps inserted"]),
    (["port buffer"], ["input buffers", "output buffers"]),
    (["clock tree buffer"], ["clock buffers"]),
    (["hold buffer"], ["hold buffers"]),
    (["fill", "decap"], ["fill cells"]),
]


# Rows of OpenROAD's cell type report in the final report, and the kinds that they count
USAGE_ROWS = {
    "Macro": ["macro"],
    "Fill cell": ["fill", "decap"],
    "Tap cell": ["tap", "endcap"],
    "Tie cell": ["tie"],
    "Clock buffer": ["clock tree buffer"],
    "Clock gate cell": ["clock gate"],
    "Sequential cell": ["register"],
    "Total": None,
}


class ReportError(Exception):
    pass


def master_kind(master):
    for pattern, kind in MASTER_KINDS:
        if pattern.search(master):
            return kind
    return "logic"


def kind_of(name, master):
    for pattern, kind in NAME_KINDS:
        if pattern.search(name):
            if kind == "repair buffer" and re.match(r"^(INV|CKINV)", master):
                return "repair inverter"
            if kind == "fill" and master.startswith("DECAP"):
                return "decap"
            return kind
    return master_kind(master)


def read_netlist(path, pins=False):
    """Instances of a flat netlist, name to master, or to master and the net of each pin."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError("cannot read %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ReportError("%s holds %d modules, a flat netlist has one" % (path, len(modules)))
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    keywords = ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri")
    statement = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    for raw in body.split(";"):
        line = raw.strip()
        if not line or line.split()[0] in keywords:
            continue
        match = statement.match(line)
        if not match:
            raise ReportError("%s: unparsed statement '%s'" % (path, line[:80]))
        name = match.group(2).lstrip("\\")
        if name in instances:
            raise ReportError("%s: instance %s twice" % (path, name))
        if pins:
            connections = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", line[match.end():])
            instances[name] = (match.group(1), {pin: net.lstrip("\\") for pin, net in connections if net})
        else:
            instances[name] = match.group(1)
    return instances


def read_def(path, places=False):
    """Components of a DEF, name to (master, placement status), or to (master, status, x, y, orientation)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError("cannot read %s: %s" % (path, error))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReportError("%s has no COMPONENTS section" % path)
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ReportError("%s: unparsed component '%s'" % (path, entry.strip()[:80]))
        status = "UNPLACED"
        for word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if "+ " + word in entry or "+" + word in entry:
                status = word
                break
        name = words[1].replace("\\", "")
        components[name] = (words[2], status)
        if places:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            if status != "UNPLACED" and not place:
                raise ReportError("%s: no place of %s" % (path, name))
            components[name] += (int(place.group(1)), int(place.group(2)), place.group(3)) if place else (None, None, None)
    if len(components) != int(section.group(1)):
        raise ReportError("%s declares %s components and holds %d" % (path, section.group(1), len(components)))
    return components


def read_log_counts(log_dir, stage, stage_logs=STAGE_LOGS, log_counts=LOG_COUNTS):
    """Counts that OpenROAD's messages give for the steps up to a stage."""
    counts = collections.Counter()
    for stem in stage_logs.get(stage, []):
        path = os.path.normpath(os.path.join(log_dir, stem + ".log"))
        if not os.path.exists(path):
            raise ReportError("no log %s" % path)
        with open(path) as handle:
            for line in handle:
                for code, pattern, label in log_counts:
                    if code in line:
                        match = re.search(pattern, line)
                        if match:
                            counts[label] += int(match.group(1))
    return counts


def read_usage(path):
    """Counts of the cell type report that the final report prints."""
    if not os.path.exists(path):
        raise ReportError("no final report log %s" % path)
    usage = {}
    with open(path) as handle:
        text = handle.read()
    table = text[text.rfind("Cell type report:"):]
    if not table:
        raise ReportError("%s has no cell type report" % path)
    for row in USAGE_ROWS:
        match = re.search(r"^\s+%s\s+(\d+)\s" % re.escape(row), table, re.M)
        if not match:
            raise ReportError("%s: no row '%s' in the cell type report" % (path, row))
        usage[row] = int(match.group(1))
    return usage


def resize_kind(before, after):
    base_before = KIT_SUFFIX.sub("", before)
    base_after = KIT_SUFFIX.sub("", after)
    if base_before == base_after:
        return "threshold"
    if DRIVE.sub("", base_before) == DRIVE.sub("", base_after):
        return "drive"
    if before.startswith("DFF") and after.startswith("SDF"):
        return "scan flop"
    return "function"


def check_fresh(view, database):
    if os.path.exists(database) and os.path.getmtime(view) < os.path.getmtime(database):
        raise ReportError("%s is older than %s: write it again" % (view, database))


def placed_count(components):
    return sum(1 for master, *_ in components.values() if not PHYSICAL.match(master))


def check_usage(final, kinds, placed, log_dir, say):
    """Failures of the kinds against the final report's cell type report, which counts spares by master."""
    failures = []
    usage = read_usage(os.path.join(log_dir, "6_report.log"))
    kinds = collections.Counter(kinds)
    for name, (master, *_) in final.items():
        if kind_of(name, master) == "spare":
            kinds["spare"] -= 1
            kinds[master_kind(master)] += 1
    for row, row_kinds in USAGE_ROWS.items():
        counted = len(final) if row_kinds is None else sum(kinds[kind] for kind in row_kinds)
        if counted != usage[row]:
            failures.append("the final report counts %d of '%s', the DEF %d" % (usage[row], row, counted))
    reported = usage["Total"] - usage["Fill cell"] - usage["Tap cell"] - usage["Macro"]
    say("Placed cells by the final report's cell type report: %d" % reported)
    if placed != reported:
        failures.append("placed kinds add up to %d, the final report gives %d placed cells" % (placed, reported))
    return failures


def spare_use(name, master, pins, tie_nets):
    """Whether a spare is in use, by its connections."""
    if FLOP_SPARE.match(master):
        return pins.get("D") not in tie_nets
    inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
    return bool(outputs) or any(net not in tie_nets for net in inputs)


def report_metal_eco(args, stages, say):
    """Cells of a metal-only ECO against its base's final layout, and the spares that it uses."""
    failures = []
    if not args.base_def or not args.plan:
        raise ReportError("--steps r13 needs --base-def and --plan")

    # Read the base's final netlist and DEF, each stage's DEF and the final stage's netlist
    print("report_cells: reading %s" % args.netlist)
    base_netlist = read_netlist(args.netlist, pins=True)
    print("report_cells: reading %s" % args.base_def)
    snapshots = [("release 1.2", read_def(args.base_def, places=True))]
    for stage in stages:
        view = os.path.join(args.views, stage + ".def")
        if args.databases:
            check_fresh(view, os.path.join(args.databases, stage + ".odb"))
        print("report_cells: reading %s" % view)
        snapshots.append((stage, read_def(view, places=True)))
    final_stage, final = snapshots[-1]
    final_view = os.path.join(args.views, final_stage + ".v")
    if args.databases:
        check_fresh(final_view, os.path.join(args.databases, final_stage + ".odb"))
    print("report_cells: reading %s" % final_view)
    netlist = read_netlist(final_view, pins=True)
    planned = {}
    for path in args.plan:
        try:
            with open(path) as handle:
                plan = json.load(handle)
            for entry in plan["spares"]:
                if entry["spare"] in planned:
                    raise ReportError("the plans name %s twice" % entry["spare"])
                planned[entry["spare"]] = entry
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ReportError("cannot read the plan %s: %s" % (path, error))

    # Cells added, removed, resized and moved by each stage
    say("Cells of each stage of release %s against the one before, from %s" % (args.eco_release, args.base_def))
    say()
    say("%-24s %8s %8s %8s %8s" % ("Step", "Added", "Removed", "Resized", "Moved"))
    for (_, previous), (stage, current) in zip(snapshots, snapshots[1:]):
        added = [name for name in current if name not in previous]
        removed = [name for name in previous if name not in current]
        resized = [name for name in current if name in previous and current[name][0] != previous[name][0]]
        moved = [name for name in current if name in previous and current[name][1:] != previous[name][1:]]
        step = R13_STEP_NAMES.get(stage, stage)
        if stage == "0_start":
            step = "release %s routed" % args.start_release
        say("%-24s %8d %8d %8d %8d" % (step, len(added), len(removed), len(resized), len(moved)))
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            if names:
                failures.append("%s: %d cells %s (%s)" % (step, len(names), label, " ".join(sorted(names)[:3])))
    say()

    # The final netlist against the base's, whose writer left out the cells without logic
    physical = {"fill", "decap", "tap", "endcap"}
    netlist = {name: cell for name, cell in netlist.items() if kind_of(name, cell[0]) not in physical}
    base_netlist = {name: cell for name, cell in base_netlist.items() if kind_of(name, cell[0]) not in physical}
    added = sorted(set(netlist) - set(base_netlist))
    removed = sorted(set(base_netlist) - set(netlist))
    resized = sorted(name for name in netlist if name in base_netlist and netlist[name][0] != base_netlist[name][0])
    rewired = sorted(name for name in netlist if name in base_netlist and netlist[name][1] != base_netlist[name][1])
    say("Netlist %s against %s: %d instances with logic, %d added, %d removed, %d resized, %d with pins moved"
        % (os.path.basename(final_view), args.netlist, len(netlist), len(added), len(removed), len(resized),
           len(rewired)))
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        if names:
            failures.append("%s: %d instances %s against release 1.2 (%s)"
                            % (final_view, len(names), label, " ".join(names[:3])))
    missing = sorted(name for name in netlist if name not in final)
    if missing:
        failures.append("%d instances of %s are not in %s.def (%s)" % (len(missing), final_view, final_stage, missing[0]))
    say()

    # Cells of the final stage by kind
    kinds = collections.Counter(kind_of(name, master) for name, (master, *_) in final.items())
    placed = sum(count for kind, count in kinds.items() if kind not in NOT_PLACED)
    say("Cells of %s by kind" % final_stage)
    say()
    say("%-24s %8s" % ("Kind", "Cells"))
    for title, apart in (("placed cells", False), ("counted apart", True)):
        group = {kind: count for kind, count in kinds.items() if (kind in NOT_PLACED) == apart}
        for kind in sorted(group, key=lambda kind: (-group[kind], kind)):
            say("%-24s %8d" % (kind, group[kind]))
        say("%-24s %8d" % ("sum, " + title, sum(group.values())))
    say()
    if placed != placed_count(final):
        failures.append("placed kinds add up to %d, the DEF's masters give %d placed cells" % (placed, placed_count(final)))

    # Spares in use, by their connections, and the tie nets that the unused ones keep
    spares = {name: netlist[name] for name in netlist if kind_of(name, netlist[name][0]) == "spare"}
    ties = {name for name, (master, _) in spares.items() if master_kind(master) == "tie"}
    tie_nets = {net for name in ties for net in spares[name][1].values()}
    used = {name for name, (master, pins) in spares.items()
            if name not in ties and spare_use(name, master, pins, tie_nets)}
    by_kind = collections.defaultdict(lambda: [0, 0])
    for name, (master, _) in spares.items():
        if name not in ties:
            by_kind[KIT_SUFFIX.sub("", master)][0 if name in used else 1] += 1
    say("Spare cells by kind")
    say()
    say("%-20s %8s %8s %8s" % ("Kind", "Cells", "Used", "Unused"))
    for kind in sorted(by_kind):
        in_use, free = by_kind[kind]
        say("%-20s %8d %8d %8d" % (kind, in_use + free, in_use, free))
    say("%-20s %8d %8d %8d" % ("sum", len(spares) - len(ties), len(used), len(spares) - len(ties) - len(used)))
    tie_loads = sum(1 for name, (_, pins) in netlist.items() if name not in ties
                    for net in pins.values() if net in tie_nets)
    base_loads = sum(1 for name, (_, pins) in base_netlist.items() if name not in ties
                     for net in pins.values() if net in tie_nets)
    say("%-20s %8d  tie the unused inputs: %d pins, %d in release 1.2" % ("TIELO (tie)", len(ties), tie_loads, base_loads))
    say()

    # Hold the spares in use to the plan: the same cells, masters and places
    say("Spare cells in use")
    say()
    say("%-18s %-12s %-28s %9s %9s" % ("Spare", "Kind", "Function", "x (um)", "y (um)"))
    for name in sorted(used | set(planned)):
        entry = planned.get(name, {})
        master, status, x, y, _ = final.get(name, (None, None, None, None, None))
        kind = KIT_SUFFIX.sub("", master or netlist.get(name, ("?",))[0])
        say("%-18s %-12s %-28s %9s %9s" % (name, kind, entry.get("function", "(not in the plan)"),
                                          "%.3f" % (x / 1000) if x is not None else "-",
                                          "%.3f" % (y / 1000) if y is not None else "-"))
        if name not in used:
            failures.append("the plan uses %s, whose connections leave it unused" % name)
        elif not entry:
            failures.append("%s is in use but not in the plan" % name)
        elif master != entry.get("cell"):
            failures.append("%s is a %s, the plan says %s" % (name, master, entry.get("cell")))
        elif x is None or abs(x / 1000 - entry.get("x_um", -1)) > 0.0005 or abs(y / 1000 - entry.get("y_um", -1)) > 0.0005:
            failures.append("%s is placed elsewhere than the plan says" % name)
    say()

    # Unused spares keep release 1.2's pins, but for a scan input where a chain was joined
    rejoined = []
    for name, (master, pins) in sorted(spares.items()):
        if name in used or name in ties:
            continue
        before = base_netlist.get(name, (None, {}))[1]
        changed = sorted(pin for pin in set(pins) | set(before) if pins.get(pin) != before.get(pin))
        if changed == ["SI"]:
            rejoined.append(name)
        elif changed:
            failures.append("unused spare %s has pins %s moved" % (name, " ".join(changed)))
    if rejoined:
        say("Unused spare flops whose scan input comes from another flop now: %s" % " ".join(rejoined))
    say("Spares: %d of %d in use, as the plan names them" % (len(used), len(spares) - len(ties)))
    say()

    failures += check_usage(final, kinds, placed, args.logs, say)
    return failures


def finish(out, lines, failures, verdict):
    """Write the tables with the verdict, and print the failures."""
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines + (["FAIL: " + failure for failure in failures] or ["PASS: " + verdict])) + "\n")
    for failure in failures:
        print("report_cells: FAIL: %s" % failure)
    if failures:
        return 1
    print("report_cells: PASS, %s" % verdict)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--views", required=True, help="folder of the stage DEFs")
    parser.add_argument("--databases", help="folder of the stage databases, to check that each DEF is newer")
    parser.add_argument("--logs", required=True, help="folder of the flow's logs")
    parser.add_argument("--stages", default="2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 6_final")
    parser.add_argument("--steps", choices=("flow", "eco", "r12", "r13"), default="flow",
                        help="the stages are the layout flow's, those of an ECO on its routed layout, "
                        "those of release 1.2's flow, or those of release 1.3's metal-only ECO")
    parser.add_argument("--base-def", help="release 1.2's final DEF, which release 1.3 must keep (r13)")
    parser.add_argument("--plan", action="append", default=[],
                        help="the ECO's plans (patch and hold repair), whose spares must be those in use (r13)")
    parser.add_argument("--eco-release", default="1.3", help="the release that the metal-only ECO makes (r13)")
    parser.add_argument("--start-release", default="1.2", help="the release whose routed layout it starts from (r13)")
    parser.add_argument("--out", help="also write the tables here")
    args = parser.parse_args()
    if args.steps == "eco":
        step_names, stage_logs, log_counts, totals = ECO_STEP_NAMES, ECO_STAGE_LOGS, LOG_COUNTS + ECO_LOG_COUNTS, ECO_TOTALS
    elif args.steps in ("r12", "r13"):
        step_names, stage_logs, log_counts, totals = STEP_NAMES, R12_STAGE_LOGS, LOG_COUNTS + R12_LOG_COUNTS, {}
        NAME_KINDS[0:0] = R12_NAME_KINDS
    else:
        step_names, stage_logs, log_counts, totals = STEP_NAMES, STAGE_LOGS, LOG_COUNTS, {}
    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    # A metal-only ECO keeps every cell of its base
    if args.steps == "r13":
        try:
            failures += report_metal_eco(args, args.stages.split(), say)
        except ReportError as error:
            failures.append(str(error))
        return finish(args.out, lines, failures, "release 1.2's cells are kept, and the spares in use are the plan's")

    try:
        # Read the netlist and every stage
        print("report_cells: reading %s" % args.netlist)
        netlist = read_netlist(args.netlist)
        stages = args.stages.split()
        if not stages:
            raise ReportError("no stage given")
        snapshots = [("synthesis", {name: (master, "NETLIST") for name, master in netlist.items()})]
        for stage in stages:
            view = os.path.join(args.views, stage + ".def")
            if args.databases:
                check_fresh(view, os.path.join(args.databases, stage + ".odb"))
            print("report_cells: reading %s" % view)
            snapshots.append((stage, read_def(view)))

        # Diff consecutive stages: added, removed and resized cells of each step
        origin = {name: "synthesis" for name in netlist}
        steps = []
        for (_, previous), (stage, current) in zip(snapshots, snapshots[1:]):
            added = collections.Counter()
            removed = collections.Counter()
            resized = collections.Counter()
            for name, (master, _) in current.items():
                if name not in previous:
                    added[kind_of(name, master)] += 1
                    origin.setdefault(name, stage)
                elif previous[name][0] != master:
                    resized[resize_kind(previous[name][0], master)] += 1
            for name, (master, _) in previous.items():
                if name not in current:
                    removed[kind_of(name, master)] += 1
            logs = read_log_counts(args.logs, stage, stage_logs, log_counts)
            steps.append((stage, added, removed, resized, logs, placed_count(current)))

            # Hold what a step added to its own log lines
            matches = LOG_MATCHES
            if args.steps == "r12":
                matches = LOG_MATCHES + [(["post-route hold buffer"], ["post-route hold cells inserted"])]
            for kinds, labels in matches:
                count = sum(added[kind] for kind in kinds)
                logged = sum(logs[label] for label in labels)
                if args.steps == "r12" and kinds == ["clock tree buffer"]:
                    srams = len({re.sub(r"_\d+$", "", name) for name in current
                                 if name not in previous and name.startswith("sram_clock_")})
                    if srams and count + srams == logged:
                        print("report_cells: %d tree buffers logged, %d kept, one taken out for each of %d "
                              "SRAM clock pins hung back" % (logged, count, srams))
                        continue
                if (count or logged) and count != logged:
                    failures.append("%s: %d %s cells added, its log says %d" %
                                    (step_names.get(stage, stage), count, " and ".join(kinds), logged))
            if stage in totals and sum(added.values()) != logs[totals[stage]]:
                failures.append("%s: %d cells added, its log says %d" %
                                (step_names.get(stage, stage), sum(added.values()), logs[totals[stage]]))

        # Step table
        say("Cells that each step added, removed and resized, from %s and the DEFs of %s" %
            (os.path.basename(args.netlist), ", ".join(stages)))
        say()
        say("%-24s %-20s %8s %8s  %s" % ("Step", "Kind", "Added", "Removed", "OpenROAD's messages"))
        for stage, added, removed, resized, logs, _ in steps:
            step = step_names.get(stage, stage)
            for kind in sorted(set(added) | set(removed), key=lambda kind: (-added[kind], kind)):
                say("%-24s %-20s %8d %8d" % (step, kind, added[kind], removed[kind]))
                step = ""
            for kind in sorted(resized):
                label = "swapped to scan" if kind == "scan flop" else "resized, " + kind
                say("%-24s %-20s %8d" % (step, label, resized[kind]))
                step = ""
            if logs:
                say("%-24s %-20s %8s %8s  %s" % (step, "", "", "",
                    ", ".join("%s %d" % (label, count) for label, count in sorted(logs.items()))))
        say()

        # Placed cells after each stage
        synthesized = placed_count(snapshots[0][1])
        say("Placed cells (no fill, decap, tap or macro) after each step")
        say()
        say("%-24s %8s" % ("synthesis", synthesized))
        for stage, added, removed, _, _, placed in steps:
            say("%-24s %8d" % (step_names.get(stage, stage), placed))
        say()

        # Final cells by the step that made them
        final_stage, final = snapshots[-1]
        unplaced = [name for name, (_, status) in final.items() if status not in ("PLACED", "FIXED")]
        if unplaced:
            failures.append("%d components of %s are not placed (%s ...)" % (len(unplaced), final_stage, unplaced[0]))
        rows = collections.Counter()
        for name, (master, _) in final.items():
            rows[(origin[name], kind_of(name, master))] += 1
        order = ["synthesis"] + stages
        placed_rows = {key: count for key, count in rows.items() if key[1] not in NOT_PLACED}
        apart_rows = {key: count for key, count in rows.items() if key[1] in NOT_PLACED}
        say("Cells of %s by the step that made them" % final_stage)
        say()
        say("%-24s %-20s %8s" % ("Made by", "Kind", "Cells"))
        for title, table in (("placed cells", placed_rows), ("counted apart", apart_rows)):
            for key in sorted(table, key=lambda key: (order.index(key[0]), -table[key], key[1])):
                say("%-24s %-20s %8d" % (step_names.get(key[0], key[0]), key[1], table[key]))
            say("%-24s %-20s %8d" % ("", "sum, " + title, sum(table.values())))
        say()
        say("Synthesized cells: %d and %d macros" % (synthesized, len(netlist) - synthesized))
        say("Placed cells in %s: %d of %d components" % (final_stage, placed_count(final), len(final)))

        # Reconcile the kinds with the masters of the DEF
        if sum(placed_rows.values()) != placed_count(final):
            failures.append("placed kinds add up to %d, the DEF's masters give %d placed cells" %
                            (sum(placed_rows.values()), placed_count(final)))

        # Reconcile them with the final report's own cell type report, which counts spares by master
        if final_stage == "6_final":
            kinds = collections.Counter()
            for (_, kind), count in rows.items():
                kinds[kind] += count
            failures += check_usage(final, kinds, sum(placed_rows.values()), args.logs, say)
    except ReportError as error:
        failures.append(str(error))

    return finish(args.out, lines, failures, "the kinds add up to the placed cells")


if __name__ == "__main__":
    sys.exit(main())
