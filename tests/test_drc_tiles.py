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


def test_every_placement_in_a_tile_counts(tmp_path):
    """Five placements of one cell, four of them in tile 0,0 and one in its border, where the
    deck in deep mode reports the marker once, in the cell."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wadmal_pse")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 40, 30))
    cell = layout.create_cell("NARROW")
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 0.2, 1))
    for x, y in ((3, 3), (5, 3), (7, 3), (3, 13), (21, 3)):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(9, 13))))
    gds = str(tmp_path / "die.gds")
    layout.write(gds)
    report = str(tmp_path / "merged.lyrdb")
    code, output = run(gds, DECK, str(tmp_path / "tiles"), "--tiles", "2", "1", "--jobs", "2",
                       "--report", report)
    assert code == 0, output
    assert sorted((round(point.x, 1), round(point.y, 1)) for _, point in markers(report)) == \
        [(3.1, 3.5), (3.1, 13.5), (5.1, 3.5), (7.1, 3.5), (9.1, 12.5), (21.1, 3.5)]
    assert "tile 0,0: 5 markers in its own box, 1 in the border" in output


def write_earlier_run(folder, placements, cell="NARROW$3", variant="", example=(3, 3), reference=True):
    """The clip and a deep-mode report of tile 0,0 of a 2 x 1 grid on the 40 x 30 die of
    write_layout, whose marker lies in a cell with one example placement."""
    folder.mkdir()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wadmal_pse_tile_0_0")
    narrow = layout.create_cell("NARROW$3")
    narrow.shapes(layout.layer(19, 0)).insert(db.DBox(0, 0, 0.2, 1))
    for x, y, mirror in placements:
        top.insert(db.DCellInstArray(narrow.cell_index(), db.DTrans(db.DTrans.M0 if mirror else db.DTrans.R0,
                                                                    db.DVector(x, y))))
    layout.write(str(folder / "tile_0_0.gds"))
    database = rdb.ReportDatabase("tile")
    database.top_cell_name = "wadmal_pse_tile_0_0"
    tile = database.create_cell("wadmal_pse_tile_0_0")
    inner = database.create_cell(cell, variant, "")
    if reference:
        inner.add_reference(rdb.RdbReference(db.DCplxTrans(db.DVector(*example)), tile.rdb_id()))
    item = database.create_item(inner.rdb_id(), database.create_category("T.W.1").rdb_id())
    item.add_value(db.DBox(0, 0, 0.2, 1))
    database.save(str(folder / "tile_0_0.lyrdb"))


def reuse(tmp_path):
    gds = str(tmp_path / "die.gds")
    write_layout(gds, [])
    report = str(tmp_path / "merged.lyrdb")
    code, output = run(gds, DECK, str(tmp_path / "tiles"), "--tiles", "2", "1", "--only", "0,0", "--reuse",
                       "--report", report)
    return code, output, report


def test_earlier_run_places_a_cell_marker_at_every_placement(tmp_path):
    write_earlier_run(tmp_path / "tiles", [(3, 3, False), (13, 3, False), (21, 3, False)])
    code, output, report = reuse(tmp_path)
    assert code == 0, output
    assert sorted(round(point.x, 1) for _, point in markers(report)) == [3.1, 13.1]
    assert not os.path.exists(tmp_path / "tiles" / "tile_0_0.log")


def test_earlier_run_places_an_orientation_variant_at_its_orientation_only(tmp_path):
    write_earlier_run(tmp_path / "tiles", [(3, 3, False), (13, 3, False), (8, 13, True)], variant="r0")
    code, output, report = reuse(tmp_path)
    assert code == 0, output
    assert sorted(round(point.x, 1) for _, point in markers(report)) == [3.1, 13.1]


def test_missing_tile_report_fails(tmp_path):
    write_earlier_run(tmp_path / "tiles", [(3, 3, False)])
    os.remove(tmp_path / "tiles" / "tile_0_0.lyrdb")
    code, output, report = reuse(tmp_path)
    assert code == 1 and "FAIL, tile 0,0" in output and "no such report" in output
    assert not os.path.exists(report)


def test_unreadable_tile_report_fails(tmp_path):
    write_earlier_run(tmp_path / "tiles", [(3, 3, False)])
    (tmp_path / "tiles" / "tile_0_0.lyrdb").write_text("<report-database>\n<items>\n")
    code, output, report = reuse(tmp_path)
    assert code == 1 and "unreadable report" in output
    assert not os.path.exists(report)


def test_cell_marker_without_a_reference_fails(tmp_path):
    write_earlier_run(tmp_path / "tiles", [(3, 3, False)], reference=False)
    code, output, report = reuse(tmp_path)
    assert code == 1 and "cell NARROW$3 has markers and no reference" in output


def test_cell_marker_of_a_cell_not_in_the_clip_fails(tmp_path):
    write_earlier_run(tmp_path / "tiles", [(3, 3, False)], cell="WIDE$4")
    code, output, report = reuse(tmp_path)
    assert code == 1 and "cell WIDE$4 is not placed in" in output


def test_cell_marker_whose_example_is_no_placement_fails(tmp_path):
    write_earlier_run(tmp_path / "tiles", [(3, 3, False)], example=(4, 3))
    code, output, report = reuse(tmp_path)
    assert code == 1 and "is no placement of it" in output
