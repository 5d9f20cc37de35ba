"""Tests of scripts/drc_tiles.py with a one-rule deck (tests/cases/drc_tiles/width.drc)."""

import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

HERE = os.path.dirname(__file__)
SCRIPT = os.path.join(HERE, "..", "scripts", "drc_tiles.py")
DECK = os.path.join(HERE, "cases", "drc_tiles", "width.drc")


def write_layout(path, narrow):
    """A 40 x 30 um die outline on 235/0 and narrow boxes on 19/0."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wadmal_pse")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 40, 30))
    metal = layout.layer(19, 0)
    top.shapes(metal).insert(db.DBox(5, 5, 15, 10))
    for box in narrow:
        top.shapes(metal).insert(db.DBox(*box))
    layout.write(path)


def markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    found = []
    for item in database.each_item():
        for value in item.each_value():
            found.append((database.category_by_id(item.category_id()).name(), value.box().center()))
    return found


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_marker_on_a_tile_edge_counts_once(tmp_path):
    gds = str(tmp_path / "die.gds")
    # One narrow box across the edge between two tiles (x = 20), one inside the first tile
    write_layout(gds, [(19.9, 5, 20.1, 6), (3, 20, 3.2, 25)])
    report = str(tmp_path / "merged.lyrdb")
    code, output = run(gds, DECK, str(tmp_path / "tiles"), "--tiles", "2", "1", "--jobs", "2",
                       "--report", report)
    assert code == 0, output
    found = markers(report)
    assert sorted((rule, round(point.x, 2)) for rule, point in found) == [("T.W.1", 3.1), ("T.W.1", 20.0)]
    assert "2 markers kept in 1 rules" in output


def test_missing_deck_fails(tmp_path):
    gds = str(tmp_path / "die.gds")
    write_layout(gds, [])
    code, output = run(gds, str(tmp_path / "none.drc"), str(tmp_path / "tiles"), "--tiles", "2", "1",
                       "--report", str(tmp_path / "merged.lyrdb"))
    assert code == 1 and "FAIL" in output
    assert not os.path.exists(tmp_path / "merged.lyrdb")


def test_marker_in_a_placed_cell_counts_at_each_placement(tmp_path):
    """In deep mode the deck reports a cell's marker once, in the cell; it counts once a placement."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wadmal_pse")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 40, 30))
    cell = layout.create_cell("NARROW")
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 0.2, 1))
    for x, y in ((3, 3), (13, 23), (33, 13)):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))
    gds = str(tmp_path / "die.gds")
    layout.write(gds)
    report = str(tmp_path / "merged.lyrdb")
    code, output = run(gds, DECK, str(tmp_path / "tiles"), "--tiles", "2", "2", "--jobs", "4",
                       "--report", report)
    assert code == 0, output
    assert sorted((round(point.x, 1), round(point.y, 1)) for _, point in markers(report)) == \
        [(3.1, 3.5), (13.1, 23.5), (33.1, 13.5)]


def test_only_runs_the_listed_tiles(tmp_path):
    gds = str(tmp_path / "die.gds")
    write_layout(gds, [(3, 20, 3.2, 25), (33, 20, 33.2, 25)])
    report = str(tmp_path / "merged.lyrdb")
    code, output = run(gds, DECK, str(tmp_path / "tiles"), "--tiles", "2", "1", "--only", "1,0",
                       "--report", report)
    assert code == 0, output
    assert [round(point.x, 2) for _, point in markers(report)] == [33.1]
    assert not os.path.exists(tmp_path / "tiles" / "tile_0_0.gds")


def test_only_fails_on_a_tile_outside_the_grid(tmp_path):
    gds = str(tmp_path / "die.gds")
    write_layout(gds, [])
    code, output = run(gds, DECK, str(tmp_path / "tiles"), "--tiles", "2", "1", "--only", "2,0",
                       "--report", str(tmp_path / "merged.lyrdb"))
    assert code == 1 and "no tile 2,0" in output
