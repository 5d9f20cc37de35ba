# Tests of the ECO's tile-by-tile DRC comparison on hand-written reports

import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "r13", "drc_compare.py")


GRID = ["--grid", "2", "1", "--die", "0", "0", "40", "30"]


def write_report(path, boxes):
    database = rdb.ReportDatabase("tile")
    database.top_cell_name = "wadmal_pse_tile_0_0"
    cell = database.create_cell("wadmal_pse_tile_0_0")
    category = database.create_category("M2.S.1")
    for box in boxes:
        item = database.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(db.DBox(*box))
    database.save(str(path))


def run(tmp_path, start_boxes, final_boxes):
    for name, boxes in (("start", start_boxes), ("final", final_boxes)):
        (tmp_path / name).mkdir()
        write_report(tmp_path / name / "tile_0_0.lyrdb", boxes)
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                           "--tiles", "0,0", *GRID], capture_output=True, text=True)


def test_same_markers_pass(tmp_path):
    result = run(tmp_path, [(1, 1, 2, 2)], [(1, 1, 2, 2)])
    assert result.returncode == 0 and "PASS, 0 new markers" in result.stdout


def test_gone_marker_passes(tmp_path):
    result = run(tmp_path, [(1, 1, 2, 2)], [])
    assert result.returncode == 0 and "0 new, 1 gone" in result.stdout


def test_new_marker_fails(tmp_path):
    result = run(tmp_path, [(1, 1, 2, 2)], [(1, 1, 2, 2), (5, 5, 6, 6)])
    assert result.returncode == 1 and "FAIL, 1 new markers in rules beyond the stock ones" in result.stdout


def test_missing_report_fails(tmp_path):
    (tmp_path / "start").mkdir()
    (tmp_path / "final").mkdir()
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                             "--tiles", "0,0", *GRID], capture_output=True, text=True)
    assert result.returncode != 0 and "no such report" in (result.stdout + result.stderr)


def test_new_marker_of_a_stock_rule_passes(tmp_path):
    (tmp_path / "violations.txt").write_text("M2.S.1 1.0 1.0 2.0 2.0\n")
    for name, boxes in (("start", [(1, 1, 2, 2)]), ("final", [(1, 1, 2, 2), (5, 5, 6, 6)])):
        (tmp_path / name).mkdir()
        write_report(tmp_path / name / "tile_0_0.lyrdb", boxes)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                             "--tiles", "0,0", "--stock", str(tmp_path / "violations.txt"), *GRID],
                            capture_output=True, text=True)
    assert result.returncode == 0 and "all in stock rules" in result.stdout


def write_clip(path, cell_name, x, y):
    """A clip of tile 0,0 with one placement of a cell."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("wadmal_pse_tile_0_0")
    cell = layout.create_cell(cell_name)
    cell.shapes(layout.layer(21, 0)).insert(db.DBox(0, 0, 0.4, 0.2))
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))
    layout.write(str(path))


def write_cell_report(path, cell_name, x, y):
    """A marker inside a cell, whose one reference is its placement at x, y."""
    database = rdb.ReportDatabase("tile")
    database.top_cell_name = "wadmal_pse_tile_0_0"
    top = database.create_cell("wadmal_pse_tile_0_0")
    inner = database.create_cell(cell_name)
    inner.add_reference(rdb.RdbReference(db.DCplxTrans(db.DVector(x, y)), top.rdb_id()))
    category = database.create_category("V5.M5.EN.1")
    item = database.create_item(inner.rdb_id(), category.rdb_id())
    item.add_value(db.DBox(0.1, 0.05, 0.2, 0.15))
    database.save(str(path))


def run_cells(tmp_path, start, final):
    for name, cells in (("start", start), ("final", final)):
        (tmp_path / name).mkdir()
        if cells:
            cell_name, x, y = cells
            write_clip(tmp_path / name / "tile_0_0.gds", cell_name, x, y)
            write_cell_report(tmp_path / name / "tile_0_0.lyrdb", cell_name, x, y)
        else:
            write_report(tmp_path / name / "tile_0_0.lyrdb", [])
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                           "--tiles", "0,0", *GRID], capture_output=True, text=True)


def test_variant_numbers_of_a_cell_do_not_count(tmp_path):
    result = run_cells(tmp_path, ("DECAPx6_ASAP7_75t_R$89", 5, 5), ("DECAPx6_ASAP7_75t_R$90", 5, 5))
    assert result.returncode == 0 and "0 new, 0 gone" in result.stdout


def test_marker_in_a_cell_placed_in_the_border_does_not_count(tmp_path):
    # The clip of tile 0,0 ends at x = 22 and cuts a via placed at x = 21, whose marker the deck
    # then reports inside the clipped cell
    result = run_cells(tmp_path, None, ("VIA_VIA56$15", 21, 5))
    assert result.returncode == 0 and "0 new, 0 gone" in result.stdout, result.stdout + result.stderr
    assert "(1 in the border left out)" in result.stdout


def test_marker_in_a_cell_placed_in_the_own_box_counts(tmp_path):
    result = run_cells(tmp_path, None, ("VIA_VIA56$15", 19, 5))
    assert result.returncode == 1 and "new V5.M5.EN.1 at (19.1, 5.05; 19.2, 5.15)" in result.stdout


def test_marker_in_a_cell_not_in_the_clip_fails(tmp_path):
    result = run_cells(tmp_path, None, ("VIA_VIA56$15", 5, 5))
    os.remove(tmp_path / "final" / "tile_0_0.gds")
    write_clip(tmp_path / "final" / "tile_0_0.gds", "VIA_VIA56$16", 5, 5)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                             "--tiles", "0,0", *GRID], capture_output=True, text=True)
    assert result.returncode != 0 and "cell VIA_VIA56$15 is not placed in" in result.stdout + result.stderr
