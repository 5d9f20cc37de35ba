# Tests of the changed-layer report on hand-written DEFs

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "r13", "layers.py")

START = """VERSION 5.8 ;
DESIGN top ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 900 * )
      NEW M2 ( 900 200 ) VIA23 ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 100 400 ) ( 900 * ) ;
END NETS
END DESIGN
"""


def run(tmp_path, final, unchanged="V7,M8,V8,M9"):
    (tmp_path / "start.def").write_text(START)
    (tmp_path / "final.def").write_text(final)
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path / "start.def"), str(tmp_path / "final.def"),
                           "--unchanged", unchanged], capture_output=True, text=True)


def test_same_layout_changes_nothing(tmp_path):
    result = run(tmp_path, START)
    assert result.returncode == 0 and "0 nets with changed wires" in result.stdout


def test_signal_change_names_its_layers(tmp_path):
    result = run(tmp_path, START.replace("NEW M2 ( 900 200 ) VIA23", "NEW M2 ( 900 200 ) VIA34"))
    assert result.returncode == 0
    assert "1 nets with changed wires" in result.stdout
    for layer in ("M2", "V2", "M3", "V3", "M4"):
        assert f"layers: {layer} " in result.stdout


def test_fails_when_a_kept_layer_changes(tmp_path):
    result = run(tmp_path, START.replace("( 0 5000 ) ( 20000 5000 )", "( 0 5200 ) ( 20000 5200 )"))
    assert result.returncode == 1 and "FAIL, changed: M8" in result.stdout
