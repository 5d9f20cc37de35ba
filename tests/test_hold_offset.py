"""Tests of scripts/hold_offset.py on hand-made timing logs."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "hold_offset.py")
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import hold_offset  # noqa: E402

PATH = """Path: func a/SI
   1.0000    7.0000    2.0000    2.0000 ^ clk (in)
             9.0000    5.0000  {reference:9.4f} ^ r/CLK (SDFHx1_ASAP7_75t_R)
                       0.0000  {reference:9.4f} v input external delay
   0.6000    5.0000    1.0000  {start:9.4f} v scan_in[0] (in)
             5.0000    0.0000  {start:9.4f} v a/SI (SDFHx1_ASAP7_75t_R)
                               {start:9.4f}   data arrival time
   1.0000    7.0000    2.0000    2.0000 ^ clk (in)
             9.0000  150.0000  152.0000 ^ a/CLK (SDFHx1_ASAP7_75t_R)
                               {slack:9.4f}   slack (MET)
Path: end
"""


def write_log(path, scan_slack, register_slack, reference):
    text = "Offset: style x, modes func\n"
    text += "Hold: func %.4f a/SI scan_in[0]\n" % scan_slack
    text += "Hold: func %.4f b/D r/QN\n" % register_slack
    text += "Hold: func endpoints 2\n"
    text += PATH.format(reference=reference, start=reference + 1.0, slack=scan_slack)
    text += "Offset: end\n"
    path.write_text(text)
    return str(path)


def run(tmp_path, flow_slack, signoff_slack):
    flow = write_log(tmp_path / "flow.log", flow_slack, 20.0, 135.3)
    signoff = write_log(tmp_path / "signoff.log", signoff_slack, 20.0, 134.6)
    return subprocess.run([sys.executable, SCRIPT, flow, signoff, "--endpoint", "a/SI", "--target-ps", "10",
                           "--repair-ps", "11"], capture_output=True, text=True)


def test_offset_within_the_margin_passes(tmp_path):
    result = run(tmp_path, 12.4, 11.7)
    assert result.returncode == 0, result.stdout
    assert "the readings part at the launch clock" not in result.stdout
    assert "reference pin of the flow reading: r/CLK at 135.300 ps" in result.stdout
    assert "hold offset: PASS" in result.stdout


def test_offset_over_the_margin_fails(tmp_path):
    result = run(tmp_path, 11.2, 9.9)
    assert result.returncode == 1
    assert "a/SI: the flow reads 11.20 ps" in result.stdout
    assert "hold offset: FAIL" in result.stdout


def test_log_cut_short_fails(tmp_path):
    log = tmp_path / "flow.log"
    log.write_text("Hold: func 12.0 a/SI scan_in[0]\nHold: func endpoints 2\nOffset: end\n")
    try:
        hold_offset.read_log(str(log))
    except hold_offset.OffsetError as error:
        assert "1 hold endpoints of func listed, 2 counted" in str(error)
    else:
        raise AssertionError("a log with a missing endpoint passed")
