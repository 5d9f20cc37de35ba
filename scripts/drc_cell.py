#!/usr/bin/env python3
"""DRC markers of a kit cell, alone and where it is placed."""

import argparse
import collections
import json
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# DEF orientations as KLayout transformations
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FN": db.DTrans.M90, "FW": db.DTrans.M135}
KLAYOUT_NAMES = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FS": "MX", "FE": "M45", "FN": "MY",
                 "FW": "M135"}
OUTLINE_LAYER = (100, 0)
QUANTUM = 4000  # quarter nanometres per micron, the kit's database unit


class Miss(Exception):
    pass


def say(text):
    print(f"drc_cell: {text}", flush=True)


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_path():
        return value.path().bbox()
    if value.is_text():
        point = value.text().position()
        return db.DBox(point, point)
    return None


def rule_name(category):
    """As scripts/drc_tiles.py names a category's rule."""
    name = category.name().strip()
    if not name:
        name = category.description.split(":")[0].strip()
    if not name:
        raise Miss("a report category has neither a name nor a described rule")
    name = name.split(" : ")[0].split()[0]
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def key(rule, box):
    return (rule, round(box.left * QUANTUM), round(box.bottom * QUANTUM), round(box.right * QUANTUM),
            round(box.top * QUANTUM))


def key_text(marker):
    rule, left, bottom, right, top = marker
    return f"{rule} ({left / QUANTUM:g},{bottom / QUANTUM:g};{right / QUANTUM:g},{top / QUANTUM:g})"


def load_report(path):
    if not os.path.isfile(path):
        raise Miss(f"{path}: no such report")
    database = rdb.ReportDatabase("")
    database.load(path)
    return database


def report_markers(path):
    """Every marker of a merged report, as (rule, box in the top cell)."""
    database = load_report(path)
    markers = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        boxes = [box for box in (value_box(value) for value in item.each_value()) if box is not None]
        if not boxes:
            raise Miss(f"{path}: a marker of {rule} has no shape")
        box = db.DBox()
        for part in boxes:
            box += part
        markers.append((rule, box))
    return markers


def split_markers(markers, trans, outline_box):
    """The markers inside one placement's outline and those across its edge, in the cell's own
    coordinates."""
    area = trans * outline_box
    inverse = trans.inverted()
    inside = collections.Counter()
    across = collections.Counter()
    for rule, box in markers:
        if box.inside(area):
            inside[key(rule, inverse * box)] += 1
        elif box.overlaps(area) or box.touches(area):
            across[key(rule, inverse * box)] += 1
    return inside, across


