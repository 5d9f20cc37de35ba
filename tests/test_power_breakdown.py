"""Tests of scripts/power_breakdown.py on a small per-instance report."""

import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "power_breakdown.py")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"

# One clock buffer, one register clock gate, two registers of two units, one unnamed gate and an SRAM
ROWS = [
    ("clkbuf_0_clk", "BUFx12_ASAP7_75t_L", 1.0e-3, 0.5e-3, 0.01e-3),
    ("clockgate$_1", "ICGx1_ASAP7_75t_L", 0.2e-3, 0.1e-3, 0.01e-3),
    ("u_apb_regs.view$_DFF_", "SDFHx1_ASAP7_75t_L", 0.3e-3, 0.1e-3, 0.01e-3),
    ("u_brick_loader.count$_DFF_", "SDFHx1_ASAP7_75t_L", 0.2e-3, 0.1e-3, 0.01e-3),
    ("_001234_", "NAND2xp5_ASAP7_75t_R", 0.05e-3, 0.05e-3, 0.01e-3),
    ("u_normals.u_macro", "fakeram_256x128", 3.0e-3, 0.0, 0.1e-3),
]


def write_report(path, rows=ROWS, extra=""):
    lines = ["%s\t%s\t%r\t%r\t%r\t%r\n" % (name, cell, internal, switching, leakage, internal + switching + leakage)
             for name, cell, internal, switching, leakage in rows]
    path.write_text(HEADER + "".join(lines) + extra)


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_groups_and_units(tmp_path):
    report = tmp_path / "instances.tsv"
    write_report(report)
    code, output = run(str(report), "--json", str(tmp_path / "out.json"))
    assert code == 0, output
    result = json.loads((tmp_path / "out.json").read_text())
    groups = result["groups_mw"]
    assert abs(groups["clock network"] - 1.8) < 1e-9
    assert abs(groups["sequential"] - 0.7) < 1e-9
    assert abs(groups["combinational"] - 0.1) < 1e-9
    assert abs(groups["leakage"] - 0.05) < 1e-9
    assert abs(result["standard_cells_mw"] - 2.65) < 1e-9
    assert abs(result["units_mw"]["u_apb_regs"] - 0.41) < 1e-9
    assert abs(result["units_mw"]["no unit: clock tree buffer"] - 1.51) < 1e-9
    assert abs(result["macros_mw"] - 3.1) < 1e-9


def test_figures_that_disagree_fail(tmp_path):
    report = tmp_path / "instances.tsv"
    write_report(report)
    figures = {"power_mw": 6.0, "macro_power_mw": 3.1, "leakage_power_mw": 0.15, "clock_power_mw": 1.82,
               "sequential_power_mw": 0.72, "combinational_power_mw": 0.11}
    (tmp_path / "report.json").write_text(json.dumps({"figures": figures}))
    code, output = run(str(report), "--figures", str(tmp_path / "report.json"))
    assert code == 1 and "the check's figures to 2.900 mW" in output


def test_a_missing_report_fails(tmp_path):
    code, output = run(str(tmp_path / "none.tsv"))
    assert code == 1 and "cannot read" in output and "FAIL" in output


def test_an_unparsed_row_fails(tmp_path):
    report = tmp_path / "instances.tsv"
    write_report(report, extra="u_x.y\tINVx1_ASAP7_75t_R\tnan?\t0\t0\t0\n")
    code, output = run(str(report))
    assert code == 1 and "unparsed power" in output


def test_another_header_fails(tmp_path):
    report = tmp_path / "instances.tsv"
    report.write_text("instance\tcell\ttotal_w\nu_x.y\tINVx1_ASAP7_75t_R\t0.1\n")
    code, output = run(str(report))
    assert code == 1 and "the header is" in output
