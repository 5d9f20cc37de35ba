#!/usr/bin/env python3
"""DRC windows round the placements of a via cell."""

# A window of a few um is cut from the routed GDS round each chosen placement of the cell,
# flattened, and run through the unchanged deck. A marker of the rule inside the window's centre
# area fails the placement, while one in the margin comes from the window's cut edges and is only
# listed. Placements are chosen where the raw tile reports of make drc-die or make drc-eco-r13 name
# a marker of the rule inside the cell or a clip of it, where --at names them, and by a seeded
# draw of the others. The M5 round each via and the enclosure of its cut are listed from the whole
# GDS. With --layers the deck also runs once over the whole die with those layers alone, which is
# exact for a rule that reads no other layer.

import argparse
import concurrent.futures
import os
import random
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_tiles import TileError, load_report, marker_box, rule_name, run_tile, top_transforms  # noqa: E402

CUT_LAYER = (55, 0)
METAL_LAYER = (50, 0)
REACH = 0.2  # um of M5 listed round a cut
STEP = 0.001  # um steps of the enclosure search


def say(text):
    print(f"drc_via: {text}", flush=True)


def point_text(point):
    return f"{point.x:.3f},{point.y:.3f}"


def flagged_placements(folder, cell, rule):
    """Example placements that a folder's tile reports name for markers of the rule in the cell."""
    found = []
    paths = sorted(path for path in os.listdir(folder) if re.fullmatch(r"tile_\d+_\d+\.lyrdb", path))
    if not paths:
        raise TileError(f"{folder}: no tile report")
    for name in paths:
        path = os.path.join(folder, name)
        database = load_report(path)
        top_name = database.top_cell_name
        top_ids = [entry.rdb_id() for entry in database.each_cell() if entry.name() == top_name]
        for item in database.each_item():
            if rule_name(database.category_by_id(item.category_id())) != rule:
                continue
            entry = database.cell_by_id(item.cell_id())
            if entry is None or entry.name().split("$")[0] != cell:
                continue
            try:
                examples = top_transforms(database, entry.rdb_id(), top_ids[0] if top_ids else None)
            except ValueError as error:
                raise TileError(f"{path}: {error}")
            for example in examples:
                found.append((db.DPoint(example.disp.x, example.disp.y), f"{name[:-6]} {entry.name()}"))
    return found


def enclosure(cut, metal, side, dbu):
    """How far the merged metal covers the cut's side, in um, up to REACH."""
    extent = 0.0
    while extent < REACH:
        grown = extent + STEP
        band = {"left": db.DBox(cut.left - grown, cut.bottom, cut.left, cut.top),
                "right": db.DBox(cut.right, cut.bottom, cut.right + grown, cut.top),
                "bottom": db.DBox(cut.left, cut.bottom - grown, cut.right, cut.bottom),
                "top": db.DBox(cut.left, cut.top, cut.right, cut.top + grown)}[side]
        if not (db.Region(band.to_itype(dbu)) - metal).is_empty():
            break
        extent = grown
    return extent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the routed layout")
    parser.add_argument("deck")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--flagged", nargs="*", default=[], help="tile folders whose raw reports name placements")
    parser.add_argument("--at", nargs="*", default=[], metavar="X,Y", help="more placements, in um")
    parser.add_argument("--sample", type=int, default=10, help="placements drawn from the others")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=float, default=6.0, help="um, side of each window")
    parser.add_argument("--margin", type=float, default=2.0, help="um of each window's edge left out")
    parser.add_argument("--layers", nargs="*", default=[], metavar="LAYER/DATATYPE",
                        help="also run the deck over the whole die with these layers alone")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except TileError as error:
        say(f"FAIL, {error}")
        return 1


