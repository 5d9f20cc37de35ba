#!/usr/bin/env python3
# HELD term and admit term proofs

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CELLS = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cells/AO22x1_ASAP7_75t_R.sv"]

# Units kept as written: the ports, the copies between the clocks, the registers, the loader's
# control and the sequencer. Everything HELD reads is in these.
KEPT = ["synchronizer", "reset_synchronizer", "clock_gate", "cell_hash", "brick_loader", "config_sync",
        "status_sync", "apb_regs", "point_input_port", "result_output_port", "split_counter", "engine_control"]

# Units whose outputs are left free in every cycle: the hash inserter, the search, the normals,
# the refinement and the memories. Any value they could give is covered, so a proof holds for
# the real units too.
FREE = ["hash_inserter", "neighbor_search", "normal_pipeline", "label_refine", "sram_256x128", "sram_256x256",
        "sram_256x32"]

# The loader's checks of the points are left free as well: a brick may end or be dropped at any
# beat, which keeps the counterexamples of the controls short
CUTS = ["order_bad", "framing_bad", "a_joins", "b_joins"]

# The walk with free outputs, except that it offers no beat in the cycle of its start, and once
# it has handed over the beat with res_last it offers none until its next start. The interface
# gives every brick 1,024 result beats with m_axis_tlast on the last, so a walk that breaks this
# already fails every bench run.
WALK_ENDS_WITH_LAST = """\

  logic offer;
  logic ended;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ended <= 1'b0;
    end else if (res_valid && res_ready && res_last) begin
      ended <= 1'b1;
    end
  end

  assign res_valid = offer & ~ended & ~start;

endmodule
"""

WALK_FREE = "\nendmodule\n"

# The source either sends any beats, or never sets s_axis_tlast on the first beat of a brick.
# Release 1.3 admits the next first beat after a one-beat brick while the engine is already in
# the load phase of the dropped brick, and that brick is then lost. Release 1.3's input-buffer
# term is redundant only for a source without one-beat bricks, and release 1.4's for any source.
SOURCE_ANY = "  assign source_last = s_axis_tlast;\n"
SOURCE_NO_ONE_BEAT = """\
  logic source_inside;

  // Clear at once, as the input's first-beat flag is cleared by any pulse of rst_n
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_inside <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      source_inside <= ~source_last;
    end
  end

  assign source_last = s_axis_tlast & source_inside;
"""

RESULT_TERM = "tests/faults/held_without_result_term.patch"
INPUT_TERM = "tests/faults/held_without_input_term.patch"
ADMIT_R13 = "tests/faults/admit_r13.patch"

# Cases of each release: (name, patch applied to both sides, compared term, variant, walk, source,
# expected verdict). A HELD variant is a fault patch; the admit variant is release 1.3's term.
CASES = {
    "1.3": [
        ("result_term", None, "held", RESULT_TERM, WALK_ENDS_WITH_LAST, SOURCE_ANY, "proved"),
        ("result_term_control", None, "held", RESULT_TERM, WALK_FREE, SOURCE_ANY, "fails"),
        ("input_term", None, "held", INPUT_TERM, WALK_FREE, SOURCE_NO_ONE_BEAT, "proved"),
        ("input_term_control", None, "held", INPUT_TERM, WALK_FREE, SOURCE_ANY, "fails"),
    ],
    "1.4": [
        ("result_term", None, "held", RESULT_TERM, WALK_ENDS_WITH_LAST, SOURCE_ANY, "proved"),
        ("result_term_control", None, "held", RESULT_TERM, WALK_FREE, SOURCE_ANY, "fails"),
        ("input_term", None, "held", INPUT_TERM, WALK_FREE, SOURCE_ANY, "proved"),
        ("input_term_control", ADMIT_R13, "held", INPUT_TERM, WALK_FREE, SOURCE_ANY, "fails"),
        ("admit_term", None, "ready", "release 1.3", WALK_FREE, SOURCE_NO_ONE_BEAT, "proved"),
        ("admit_term_control", None, "ready", "release 1.3", WALK_FREE, SOURCE_ANY, "fails"),
    ],
}

IDENTIFIERS = {"1.3": "32'h5053_0103", "1.4": "32'h5053_0104"}