def read_def_components(path, pattern):
    if not os.path.isfile(path):
        raise Miss(f"{path}: no such DEF")
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Miss(f"{path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    found = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not re.fullmatch(pattern, words[2]):
            continue
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not placed:
            raise Miss(f"{path}: {words[1]} is not placed")
        orient = placed.group(3)
        if orient not in ORIENTATIONS:
            raise Miss(f"{path}: {words[1]} has an unknown orientation {orient}")
        found.append({"name": words[1], "cell": words[2], "orient": orient,
                      "x": int(placed.group(1)) / scale, "y": int(placed.group(2)) / scale})
    return found


def outline(layout, cell):
    box = cell.dbbox_per_layer(layout.layer(*OUTLINE_LAYER))
    if box.empty():
        raise Miss(f"cell {cell.name} has no outline on {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    return box


def cell_differences(layout, cell, kit, kit_cell):
    """Layers on which two copies of a cell differ in shapes or texts."""
    layers = {}
    for source, target in ((layout, cell), (kit, kit_cell)):
        for index in source.layer_indexes():
            if not target.shapes(index).is_empty():
                info = source.get_info(index)
                layers[(info.layer, info.datatype)] = info
    differ = []
    for number, info in sorted(layers.items()):
        shapes = []
        for source, target in ((layout, cell), (kit, kit_cell)):
            index = source.find_layer(info)
            shapes.append(target.shapes(index) if index is not None else None)
        regions = [db.Region(part) if part is not None else db.Region() for part in shapes]
        texts = [sorted((text.text.string, str(text.text.trans)) for text in part.each() if text.is_text())
                 if part is not None else [] for part in shapes]
        counts = [part.size() if part is not None else 0 for part in shapes]
        if not (regions[0] ^ regions[1]).is_empty() or texts[0] != texts[1] or counts[0] != counts[1]:
            differ.append(f"{number[0]}/{number[1]}")
    return differ


def kit_cell(paths, name):
    for path in paths:
        if not os.path.isfile(path):
            raise Miss(f"{path}: no such kit GDS")
        layout = db.Layout()
        layout.read(path)
        if layout.has_cell(name):
            return path, layout
    raise Miss(f"cell {name} is in none of the kit GDS files")


def layouts(arguments):
    os.makedirs(arguments.out, exist_ok=True)

    # Find the placements in the DEF
    placements = read_def_components(arguments.def_file, arguments.cell)
    if not placements:
        raise Miss(f"{arguments.def_file}: no component of a cell matching {arguments.cell}")
    say(f"{len(placements)} placements of {arguments.cell} in {arguments.def_file}")

    # Read the routed layout
    if not os.path.isfile(arguments.gds):
        raise Miss(f"{arguments.gds}: no such GDS")
    die = db.Layout()
    die.read(arguments.gds)
    top = die.top_cell()
    names = sorted({placement["cell"] for placement in placements})
    gds_placements = [inst for inst in top.each_inst() if inst.cell.name in names]

    # Check the placed cell against the kit's
    cells = {}
    for name in names:
        kit_path, kit = kit_cell(arguments.kit_gds, name)
        placed = die.cell(name)
        if placed is None:
            raise Miss(f"{arguments.gds}: no cell {name}")
        differ = cell_differences(die, placed, kit, kit.cell(name))
        if differ:
            raise Miss(f"cell {name} in {arguments.gds} differs from the kit's ({kit_path}) on {', '.join(differ)}")
        say(f"{name} in the routed layout equals the kit's cell in {kit_path}")
        cells[name] = {"kit": kit_path, "outline": outline(die, placed).to_s(), "bbox": placed.dbbox().to_s(),
                       "layout": kit}

    # Match each DEF placement to its GDS instance by the outline's lower left corner
    for placement in placements:
        corner = db.DPoint(placement["x"], placement["y"])
        box = db.DBox.from_s(cells[placement["cell"]]["outline"])
        match = [inst for inst in gds_placements if inst.cell.name == placement["cell"]
                 and (inst.dcplx_trans * box).p1.distance(corner) < 0.5 / QUANTUM]
        if len(match) != 1:
            raise Miss(f"{placement['name']}: {len(match)} GDS instances at the DEF location")
        trans = match[0].dcplx_trans
        expected = db.DCplxTrans(db.DTrans(ORIENTATIONS[placement["orient"]], db.DVector()))
        if abs(trans.angle - expected.angle) > 1e-6 or trans.is_mirror() != expected.is_mirror() \
                or abs(trans.mag - 1) > 1e-9:
            raise Miss(f"{placement['name']}: GDS transformation {trans} does not match {placement['orient']}")
        placement["trans"] = trans.to_s()

    # Write the cell alone, once in each orientation used
    lone = []
    for name, orient in sorted({(placement["cell"], placement["orient"]) for placement in placements}):
        kit = cells[name]["layout"]
        layout = db.Layout()
        layout.dbu = kit.dbu
        cell = layout.create_cell(name)
        cell.copy_tree(kit.cell(name))
        lone_top = layout.create_cell(f"{name}_{orient}_alone")
        trans = db.DCplxTrans(db.DTrans(ORIENTATIONS[orient], db.DVector()))
        lone_top.insert(db.DCellInstArray(cell.cell_index(), trans))
        path = os.path.join(arguments.out, f"lone_{name}_{orient}.gds")
        layout.write(path)
        lone.append({"cell": name, "orient": orient, "trans": trans.to_s(), "gds": path})
        say(f"wrote {path}, {name} alone in {orient} ({KLAYOUT_NAMES[orient]})")

    # Write a window around each placement. Every placement of the cell inside it is given a cell
    # of its own, because the deck reports a cell's own markers once, with one example placement,
    # and scripts/drc_tiles.py before it flattened its clips placed them at that example only.
    for index, placement in enumerate(placements):
        trans = db.DCplxTrans.from_s(placement["trans"])
        bbox = db.DBox.from_s(cells[placement["cell"]]["bbox"])
        box = (trans * bbox).enlarged(arguments.margin, arguments.margin)
        clip = die.clip(top.cell_index(), box)
        die.rename_cell(clip, f"{top.name}_window_{index}")
        copies = 0
        for inst in list(die.cell(clip).each_inst()):
            if inst.cell.name in names:
                own = die.create_cell(f"{inst.cell.name}_W{index}_{copies}")
                own.copy_tree(inst.cell)
                inst.cell_index = own.cell_index()
                copies += 1
        path = os.path.join(arguments.out, f"window_{index}.gds")
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        die.write(path, options)
        placement["window"] = path
        say(f"wrote {path}, {box} around {placement['name']} ({copies} placements given cells of their own)")

    for name in cells:
        del cells[name]["layout"]
    die_box = top.dbbox()
    with open(os.path.join(arguments.out, "layouts.json"), "w") as target:
        json.dump({"gds": arguments.gds, "def": arguments.def_file, "die": die_box.to_s(), "cells": cells,
                   "lone": lone, "placements": placements}, target, indent=1)
    with open(os.path.join(arguments.out, "layouts.txt"), "w") as target:
        for entry in lone:
            target.write(entry["gds"] + "\n")
        for placement in placements:
            target.write(placement["window"] + "\n")
    return 0


def tile_of(die, columns, rows, point):
    width = die.width() / columns
    height = die.height() / rows
    column = min(int((point.x - die.left) / width), columns - 1)
    row = min(int((point.y - die.bottom) / height), rows - 1)
    return column, row


def cell_level(path, name, trans):
    """Markers that a tile's report holds in the cell itself, for the cell variant whose example
    placement has the orientation of trans, and the example's position."""
    database = load_report(path)
    found = []
    for cell in database.each_cell():
        if cell.name() != name:
            continue
        for reference in cell.each_reference():
            example = reference.trans
            if abs(example.angle - trans.angle) < 1e-6 and example.is_mirror() == trans.is_mirror():
                markers = collections.Counter()
                for item in database.each_item_per_cell(cell.rdb_id()):
                    rule = rule_name(database.category_by_id(item.category_id()))
                    for value in item.each_value():
                        box = value_box(value)
                        if box is not None:
                            markers[key(rule, box)] += 1
                found.append((example.disp, markers))
    return found


def rule_counts(markers):
    counts = collections.Counter()
    for marker, count in markers.items():
        counts[marker[0]] += count
    return counts


def difference(found, expected):
    lines = [f"missing {key_text(marker)}" for marker in sorted((expected - found).elements())]
    lines += [f"extra {key_text(marker)}" for marker in sorted((found - expected).elements())]
    return lines


def report_name(gds):
    return os.path.splitext(gds)[0] + ".lyrdb"


def compare(arguments):
    if not os.path.isfile(arguments.layouts):
        raise Miss(f"{arguments.layouts}: no such file")
    with open(arguments.layouts) as source:
        plan = json.load(source)
    context = set(arguments.context_rule)
    aside_text = ", ".join(sorted(context)) or "no rule"
    failures = []

    def kept(markers):
        return collections.Counter({marker: n for marker, n in markers.items() if marker[0] not in context})

    # Markers of the cell alone, every one inside its outline
    lone = {}
    for entry in plan["lone"]:
        outline_box = db.DBox.from_s(plan["cells"][entry["cell"]]["outline"])
        markers = report_markers(report_name(entry["gds"]))
        inside, _ = split_markers(markers, db.DCplxTrans.from_s(entry["trans"]), outline_box)
        if sum(inside.values()) != len(markers):
            failures.append(f"{entry['gds']}: {len(markers) - sum(inside.values())} markers not inside the outline")
        lone[(entry["cell"], entry["orient"])] = inside
        say(f"alone {entry['cell']} {entry['orient']} ({KLAYOUT_NAMES[entry['orient']]}): "
            f"{sum(kept(inside).values())} markers compared, {sum(inside.values()) - sum(kept(inside).values())} "
            f"of {aside_text} set aside")
        for marker in sorted(inside.elements()):
            say(f"  {key_text(marker)}{'  (set aside)' if marker[0] in context else ''}")

    # Compare the orientations and flavours of the cell alone
    reference = None
    for (cell, orient), markers in sorted(lone.items()):
        if reference is None:
            reference = (cell, orient, markers)
        elif markers != reference[2]:
            failures.append(f"{cell} alone in {orient} differs from {reference[0]} in {reference[1]}: "
                            + "; ".join(difference(markers, reference[2])))

    # Compare each placement's window rerun and the whole-die report with the cell alone
    die_markers = report_markers(arguments.die_report)
    die = db.DBox.from_s(plan["die"])
    columns, rows = arguments.tiles
    say(f"{len(die_markers)} markers in the whole-die report {arguments.die_report}")
    results = []
    for placement in plan["placements"]:
        name, cell, orient = placement["name"], placement["cell"], placement["orient"]
        expected = kept(lone[(cell, orient)])
        trans = db.DCplxTrans.from_s(placement["trans"])
        outline_box = db.DBox.from_s(plan["cells"][cell]["outline"])

        window, window_across = split_markers(report_markers(report_name(placement["window"])), trans, outline_box)
        lines = difference(kept(window), expected)
        window_state = "equal" if not lines else "DIFFERENT"
        failures += [f"{name} window: {line}" for line in lines]

        placed, placed_across = split_markers(die_markers, trans, outline_box)
        lines = difference(kept(placed), expected)
        if kept(placed) or not expected:
            die_state = "placed, equal" if not lines else "placed, DIFFERENT"
            failures += [f"{name} whole die: {line}" for line in lines]
        else:
            # The deck reports a cell's own markers once, in the cell, and its report names one
            # example placement of each cell variant, so a merge of hierarchical clips made before
            # scripts/drc_tiles.py flattened them places them at that one only
            column, row = tile_of(die, columns, rows, (trans * outline_box).center())
            tile = os.path.join(arguments.die_tiles, f"tile_{column}_{row}.lyrdb")
            matching = [point for point, markers in cell_level(tile, cell, trans)
                        if not difference(kept(markers), expected)]
            if matching:
                die_state = f"in the cell, example {matching[0].x:g},{matching[0].y:g} of tile {column},{row}, equal"
            else:
                die_state = "MISSING"
                failures.append(f"{name} whole die: none placed, and tile {column},{row} holds no {cell} "
                                f"in {orient} with the cell's markers")
        results.append({"name": name, "cell": cell, "orient": orient, "window": rule_counts(window),
                        "placed": rule_counts(placed), "window_state": window_state, "die_state": die_state,
                        "across": rule_counts(window_across), "placed_across": rule_counts(placed_across)})

    # List the counts by rule
    rules = sorted(set().union(*(rule_counts(markers) for markers in lone.values()),
                               *(result["window"] for result in results), *(result["placed"] for result in results)))
    say("markers inside each outline by rule, window rerun / whole-die report")
    say("  " + " ".join(f"{rule:>13}" for rule in rules) + "  placement")
    for (cell, orient), markers in sorted(lone.items()):
        counts = rule_counts(markers)
        say("  " + " ".join(f"{counts[rule]:>13}" for rule in rules) + f"  {cell} alone, {orient}")
    for result in results:
        counts = [f"{result['window'][rule]} / {result['placed'][rule]}" for rule in rules]
        say("  " + " ".join(f"{count:>13}" for count in counts)
            + f"  {result['name']} ({result['cell']}, {result['orient']})")
    for result in results:
        say(f"{result['name']}: window {result['window_state']}, whole die {result['die_state']}")
        for label, counts in (("window", result["across"]), ("whole die", result["placed_across"])):
            if counts:
                listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
                say(f"  across the outline, not compared ({label}): {listed}")

    if failures:
        for line in failures:
            say(f"FAIL, {line}")
        return 1
    say(f"PASS, {len(results)} placements carry exactly the markers of the cell alone ({aside_text} set aside)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    layout_parser = commands.add_parser("layouts", help="write the cell alone and a window round each placement")
    layout_parser.add_argument("--def", dest="def_file", required=True)
    layout_parser.add_argument("--gds", required=True, help="the routed layout")
    layout_parser.add_argument("--kit-gds", nargs="+", required=True)
    layout_parser.add_argument("--cell", required=True, help="regular expression of the cell names")
    layout_parser.add_argument("--margin", type=float, default=2.0, help="um round each placement")
    layout_parser.add_argument("--out", required=True)

    compare_parser = commands.add_parser("compare", help="compare the markers of the deck's runs")
    compare_parser.add_argument("layouts", help="layouts.json written by the layouts command")
    compare_parser.add_argument("--die-report", required=True)
    compare_parser.add_argument("--die-tiles", required=True, help="folder of the whole-die run's tile reports")
    compare_parser.add_argument("--tiles", nargs=2, type=int, required=True, help="columns and rows of that run")
    compare_parser.add_argument("--context-rule", action="append", default=[],
                                help="a rule whose markers depend on cells round the placement")

    arguments = parser.parse_args()
    try:
        return layouts(arguments) if arguments.command == "layouts" else compare(arguments)
    except Miss as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
