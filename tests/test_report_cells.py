"""Tests of scripts/report_cells.py: spare cells as a kind of their own."""

import json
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


# Release 1.3: a metal-only ECO held to release 1.2's final layout, and its spares to the plan
BASE_NETLIST = """module wadmal_pse (clk, scan_en, scan_in, data);
  input clk;
  input scan_en;
  input scan_in;
  input data;
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(n1), .QN(q1), .SE(scan_en), .SI(scan_in));
  NAND2x1_ASAP7_75t_L g1 (.A(q1), .B(q1), .Y(n1));
  TIELOx1_ASAP7_75t_L spare_0_tie0 (.L(spare_0_low0));
  NAND2x1_ASAP7_75t_L spare_0_nand0 (.A(spare_0_low0), .B(spare_0_low0));
  INVx2_ASAP7_75t_L spare_0_inv0 (.A(spare_0_low0));
  SDFHx1_ASAP7_75t_L spare_0_flop0 (.CLK(clk), .D(spare_0_low0), .QN(spare_0_flop0_scan), .SE(scan_en), .SI(q1));
endmodule
"""

ECO_NETLIST = (BASE_NETLIST.replace(".A(spare_0_low0), .B(spare_0_low0)", ".A(q1), .B(data), .Y(eco_n)")
               .replace(".A(q1), .B(q1), .Y(n1)", ".A(q1), .B(eco_n), .Y(n1)")
               .replace("endmodule", "  FILLERxp5_ASAP7_75t_R FILLER_1 ();\nendmodule"))

ECO_COMPONENTS = [("r1", "SDFHx1_ASAP7_75t_L", 0, 0), ("g1", "NAND2x1_ASAP7_75t_L", 500, 0),
                  ("spare_0_tie0", "TIELOx1_ASAP7_75t_L", 700, 0), ("spare_0_nand0", "NAND2x1_ASAP7_75t_L", 1000, 2000),
                  ("spare_0_inv0", "INVx2_ASAP7_75t_L", 1200, 2000),
                  ("spare_0_flop0", "SDFHx1_ASAP7_75t_L", 1500, 2000), ("FILLER_1", "FILLERxp5_ASAP7_75t_R", 3000, 0)]


def eco_plan():
    return {"spares": [{"spare": "spare_0_nand0", "cell": "NAND2x1_ASAP7_75t_L", "function": "hold_write_n",
                        "role": "nand2", "x_um": 1.0, "y_um": 2.0}]}


def write_def(path, components):
    entries = "".join("- %s %s + FIXED ( %d %d ) N ;\n" % component for component in components)
    path.write_text("COMPONENTS %d ;\n%sEND COMPONENTS\n" % (len(components), entries))


def run_eco(tmp_path, netlist=ECO_NETLIST, components=None, plan=None, final_components=None):
    components = components or ECO_COMPONENTS
    (tmp_path / "base.v").write_text(BASE_NETLIST)
    write_def(tmp_path / "base.def", ECO_COMPONENTS)
    views = tmp_path / "views"
    views.mkdir()
    write_def(views / "0_start.def", components)
    write_def(views / "6_final.def", final_components or components)
    (views / "6_final.v").write_text(netlist)
    logs = tmp_path / "logs"
    logs.mkdir()
    rows = [("Macro", 0), ("Fill cell", 1), ("Tap cell", 0), ("Tie cell", 1), ("Clock buffer", 0),
            ("Clock gate cell", 0), ("Sequential cell", 2), ("Total", 7)]
    (logs / "6_report.log").write_text("Cell type report:\n" + "".join("  %-20s %4d  1.0\n" % row for row in rows))
    command = [sys.executable, SCRIPT, "--netlist", str(tmp_path / "base.v"), "--views", str(views),
               "--logs", str(logs), "--stages", "0_start 6_final", "--steps", "r13",
               "--base-def", str(tmp_path / "base.def"), "--plan", str(tmp_path / "plan.json")]
    if plan is not False:
        (tmp_path / "plan.json").write_text(json.dumps(plan or eco_plan()))
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_eco_that_keeps_every_cell_passes(tmp_path):
    code, output = run_eco(tmp_path)
    assert code == 0, output
    assert "Spares: 1 of 3 in use, as the plan names them" in output
    assert "0 added, 0 removed, 0 resized, 2 with pins moved" in output


def test_eco_without_its_plan_fails(tmp_path):
    code, output = run_eco(tmp_path, plan=False)
    assert code == 1
    assert "cannot read the plan" in output


def test_eco_that_resizes_a_cell_fails(tmp_path):
    code, output = run_eco(tmp_path, netlist=ECO_NETLIST.replace("NAND2x1_ASAP7_75t_L g1", "NAND2x2_ASAP7_75t_L g1"))
    assert code == 1
    assert "instances resized against release 1.2 (g1)" in output


def test_eco_that_moves_a_cell_fails(tmp_path):
    moved = [("g1", "NAND2x1_ASAP7_75t_L", 600, 0) if row[0] == "g1" else row for row in ECO_COMPONENTS]
    code, output = run_eco(tmp_path, final_components=moved)
    assert code == 1
    assert "ECO final report: 1 cells moved (g1)" in output


def test_eco_that_adds_a_cell_fails(tmp_path):
    added = ECO_COMPONENTS + [("eco_buffer", "BUFx2_ASAP7_75t_R", 4000, 0)]
    code, output = run_eco(tmp_path, components=added)
    assert code == 1
    assert "release 1.2 routed: 1 cells added (eco_buffer)" in output


def test_spare_in_use_outside_the_plan_fails(tmp_path):
    netlist = ECO_NETLIST.replace("INVx2_ASAP7_75t_L spare_0_inv0 (.A(spare_0_low0))",
                                  "INVx2_ASAP7_75t_L spare_0_inv0 (.A(q1), .Y(eco_q))")
    code, output = run_eco(tmp_path, netlist=netlist)
    assert code == 1
    assert "spare_0_inv0 is in use but not in the plan" in output


def test_plan_spare_left_unused_fails(tmp_path):
    plan = eco_plan()
    plan["spares"].append({"spare": "spare_0_flop0", "cell": "SDFHx1_ASAP7_75t_L", "function": "u_apb_regs.hold",
                           "role": "flop", "x_um": 1.5, "y_um": 2.0})
    code, output = run_eco(tmp_path, plan=plan)
    assert code == 1
    assert "the plan uses spare_0_flop0, whose connections leave it unused" in output


def test_plan_place_that_disagrees_fails(tmp_path):
    plan = eco_plan()
    plan["spares"][0]["x_um"] = 1.2
    code, output = run_eco(tmp_path, plan=plan)
    assert code == 1
    assert "spare_0_nand0 is placed elsewhere than the plan says" in output


def test_unused_spare_with_a_pin_moved_fails(tmp_path):
    netlist = ECO_NETLIST.replace(".CLK(clk), .D(spare_0_low0), .QN(spare_0_flop0_scan)",
                                  ".CLK(pclk), .D(spare_0_low0), .QN(spare_0_flop0_scan)")
    code, output = run_eco(tmp_path, netlist=netlist)
    assert code == 1
    assert "unused spare spare_0_flop0 has pins CLK moved" in output


def test_unused_spare_flop_rejoined_on_its_chain_passes(tmp_path):
    netlist = ECO_NETLIST.replace(".SE(scan_en), .SI(q1));", ".SE(scan_en), .SI(scan_in));")
    code, output = run_eco(tmp_path, netlist=netlist)
    assert code == 0, output
    assert "Unused spare flops whose scan input comes from another flop now: spare_0_flop0" in output