# Release 1.4's admit term against release 1.3's, in the one copy. The two releases differ only
# in this term and the ID (checked before the proof), so while the next ready is the same in
# every reachable state, both designs pass through the same states and s_axis_tready is equal.
ADMIT_LINE = r"^(\s*)first_allowed_next = (.*);$"
READY_LINE = "    ready_next = ~full_next & ~hold_input & (~first_next_next | first_allowed_next);\n"

# Functional mode, scan held off; every other input of the block is free
CHECK_TOP = """\
module held_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        m_axis_tready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic        mismatch
);

  logic s_axis_tready;
  logic source_last;

{source}
  wadmal_pse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (source_last),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (),
    .mismatch      (mismatch)
  );

endmodule
"""

# Free outputs are made inside each stand-in, before flattening, so that every load of one net
# sees the same value. Both clocks and the asynchronous resets stay free signals: clk2fflogic samples every edge, so
# any phase and frequency of clk against pclk is covered. Every flop starts at zero, which the
# reset synchronizers read as an asserted reset.
YOSYS_SCRIPT = """\
read_slang -j {threads} --top held_check {files}
hierarchy -top held_check
proc
setundef -undriven -anyseq
flatten
select -assert-count {cut_count} {cuts}
cutpoint {cuts}
opt_clean
setundef -zero -init
memory -nomap
memory_map
opt -keepdc -fast
clk2fflogic
dffunmap
techmap
opt -keepdc -fast
abc -g AND
opt_clean
tee -o check.stat stat
write_aiger -zinit -map check.aim check.aig
"""


def say(text):
    print(f"prove-held-terms: {text}", flush=True)


def fail(text):
    sys.exit(f"prove-held-terms: FAIL {text}")


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"{what} found {count} times, expected exactly once")
    return text.replace(old, new)


# A module's header, from 'module NAME' to the end of its port list
def module_header(path, name):
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"module {name}")
    end = text.find("\n);", start)
    if start < 0 or end < 0:
        fail(f"no port list of {name} in {path}")
    return text[start:end + 3] + "\n"


# The right side of 'assign held = ...;' in a copy of the top
def held_expression(text, where):
    found = re.findall(r"^\s*assign held = (.*);$", text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} assignments of held in {where}, expected exactly one")
    return found[0]


# The right side of 'first_allowed_next = ...;' in a copy of the input port
def admit_expression(text, where):
    found = re.findall(ADMIT_LINE, text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} assignments of first_allowed_next in {where}, expected exactly one")
    return found[0][1]


