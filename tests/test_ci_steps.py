# CI lanes

import os
import subprocess
import textwrap

import pytest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "ci_steps.sh")

MAKEFILE = textwrap.dedent("""\
    THREADS ?= 1
    made:
    \tsleep 1
    \techo made > made.txt
    reader:
    \ttest -f made.txt
    \techo "read with $(THREADS) threads" > reader.txt
    broken:
    \tsleep 1
    \tfalse
    quick:
    \ttrue
    """)


@pytest.fixture
def project(tmp_path):
    (tmp_path / "Makefile").write_text(MAKEFILE)
    return tmp_path


def run(project, *arguments):
    result = subprocess.run(["bash", SCRIPT, *arguments], cwd=project, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    return result


# Check that a side lane waits for the main step whose result it reads
def test_side_lane_waits(project):
    result = run(project, "--side", "after:made reader", "--side-log", "ci/side.log", "--side-make", "THREADS=4",
                 "made")
    assert result.returncode == 0
    assert (project / "reader.txt").read_text() == "read with 4 threads\n"
    assert result.stdout.splitlines()[-1] == "all steps: 2 passed, 0 failed"


# Check that the steps after a failed wait are not run and count as failed
def test_failed_wait_stops_lane(project):
    result = run(project, "--side", "quick after:broken reader quick", "--side-log", "ci/side.log", "broken")
    assert result.returncode == 1
    assert "== step reader not run, since broken failed" in result.stdout
    assert not (project / "reader.txt").exists()
    assert result.stdout.splitlines()[-1] == "all steps: 1 passed, 3 failed"


# Check that two side lanes both count
def test_two_side_lanes(project):
    result = run(project, "--side", "quick", "--side-log", "ci/one.log",
                 "--side", "after:made reader", "--side-log", "ci/two.log", "made")
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "all steps: 3 passed, 0 failed"


# Check that a wait for a step of no other lane is refused
@pytest.mark.parametrize("side", ["after:missing quick", "quick after:quick"])
def test_bad_wait_refused(project, side):
    result = run(project, "--side", side, "--side-log", "ci/side.log", "made")
    assert result.returncode == 2
    assert "waits for a step of no other lane" in result.stdout
    assert not (project / "made.txt").exists()


# Check that a side lane without a log is refused
def test_side_needs_log(project):
    result = run(project, "--side", "quick", "made")
    assert result.returncode == 2


# Check that the main steps alone keep going after a failure
def test_main_only(project):
    result = run(project, "broken", "made")
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "1 passed, 1 failed"
