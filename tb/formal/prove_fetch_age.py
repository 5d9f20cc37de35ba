#!/usr/bin/env python3
# Fetch age reset proof

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SOURCES = ["rtl/walk_slots.sv", "rtl/visited_map.sv", "rtl/walk_queue.sv", "rtl/component_walk.sv"]
TOP = "component_walk"

# The fetch register block as written in the RTL, reset test on line 135
FETCH_BLOCK = """\
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            fetch_valid <= 1'b0;
            fetch_age <= 2'd0;
        end else if (request) begin
            fetch_valid <= 1'b1;
            fetch_age <= 2'd1;
        end else if (start_point) begin
            fetch_valid <= 1'b0;
        end else if (fetch_valid && fetch_age != 2'd3) begin
            fetch_age <= fetch_age + 2'd1;
        end
    end
"""

# The mutant changes the reset test of fetch_age only, so the block is split in two and
# fetch_valid keeps its own reset. The split alone changes nothing.
SPLIT_BLOCK = """\
    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            fetch_valid <= 1'b0;
        end else if (request) begin
            fetch_valid <= 1'b1;
        end else if (start_point) begin
            fetch_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if ({condition}) begin
            fetch_age <= 2'd0;
        end else if (request) begin
            fetch_age <= 2'd1;
        end else if (start_point) begin
        end else if (fetch_valid && fetch_age != 2'd3) begin
            fetch_age <= fetch_age + 2'd1;
        end
    end
"""

# Mutant 7 must prove equal, the control (fetch_age held at 0, the walk never starts a point) must not
CASES = [
    ("mutant", "1'b0", "equivalent"),
    ("control", "1'b1", "not equivalent"),
]

# Start every flop at zero, as the draw does, and keep opt to -keepdc. With undefined initial
# values opt -full folded the control's miter to a constant.
YOSYS_SCRIPT = """\
read_slang -j {threads} --top {top} --top {gate} {files}
proc
memory -nomap
memory_map
miter -equiv -flatten {top} {gate} miter
hierarchy -top miter
setundef -zero -init
setundef -undriven -anyseq
opt -keepdc -fast
async2sync
formalff -clk2ff
dffunmap
techmap
opt -keepdc -fast
abc -g AND
opt_clean
tee -o miter.stat stat
write_aiger -zinit -map miter.aim miter.aig
"""


def say(text):
    print(f"prove-fetch-age: {text}", flush=True)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"prove-fetch-age: FAIL {what} found {count} times, expected exactly once")
    return text.replace(old, new)


def make_copy(original, name, condition, folder):
    text = replace_once(original, f"module {TOP} (", f"module {TOP}_{name} (", f"'module {TOP} ('")
    text = replace_once(text, FETCH_BLOCK, SPLIT_BLOCK.format(condition=condition), "the fetch_age block")
    path = os.path.join(folder, f"{TOP}_{name}.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build_miter(name, folder, source_dir, threads):
    files = [os.path.join(source_dir, os.path.basename(path)) for path in SOURCES]
    files.append(os.path.join(source_dir, f"{TOP}_{name}.sv"))
    script = YOSYS_SCRIPT.format(threads=threads, top=TOP, gate=f"{TOP}_{name}", files=" ".join(files))
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(os.path.join(folder, "miter.aig")):
        sys.exit(f"prove-fetch-age: FAIL yosys could not build the {name} miter, see {folder}/yosys.log")


def start_proof(folder):
    log = open(os.path.join(folder, "dprove.log"), "w")
    command = "read_aiger miter.aig; print_stats; strash; dprove -v"
    return subprocess.Popen(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT)


def read_verdict(folder):
    with open(os.path.join(folder, "dprove.log")) as handle:
        text = handle.read()
    sizes = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", re.sub(r"\x1b\[[0-9;]*m", "", text))
    verdicts = re.findall(r"^Networks are (equivalent|not equivalent|undecided)", text, re.M | re.I)
    frame = re.search(r"asserted in frame (\d+)", text)
    return sizes, [verdict.lower() for verdict in verdicts], frame


def main():
    parser = argparse.ArgumentParser(description="Prove mutant 7 of component_walk equal to the design")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()

    # Copy the sources into a clean build folder
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    source_dir = os.path.join(out, "src")
    os.makedirs(source_dir)
    for path in SOURCES:
        shutil.copy(os.path.join(ROOT, path), source_dir)
    with open(os.path.join(source_dir, f"{TOP}.sv")) as handle:
        original = handle.read()
    line = original[:original.find(FETCH_BLOCK)].count("\n") + 2 if FETCH_BLOCK in original else 0
    say(f"copied {len(SOURCES)} sources to {source_dir}")

    # Write the mutated copies
    for name, condition, _ in CASES:
        make_copy(original, name, condition, source_dir)
        say(f"{name}: reset test of fetch_age on line {line} set to {condition}")

    # Build the miters, gold against each copy on every output
    for name, _, _ in CASES:
        folder = os.path.join(out, name)
        os.makedirs(folder)
        build_miter(name, folder, source_dir, args.threads)
        say(f"{name}: miter written to {folder}/miter.aig")

    # Run both proofs side by side, one thread each
    os.environ.setdefault("TMPDIR", "/tmp")
    began = time.time()
    proofs = {name: start_proof(os.path.join(out, name)) for name, _, _ in CASES}
    say(f"proving with dprove, time limit {args.timeout} s each")
    running = dict(proofs)
    while running:
        time.sleep(1)
        elapsed = time.time() - began
        for name, process in list(running.items()):
            if process.poll() is None and elapsed < args.timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                say(f"{name}: timed out after {args.timeout} s")
            say(f"{name}: finished after {elapsed:.0f} s, exit code {process.returncode}")
            del running[name]

    # Check each verdict against the expected one
    failures = 0
    for name, _, expected in CASES:
        folder = os.path.join(out, name)
        sizes, verdicts, frame = read_verdict(folder)
        if sizes is None or int(sizes.group(2)) != 1 or int(sizes.group(3)) == 0:
            say(f"FAIL {name}: the miter is not one output over registers, see {folder}/dprove.log")
            failures += 1
            continue
        shape = f"{sizes.group(1)} inputs, {sizes.group(3)} flops, {sizes.group(4)} AND nodes"
        verdict = verdicts[0] if len(verdicts) == 1 else "no verdict"
        detail = f", output differs in frame {frame.group(1)}" if frame else ""
        status = "PASS" if verdict == expected and proofs[name].returncode == 0 else "FAIL"
        if status == "FAIL":
            failures += 1
        say(f"{status} {name}: {verdict}{detail} (expected {expected}; {shape})")

    if failures:
        say(f"FAIL {failures} of {len(CASES)} proofs, logs in {out}")
        return 1
    say("PASS mutant 7 proved equivalent, control shown different")
    return 0


if __name__ == "__main__":
    sys.exit(main())
