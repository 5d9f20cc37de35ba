#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck over the whole die, in tiles side by side."""

# The deck runs on one core for most of its rules, and over the whole die of the ECO'd layout it
# had not reached the metal rules after an hour. The GDS is therefore clipped into tiles, each with
# a border, and the unchanged deck runs on every tile in its own process. The merged report holds
# each marker, at each placement, whose centre lies in its tile's own box (not the border), so that
# no marker counts twice and none that the clip's cut edges make in the border counts at all. A
# tile whose run fails, whose report is missing or unreadable, or whose marker cannot be placed
# fails the whole run.

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


class TileError(Exception):
    pass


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
    """A category's rule, named as the sign-off's marker list names it. The deck leaves one name
    blank (M1.S.2), whose description names it, and gives a few the rule twice followed by the
    description (LIG.LISD.S.7LIG.LISD.S.7 : ...), where a comma is missing."""
    name = category.name().strip()
    if not name:
        name = category.description.split(":")[0].strip()
    if not name:
        raise ValueError("a category has neither a name nor a described rule")
    name = name.split(" : ")[0].split()[0]
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def top_transforms(database, cell_id, top_id, depth=0):
    if cell_id == top_id:
        return [db.DCplxTrans()]
    if depth > 64:
        raise ValueError("report cells nest deeper than 64 levels")
    cell = database.cell_by_id(cell_id)
    found = []
    for reference in cell.each_reference():
        for upper in top_transforms(database, reference.parent_cell_id, top_id, depth + 1):
            found.append(upper * reference.trans)
    if not found:
        raise ValueError(f"report cell {cell.name()} has no path to the top cell")
    return found


