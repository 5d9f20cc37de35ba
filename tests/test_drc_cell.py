"""Tests of scripts/drc_cell.py"""

import json
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

HERE = os.path.dirname(__file__)
SCRIPT = os.path.join(HERE, "..", "scripts", "drc_cell.py")
CELL = "FLOP_R"
# One marker of the cell, in its own coordinates, and a second rule set aside
MARKERS = [("V1.S.4", (0.16, 0.09, 0.18, 0.108)), ("ACTIVE.LUP.1", (0.05, 0.03, 1.35, 0.1))]
PLACEMENTS = [("u_sync.stage", "N", 10.0, 10.0, db.DCplxTrans(1, 0, False, 10.0, 10.0)),
              ("u_sync.released", "FS", 12.0, 10.0, db.DCplxTrans(1, 0, True, 12.0, 10.27))]


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def kit_cell(layout):
    cell = layout.create_cell(CELL)
    cell.shapes(layout.layer(100, 0)).insert(db.DBox(0, 0, 1.404, 0.27))
    cell.shapes(layout.layer(21, 0)).insert(db.DBox(0.16, 0.09, 0.178, 0.108))
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0, -0.022, 1.404, 0.022))
    return cell


def write_inputs(folder, extra_shape=False):
    kit = db.Layout()
    kit.dbu = 0.00025
    kit_cell(kit)
    kit.write(str(folder / "kit.gds"))

    die = db.Layout()
    die.dbu = 0.00025
    top = die.create_cell("wadmal_pse")
    top.shapes(die.layer(235, 0)).insert(db.DBox(0, 0, 40, 30))
    cell = kit_cell(die)
    if extra_shape:
        cell.shapes(die.layer(21, 0)).insert(db.DBox(0.5, 0.09, 0.518, 0.108))
    for _, _, _, _, trans in PLACEMENTS:
        top.insert(db.DCellInstArray(cell.cell_index(), trans))
    die.write(str(folder / "die.gds"))

    with open(folder / "die.def", "w") as target:
        target.write("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 3 ;\n")
        target.write("    - u_other INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n")
        for name, orient, x, y, _ in PLACEMENTS:
            target.write(f"    - {name} {CELL} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) {orient} ;\n")
        target.write("END COMPONENTS\nEND DESIGN\n")


def layouts(folder):
    return run("layouts", "--def", str(folder / "die.def"), "--gds", str(folder / "die.gds"),
               "--kit-gds", str(folder / "kit.gds"), "--cell", r"FLOP_\w+", "--out", str(folder / "cell"))


def write_report(path, top_name, markers):
    """A merged report as scripts/drc_tiles.py writes it: every marker in the top cell."""
    database = rdb.ReportDatabase("")
    database.top_cell_name = top_name
    top = database.create_cell(top_name)
    categories = {}
    for rule, box in markers:
        if rule not in categories:
            categories[rule] = database.create_category(rule)
        database.create_item(top.rdb_id(), categories[rule].rdb_id()).add_value(box)
    database.save(str(path))


def placed(trans, shift=0.0):
    return [(rule, trans * db.DBox(left + shift, bottom, right + shift, top))
            for rule, (left, bottom, right, top) in MARKERS]


def write_reports(folder, window_shift=0.0, die_placed=(0, 1)):
    plan = json.load(open(folder / "cell" / "layouts.json"))
    for entry in plan["lone"]:
        write_report(entry["gds"].replace(".gds", ".lyrdb"), "lone", placed(db.DCplxTrans.from_s(entry["trans"])))
    for index, placement in enumerate(plan["placements"]):
        shift = window_shift if index == 1 else 0.0
        write_report(placement["window"].replace(".gds", ".lyrdb"), "window",
                     placed(db.DCplxTrans.from_s(placement["trans"]), shift))
    markers = []
    for index in die_placed:
        markers += [marker for marker in placed(PLACEMENTS[index][4]) if marker[0] != "ACTIVE.LUP.1"]
    write_report(folder / "die.lyrdb", "wadmal_pse", markers)

    # The tile's own report holds the cell's markers once, with one example placement
    os.makedirs(folder / "tiles", exist_ok=True)
    database = rdb.ReportDatabase("")
    database.top_cell_name = "wadmal_pse_tile_0_0"
    top = database.create_cell("wadmal_pse_tile_0_0")
    category = database.create_category("V1.S.4")
    for _, orient, _, _, trans in PLACEMENTS:
        cell = database.create_cell(CELL, "m0" if orient == "FS" else "r0")
        cell.add_reference(rdb.RdbReference(trans, top.rdb_id()))
        database.create_item(cell.rdb_id(), category.rdb_id()).add_value(db.DBox(*MARKERS[0][1]))
    database.save(str(folder / "tiles" / "tile_0_0.lyrdb"))


def compare(folder, die_report=None):
    return run("compare", str(folder / "cell" / "layouts.json"),
               "--die-report", str(die_report or folder / "die.lyrdb"), "--die-tiles", str(folder / "tiles"),
               "--tiles", "1", "1", "--context-rule", "ACTIVE.LUP.1")


def test_layouts_find_each_placement(tmp_path):
    write_inputs(tmp_path)
    code, output = layouts(tmp_path)
    assert code == 0, output
    plan = json.load(open(tmp_path / "cell" / "layouts.json"))
    assert [(p["name"], p["orient"], p["trans"]) for p in plan["placements"]] == \
        [("u_sync.stage", "N", "r0 *1 10,10"), ("u_sync.released", "FS", "m0 *1 12,10.27")]
    assert sorted(entry["orient"] for entry in plan["lone"]) == ["FS", "N"]
    lone = db.Layout()
    lone.read(plan["lone"][0]["gds"])
    assert [inst.cell.name for inst in lone.top_cell().each_inst()] == [CELL]


def test_cell_that_differs_from_the_kit_fails(tmp_path):
    write_inputs(tmp_path, extra_shape=True)
    code, output = layouts(tmp_path)
    assert code == 1 and "differs from the kit's" in output and "21/0" in output


def test_equal_markers_pass(tmp_path):
    write_inputs(tmp_path)
    assert layouts(tmp_path)[0] == 0
    write_reports(tmp_path)
    code, output = compare(tmp_path)
    assert code == 0, output
    assert "PASS, 2 placements" in output


def test_marker_only_in_the_tile_report_counts(tmp_path):
    write_inputs(tmp_path)
    assert layouts(tmp_path)[0] == 0
    write_reports(tmp_path, die_placed=(0,))
    code, output = compare(tmp_path)
    assert code == 0, output
    assert "u_sync.released: window equal, whole die in the cell, example 12,10.27" in output


def test_shifted_marker_fails(tmp_path):
    write_inputs(tmp_path)
    assert layouts(tmp_path)[0] == 0
    # Move the second placement's marker by 1 nm along the cell's x axis
    write_reports(tmp_path, window_shift=0.001)
    code, output = compare(tmp_path)
    assert code == 1
    assert "FAIL, u_sync.released window: missing V1.S.4 (0.16,0.09;0.18,0.108)" in output
    assert "FAIL, u_sync.released window: extra V1.S.4 (0.161,0.09;0.181,0.108)" in output


def test_missing_die_report_fails(tmp_path):
    write_inputs(tmp_path)
    assert layouts(tmp_path)[0] == 0
    write_reports(tmp_path)
    code, output = compare(tmp_path, die_report=tmp_path / "none.lyrdb")
    assert code == 1 and "FAIL" in output and "no such report" in output
