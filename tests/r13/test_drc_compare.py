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
    assert result.returncode == 0 and "PASS" in result.stdout


def test_gone_marker_passes(tmp_path):
    result = run(tmp_path, [(1, 1, 2, 2)], [])
    assert result.returncode == 0 and "0 new, 1 gone" in result.stdout


def test_new_marker_fails(tmp_path):
    result = run(tmp_path, [(1, 1, 2, 2)], [(1, 1, 2, 2), (5, 5, 6, 6)])
    assert result.returncode == 1 and "FAIL, 1 markers" in result.stdout


def test_missing_report_fails(tmp_path):
    (tmp_path / "start").mkdir()
    (tmp_path / "final").mkdir()
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start"), str(tmp_path / "final"),
                             "--tiles", "0,0"], capture_output=True, text=True)
    assert result.returncode != 0 and "no report" in (result.stdout + result.stderr)
