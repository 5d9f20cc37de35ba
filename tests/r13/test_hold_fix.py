# Tests of the ECO's hold repair on a hand-written netlist

import json
import os
import pickle
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "r13", "hold_fix.py")

NETLIST = """module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire spare_0_low0;
  wire n1;
  SDFHx1_ASAP7_75t_R \\u_reg.q$_DFF_  (.CLK(clk), .D(d), .SE(spare_0_low0), .SI(spare_0_low0), .QN(n1));
  BUFx4_ASAP7_75t_L spare_0_buf0 (.A(spare_0_low0));
  BUFx4_ASAP7_75t_L spare_1_buf0 (.A(spare_0_low0));
  TIELOx1_ASAP7_75t_L spare_0_tie0 (.L(spare_0_low0));
  INVx1_ASAP7_75t_R out (.A(n1), .Y(q));
endmodule
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_reg.q$_DFF_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_0_buf0 BUFx4_ASAP7_75t_L + FIXED ( 40000 10000 ) N ;
    - spare_1_buf0 BUFx4_ASAP7_75t_L + FIXED ( 12000 10000 ) N ;
    - spare_0_tie0 TIELOx1_ASAP7_75t_L + FIXED ( 40000 12000 ) N ;
    - out INVx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
END COMPONENTS
END DESIGN
"""

CELLS = {
    "SDFHx1_ASAP7_75t_R": {"sequential": True, "pins": {"CLK": ("input", None), "D": ("input", None),
                                                        "SE": ("input", None), "SI": ("input", None),
                                                        "QN": ("output", None)}},
    "BUFx4_ASAP7_75t_L": {"sequential": False, "pins": {"A": ("input", None), "Y": ("output", "A")}},
    "TIELOx1_ASAP7_75t_L": {"sequential": False, "pins": {"L": ("output", "0")}},
    "INVx1_ASAP7_75t_R": {"sequential": False, "pins": {"A": ("input", None), "Y": ("output", "!A")}},
}


def run(tmp_path, log_lines):
    (tmp_path / "top.v").write_text(NETLIST)
    (tmp_path / "top.def").write_text(DEF)
    plan = tmp_path / "plan"
    plan.mkdir()
    (plan / "plan.json").write_text(json.dumps({"spares": []}))
    with open(plan / "cells.pickle", "wb") as target:
        pickle.dump(CELLS, target)
    (tmp_path / "fast.log").write_text("\n".join(log_lines) + "\n")
    out = tmp_path / "fix"
    result = subprocess.run([sys.executable, SCRIPT, "--netlist", str(tmp_path / "top.v"), "--def",
                             str(tmp_path / "top.def"), "--plan", str(plan / "plan.json"), "--margin-ps", "11",
                             "--out", str(out), str(tmp_path / "fast.log")], capture_output=True, text=True)
    return result, out


def test_nearest_free_buffer_goes_ahead_of_the_pin(tmp_path):
    result, out = run(tmp_path, ["Hold under 11 ps: func_fast      u_reg.q$_DFF_/D     10.40"])
    assert result.returncode == 0, result.stdout + result.stderr
    edits = (out / "edit.tcl").read_text()
    assert "{spare_1_buf0} A {d}" in edits and "{u_reg.q$_DFF_} D {eco_hold_fix_0}" in edits


def test_endpoint_over_the_margin_is_left(tmp_path):
    result, out = run(tmp_path, ["Hold under 11 ps: func_fast      u_reg.q$_DFF_/D     11.20"])
    assert result.returncode == 0 and "0 endpoints under" in result.stdout


def test_fails_on_an_unknown_pin(tmp_path):
    result, _ = run(tmp_path, ["Hold under 11 ps: func_fast      u_other/D     9.00"])
    assert result.returncode != 0 and "no pin u_other/D" in (result.stdout + result.stderr)
