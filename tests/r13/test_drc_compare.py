# Tests of the ECO's tile-by-tile DRC comparison on hand-written reports

import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "r13", "drc_compare.py")


def write_report(path, boxes):
    database = rdb.ReportDatabase("tile")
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
                           "--tiles", "0,0"], capture_output=True, text=True)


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
                             "--tiles", "0,0"], capture_output=True, text=True)
    assert result.returncode != 0 and "no report" in (result.stdout + result.stderr)


def test_new_marker_of_a_stock_rule_passes(tmp_path):
    (tmp_path / "violations.txt").write_text("M2.S.1 1.0 1.0 2.0 2.0\n")
    for name, boxes in (("start", [(1, 1, 2, 2)]), ("final", [(1, 1, 2, 2), (5, 5, 6, 6)])):
        (tmp_path / name).mkdir()
        write_report(tmp_path / name / "tile_0_0.lyrdb", boxes)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                             "--tiles", "0,0", "--stock", str(tmp_path / "violations.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 0 and "all in stock rules" in result.stdout


def test_variant_numbers_of_a_cell_do_not_count(tmp_path):
    for name, cell in (("start", "DECAPx6_ASAP7_75t_R$89"), ("final", "DECAPx6_ASAP7_75t_R$90")):
        (tmp_path / name).mkdir()
        database = rdb.ReportDatabase("tile")
        database.top_cell_name = "wadmal_pse_tile_0_0"
        database.create_cell("wadmal_pse_tile_0_0")
        inner = database.create_cell(cell)
        category = database.create_category("V0.W.1")
        item = database.create_item(inner.rdb_id(), category.rdb_id())
        item.add_value(db.DBox(0.376, 0.045, 0.387, 0.063))
        database.save(str(tmp_path / name / "tile_0_0.lyrdb"))
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                             "--tiles", "0,0"], capture_output=True, text=True)
    assert result.returncode == 0 and "0 new, 0 gone" in result.stdout
