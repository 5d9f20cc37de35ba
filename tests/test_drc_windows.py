"""Tests of scripts/drc_windows.py on small layouts and reports that the tests write themselves."""

import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "drc_windows.py")
# A die of 4 x 3 windows of 10 um
DIE = ["--die", "40", "30", "--windows", "4", "3"]


def write_run(folder, windows, violations):
    """A draw's output folder: one window layout per window, and its markers."""
    os.makedirs(os.path.join(folder, "drc"))
    for index, (column, row) in enumerate(windows):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("wadmal_pse")
        layer = layout.layer(19, 0)
        top.shapes(layer).insert(db.DBox(column * 10 + 1, row * 10 + 1, column * 10 + 9, row * 10 + 9))
        layout.write(os.path.join(folder, "drc", f"window{index}.gds"))
    with open(os.path.join(folder, "drc", "violations.txt"), "w") as target:
        for rule, box in violations:
            target.write(f"{rule} {box[0]} {box[1]} {box[2]} {box[3]}\n")


def write_report(path, top_items, sub_items=(), sub_refs=((25.0, 5.0),), orphan_items=()):
    """A whole-die report: markers in the top cell, in a placed subcell and in an unplaced one."""
    database = rdb.ReportDatabase("test")
    database.top_cell_name = "wadmal_pse"
    top = database.create_cell("wadmal_pse")
    sub = database.create_cell("CELL_A")
    for x, y in sub_refs:
        sub.add_reference(rdb.RdbReference(db.DCplxTrans(db.DVector(x, y)), top.rdb_id()))
    orphan = database.create_cell("CELL_B")
    categories = {}
    for cell, items in ((top, top_items), (sub, sub_items), (orphan, orphan_items)):
        for rule, box in items:
            if rule not in categories:
                categories[rule] = database.create_category(rule)
            item = database.create_item(cell.rdb_id(), categories[rule].rdb_id())
            item.add_value(db.DBox(*box))
    database.save(path)


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *DIE, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_windows_and_share(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0), (1, 0), (2, 1)], [("M1.S.2", (1, 1, 2, 2))])
    write_run(str(tmp_path / "b"), [(2, 1), (3, 2)], [])
    code, output = run(str(tmp_path / "a"), str(tmp_path / "b"))
    assert code == 0, output
    assert "4 of 12 windows checked" in output
    code, output = run(str(tmp_path / "a"), str(tmp_path / "b"), "--min-share", "0.5")
    assert code == 1 and "FAIL, under 50%" in output


def test_die_report_known_rules_pass(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0)], [("M1.S.2", (1, 1, 2, 2)), ("V2.M3.AUX.2", (3, 3, 4, 4))])
    report = str(tmp_path / "die.lyrdb")
    # One marker in the top cell in window 0,0, one in a cell placed at 25,5 (window 2,0) and 5,25
    write_report(report, [("M1.S.2", (1, 1, 2, 2))], [("V2.M3.AUX.2", (1, 1, 2, 2))],
                 sub_refs=((25.0, 5.0), (5.0, 25.0)))
    code, output = run(str(tmp_path / "a"), "--die-report", report)
    assert code == 0, output
    assert "3 markers in 2 rules" in output
    # The subcell's marker counts once per placement, both outside the checked window
    assert [line for line in output.splitlines() if "V2.M3.AUX.2" in line and "/" in line][0].split()[1:4] \
        == ["0", "/", "2"]


def test_die_report_new_rule_fails(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0)], [("M1.S.2", (1, 1, 2, 2))])
    report = str(tmp_path / "die.lyrdb")
    write_report(report, [("M1.S.2", (1, 1, 2, 2)), ("M2.W.1", (31, 21, 32, 22))])
    code, output = run(str(tmp_path / "a"), "--die-report", report)
    assert code == 1
    assert "FAIL, rule M2.W.1 has markers that no draw reported, in windows 3,2" in output


def test_die_report_unplaced_cell_fails(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0)], [("M1.S.2", (1, 1, 2, 2))])
    report = str(tmp_path / "die.lyrdb")
    write_report(report, [], orphan_items=[("M1.S.2", (1, 1, 2, 2))])
    code, output = run(str(tmp_path / "a"), "--die-report", report)
    assert code == 1 and "has no path to the top cell" in output


def test_die_report_missing_fails(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0)], [])
    code, output = run(str(tmp_path / "a"), "--die-report", str(tmp_path / "none.lyrdb"))
    assert code == 1 and "no such report" in output


def test_die_report_outside_die_fails(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0)], [("M1.S.2", (1, 1, 2, 2))])
    report = str(tmp_path / "die.lyrdb")
    write_report(report, [("M1.S.2", (51, 1, 52, 2))])
    code, output = run(str(tmp_path / "a"), "--die-report", report)
    assert code == 1 and "outside the die" in output


def test_share_by_cells_from_def(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0), (1, 0)], [])
    def_file = tmp_path / "t.def"
    def_file.write_text(
        "VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 4 ;\n"
        "    - a INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;\n"
        "    - b FILLERxp5_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;\n"
        "    - c fakeram7_256x32 + FIXED ( 21000 1000 ) N ;\n"
        "    - d INVx1_ASAP7_75t_R + PLACED ( 31000 21000 ) N ;\n"
        "END COMPONENTS\n")
    code, output = run(str(tmp_path / "a"), "--def", str(def_file))
    assert code == 0, output
    # Windows 0,0 and 3,2 hold one cell each; 0,0 was checked; the filler and SRAM don't count
    assert "0            cells:   1 of  10 windows checked" in output
    assert "1 to 49      cells:   1 of   2 windows checked" in output


def test_def_without_components_fails(tmp_path):
    write_run(str(tmp_path / "a"), [(0, 0)], [])
    def_file = tmp_path / "t.def"
    def_file.write_text("VERSION 5.8 ;\n")
    code, output = run(str(tmp_path / "a"), "--def", str(def_file))
    assert code == 1 and "no units or no components" in output


def test_die_report_rule_names_as_the_marker_list(tmp_path):
    # The deck names a few rules twice with the description, and one not at all
    write_run(str(tmp_path / "a"), [(0, 0)], [("LIG.LISD.S.7", (1, 1, 2, 2)), ("M1.S.2", (1, 1, 2, 2))])
    report = str(tmp_path / "die.lyrdb")
    database = rdb.ReportDatabase("test")
    database.top_cell_name = "wadmal_pse"
    top = database.create_cell("wadmal_pse")
    doubled = database.create_category("LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing : 15nm")
    blank = database.create_category("  ")
    blank.description = "M1.S.2 : Min. spacing between two M1' edges : 25nm"
    for category in (doubled, blank):
        database.create_item(top.rdb_id(), category.rdb_id()).add_value(db.DBox(1, 1, 2, 2))
    database.save(report)
    code, output = run(str(tmp_path / "a"), "--die-report", report)
    assert code == 0, output
    assert "2 markers in 2 rules" in output
