# Tests of the ECO's timing gate on hand-written logs

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "r13", "check_timing.py")


def write_logs(tmp_path, setup="25.00", hold="12.00", under="0", drop=None):
    paths = []
    for corner in ("slow", "fast", "typical"):
        lines = []
        for mode in ("func", "shift"):
            if drop == f"{mode}_{corner}":
                continue
            lines.append(f"Timing {mode}_{corner:8s} setup {setup:>8s} ps at a/D   hold {hold:>8s} ps at b/D")
        lines.append(f"Timing: {under} hold endpoints under 10 ps")
        path = tmp_path / f"2_timing_{corner}.log"
        path.write_text("\n".join(lines) + "\n")
        paths.append(str(path))
    return paths


def run(paths):
    return subprocess.run([sys.executable, SCRIPT, *paths, "--min-setup-ps", "19", "--min-hold-ps", "10"],
                          capture_output=True, text=True)


def test_passes_on_good_logs(tmp_path):
    result = run(write_logs(tmp_path))
    assert result.returncode == 0, result.stdout


def test_fails_on_setup_under_margin(tmp_path):
    result = run(write_logs(tmp_path, setup="18.50"))
    assert result.returncode == 1 and "setup 18.5 ps under" in result.stdout


def test_fails_on_hold_endpoints(tmp_path):
    result = run(write_logs(tmp_path, under="2"))
    assert result.returncode == 1 and "hold endpoints under the margin" in result.stdout


def test_fails_on_missing_scene(tmp_path):
    result = run(write_logs(tmp_path, drop="shift_fast"))
    assert result.returncode == 1 and "no timing of shift_fast" in result.stdout
