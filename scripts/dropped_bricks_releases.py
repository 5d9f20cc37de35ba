#!/usr/bin/env python3
"""Release 1.4's dropped-brick runs against the RTL of each release."""

import argparse
import os
import re
import subprocess
import sys
import time

RUNS = [
    ("one_beat_brick", ["+test=one_beat_brick", "+seed=13"]),
    ("dropped_bricks", ["+test=dropped_bricks", "+seed=14", "+survey"]),
]
PERIOD_ARG = "+period_ns=0.938"
TIME_LIMIT_S = 600


def build(release, lists, bench_files, out_dir, jobs):
    """Build the bench on one release's RTL with the bench's own make target."""
    command = ["make", "--no-print-directory", "bench-build", f"BENCH_DIR={out_dir}",
               f"BENCH_LISTS={lists}", f"BENCH_FILES={bench_files}", f"BENCH_JOBS={jobs}"]
    print(f"release {release}: building the bench in {out_dir}", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    binary = os.path.join(out_dir, "obj", "Vwadmal_pse_tb")
    if result.returncode != 0 or not os.path.exists(binary):
        print(result.stdout[-3000:])
        return None
    return binary


def run(release, binary, name, args, log_path):
    """Run one test; returns its verdict (PASS, FAIL or ERROR) and the log's lines."""
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([binary] + args + [PERIOD_ARG], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    wall = time.time() - start
    lines = open(log_path).read().splitlines()
    closing = [line for line in lines if not line.startswith("- ")]
    last = closing[-1] if closing else ""
    if status is None:
        verdict = "ERROR"
        reason = f"no end within {TIME_LIMIT_S} s"
    elif last == "BENCH PASS" and status == 0 and not any("BENCH FAIL" in line for line in lines):
        verdict = "PASS"
        reason = ""
    elif last.startswith("BENCH FAIL"):
        verdict = "FAIL"
        reason = next((line for line in lines if line.startswith("BENCH FAIL [")), last)
    else:
        verdict = "ERROR"
        reason = f"exit {status}, last line '{last}'"
    print(f"release {release} {name}: {verdict} in {wall:.1f} s wall {reason}".rstrip(), flush=True)
    return verdict, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench-files", required=True)
    parser.add_argument("--release", action="append", required=True,
                        help="NAME:FILE_LIST:PLUSARGS:EXPECTED, EXPECTED being pass or fail")
    options = parser.parse_args()

    problems = []
    table = {}
    for entry in options.release:
        fields = entry.split(":", 3)
        if len(fields) != 4 or fields[3] not in ("pass", "fail"):
            problems.append(f"bad release entry '{entry}'")
            continue
        release, file_list, plusargs, expected = fields
        if not os.path.isfile(file_list):
            problems.append(f"release {release}: file list {file_list} is missing")
            continue
        out_dir = os.path.join(options.out, release)
        binary = build(release, f"tb/cells/files.f tb/macros/files.f {file_list}", options.bench_files, out_dir,
                       options.jobs)
        if binary is None:
            problems.append(f"release {release}: the bench did not build")
            continue
        for name, args in RUNS:
            log_path = os.path.join(out_dir, f"{name}.log")
            verdict, lines = run(release, binary, name, args + plusargs.split(), log_path)
            if verdict == "ERROR":
                problems.append(f"release {release} {name}: the run did not end in a verdict (log {log_path})")
            elif verdict != expected.upper():
                problems.append(f"release {release} {name}: {verdict}, expected {expected.upper()} (log {log_path})")
            for line in lines:
                match = re.match(r"DROPPED (.*?)\s{2,}(.*?)\s+(taken at edge.*|input open at.*)$", line)
                if match:
                    key = (match.group(1), match.group(2))
                    table.setdefault(key, {})[release] = match.group(3)
            if name == "dropped_bricks" and not any(line.startswith("DROPPED ") for line in lines):
                problems.append(f"release {release} dropped_bricks: no case lines in the log")

    # Outcome of each case on each release
    releases = [entry.split(":", 1)[0] for entry in options.release]
    print("\nGood brick behind each dropped brick (edges from the dropped brick's last beat):")
    for (shape, offer), outcomes in table.items():
        cells = []
        for release in releases:
            text = outcomes.get(release, "not run")
            match = re.match(r"taken at edge\s+(\d+).*: (\w+)$", text)
            if match:
                text = f"{match.group(1)} {match.group(2)}"
            else:
                match = re.match(r"input open at (.*)$", text)
                if match:
                    text = f"open {match.group(1)}"
            cells.append(f"{release}: {text}")
        print(f"  {shape:<27} {offer:<18} " + "; ".join(cells))

    if problems:
        print("\ndropped-bricks-releases: FAIL")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print("\ndropped-bricks-releases: PASS, every release gave its expected verdict")
    return 0


if __name__ == "__main__":
    sys.exit(main())
