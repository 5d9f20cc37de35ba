# Tests of scripts/gds_same.py on GDS files that they write

import os
import struct
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "gds_same.py")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def stream(date, width):
    dates = struct.pack(">12H", *([date] * 12))
    return b"".join([
        record(0x00, 0x02, struct.pack(">H", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\0"),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">H", 1)),
        record(0x0E, 0x02, struct.pack(">H", 0)),
        record(0x10, 0x03, struct.pack(">10i", 0, 0, width, 0, width, 10, 0, 10, 0, 0)),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def run(tmp_path, first, second):
    paths = []
    for name, content in (("a.gds", first), ("b.gds", second)):
        path = tmp_path / name
        path.write_bytes(content)
        paths.append(str(path))
    return subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True)


def test_dates_only_differ(tmp_path):
    result = run(tmp_path, stream(2024, 10), stream(2026, 10))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS" in result.stdout


def test_shape_differs(tmp_path):
    result = run(tmp_path, stream(2026, 10), stream(2026, 12))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_truncated_file_fails(tmp_path):
    result = run(tmp_path, stream(2026, 10), stream(2026, 10)[:-8])
    assert result.returncode != 0
    assert "FAIL" in result.stdout + result.stderr


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.gds"), str(tmp_path / "none.gds")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
