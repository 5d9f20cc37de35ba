"""Tests of scripts/hold_buffers.py: the kinds of path and the report's own checks."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import hold_buffers  # noqa: E402


def test_hold_buffer_kinds():
    register = lambda name, leaf, level: ["register", name, "clk", leaf, str(level)]
    assert hold_buffers.classify(register("a", "n1", 3), register("b", "n1", 3), "SI", "a")[0] == "scan_same_leaf"
    assert hold_buffers.classify(register("a", "n1", 3), register("b", "n2", 3), "SI", "a")[0] == "scan_other_leaf"
    assert hold_buffers.classify(register("a", "n1", 3), ["macro", "m", "-", "-", "-"], "A", "x")[0] == "sram_input"
    assert hold_buffers.classify(["port", "p", "-", "-", "-"], register("b", "n1", 3), "SI", "x")[0] == "input_port"
    assert hold_buffers.classify(register("a", "n1", 3), register("b", "n1", 3), "D", "x")[0] == "reg_same_leaf"
    assert hold_buffers.classify(register("a", "n1", 3), register("b", "n2", 3), "D", "x")[0] == "reg_same_level"
    assert hold_buffers.classify(register("a", "n1", 2), register("b", "n2", 3), "D", "x")[0] == "reg_across_levels"
    assert hold_buffers.classify(["macro", "m", "-", "-", "-"], register("b", "n2", 3), "D", "x") == \
        ("other", "from an SRAM output")


def test_hold_buffer_report_fails_when_cut_short(tmp_path):
    log = tmp_path / "hold.log"
    log.write_text("Hold buffer: hold1 BUFx2_ASAP7_75t_R buffer 12.00 register a clk n1 3 register b clk n2 3 SI a\n"
                   "Hold buffers: 2\nHold: end\n")
    try:
        hold_buffers.read_report(str(log))
    except hold_buffers.MeasureError as error:
        assert "2 hold buffers counted, 1 listed" in str(error)
    else:
        raise AssertionError("a report with a missing row passed")
