"""Tests of scripts/sram_clock.py on hand-made logs of one corner."""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "scripts", "sram_clock.py")
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import sram_clock  # noqa: E402

LOG = """Sram: corner {corner}
Trunk: clkbuf_0_clk/Y 12.0 14.0 0.000 80.000
Trunk: clkbuf_leaf_0_clk/Y 32.0 38.0 100.000 80.000
Root: in u_root_gate.u_cell/CLK 33.0 39.0 100.000 80.000
Root: out u_root_gate.u_cell/GCLK 44.0 52.0
Sram: u_west.u_macro fakeram_256x128 100.0 120.0 10.000 160.000
Chain: u_west.u_macro {chain} 4
Driver: u_west.u_macro u_west.request_addr[0]$_DFFE_PP_/CLK 125.0 145.0
Driver: u_west.u_macro u_west.request_addr[1]$_DFFE_PP_/CLK 135.0 155.0
Input: u_west.u_macro hold 20.0 u_west.u_macro/addr_in[0] setup 600.0 u_west.u_macro/ce_in
Output: u_west.u_macro hold 140.0 u_west.rdata[0]$_DFFE_PP_/D setup 650.0 u_west.rdata[1]$_DFFE_PP_/D
Sram: end
"""


def write(path, corner="FF", chain="u_root_gate.u_cell", cut=False):
    text = LOG.format(corner=corner, chain=chain)
    if cut:
        text = text.replace("Sram: end\n", "")
    path.write_text(text)
    return str(path)


def test_lead_and_taps(tmp_path):
    corner = sram_clock.read_log(write(tmp_path / "ff.log"))
    now, gated, where, ungated = sram_clock.estimate(corner, "u_west.u_macro")
    assert now == 110.0
    # 4 repeaters of 15.5 ps from the root gate; from the port buffer at 13 ps, a gate of 12 ps and 3 repeaters
    assert abs(gated - (13.0 + 12.0 + 3 * 15.5)) < 1e-9
    assert where == "clkbuf_0_clk, 3 repeaters"
    assert abs(ungated - (13.0 + 3 * 15.5)) < 1e-9
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "ff.log"), write(tmp_path / "ss.log", "SS")],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "FIGURE sram_west_ff_lead_ps 25.0" in result.stdout


def test_log_cut_short_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, write(tmp_path / "ff.log", cut=True),
                             write(tmp_path / "ss.log", "SS")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "the run did not end" in result.stdout


def test_sram_off_the_root_gate_fails(tmp_path):
    try:
        sram_clock.read_log(write(tmp_path / "ff.log", chain="clockgate$_3"))
    except sram_clock.SramError as error:
        assert "not clocked from the root gate" in str(error)
    else:
        raise AssertionError("an SRAM clocked from another gate passed")
