"""Tests of ungate_macros.py on hand-written netlists"""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ungate_macros.py")

NETLIST = """module wadmal_pse (clk);
  input clk;
  ICGx1_ASAP7_75t_R \\u_root_gate.u_cell  (
    .GCLK(clk_root),
    .CLK(clk),
    .ENA(wake),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_R \\u_labels0.u_gate.u_cell  (
    .GCLK(clk_access),
    .CLK(clk_root),
    .ENA(access),
    .SE(scan_en)
  );
  fakeram7_256x32 \\u_labels0.u_macro  (
    .clk(clk_access),
    .ce_in(macro_ce)
  );
endmodule
"""


def run(tmp_path, text, *options):
    source = tmp_path / "in.v"
    target = tmp_path / "out.v"
    source.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(source), str(target), "--cell", "fakeram7_256x32", *options],
                            capture_output=True, text=True)
    return result, target


def test_macro_takes_the_gate_input(tmp_path):
    result, target = run(tmp_path, NETLIST, "--count", "1")
    assert result.returncode == 0, result.stderr
    text = target.read_text()
    assert ".clk(clk_root)" in text and ".clk(clk_access)" not in text
    assert ".GCLK(clk_access)" in text


def test_ungated_macro_stops(tmp_path):
    result, _ = run(tmp_path, NETLIST.replace(".clk(clk_access)", ".clk(clk_root)"))
    assert result.returncode != 0
    assert "not from \\u_labels0.u_gate.u_cell" in result.stderr


def test_undriven_clock_stops(tmp_path):
    result, _ = run(tmp_path, NETLIST.replace(".clk(clk_access)", ".clk(clk)"))
    assert result.returncode != 0
    assert "comes from 0 clock gates" in result.stderr


def test_missing_macro_stops(tmp_path):
    result, _ = run(tmp_path, NETLIST.replace("fakeram7_256x32 ", "fakeram7_256x64 "))
    assert result.returncode != 0
    assert "no instance" in result.stderr


def test_wrong_count_stops(tmp_path):
    result, _ = run(tmp_path, NETLIST, "--count", "9")
    assert result.returncode != 0
    assert "1 macros, expected 9" in result.stderr