def patched_copy(rtl, patch, folder):
    shutil.copytree(rtl, os.path.join(folder, "rtl"))
    result = subprocess.run(["patch", "-p1", "-s", "-d", folder, "-i", os.path.join(ROOT, patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply to the sources: {result.stdout}{result.stderr}")
    return os.path.join(folder, "rtl")


def read(path):
    with open(path) as handle:
        return handle.read()


# Hold release 1.3's sources to release 1.4's but for the ID and the admit term, comments aside
def check_baseline(rtl, baseline):
    names = sorted(set(os.listdir(rtl)) | set(os.listdir(baseline)))
    for name in names:
        texts = []
        for folder in (rtl, baseline):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                fail(f"{name} is in one release only")
            text = re.sub(r"^\s*//.*\n", "", read(path), flags=re.M)
            text = re.sub(r"localparam logic \[31:0\] IDENTIFIER = .*;", "IDENTIFIER", text)
            texts.append(re.sub(ADMIT_LINE, r"\1ADMIT", text, flags=re.M))
        if texts[0] != texts[1]:
            fail(f"{name} differs between the releases in more than the ID and the admit term")
    return admit_expression(read(os.path.join(baseline, "point_input_port.sv")), "the baseline")


def write_case(case, rtl, baseline_admit, folder):
    name, base_patch, term, variant, walk, source, _ = case

    # Apply the patch that both sides share
    if base_patch:
        rtl = patched_copy(rtl, base_patch, os.path.join(folder, "base"))

    # Compare the design's HELD with the variant's, read from a patched copy
    top = read(os.path.join(rtl, "wadmal_pse.sv"))
    port = read(os.path.join(rtl, "point_input_port.sv"))
    top = replace_once(top, "  output logic [16:0] scan_out\n);",
                       "  output logic [16:0] scan_out,\n  output logic        mismatch\n);", "the port list's end")
    if term == "held":
        variant_rtl = patched_copy(rtl, variant, os.path.join(folder, "variant"))
        variant_term = held_expression(read(os.path.join(variant_rtl, "wadmal_pse.sv")), variant)
        design_term = held_expression(top, "the top")
        if variant_term == design_term:
            fail(f"{variant} leaves HELD unchanged")
        top = replace_once(top, f"  assign held = {design_term};\n",
                           f"  assign held = {design_term};\n  assign mismatch = held ^ ({variant_term});\n",
                           "the HELD assignment")

    # Compare the next ready with the one that the baseline's admit term gives
    else:
        variant_term = baseline_admit
        design_term = admit_expression(port, "the input port")
        if variant_term == design_term:
            fail("the baseline's admit term is the design's")
        port = replace_once(port, "  output logic        empty\n);",
                            "  output logic        empty,\n  output logic        admit_mismatch\n);",
                            "the input port's port list")
        port = replace_once(port, READY_LINE,
                            READY_LINE + "    admit_mismatch = ready_next ^ (~full_next & ~hold_input & (~first_next_next | ("
                            + variant_term + ")));\n", "the next ready")
        top = replace_once(top, "    .empty               (input_empty)\n",
                           "    .empty               (input_empty),\n    .admit_mismatch      (mismatch)\n",
                           "the input port's instance")

    sources = os.path.join(folder, "src")
    os.makedirs(sources)
    files = []
    for module in KEPT:
        files.append(os.path.join(sources, f"{module}.sv"))
        shutil.copy(os.path.join(rtl, f"{module}.sv"), files[-1])
    with open(os.path.join(sources, "point_input_port.sv"), "w") as handle:
        handle.write(port)
    for module in FREE:
        files.append(os.path.join(sources, f"{module}.sv"))
        with open(files[-1], "w") as handle:
            handle.write(module_header(os.path.join(rtl, f"{module}.sv"), module) + "\nendmodule\n")
    files.append(os.path.join(sources, "component_walk.sv"))
    with open(files[-1], "w") as handle:
        handle.write(module_header(os.path.join(rtl, "component_walk.sv"), "component_walk") + walk)
    files.append(os.path.join(sources, "wadmal_pse.sv"))
    with open(files[-1], "w") as handle:
        handle.write(top)
    files.append(os.path.join(sources, "held_check.sv"))
    with open(files[-1], "w") as handle:
        handle.write(CHECK_TOP.format(source=source))
    files += [os.path.join(ROOT, path) for path in CELLS]
    return files, design_term, variant_term


def build_check(name, folder, files, threads):
    with open(os.path.join(folder, "check.ys"), "w") as handle:
        cuts = " ".join(f"w:dut.u_brick_loader.{wire}" for wire in CUTS)
        handle.write(YOSYS_SCRIPT.format(threads=threads, files=" ".join(files), cuts=cuts, cut_count=len(CUTS)))
    result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "check.ys"], cwd=folder,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(os.path.join(folder, "check.aig")):
        fail(f"yosys could not build the {name} check, see {folder}/yosys.log")


# Property directed reachability on the single output; 1 is the bad state
def start_proof(folder, timeout):
    log = open(os.path.join(folder, "pdr.log"), "w")
    command = f"read_aiger check.aig; print_stats; strash; pdr -v -T {timeout}"
    return subprocess.Popen(["yosys-abc", "-c", command], cwd=folder, stdout=log, stderr=subprocess.STDOUT)


def read_verdict(folder):
    text = re.sub(r"\x1b\[[0-9;]*m", "", read(os.path.join(folder, "pdr.log")))
    sizes = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    proved = re.search(r"^Property proved", text, re.M)
    failed = re.search(r"Output \d+ of miter \"[^\"]*\" was asserted in frame (\d+)", text)
    if proved and not failed:
        return sizes, "proved", None
    if failed and not proved:
        return sizes, "fails", failed.group(1)
    return sizes, "undecided", None


def main():
    parser = argparse.ArgumentParser(description="Prove HELD without its result-beat or input-buffer term equal, "
                                     "and release 1.4's admit term equal to release 1.3's without one-beat bricks")
    parser.add_argument("--release", choices=sorted(CASES), default="1.3")
    parser.add_argument("--sources", default=os.path.join(ROOT, "build", "r13", "src"))
    parser.add_argument("--baseline", help="release 1.3's sources, for the admit term of release 1.4")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal_held"))
    parser.add_argument("--threads", type=int, default=4, help="proofs at once, one thread each")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    args = parser.parse_args()
    cases = CASES[args.release]

    # Check that the sources are the release's
    rtl = os.path.join(os.path.abspath(args.sources), "rtl")
    if not os.path.isfile(os.path.join(rtl, "wadmal_pse.sv")):
        fail(f"no sources in {args.sources}; run make r13-src or make r14-src")
    identifier = re.findall(r"IDENTIFIER = (.*);", read(os.path.join(rtl, "apb_regs.sv")))
    if identifier != [IDENTIFIERS[args.release]]:
        fail(f"the ID in {args.sources} is {identifier}, not release {args.release}'s {IDENTIFIERS[args.release]}")
    baseline_admit = None
    if any(case[2] == "ready" for case in cases):
        if not args.baseline:
            fail(f"release {args.release}'s admit term needs --baseline")
        baseline_admit = check_baseline(rtl, os.path.join(os.path.abspath(args.baseline), "rtl"))
        say(f"the baseline in {args.baseline} differs only in the ID and the admit term")

    # Copy the patched sources into a clean build folder
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    shutil.copytree(rtl, os.path.join(out, "rtl"))
    rtl = os.path.join(out, "rtl")
    say(f"copied the release {args.release} sources to {rtl}")

    # Write and build each case
    for case in cases:
        name, base_patch, term, _, walk, source, expected = case
        folder = os.path.join(out, name)
        os.makedirs(folder)
        files, design_term, variant_term = write_case(case, rtl, baseline_admit, folder)
        notes = ["walk ends with its last beat" if walk is WALK_ENDS_WITH_LAST else "walk free"]
        notes.append("no one-beat brick" if source is SOURCE_NO_ONE_BEAT else "any source")
        if base_patch:
            notes.append(f"both sides with {os.path.basename(base_patch)}")
        shown = "HELD" if term == "held" else "first_allowed_next"
        say(f"{name}: {shown} = {variant_term} against {design_term} ({', '.join(notes)}), expected {expected}")
        build_check(name, folder, files, args.threads)
        say(f"{name}: check written to {folder}/check.aig")

    # Run the proofs side by side, one thread each and at most --threads at once
    os.environ.setdefault("TMPDIR", "/tmp")
    waiting = [case[0] for case in cases]
    running = {}
    began = {}
    codes = {}
    say(f"proving with pdr, time limit {args.timeout} s each, {args.threads} at once")
    while waiting or running:
        while waiting and len(running) < args.threads:
            name = waiting.pop(0)
            began[name] = time.time()
            running[name] = start_proof(os.path.join(out, name), args.timeout)
        time.sleep(1)
        for name, process in list(running.items()):
            elapsed = time.time() - began[name]
            if process.poll() is None and elapsed < args.timeout + 30:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                say(f"{name}: timed out after {elapsed:.0f} s")
            say(f"{name}: finished after {elapsed:.0f} s, exit code {process.returncode}")
            codes[name] = process.returncode
            del running[name]

    # Check each verdict against the expected one; an undecided proof fails
    failures = 0
    for name, _, term, _, _, _, expected in cases:
        folder = os.path.join(out, name)
        sizes, verdict, frame = read_verdict(folder)
        if sizes is None or int(sizes.group(2)) != 1 or int(sizes.group(3)) == 0:
            say(f"FAIL {name}: the check is not one output over registers, see {folder}/pdr.log")
            failures += 1
            continue
        shape = f"{sizes.group(1)} inputs, {sizes.group(3)} flops, {sizes.group(4)} AND nodes"
        shown = "HELD" if term == "held" else "the next ready"
        detail = f", {shown} differs in frame {frame}" if frame else ""
        status = "PASS" if verdict == expected and codes[name] == 0 else "FAIL"
        if status == "FAIL":
            failures += 1
        say(f"{status} {name}: {verdict}{detail} (expected {expected}; {shape})")

    if failures:
        say(f"FAIL {failures} of {len(cases)} proofs of release {args.release}, logs in {out}")
        return 1
    say(f"PASS release {args.release}: every term proved equal where expected, controls shown different")
    return 0


if __name__ == "__main__":
    sys.exit(main())
