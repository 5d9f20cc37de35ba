#!/usr/bin/env python3
"""Placed cells by kind and by the step that made them."""

import argparse
import collections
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


def read_netlist(path):
    """Instances of the flat synthesized netlist, name to master."""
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
        instances[name] = match.group(1)
    return instances


def read_def(path):
    """Components of a DEF, name to (master, placement status)."""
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
        components[words[1].replace("\\", "")] = (words[2], status)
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
    return sum(1 for master, _ in components.values() if not PHYSICAL.match(master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--views", required=True, help="folder of the stage DEFs")
    parser.add_argument("--databases", help="folder of the stage databases, to check that each DEF is newer")
    parser.add_argument("--logs", required=True, help="folder of the flow's logs")
    parser.add_argument("--stages", default="2_floorplan 3_3_place_gp 3_place 4_cts 5_1_grt 6_final")
    parser.add_argument("--steps", choices=("flow", "eco", "r12"), default="flow",
                        help="the stages are the layout flow's, those of an ECO on its routed layout, or "
                        "those of release 1.2's flow")
    parser.add_argument("--out", help="also write the tables here")
    args = parser.parse_args()
    if args.steps == "eco":
        step_names, stage_logs, log_counts, totals = ECO_STEP_NAMES, ECO_STAGE_LOGS, LOG_COUNTS + ECO_LOG_COUNTS, ECO_TOTALS
    elif args.steps == "r12":
        step_names, stage_logs, log_counts, totals = STEP_NAMES, R12_STAGE_LOGS, LOG_COUNTS + R12_LOG_COUNTS, {}
        NAME_KINDS[0:0] = R12_NAME_KINDS
    else:
        step_names, stage_logs, log_counts, totals = STEP_NAMES, STAGE_LOGS, LOG_COUNTS, {}
    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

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
            usage = read_usage(os.path.join(args.logs, "6_report.log"))
            kinds = collections.Counter()
            for (_, kind), count in rows.items():
                kinds[kind] += count
            for name, (master, _) in final.items():
                if kind_of(name, master) == "spare":
                    kinds["spare"] -= 1
                    kinds[master_kind(master)] += 1
            for row, row_kinds in USAGE_ROWS.items():
                counted = len(final) if row_kinds is None else sum(kinds[kind] for kind in row_kinds)
                if counted != usage[row]:
                    failures.append("the final report counts %d of '%s', the DEF %d" % (usage[row], row, counted))
            reported = usage["Total"] - usage["Fill cell"] - usage["Tap cell"] - usage["Macro"]
            say("Placed cells by the final report's cell type report: %d" % reported)
            if sum(placed_rows.values()) != reported:
                failures.append("placed kinds add up to %d, the final report gives %d placed cells" %
                                (sum(placed_rows.values()), reported))
    except ReportError as error:
        failures.append(str(error))

    if args.out:
        with open(args.out, "w") as handle:
            verdict = ["FAIL: " + failure for failure in failures] or ["PASS: the kinds add up to the placed cells"]
            handle.write("\n".join(lines + verdict) + "\n")
    for failure in failures:
        print("report_cells: FAIL: %s" % failure)
    if failures:
        return 1
    print("report_cells: PASS, the kinds add up to the placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
