"""Tests of scripts/drc_via.py with the one-rule deck of tests/cases/drc_tiles"""

import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

HERE = os.path.dirname(__file__)
SCRIPT = os.path.join(HERE, "..", "scripts", "drc_via.py")
DECK = os.path.join(HERE, "cases", "drc_tiles", "width.drc")
PLACES = [(10, 10), (30, 10), (10, 20), (30, 20)]


def write_die(path, narrow=()):
    """Four placements of a via cell, whose 19/0 box passes the deck's 0.5 um width rule."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("wadmal_pse")
    via = layout.create_cell("VIA_T")
    via.shapes(layout.layer(55, 0)).insert(db.DBox(-0.012, -0.016, 0.012, 0.016))
    via.shapes(layout.layer(50, 0)).insert(db.DBox(-0.012, -0.027, 0.012, 0.027))
    via.shapes(layout.layer(19, 0)).insert(db.DBox(-0.5, -0.5, 0.5, 0.5))
    for x, y in PLACES:
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(x, y))))
    for box in narrow:
        top.shapes(layout.layer(19, 0)).insert(db.DBox(*box))
    layout.write(str(path))


def run(tmp_path, *arguments):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "die.gds"), DECK, "--cell", "VIA_T",
                             "--rule", "T.W.1", "--jobs", "2", "--out", str(tmp_path / "out"), *arguments],
                            capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_clean_windows_pass(tmp_path):
    write_die(tmp_path / "die.gds")
    code, output = run(tmp_path, "--at", "10,10", "--sample", "1")
    assert code == 0 and "PASS, no marker of T.W.1 in the centre of 2 windows" in output
    assert "0/0/11/11" in output


def test_marker_in_the_centre_fails(tmp_path):
    write_die(tmp_path / "die.gds", narrow=[(30.6, 20, 30.8, 20.5)])
    code, output = run(tmp_path, "--at", "30,20", "--sample", "0")
    assert code == 1 and "FAIL, 30.000,20.000: T.W.1" in output


def test_marker_made_by_the_window_edge_passes(tmp_path):
    # A wide box that the 6 um window cuts to a 0.1 um sliver at its left edge
    write_die(tmp_path / "die.gds", narrow=[(5.6, 9, 7.1, 11)])
    code, output = run(tmp_path, "--at", "10,10", "--sample", "0")
    assert code == 0 and "0/1" in output


def test_flagged_placement_is_taken_from_a_tile_report(tmp_path):
    write_die(tmp_path / "die.gds")
    (tmp_path / "tiles").mkdir()
    database = rdb.ReportDatabase("tile")
    database.top_cell_name = "wadmal_pse_tile_0_0"
    tile = database.create_cell("wadmal_pse_tile_0_0")
    clipped = database.create_cell("VIA_T$3")
    clipped.add_reference(rdb.RdbReference(db.DCplxTrans(db.DVector(30, 10)), tile.rdb_id()))
    item = database.create_item(clipped.rdb_id(), database.create_category("T.W.1").rdb_id())
    item.add_value(db.DBox(-0.5, -0.5, -0.4, 0.5))
    database.save(str(tmp_path / "tiles" / "tile_0_0.lyrdb"))
    code, output = run(tmp_path, "--flagged", str(tmp_path / "tiles"), "--sample", "0")
    assert code == 0 and "flagged in tile_0_0 VIA_T$3" in output and "30.000,10.000" in output


def test_flagged_place_without_a_placement_fails(tmp_path):
    write_die(tmp_path / "die.gds")
    (tmp_path / "tiles").mkdir()
    database = rdb.ReportDatabase("tile")
    database.top_cell_name = "wadmal_pse_tile_0_0"
    tile = database.create_cell("wadmal_pse_tile_0_0")
    clipped = database.create_cell("VIA_T$3")
    clipped.add_reference(rdb.RdbReference(db.DCplxTrans(db.DVector(31, 10)), tile.rdb_id()))
    item = database.create_item(clipped.rdb_id(), database.create_category("T.W.1").rdb_id())
    item.add_value(db.DBox(-0.5, -0.5, -0.4, 0.5))
    database.save(str(tmp_path / "tiles" / "tile_0_0.lyrdb"))
    code, output = run(tmp_path, "--flagged", str(tmp_path / "tiles"), "--sample", "0")
    assert code == 1 and "0 placements of VIA_T at 31.000,10.000" in output


def test_missing_tile_reports_fail(tmp_path):
    write_die(tmp_path / "die.gds")
    (tmp_path / "tiles").mkdir()
    code, output = run(tmp_path, "--flagged", str(tmp_path / "tiles"))
    assert code == 1 and "no tile report" in output


def test_whole_die_layers_run(tmp_path):
    write_die(tmp_path / "die.gds", narrow=[(20, 20, 20.2, 21)])
    code, output = run(tmp_path, "--sample", "1", "--layers", "19/0")
    assert code == 1 and "1 markers of T.W.1" in output
