"""Tests of scripts/report_cells.py: spare cells as a kind of their own."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "report_cells.py")
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import report_cells  # noqa: E402

NETLIST = """module wadmal_pse (clk);
  input clk;
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk));
endmodule
"""

COMPONENTS = [("r1", "SDFHx1_ASAP7_75t_L"), ("spare_0_flop", "SDFHx1_ASAP7_75t_L"),
              ("spare_0_nand", "NAND2xp5_ASAP7_75t_R"), ("spare_0_tie", "TIELOx1_ASAP7_75t_R"),
              ("FILLER_1", "FILLERxp5_ASAP7_75t_R")]


def write_layout(tmp_path, sequential):
    (tmp_path / "netlist.v").write_text(NETLIST)
    views = tmp_path / "views"
    views.mkdir()
    entries = "".join("- %s %s + PLACED ( 0 0 ) N ;\n" % component for component in COMPONENTS)
    (views / "6_final.def").write_text("COMPONENTS %d ;\n%sEND COMPONENTS\n" % (len(COMPONENTS), entries))
    logs = tmp_path / "logs"
    logs.mkdir()
    for stem in ("5_2_route", "6_1_fill"):
        (logs / (stem + ".log")).write_text("")
    (logs / "5_3_fillcell.log").write_text("[INFO DPL-0001] Placed 1 filler instances.\n")
    rows = [("Macro", 0), ("Fill cell", 1), ("Tap cell", 0), ("Tie cell", 1), ("Clock buffer", 0),
            ("Clock gate cell", 0), ("Sequential cell", sequential), ("Total", len(COMPONENTS))]
    (logs / "6_report.log").write_text("Cell type report:\n" + "".join("  %-20s %4d  1.0\n" % row for row in rows))
    result = subprocess.run([sys.executable, SCRIPT, "--netlist", str(tmp_path / "netlist.v"), "--views", str(views),
                             "--logs", str(logs), "--stages", "6_final"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_spare_cells_are_a_kind_of_their_own():
    assert report_cells.kind_of("spare_3_nand2", "NAND2xp33_ASAP7_75t_R") == "spare"
    assert report_cells.kind_of("spare_3_flop", "SDFHx1_ASAP7_75t_L") == "spare"
    assert report_cells.kind_of("u_apb_regs.view$_DFF_", "SDFHx1_ASAP7_75t_L") == "register"
    assert report_cells.kind_of("hold12", "BUFx2_ASAP7_75t_R") == "hold buffer"


def test_spares_count_apart_and_by_master_against_the_final_report(tmp_path):
    code, output = write_layout(tmp_path, sequential=2)
    assert code == 0, output
    assert any(line.split()[-2:] == ["spare", "3"] for line in output.splitlines()), output


def test_a_final_report_that_disagrees_fails(tmp_path):
    code, output = write_layout(tmp_path, sequential=1)
    assert code == 1
    assert "the final report counts 1 of 'Sequential cell', the DEF 2" in output