def run(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.isfile(arguments.gds):
        raise TileError(f"{arguments.gds}: no such GDS")
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    if not layout.has_cell(arguments.cell):
        raise TileError(f"{arguments.gds}: no cell {arguments.cell}")

    # Find every placement of the cell in the top cell
    placements = []
    for instance in top.each_inst():
        if instance.cell.name == arguments.cell:
            placements.extend(instance.dcell_inst.each_cplx_trans())
    if not placements:
        raise TileError(f"{arguments.gds}: {arguments.cell} is not placed in {top.name}")
    say(f"{len(placements)} placements of {arguments.cell} in {arguments.gds}")

    def placement_at(point, source):
        match = [trans for trans in placements if db.DPoint(trans.disp.x, trans.disp.y).distance(point) < 0.0005]
        if len(match) != 1:
            raise TileError(f"{source}: {len(match)} placements of {arguments.cell} at {point_text(point)}")
        return match[0]

    # Choose the placements
    chosen = {}
    for folder in arguments.flagged:
        for point, source in flagged_placements(folder, arguments.cell, arguments.rule):
            trans = placement_at(point, source)
            chosen.setdefault(point_text(trans.disp), (trans, []))[1].append(f"flagged in {source}")
    for text in arguments.at:
        match = re.fullmatch(r"(-?[\d.]+),(-?[\d.]+)", text)
        if not match:
            raise TileError(f"--at {text}: not X,Y")
        trans = placement_at(db.DPoint(float(match.group(1)), float(match.group(2))), f"--at {text}")
        chosen.setdefault(point_text(trans.disp), (trans, []))[1].append("named")
    others = [trans for trans in placements if point_text(trans.disp) not in chosen]
    for trans in random.Random(arguments.seed).sample(others, min(arguments.sample, len(others))):
        chosen[point_text(trans.disp)] = (trans, [f"drawn, seed {arguments.seed}"])
    say(f"{len(chosen)} placements chosen")

    # List the M5 round each cut, from the whole layout
    cut_index = layout.find_layer(*CUT_LAYER)
    metal_index = layout.find_layer(*METAL_LAYER)
    if cut_index is None or metal_index is None:
        raise TileError(f"{arguments.gds}: no layer {CUT_LAYER} or {METAL_LAYER}")
    via_cut = layout.cell(arguments.cell).dbbox_per_layer(cut_index)
    if via_cut.empty():
        raise TileError(f"{arguments.cell} has no shape on {CUT_LAYER}")
    geometry = {}
    for key, (trans, _) in sorted(chosen.items()):
        cut = trans * via_cut
        search = cut.enlarged(REACH, REACH)
        metal = db.Region(top.begin_shapes_rec_touching(metal_index, search.to_itype(layout.dbu))).merged()
        holding = metal.interacting(db.Region(cut.to_itype(layout.dbu)))
        sides = {side: enclosure(cut, holding, side, layout.dbu) for side in ("left", "right", "bottom", "top")}
        wire = holding.bbox().to_dtype(layout.dbu)
        near = [polygon.bbox().to_dtype(layout.dbu) for polygon in (metal - holding).each()]
        geometry[key] = (cut, wire, sides, near)

    # Cut a flat window round each placement
    windows = []
    for index, (key, (trans, reasons)) in enumerate(sorted(chosen.items())):
        box = db.DBox(trans.disp.x - arguments.window / 2, trans.disp.y - arguments.window / 2,
                      trans.disp.x + arguments.window / 2, trans.disp.y + arguments.window / 2)
        clip = layout.clip(top.cell_index(), box)
        layout.rename_cell(clip, f"{top.name}_window_{index}")
        layout.flatten(clip, -1, True)
        stem = os.path.join(arguments.out, f"window_{index}")
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(stem + ".gds", options)
        layout.delete_cell(clip)
        windows.append((key, box, stem, reasons))

    # Keep the whole die's named layers alone
    runs = [(stem + ".gds", stem + ".lyrdb", stem + ".log") for _, _, stem, _ in windows]
    whole = None
    if arguments.layers:
        keep = set()
        for text in arguments.layers:
            match = re.fullmatch(r"(\d+)/(\d+)", text)
            if not match:
                raise TileError(f"--layers {text}: not LAYER/DATATYPE")
            keep.add((int(match.group(1)), int(match.group(2))))
        for layer_index in list(layout.layer_indexes()):
            info = layout.get_info(layer_index)
            if (info.layer, info.datatype) not in keep:
                layout.delete_layer(layer_index)
        stem = os.path.join(arguments.out, "layers")
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(stem + ".gds", options)
        whole = (stem + ".gds", stem + ".lyrdb", stem + ".log")
        runs.append(whole)
        say(f"wrote {stem}.gds, the whole die on {' '.join(sorted(arguments.layers))} alone")

    # Run the deck on every layout
    say(f"running the deck on {len(runs)} layouts, {arguments.jobs} at a time")
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_tile, os.path.abspath(arguments.deck), os.path.abspath(gds), os.path.abspath(report),
                               log): gds for gds, report, log in runs}
        for future in concurrent.futures.as_completed(futures):
            try:
                future.result()
                say(f"{futures[future]} done")
            except Exception as error:
                failed.append(str(error))
    if failed:
        raise TileError("; ".join(failed))

    # Judge the markers of the rule in each window
    failures = []
    say(f"{'placement':>16} {'enclosure L/R/B/T (nm)':>22}  {'M5 holding the cut':<30} centre/margin  chosen as")
    for key, box, stem, reasons in windows:
        database = load_report(stem + ".lyrdb")
        centre_area = box.enlarged(-arguments.margin, -arguments.margin)
        centre = margin = 0
        for item in database.each_item():
            if rule_name(database.category_by_id(item.category_id())) != arguments.rule:
                continue
            entry = database.cell_by_id(item.cell_id())
            if entry is not None and entry.name() != database.top_cell_name:
                raise TileError(f"{stem}.lyrdb: a marker in cell {entry.name()} of a flat window")
            marker = marker_box(item, arguments.rule, stem + ".lyrdb")
            if centre_area.contains(marker.center()):
                centre += 1
                failures.append(f"{key}: {arguments.rule} at {marker} in the window's centre ({stem}.gds)")
            else:
                margin += 1
        cut, wire, sides, near = geometry[key]
        widths = "/".join(f"{sides[side] * 1000:.0f}" if sides[side] < REACH else f">{REACH * 1000:.0f}"
                          for side in ("left", "right", "bottom", "top"))
        say(f"{key:>16} {widths:>22}  {str(wire):<30} {centre:>6}/{margin:<6}  {'; '.join(reasons)}")
        for neighbour in near:
            say(f"{'':>16} {'':>22}  other M5 {neighbour}")

    # Judge the whole die's run
    if whole is not None:
        database = load_report(whole[1])
        count = sum(1 for item in database.each_item()
                    if rule_name(database.category_by_id(item.category_id())) == arguments.rule)
        say(f"whole die on {' '.join(arguments.layers)} alone: {count} markers of {arguments.rule}")
        if count:
            failures.append(f"{count} markers of {arguments.rule} in {whole[1]}")

    if failures:
        for line in failures:
            say(f"FAIL, {line}")
        return 1
    say(f"PASS, no marker of {arguments.rule} in the centre of {len(windows)} windows"
        + (" or anywhere on the whole die's layers" if whole is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
