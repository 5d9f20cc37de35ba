"""Tests of scripts/clock_activity.py and scripts/operand_activity.py on a small hand-made run."""

import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCK_SCRIPT = os.path.join(HERE, "..", "scripts", "clock_activity.py")
OPERAND_SCRIPT = os.path.join(HERE, "..", "scripts", "operand_activity.py")

LIBERTY = """library (small) {
  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (ENA) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (GCLK) {
      direction : output;
    }
  }
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN, IQNN) {
      next_state : "D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
    }
  }
}
"""

# A tree buffer, a register gate with two registers and one register on the free-running clock
NETLIST = r"""module top (clk, d, q);
 input clk;
 input d;
 output q;
 wire clk_root;
 wire gclk;
 wire en;
 wire q0;
 wire q1;
 BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_root));
 BUFx2_ASAP7_75t_R enable_buffer (.A(d), .Y(en));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clk_root), .ENA(en), .SE(d), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \u_unit.value[0]$_DFFE_PP_  (.CLK(gclk), .D(d), .SE(d), .SI(d), .QN(q0));
 SDFHx1_ASAP7_75t_R \u_unit.value[1]$_DFFE_PP_  (.CLK(gclk), .D(q0), .SE(d), .SI(d), .QN(q1));
 SDFHx1_ASAP7_75t_R \u_other.flag$_DFF_P_  (.CLK(clk_root), .D(q1), .SE(d), .SI(d), .QN(q));
endmodule
"""

# Toggles per second and share of time high; clk runs at 1 GHz for 1000 ns, 1000 cycles
ACTIVITY = {
    "clk": (2e9, 0.5), "d": (1e7, 0.5), "q": (1e6, 0.5),
    "clkbuf_0.A": (2e9, 0.5), "clkbuf_0.Y": (2e9, 0.5),
    "enable_buffer.A": (1e7, 0.5), "enable_buffer.Y": (1e7, 0.25),
    "clockgate$_1.CLK": (2e9, 0.5), "clockgate$_1.ENA": (1e7, 0.25), "clockgate$_1.SE": (0, 0),
    "clockgate$_1.GCLK": (5e8, 0.125),
    "u_unit.value[0]$_DFFE_PP_.CLK": (5e8, 0.125), "u_unit.value[0]$_DFFE_PP_.D": (1e7, 0.5),
    "u_unit.value[0]$_DFFE_PP_.QN": (5e7, 0.5),
    "u_unit.value[1]$_DFFE_PP_.CLK": (5e8, 0.125), "u_unit.value[1]$_DFFE_PP_.D": (5e7, 0.5),
    "u_unit.value[1]$_DFFE_PP_.QN": (2.5e7, 0.5),
    "u_other.flag$_DFF_P_.CLK": (2e9, 0.5), "u_other.flag$_DFF_P_.D": (2.5e7, 0.5),
    "u_other.flag$_DFF_P_.QN": (1e6, 0.5),
}