def tile_boxes(die, columns, rows, column, row, border):
    width = die.width() / columns
    height = die.height() / rows
    own = db.DBox(die.left + column * width, die.bottom + row * height,
                  die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    return own, own.enlarged(border, border)


def in_own_box(own, die, point):
    """Left and bottom edges belong to the box, right and top ones only at the die's edge."""
    across = own.left <= point.x < own.right or (own.right == die.right and point.x == own.right)
    up = own.bottom <= point.y < own.top or (own.top == die.top and point.y == own.top)
    return across and up


def orientation(trans):
    return trans.to_s().split()[0]


def cell_placements(layout, cell, trans=db.DCplxTrans(), found=None, depth=0):
    """Every placement of every cell below cell, in its coordinates, by cell name."""
    if found is None:
        found = collections.defaultdict(list)
    if depth > 64:
        raise TileError(f"cells nest deeper than 64 levels below {cell.name}")
    for instance in cell.each_inst():
        array = instance.dcell_inst
        for element in array.each_cplx_trans():
            placed = trans * element
            found[instance.cell.name].append(placed)
            if instance.cell.child_cells():
                cell_placements(layout, instance.cell, placed, found, depth + 1)
    return found


def load_report(path):
    if not os.path.isfile(path):
        raise TileError(f"{path}: no such report")
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except Exception as error:
        raise TileError(f"{path}: unreadable report ({error})".replace("\n", " "))
    if not database.top_cell_name:
        raise TileError(f"{path}: the report names no top cell")
    return database


def marker_box(item, rule, path):
    box = db.DBox()
    for value in item.each_value():
        part = value_box(value)
        if part is not None:
            box += part
    if box.empty():
        raise TileError(f"{path}: a marker of {rule} has no shape")
    return box


def tile_markers(report, clip, own, die):
    """The markers of one tile's report whose centre lies in the tile's own box, each at every
    placement that carries it, as (rule, box in the top cell), and the number left in the border.

    A report of a flat clip holds every marker in its top cell, at its own place. Reports of
    hierarchical clips (runs before the clips were flattened) hold a marker that every placement
    of a cell shares once, in the cell, whose one reference names an example placement. The deck
    runs in deep mode, which keeps in a cell only the results that are the same at each of the
    cell's placements in the clip and moves the others up to the parent. Such a marker is therefore
    placed at every placement of the cell in the clip (clip GDS), and where the report names an
    orientation variant of the cell, at the placements of the example's orientation only. A marker
    fails the tile where that cannot be decided: a cell with no reference or not in the clip, or an
    example that is no placement of its cell or whose orientation is not the variant's name."""
    database = load_report(report)
    top_name = database.top_cell_name
    top_ids = [cell.rdb_id() for cell in database.each_cell() if cell.name() == top_name]
    top_id = top_ids[0] if top_ids else None
    placements = None
    places = {}
    kept = []
    dropped = 0
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        box = marker_box(item, rule, report)
        cell_id = item.cell_id()
        if cell_id not in places:
            cell = database.cell_by_id(cell_id)
            if cell is None or cell.name() == top_name:
                places[cell_id] = [db.DCplxTrans()]
            else:
                references = list(cell.each_reference())
                if not references:
                    raise TileError(f"{report}: cell {cell.name()} has markers and no reference")
                try:
                    examples = top_transforms(database, cell_id, top_id)
                except ValueError as error:
                    raise TileError(f"{report}: {error}")
                if placements is None:
                    if not os.path.isfile(clip):
                        raise TileError(f"{clip}: no clip to place the markers of cell {cell.name()} in")
                    layout = db.Layout()
                    layout.read(clip)
                    placements = cell_placements(layout, layout.top_cell())
                found = placements.get(cell.name(), [])
                if not found:
                    raise TileError(f"{report}: cell {cell.name()} is not placed in {clip}")
                if cell.variant():
                    variants = {orientation(example) for example in examples}
                    if variants != {cell.variant()}:
                        raise TileError(f"{report}: cell {cell.name()} variant {cell.variant()} has examples "
                                        f"in {', '.join(sorted(variants))}")
                    found = [trans for trans in found if orientation(trans) == cell.variant()]
                for example in examples:
                    if not any(abs(example.disp.x - trans.disp.x) < 1e-4 and abs(example.disp.y - trans.disp.y) < 1e-4
                               and orientation(example) == orientation(trans) for trans in found):
                        raise TileError(f"{report}: the example {example} of cell {cell.name()} is no "
                                        f"placement of it in {clip}")
                places[cell_id] = found
        for trans in places[cell_id]:
            placed = trans * box
            if in_own_box(own, die, placed.center()):
                kept.append((rule, placed))
            else:
                dropped += 1
    return kept, dropped


def run_tile(deck, gds, report, log):
    with open(log, "w") as target:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={report}"], stdout=target, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"{log}: the deck ended with code {result.returncode}")
    with open(log) as source:
        for line in source:
            if "ERROR" in line:
                raise RuntimeError(f"{log}: {line.strip()}")
    if not os.path.isfile(report):
        raise RuntimeError(f"{report}: the deck wrote no report")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("deck")
    parser.add_argument("out", help="folder for the tiles, their logs and reports")
    parser.add_argument("--tiles", nargs=2, type=int, default=(4, 3), help="columns and rows")
    parser.add_argument("--border", type=float, default=2.0, help="um around each tile")
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--report", required=True, help="the merged report to write")
    parser.add_argument("--only", nargs="+", metavar="COLUMN,ROW",
                        help="run these tiles of the grid alone, such as those an ECO changed")
    parser.add_argument("--reuse", action="store_true",
                        help="merge the tile reports and clips that an earlier run of this GDS left in OUT, "
                             "without running the deck or writing there")
    arguments = parser.parse_args()
    only = None
    if arguments.only:
        only = set()
        for tile in arguments.only:
            match = re.match(r"^(\d+),(\d+)$", tile)
            if not match or int(match.group(1)) >= arguments.tiles[0] or int(match.group(2)) >= arguments.tiles[1]:
                print(f"drc_tiles: FAIL, no tile {tile} in a grid of {arguments.tiles[0]} x {arguments.tiles[1]}")
                return 1
            only.add((int(match.group(1)), int(match.group(2))))

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows = arguments.tiles
    tiles = []
    for row in range(rows):
        for column in range(columns):
            if only is None or (column, row) in only:
                own, clip_box = tile_boxes(die, columns, rows, column, row, arguments.border)
                tiles.append((column, row, own, clip_box, os.path.join(arguments.out, f"tile_{column}_{row}")))
    print(f"drc_tiles: {len(tiles)} tiles of {die.width() / columns:.3f} x {die.height() / rows:.3f} um "
          f"with {arguments.border} um borders", flush=True)

    # Check that the earlier run's clips are this grid's
    if arguments.reuse:
        for column, row, own, clip_box, stem in tiles:
            if not os.path.isfile(stem + ".gds"):
                print(f"drc_tiles: FAIL, {stem}.gds: no clip of an earlier run")
                return 1
            clip = db.Layout()
            clip.read(stem + ".gds")
            name = clip.top_cell().name
            if name != f"{top.name}_tile_{column}_{row}" or not clip.top_cell().dbbox().inside(clip_box):
                print(f"drc_tiles: FAIL, {stem}.gds: top cell {name} {clip.top_cell().dbbox()} is not "
                      f"tile {column},{row} of this grid ({clip_box})")
                return 1
        print(f"drc_tiles: merging the reports of an earlier run in {arguments.out}, the deck is not run")
    else:
        # Clip and flatten each tile. In deep mode the deck reports a marker that every placement
        # of a cell shares once, in the cell, with one example placement, so a hierarchical clip
        # gives no count per placement. Flat, the clip of tile 3,2 of release 1.2 took 1,050 s and
        # at most 1.4 GB in the deck against 1,009 s and 2.0 GB hierarchical, and every marker has
        # its own place.
        os.makedirs(arguments.out, exist_ok=True)
        for column, row, own, clip_box, stem in tiles:
            clip = layout.clip(top.cell_index(), clip_box)
            layout.rename_cell(clip, f"{top.name}_tile_{column}_{row}")
            layout.flatten(clip, -1, True)
            options = db.SaveLayoutOptions()
            options.select_cell(clip)
            layout.write(stem + ".gds", options)
            layout.delete_cell(clip)

        # Run the deck on every tile
        failed = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {}
            for column, row, own, clip_box, stem in tiles:
                futures[pool.submit(run_tile, os.path.abspath(arguments.deck), os.path.abspath(stem + ".gds"),
                                    os.path.abspath(stem + ".lyrdb"), stem + ".log")] = (column, row)
            for future in concurrent.futures.as_completed(futures):
                column, row = futures[future]
                try:
                    future.result()
                    print(f"drc_tiles: tile {column},{row} done", flush=True)
                except Exception as error:
                    failed.append(f"tile {column},{row}: {error}")
        if failed:
            for line in failed:
                print(f"drc_tiles: FAIL, {line}")
            return 1

    # Merge the markers of each tile's own box
    merged = rdb.ReportDatabase("ASAP7 DRC runset, tiles merged")
    merged.top_cell_name = top.name
    merged_top = merged.create_cell(top.name)
    categories = {}
    counts = collections.Counter()
    dropped = 0
    for column, row, own, clip_box, stem in tiles:
        try:
            markers, border = tile_markers(stem + ".lyrdb", stem + ".gds", own, die)
        except TileError as error:
            print(f"drc_tiles: FAIL, tile {column},{row}: {error}")
            return 1
        dropped += border
        print(f"drc_tiles: tile {column},{row}: {len(markers)} markers in its own box, {border} in the border")
        for rule, box in markers:
            if rule not in categories:
                categories[rule] = merged.create_category(rule)
            merged.create_item(merged_top.rdb_id(), categories[rule].rdb_id()).add_value(box)
            counts[rule] += 1
    merged.save(arguments.report)
    for rule in sorted(counts):
        print(f"drc_tiles:   {rule:<14} {counts[rule]:>7}")
    print(f"drc_tiles: {sum(counts.values())} markers kept in {len(categories)} rules, {dropped} in the borders "
          f"left out; report {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
