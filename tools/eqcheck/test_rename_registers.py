"""Tests of rename_registers.py on hand-written netlists and plans"""

import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rename_registers.py")

NETLIST = """module wadmal_pse (clk, pclk);
  input clk;
  input pclk;
  wire spare_1_flop0_scan;
  SDFHx1_ASAP7_75t_L spare_1_flop0 (.CLK(pclk),
    .QN(spare_1_flop0_scan),
    .D(hold_next));
  SDFHx1_ASAP7_75t_L spare_1_flop1 (.CLK(clk),
    .QN(spare_1_flop1_scan),
    .D(spare_1_flop0_scan));
  INVx2_ASAP7_75t_L spare_1_inv0 (.A(spare_1_flop0_scan),
    .Y(hold_source));
endmodule
"""

REFERENCE = """module wadmal_pse (clk, pclk);
  DFFHQNx1_ASAP7_75t_L \\u_apb_regs.hold$_SDFFE_PP0P_  (
    .CLK(pclk));
  DFFHQNx1_ASAP7_75t_L \\u_config_sync.copy_hold$_DFFE_PP_  (
    .CLK(clk));
  DFFHQNx1_ASAP7_75t_L \\u_config_sync.copy_hold_extra$_DFFE_PP_  (
    .CLK(clk));
endmodule
"""


def plan(**changes):
    content = {
        "spares": [{"spare": "spare_1_flop0", "role": "flop", "function": "u_apb_regs.hold"},
                   {"spare": "spare_1_flop1", "role": "flop", "function": "u_config_sync.copy_hold"},
                   {"spare": "spare_1_inv0", "role": "inv", "function": "hold_source"}],
        "flops": {"hold": "spare_1_flop0", "copy_hold": "spare_1_flop1"},
        "registers": {"hold": "u_apb_regs.hold", "copy_hold": "u_config_sync.copy_hold"},
    }
    content.update(changes)
    return content


def run(tmp_path, plan_content, netlist=NETLIST, reference=REFERENCE):
    (tmp_path / "net.v").write_text(netlist)
    (tmp_path / "ref.v").write_text(reference)
    (tmp_path / "plan.json").write_text(json.dumps(plan_content))
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "net.v"), str(tmp_path / "out.v"),
                             "--plan", str(tmp_path / "plan.json"), "--reference", str(tmp_path / "ref.v")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_spare_flops_take_the_reference_names(tmp_path):
    code, output = run(tmp_path, plan())
    assert code == 0, output
    text = (tmp_path / "out.v").read_text()
    assert "SDFHx1_ASAP7_75t_L \\u_apb_regs.hold$_SDFFE_PP0P_ (.CLK(pclk)," in text
    assert "SDFHx1_ASAP7_75t_L \\u_config_sync.copy_hold$_DFFE_PP_ (.CLK(clk)," in text
    assert "spare_1_flop0 (" not in text and "spare_1_flop1 (" not in text
    assert text.count("spare_1_flop0_scan") == NETLIST.count("spare_1_flop0_scan")


def test_a_register_missing_from_the_reference_fails(tmp_path):
    reference = REFERENCE.replace("u_apb_regs.hold$", "u_apb_regs.holds$")
    code, output = run(tmp_path, plan(), reference=reference)
    assert code == 1
    assert "the reference has 0 instances of register u_apb_regs.hold" in output
    assert not (tmp_path / "out.v").exists()


def test_an_ambiguous_register_fails(tmp_path):
    reference = REFERENCE.replace("copy_hold_extra$", "copy_hold$")
    code, output = run(tmp_path, plan(), reference=reference)
    assert code == 1
    assert "the reference has 2 instances of register u_config_sync.copy_hold" in output


def test_a_register_that_is_no_flop_fails(tmp_path):
    reference = REFERENCE.replace("DFFHQNx1_ASAP7_75t_L \\u_apb_regs", "AND2x2_ASAP7_75t_L \\u_apb_regs")
    code, output = run(tmp_path, plan(), reference=reference)
    assert code == 1
    assert "is a AND2x2_ASAP7_75t_L, not a flop" in output


def test_a_spare_missing_from_the_netlist_fails(tmp_path):
    code, output = run(tmp_path, plan(), netlist=NETLIST.replace("spare_1_flop1 (", "spare_1_flop2 ("))
    assert code == 1
    assert "the netlist has 0 instances named spare_1_flop1" in output


def test_a_name_already_taken_fails(tmp_path):
    netlist = NETLIST.replace("endmodule", "  DFFHQNx1_ASAP7_75t_L \\u_apb_regs.hold$_SDFFE_PP0P_  (.CLK(pclk));\nendmodule")
    code, output = run(tmp_path, plan(), netlist=netlist)
    assert code == 1
    assert "already has an instance named u_apb_regs.hold$_SDFFE_PP0P_" in output


def test_a_plan_whose_flops_and_registers_differ_fails(tmp_path):
    code, output = run(tmp_path, plan(registers={"hold": "u_apb_regs.hold"}))
    assert code == 1
    assert "do not pair up" in output


def test_a_plan_whose_spares_disagree_fails(tmp_path):
    content = plan()
    content["spares"][1]["function"] = "u_status_sync.copy_held"
    code, output = run(tmp_path, content)
    assert code == 1
    assert "spare_1_flop1 holds u_config_sync.copy_hold by its flops, u_status_sync.copy_held by its spares" in output
