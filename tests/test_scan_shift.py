"""Tests of scripts/scan_shift/scan_shift.py: chain lengths from an ECO plan that moves spare flops."""

import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..")
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift", "scan_shift.py")
CHAINS = 17

# Stand-in for the simulator: reports every chain of the script's table as shifted without a mismatch
SIMULATOR = """import re, sys
table = re.search(r"\\+chains=(\\S+)", " ".join(sys.argv)).group(1)
for index, line in enumerate(open(table)):
    word = int(line, 16)
    print("scan_shift_tb: chain %d, %d flops, polarity %d, 16 bits checked, 0 mismatches" % (index, word // 2, word % 2))
print("SCAN SHIFT PASS")
"""


def write_netlist(path, chains):
    """A flat scan netlist whose chain i holds the flops of chains[i], from scan_in[i] to scan_out[i]."""
    lines = ["module wadmal_pse (clk, scan_en, scan_in, scan_out);", "  input clk;", "  input scan_en;",
             "  input [16:0] scan_in;", "  output [16:0] scan_out;"]
    for index, flops in enumerate(chains):
        previous = "scan_in[%d]" % index
        for flop in flops:
            lines.append("  SDFHx1_ASAP7_75t_L %s (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(%s), .QN(%s_q));"
                         % (flop, previous, flop))
            previous = flop + "_q"
        lines.append("  AND2x2_ASAP7_75t_L scan_out_gate_%d (.A(%s), .B(scan_en), .Y(scan_out[%d]));"
                     % (index, previous, index))
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def base_chains():
    chains = [["flop_%d_%d" % (index, position) for position in range(2 if index == 0 else 3)]
              for index in range(16)]
    chains.append(["flop_16_0"])
    chains[0].insert(1, "spare_0_flop0")
    chains[0].insert(2, "spare_0_flop1")
    chains[1].insert(1, "spare_1_flop0")
    return chains


def moved_chains():
    """spare_0_flop0 and spare_1_flop0 moved to the pclk chain, spare_0_flop1 left on chain 0."""
    chains = base_chains()
    chains[0].remove("spare_0_flop0")
    chains[1].remove("spare_1_flop0")
    chains[16] += ["spare_0_flop0", "spare_1_flop0"]
    return chains


def lengths(chains):
    return {"scan_in[%d]" % index: len(flops) for index, flops in enumerate(chains)}


def plan_of(before, after):
    spares = [{"spare": "spare_0_flop0", "role": "flop", "chain": "scan_in[0]"},
              {"spare": "spare_0_flop1", "role": "flop", "chain": "scan_in[0]"},
              {"spare": "spare_1_flop0", "role": "flop", "chain": "scan_in[1]"},
              {"spare": "spare_0_nand0", "role": "nand2"}]
    return {"spares": spares, "chains_before": lengths(before), "chains_after": lengths(after),
            "pclk_chain": "scan_in[16]"}


def run(tmp_path, chains, plan, balanced="0-15", stitched=None):
    netlist = tmp_path / "wadmal_pse.v"
    write_netlist(netlist, chains)
    log = tmp_path / "stitch.log"
    log.write_text("".join("Scan chains: chain %d has %d flops\n" % (index, len(flops))
                           for index, flops in enumerate(stitched or base_chains())))
    simulator = tmp_path / "simulator.py"
    simulator.write_text(SIMULATOR)
    command = [sys.executable, SCRIPT, str(netlist), "--stitch-log", str(log), "--balanced", balanced,
               "--simulator", "%s %s {files} {top} {plusargs}" % (sys.executable, simulator),
               "--work", str(tmp_path / "work")]
    if plan is not None:
        plan_path = tmp_path / "plan.json"
        if isinstance(plan, dict):
            plan_path.write_text(json.dumps(plan))
        command += ["--eco-plan", str(plan_path)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_moves_of_the_plan_pass(tmp_path):
    code, output = run(tmp_path, moved_chains(), plan_of(base_chains(), moved_chains()))
    assert code == 0, output
    assert "spare_0_flop0 moved from chain 0 to chain 16" in output
    assert "spare_0_flop1 stays on chain 0" in output
    assert "every length agrees with" in output and "the 2 moves of" in output


def test_a_missing_plan_fails(tmp_path):
    code, output = run(tmp_path, moved_chains(), "missing")
    assert code == 1
    assert "cannot read the plan" in output


def test_lengths_after_that_disagree_with_the_netlist_fail(tmp_path):
    plan = plan_of(base_chains(), moved_chains())
    plan["chains_after"]["scan_in[16]"] += 1
    code, output = run(tmp_path, moved_chains(), plan)
    assert code == 1
    assert "gives chain 16 4 flops after the ECO" in output


def test_a_flop_that_the_netlist_did_not_move_fails(tmp_path):
    chains = moved_chains()
    chains[16].remove("spare_1_flop0")
    chains[1].insert(1, "spare_1_flop0")
    code, output = run(tmp_path, chains, plan_of(base_chains(), moved_chains()))
    assert code == 1
    assert "gives chain 1 3 flops after the ECO, its start and the moves in the netlist 4" in output


def test_a_flop_on_a_third_chain_fails(tmp_path):
    chains = moved_chains()
    chains[16].remove("spare_1_flop0")
    chains[5].append("spare_1_flop0")
    code, output = run(tmp_path, chains, plan_of(base_chains(), moved_chains()))
    assert code == 1
    assert "spare_1_flop0 is on chain 5, where the plan has chain 1 or 16" in output


def test_a_plan_that_starts_elsewhere_than_the_stitching_fails(tmp_path):
    start = base_chains()
    start[3].append("flop_3_extra")
    code, output = run(tmp_path, moved_chains(), plan_of(start, moved_chains()))
    assert code == 1
    assert "starts from other lengths than the stitching log in chains [3]" in output


def test_a_plan_without_lengths_fails(tmp_path):
    plan = plan_of(base_chains(), moved_chains())
    del plan["chains_before"]
    code, output = run(tmp_path, moved_chains(), plan)
    assert code == 1
    assert "has no 'chains_before'" in output


def test_two_flops_from_one_chain_unbalance_the_clk_chains(tmp_path):
    chains = base_chains()
    chains[0].remove("spare_0_flop0")
    chains[0].remove("spare_0_flop1")
    chains[16] += ["spare_0_flop0", "spare_0_flop1"]
    plan = plan_of(base_chains(), chains)
    code, output = run(tmp_path, chains, plan)
    assert code == 1
    assert "chains 0-15 differ by 2 flops" in output


def test_stitches_of_an_earlier_eco_still_pass(tmp_path):
    start = base_chains()
    chains = base_chains()
    chains[2].insert(1, "eco_flop")
    plan = {"chains": lengths(start),
            "stitches": [{"flop": "eco_flop", "before": "flop_2_1", "chain": "scan_in[2]", "length": 4}]}
    code, output = run(tmp_path, chains, plan, balanced="1-15")
    assert code == 0, output
    assert "eco_flop stitched into chain 2 ahead of flop_2_1" in output
    plan["stitches"][0]["before"] = "flop_2_2"
    code, output = run(tmp_path, chains, plan, balanced="1-15")
    assert code == 1
    assert "eco_flop does not feed the scan input of flop_2_2" in output
