"""Tests of scripts/measure_clock_tree.py with a stand-in for the layout tool."""

import json
import os
import subprocess
import sys
import textwrap

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(HERE, "..", "scripts")

DEF_TEXT = "VERSION 5.8 ;\nNETS 1 ;\n- n1 ( a Y ) ( b A ) + ROUTED M2 ( 0 0 ) ( 10 0 ) ;\nEND NETS\nEND DESIGN\n"

# Two clk registers on one leaf under a gate, one port register, one SRAM and its driver
CLOCK_LOG = """\
Clock: clk period 938 source clk port_net_loads 1
Sink: clk register r1/CLK {r1} {r1}
Sink: clk register r2/CLK {r2} {r2}
Sink: clk register p1/CLK {p1} {p1}
Sink: clk register m1/clk {m1} {m1}
Sink: clk macro m1/clk {m1} {m1}
Clock: unclocked registers 0
Tree: clk buffer b1 BUFx12_ASAP7_75t_L 0
Tree: clk gate g1 ICGx1_ASAP7_75t_L 1
Tree: clk buffer b2 BUFx12_ASAP7_75t_L 1
Clock: walk clk registers 3 macros 1 unreached 0
Macro driver: m1/clk r2/CLK
Macro drivers: m1/clk registers 1 others 0
Port register: p1/CLK
Clock: end
"""


def write_fake_tool(tmp_path, arrivals, extra=""):
    """A stand-in for the layout tool that prints a fixed report at each corner."""
    logs = {}
    for corner, times in arrivals.items():
        logs[corner] = CLOCK_LOG.format(**times) + extra
    tool = tmp_path / "tool.py"
    tool.write_text(textwrap.dedent("""\
        import json, os, sys
        logs = json.loads(%r)
        sys.stdout.write(logs[os.environ["TIMING_CORNER"]])
        """) % json.dumps(logs))
    definition = tmp_path / "layout.def"
    definition.write_text(DEF_TEXT)
    return "%s %s" % (sys.executable, tool), str(definition)


def run_clock_tree(tmp_path, arrivals, *options, extra=""):
    tool, definition = write_fake_tool(tmp_path, arrivals, extra)
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "measure_clock_tree.py"), definition,
                             "--tool", tool, "--work", str(tmp_path / "work"), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


GOOD = {"SS": dict(r1=200, r2=210, p1=205, m1=150), "FF": dict(r1=120, r2=126, p1=123, m1=90)}


def test_clock_tree_passes_the_old_checks_without_targets(tmp_path):
    code, output = run_clock_tree(tmp_path, GOOD)
    assert code == 0, output
    assert "FIGURE clk_tree_cells 2" in output
    assert "FIGURE clk_ss_register_insertion_mean_ps 205.0" in output
    assert "FIGURE clk_ss_register_skew_ps 10.0" in output
    assert "FIGURE clk_ss_sram_lead_min_ps 60.0" in output


def test_clock_tree_passes_targets_that_it_meets(tmp_path):
    code, output = run_clock_tree(tmp_path, GOOD, "--max-tree-cells", "2", "--max-insertion-ps", "SS=250",
                                  "--max-skew-ps", "SS=40", "--max-port-offset-ps", "SS=30,FF=30",
                                  "--min-sram-lead-ps", "FF=30")
    assert code == 0, output
    assert "PASS (clk targets: tree cells, insertion at SS, skew at SS" in output


def test_clock_tree_fails_targets_that_it_misses(tmp_path):
    code, output = run_clock_tree(tmp_path, GOOD, "--max-tree-cells", "1", "--max-insertion-ps", "SS=150",
                                  "--max-skew-ps", "SS=5", "--min-sram-lead-ps", "FF=40")
    assert code == 1, output
    assert "2 tree cells, target at most 1" in output
    assert "mean insertion 205.0 ps, target at most 150 ps" in output
    assert "register skew 10.0 ps, target at most 5 ps" in output
    assert "m1/clk leads its drivers by +36.0 ps" in output
    assert "FAIL (4 misses)" in output


def test_clock_tree_fails_on_an_unparsed_line(tmp_path):
    code, output = run_clock_tree(tmp_path, GOOD, extra="Tree: clk buffer b3\n")
    assert code == 1 and "unparsed line: Tree: clk buffer b3" in output


def test_clock_tree_fails_on_a_register_that_the_walk_missed(tmp_path):
    code, output = run_clock_tree(tmp_path, GOOD, extra="Clock: walk clk registers 2 macros 1 unreached 1\n")
    assert code == 1 and "did not reach 1" in output


def test_clock_tree_fails_on_a_target_without_a_corner(tmp_path):
    code, output = run_clock_tree(tmp_path, GOOD, "--max-skew-ps", "40")
    assert code == 1 and "--max-skew-ps wants CORNER=PS" in output
