#!/usr/bin/env python3
"""Run the flow's KLayout DRC deck over the whole die, in tiles side by side.

The deck runs on one core for most of its rules, and over the whole die of the ECO'd layout it
had not reached the metal rules after an hour. This script clips the GDS into tiles, each with a
border, runs the unchanged deck on every tile in its own process, and writes one report in the
top cell's coordinates that holds each marker whose centre lies in its tile's own box (not the
border), so that no marker counts twice and none that the clip's cut edges make in the border
counts at all. A tile whose run fails, or that leaves no report, fails the whole run.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb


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

    os.makedirs(arguments.out, exist_ok=True)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows = arguments.tiles
    width = die.width() / columns
    height = die.height() / rows
    tiles = []
    for row in range(rows):
        for column in range(columns):
            if only is not None and (column, row) not in only:
                continue
            own = db.DBox(die.left + column * width, die.bottom + row * height,
                          die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            clip_box = own.enlarged(arguments.border, arguments.border)
            clip = layout.clip(top.cell_index(), clip_box)
            layout.rename_cell(clip, f"{top.name}_tile_{column}_{row}")
            path = os.path.join(arguments.out, f"tile_{column}_{row}.gds")
            options = db.SaveLayoutOptions()
            options.select_cell(clip)
            layout.write(path, options)
            tiles.append((column, row, own, path))
    print(f"drc_tiles: {len(tiles)} tiles of {width:.3f} x {height:.3f} um with {arguments.border} um borders")

    reports = {}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for column, row, own, path in tiles:
            stem = os.path.join(arguments.out, f"tile_{column}_{row}")
            futures[pool.submit(run_tile, os.path.abspath(arguments.deck), os.path.abspath(path),
                                os.path.abspath(stem + ".lyrdb"), stem + ".log")] = (column, row, own)
        for future in concurrent.futures.as_completed(futures):
            column, row, own = futures[future]
            try:
                reports[(column, row)] = (own, future.result())
                print(f"drc_tiles: tile {column},{row} done")
            except Exception as error:
                failed.append(f"tile {column},{row}: {error}")
    if failed:
        for line in failed:
            print(f"drc_tiles: FAIL, {line}")
        return 1

    merged = rdb.ReportDatabase("ASAP7 DRC runset, tiles merged")
    merged.top_cell_name = top.name
    merged_top = merged.create_cell(top.name)
    categories = {}
    kept = 0
    dropped = 0
    for (column, row), (own, path) in sorted(reports.items()):
        database = rdb.ReportDatabase("")
        database.load(path)
        top_name = database.top_cell_name
        top_ids = [cell.rdb_id() for cell in database.each_cell() if cell.name() == top_name]
        top_id = top_ids[0] if top_ids else None
        transforms = {}
        for item in database.each_item():
            rule = rule_name(database.category_by_id(item.category_id()))
            cell_id = item.cell_id()
            if cell_id not in transforms:
                cell = database.cell_by_id(cell_id)
                if cell is None or cell.name() == top_name:
                    transforms[cell_id] = [db.DCplxTrans()]
                else:
                    transforms[cell_id] = top_transforms(database, cell_id, top_id)
            boxes = [box for box in (value_box(value) for value in item.each_value()) if box is not None]
            if not boxes:
                print(f"drc_tiles: FAIL, {path}: a marker of {rule} has no shape")
                return 1
            box = db.DBox()
            for part in boxes:
                box += part
            for trans in transforms[cell_id]:
                placed = trans * box
                center = placed.center()
                # Each marker belongs to the tile whose own box holds its centre (left and bottom
                # edges inclusive)
                if not (own.left <= center.x < own.right or (own.right == die.right and center.x == own.right)) \
                        or not (own.bottom <= center.y < own.top or (own.top == die.top and center.y == own.top)):
                    dropped += 1
                    continue
                if rule not in categories:
                    categories[rule] = merged.create_category(rule)
                new_item = merged.create_item(merged_top.rdb_id(), categories[rule].rdb_id())
                new_item.add_value(placed)
                kept += 1
    merged.save(arguments.report)
    print(f"drc_tiles: {kept} markers kept in {len(categories)} rules, {dropped} in the borders left out; "
          f"report {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