POWER = [
    ("clkbuf_0", "BUFx2_ASAP7_75t_R", 2e-6, 3e-6, 1e-9),
    ("enable_buffer", "BUFx2_ASAP7_75t_R", 1e-8, 1e-8, 1e-9),
    ("clockgate$_1", "ICGx1_ASAP7_75t_R", 4e-7, 6e-7, 1e-9),
    ("u_unit.value[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 3e-7, 1e-8, 1e-9),
    ("u_unit.value[1]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 3e-7, 1e-8, 1e-9),
    ("u_other.flag$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.2e-6, 1e-9, 1e-9),
]

FIGURES = {"workload_ns": 1000.0, "power_mw": 0.01, "macro_power_mw": 0.0, "clock_power_mw": 0.006,
           "sequential_power_mw": 0.002}

PROBE = """BENCH PASS
OPERAND_END
OPERAND gate:en@free_running width 2 cycles 1000 used_cycles 1000 changes 40 changed_bits 60 idle_changes 0 idle_bits 0 unused_bits 0
OPERAND gate:u_other.flag@free_running width 1 cycles 1000 used_cycles 1000 changes 1 changed_bits 1 idle_changes 0 idle_bits 0 unused_bits 0
"""


def activity_line(name, values):
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return 'set "::so::activity(%s)" {%g %g}\n' % (escaped, values[0], values[1])


def make_run(tmp_path):
    run = tmp_path / "run"
    for folder in ("layout", "activity", "power"):
        (run / folder).mkdir(parents=True)
    (run / "layout" / "final.v").write_text(NETLIST)
    (run / "activity" / "activity.tcl").write_text("".join(activity_line(name, values)
                                                           for name, values in ACTIVITY.items()))
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"]
    rows += ["%s\t%s\t%r\t%r\t%r\t%r\n" % (name, cell, internal, switching, leakage, internal + switching + leakage)
             for name, cell, internal, switching, leakage in POWER]
    (run / "power" / "instances.tsv").write_text("".join(rows))
    (run / "report.json").write_text(json.dumps({"figures": FIGURES}))
    liberty = tmp_path / "small.lib"
    liberty.write_text(LIBERTY)
    probe = tmp_path / "probe.log"
    probe.write_text(PROBE)
    return run, liberty, probe


def run_script(script, *arguments):
    result = subprocess.run([sys.executable, script, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_groups_and_idle_shares(tmp_path):
    run, liberty, probe = make_run(tmp_path)
    output_json = tmp_path / "groups.json"
    code, output = run_script(CLOCK_SCRIPT, "--run", str(run), "--liberty", str(liberty), "--changes", str(probe),
                              "--json", str(output_json), "--csv", str(tmp_path / "gates.csv"), "--top", "2")
    assert code == 0, output
    assert "clock activity: PASS" in output
    groups = {group["key"]: group for group in json.loads(output_json.read_text())["groups"]}
    gated = groups["en@free_running"]
    assert gated["registers"] == 2
    assert abs(gated["clocked_share"] - 0.25) < 1e-9
    assert abs(gated["idle_share"] - (1 - 40 / 250.0)) < 1e-9
    assert abs(gated["change_share_mean"] - 75.0 / 500.0) < 1e-9
    free = groups["u_other.flag@free_running"]
    assert abs(free["clocked_share"] - 1.0) < 1e-9
    assert free["idle_from"] == "measured"


def test_probe_bench_written(tmp_path):
    run, liberty, _ = make_run(tmp_path)
    probe_bench = tmp_path / "probe.sv"
    code, output = run_script(CLOCK_SCRIPT, "--run", str(run), "--liberty", str(liberty),
                              "--write-probe", str(probe_bench))
    assert code == 0, output
    text = probe_bench.read_text()
    assert "operand_activity_tb.bench.dut.u_unit.value" in text
    assert "gate:en@free_running" in text


def test_missing_activity_fails(tmp_path):
    run, liberty, probe = make_run(tmp_path)
    (run / "activity" / "activity.tcl").unlink()
    code, output = run_script(CLOCK_SCRIPT, "--run", str(run), "--liberty", str(liberty), "--changes", str(probe))
    assert code == 1
    assert "clock activity: FAIL" in output


def test_unparsed_activity_line_fails(tmp_path):
    run, liberty, probe = make_run(tmp_path)
    with open(run / "activity" / "activity.tcl", "a") as handle:
        handle.write('set "::so::activity(clkbuf_0.Y)" {fast 0.5}\n')
    code, output = run_script(CLOCK_SCRIPT, "--run", str(run), "--liberty", str(liberty), "--changes", str(probe))
    assert code == 1
    assert "unparsed line" in output


def test_unparsed_probe_line_fails(tmp_path):
    run, liberty, probe = make_run(tmp_path)
    probe.write_text(PROBE + "OPERAND gate:en@free_running width 2 cycles many\n")
    code, output = run_script(CLOCK_SCRIPT, "--run", str(run), "--liberty", str(liberty), "--changes", str(probe))
    assert code == 1
    assert "unparsed line" in output


def test_unfinished_probe_run_fails(tmp_path):
    run, liberty, probe = make_run(tmp_path)
    probe.write_text(PROBE.replace("OPERAND_END\n", ""))
    code, output = run_script(CLOCK_SCRIPT, "--run", str(run), "--liberty", str(liberty), "--changes", str(probe))
    assert code == 1
    assert "did not end" in output


def test_clock_on_a_data_pin_fails(tmp_path):
    run, liberty, probe = make_run(tmp_path)
    netlist = run / "layout" / "final.v"
    netlist.write_text(NETLIST.replace(".D(d), .SE(d), .SI(d), .QN(q0)", ".D(clk_root), .SE(d), .SI(d), .QN(q0)"))
    code, output = run_script(CLOCK_SCRIPT, "--run", str(run), "--liberty", str(liberty), "--changes", str(probe))
    assert code == 1
    assert "data pins" in output


def test_operands_without_counts_fail(tmp_path):
    run, liberty, probe = make_run(tmp_path)
    code, output = run_script(OPERAND_SCRIPT, "--run", str(run), "--liberty", str(liberty), "--probe-log", str(probe))
    assert code == 1
    assert "no counts for normal.covariance.beat_offset" in output


def test_operands_missing_log_fails(tmp_path):
    run, liberty, _ = make_run(tmp_path)
    code, output = run_script(OPERAND_SCRIPT, "--run", str(run), "--liberty", str(liberty),
                              "--probe-log", str(tmp_path / "absent.log"))
    assert code == 1
    assert "operand activity: FAIL" in output
