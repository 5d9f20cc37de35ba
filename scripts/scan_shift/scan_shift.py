#!/usr/bin/env python3
"""Scan shift through every chain of the scan netlist."""

import argparse
import collections
import glob
import json
import os
import re
import shlex
import subprocess
import sys

CHAINS = 17
HERE = os.path.dirname(os.path.abspath(__file__))
PASSES = re.compile(r"^(BUF|HB|INV)")
INVERTS = re.compile(r"^INV")
FLOP = re.compile(r"^SDFH")
CHAIN_LINE = re.compile(r"^scan_shift_tb: chain (\d+), (\d+) flops, polarity (\d), (\d+) bits checked, "
                        r"(\d+) mismatches")
STITCH_LINE = re.compile(r"Scan chains: chain (\d+) has (\d+) flops")

# Simulation models: the kit's combinational cells, the project's clock gate and macros, and
# flop models of this folder
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]
PROJECT_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/macros/fakeram_256x128.sv",
                  "tb/macros/fakeram7_256x256.sv", "tb/macros/fakeram7_256x32.sv"]


class ChainError(Exception):
    pass


def read_lef_directions(paths):
    """Pin directions of every cell and macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


class Netlist:
    """Cells, pins and nets of a flat structural netlist."""

    def __init__(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.chain_of = {}
        self.scan_source = {}
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire", "module") or words[0].startswith("endmodule"):
                continue
            if words[0] == "assign":
                raise ChainError("assign statements are not supported: %s" % statement[:80])
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ChainError("unparsed statement: %s" % statement[:80])
            master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
            if master not in directions:
                raise ChainError("%s: no LEF view of %s" % (name, master))
            self.masters[name] = master
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = expression.strip()
                if directions[master].get(pin) == "OUTPUT" and not expression.strip().startswith("{"):
                    self.drivers[net_name(expression)] = (name, pin)
            self.pins[name] = pins

    def net(self, inst, pin):
        expression = self.pins[inst].get(pin)
        if expression is None or expression == "" or expression.startswith("{") or "'" in expression:
            return None
        return net_name(expression)

    def source(self, inst, pin):
        """Driver of an input pin through buffers and inverters, and the inversions on the way."""
        inversions = 0
        while True:
            net = self.net(inst, pin)
            if net is None:
                return None, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ("port", net), inversions
            inst, out_pin = driver
            master = self.masters[inst]
            if PASSES.match(master):
                inversions += 1 if INVERTS.match(master) else 0
                pin = "A"
                continue
            return ("cell", inst, out_pin), inversions


def trace_chains(netlist):
    """Follow every chain from its scan_out back to its scan_in."""
    flops = sorted(name for name, master in netlist.masters.items() if FLOP.match(master))
    previous = {}
    successors = {}
    for flop in flops:
        found, inversions = netlist.source(flop, "SI")
        if found is None:
            raise ChainError("%s: SI is tied or not connected" % flop)
        if found[0] == "cell":
            if not FLOP.match(netlist.masters[found[1]]) or found[2] != "QN":
                raise ChainError("%s: SI is driven by %s/%s, not by a scan flop" % (flop, found[1], found[2]))
            successors.setdefault(found[1], []).append(flop)
        previous[flop] = (found, inversions)
        enable, _ = netlist.source(flop, "SE")
        if enable != ("port", "scan_en"):
            raise ChainError("%s: SE does not come from scan_en" % flop)
    for flop, following in successors.items():
        if len(following) > 1:
            raise ChainError("%s feeds %d scan inputs: %s" % (flop, len(following), " ".join(following[:4])))

    chains = []
    on_chains = set()
    netlist.scan_source = previous
    for index in range(CHAINS):
        port = "scan_out[%d]" % index
        gate = netlist.drivers.get(port)
        if gate is None:
            raise ChainError("%s has no driver" % port)
        found, inversions = ("cell", gate[0], gate[1]), 0

        # Step back through output buffers to the gate
        while PASSES.match(netlist.masters[found[1]]):
            inversions += 1 if INVERTS.match(netlist.masters[found[1]]) else 0
            found, more = netlist.source(found[1], "A")
            inversions += more
            if found is None or found[0] != "cell":
                raise ChainError("%s is not driven by a gate" % port)
        gate_name = found[1]
        if not netlist.masters[gate_name].startswith("AND2"):
            raise ChainError("%s is driven by %s, not by an AND gate" % (port, netlist.masters[gate_name]))
        enable, _ = netlist.source(gate_name, "B")
        if enable != ("port", "scan_en"):
            raise ChainError("%s: gate %s is not enabled by scan_en" % (port, gate_name))
        last, more = netlist.source(gate_name, "A")
        inversions += more
        if last is None or last[0] != "cell" or not FLOP.match(netlist.masters[last[1]]) or last[2] != "QN":
            raise ChainError("%s: gate %s does not take a scan flop's output" % (port, gate_name))

        # Walk back to scan_in, counting the flops and the inversions (each flop inverts)
        length = 0
        flop = last[1]
        while True:
            if flop in on_chains:
                raise ChainError("chain %d meets %s a second time" % (index, flop))
            on_chains.add(flop)
            netlist.chain_of[flop] = index
            length += 1
            inversions += 1
            found, more = previous[flop]
            inversions += more
            if found[0] == "port":
                break
            flop = found[1]
        if found[1] != "scan_in[%d]" % index:
            raise ChainError("chain %d starts at %s, not at scan_in[%d]" % (index, found[1], index))
        chains.append((length, inversions % 2))
    left = [flop for flop in flops if flop not in on_chains]
    return chains, len(flops), left


def read_stitch_log(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def chain_index(path, port):
    match = re.fullmatch(r"scan_in\[(\d+)\]", str(port))
    if not match or int(match.group(1)) >= CHAINS:
        raise ChainError("%s: unknown chain %s" % (path, port))
    return int(match.group(1))


def chain_lengths(path, table):
    lengths = {}
    for port, length in table.items():
        lengths[chain_index(path, port)] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise ChainError("%s lists chains %s" % (path, sorted(lengths)))
    return lengths


def check_start(path, before, start):
    if start is not None and before != start:
        differ = [index for index in range(CHAINS) if before[index] != start[index]]
        raise ChainError("%s starts from other lengths than the stitching log in chains %s" % (path, differ))


def read_eco_stitches(path, plan, start):
    """Lengths after the ECO's stitches, from its plan, held to the lengths it started from."""
    if "chains" not in plan or "stitches" not in plan:
        raise ChainError("%s has no 'chains' or 'stitches'" % path)
    before = chain_lengths(path, plan["chains"])
    check_start(path, before, start)
    lengths = dict(before)
    stitches = []
    for stitch in plan["stitches"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", stitch.get("chain", ""))
        if not match or int(match.group(1)) not in lengths:
            raise ChainError("%s: stitch of %s names no chain" % (path, stitch.get("flop")))
        index = int(match.group(1))
        lengths[index] += 1
        if stitch["length"] != lengths[index]:
            raise ChainError("%s gives chain %d %d flops after the stitch of %s, %d by its start"
                             % (path, index, stitch["length"], stitch["flop"], lengths[index]))
        stitches.append((stitch["flop"], stitch["before"], index))
    return lengths, stitches


def read_eco_moves(path, plan, start):
    """Lengths before and after an ECO that moves spare flops into another clock's chain, from its plan."""
    for key in ("chains_before", "chains_after", "pclk_chain", "spares"):
        if key not in plan:
            raise ChainError("%s has no '%s'" % (path, key))
    before = chain_lengths(path, plan["chains_before"])
    after = chain_lengths(path, plan["chains_after"])
    check_start(path, before, start)
    destination = chain_index(path, plan["pclk_chain"])
    flops = [(spare["spare"], chain_index(path, spare.get("chain"))) for spare in plan["spares"]
             if spare.get("role") == "flop"]
    if not flops:
        raise ChainError("%s uses no spare flop" % path)
    return before, after, destination, flops


def check_eco_moves(netlist, chains, plan_path, before, after, destination, flops):
    """Find each spare flop of the plan on its own chain or on the destination, and the lengths that follow."""
    moved = collections.Counter()
    for flop, home in flops:
        index = netlist.chain_of.get(flop)
        if index is None:
            raise ChainError("%s of the plan is on no chain" % flop)
        if index == home:
            print("scan shift: %s stays on chain %d" % (flop, home))
        elif index == destination:
            moved[home] += 1
            print("scan shift: %s moved from chain %d to chain %d" % (flop, home, destination))
        else:
            raise ChainError("%s is on chain %d, where the plan has chain %d or %d" % (flop, index, home, destination))
    for index in range(CHAINS):
        length = before[index] - moved[index] + (sum(moved.values()) if index == destination else 0)
        if length != after[index]:
            raise ChainError("%s gives chain %d %d flops after the ECO, its start and the moves in the netlist %d"
                             % (plan_path, index, after[index], length))
    differ = ["%d (%d, plan %d)" % (index, chains[index][0], after[index])
              for index in range(CHAINS) if after[index] != chains[index][0]]
    if differ:
        raise ChainError("chains differ from the plan's lengths after the ECO: %s" % ", ".join(differ))
    return sum(moved.values())


def parse_indices(text):
    """Chain numbers from a list such as '0-15' or '0 2 5'."""
    indices = []
    for part in text.replace(",", " ").split():
        low, _, high = part.partition("-")
        indices += range(int(low), int(high or low) + 1)
    return indices


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan netlist of wadmal_pse, written from the placed or routed database")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7"), help="ASAP7 platform folder")
    parser.add_argument("--stitch-log", help="log of the scan stitching, to compare the chain lengths with")
    parser.add_argument("--eco-plan", help="plan of an ECO whose 'stitches' put flops into the stitched chains, "
                        "or whose 'chains_after' give the lengths once its spare flops have moved")
    parser.add_argument("--balanced", default="",
                        help="chains (such as 0-15) whose lengths must lie within one flop of each other")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the run (default: %(default)s)")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files}, {top} and {plusargs} filled in by this script")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    def fail(message):
        print("scan shift: %s" % message)
        print("FIGURE scan_chains_broken %d" % CHAINS)
        print("scan shift: FAIL")
        return 1

    # Trace the chains in the netlist
    print("scan shift: reading %s" % args.netlist, flush=True)
    lefs = [os.path.join(args.kit, "lef", name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")]
    lefs += glob.glob(os.path.join(args.kit, "lef", "fakeram*.lef"))
    try:
        for lef in lefs[:3]:
            if not os.path.isfile(lef):
                raise ChainError("no LEF %s" % lef)
        netlist = Netlist(args.netlist, read_lef_directions(lefs))
        chains, flop_count, left = trace_chains(netlist)
    except (OSError, ChainError) as error:
        return fail(error)
    for index, (length, polarity) in enumerate(chains):
        print("scan shift: chain %d traced, %d flops, %s at scan_out"
              % (index, length, "inverted" if polarity else "not inverted"))
    print("scan shift: %d of %d scan flops on the %d chains" % (flop_count - len(left), flop_count, CHAINS))
    if left:
        return fail("%d scan flops on no chain, such as %s" % (len(left), " ".join(left[:3])))

    lengths = collections.Counter(length for length, _ in chains)
    print("scan shift: chain lengths %s" % ", ".join("%d x %d" % (length, count)
                                                    for length, count in sorted(lengths.items(), reverse=True)))

    # Compare with the lengths that the stitching reported
    stitched = None
    if args.stitch_log:
        try:
            stitched = read_stitch_log(args.stitch_log)
        except OSError as error:
            return fail("cannot read %s: %s" % (args.stitch_log, error))
        if sorted(stitched) != list(range(CHAINS)):
            return fail("%s reports chains %s" % (args.stitch_log, sorted(stitched)))
        if not args.eco_plan:
            differ = [i for i in range(CHAINS) if stitched[i] != chains[i][0]]
            if differ:
                return fail("chains %s differ from the stitching log" % differ)
            print("scan shift: every length agrees with %s" % args.stitch_log)

    # Take the ECO's changes from its plan: stitches of new flops, or spare flops moved between chains
    if args.eco_plan:
        try:
            with open(args.eco_plan) as handle:
                plan = json.load(handle)
            if "chains_after" in plan:
                before, after, destination, flops = read_eco_moves(args.eco_plan, plan, stitched)
                moves = check_eco_moves(netlist, chains, args.eco_plan, before, after, destination, flops)
                print("scan shift: every length agrees with %s and the %d moves of %s"
                      % (args.stitch_log or "the plan's start", moves, args.eco_plan))
            else:
                expected, stitches = read_eco_stitches(args.eco_plan, plan, stitched)
                for flop, following, index in stitches:
                    if netlist.chain_of.get(flop) != index:
                        raise ChainError("%s is not on chain %d" % (flop, index))
                    found, _ = netlist.scan_source.get(following, (None, 0))
                    if found is None or found[0] != "cell" or found[1] != flop:
                        raise ChainError("%s does not feed the scan input of %s" % (flop, following))
                    print("scan shift: %s stitched into chain %d ahead of %s" % (flop, index, following))
                differ = [i for i in range(CHAINS) if expected[i] != chains[i][0]]
                if differ:
                    raise ChainError("chains %s differ from the stitching log with the ECO's stitches" % differ)
                print("scan shift: every length agrees with %s and the %d stitches of %s"
                      % (args.stitch_log or "the plan's start", len(stitches), args.eco_plan))
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            return fail("cannot read the plan %s: %s" % (args.eco_plan, error))
        except ChainError as error:
            return fail(error)

    # Hold the chains of one clock within a flop of each other
    if args.balanced:
        try:
            group = parse_indices(args.balanced)
        except ValueError:
            return fail("cannot read the chain list '%s'" % args.balanced)
        if not group or any(index >= CHAINS for index in group):
            return fail("the chain list '%s' names no chain or one past %d" % (args.balanced, CHAINS - 1))
        group_lengths = [chains[index][0] for index in group]
        spread = max(group_lengths) - min(group_lengths)
        print("scan shift: chains %s hold %d to %d flops" % (args.balanced, min(group_lengths), max(group_lengths)))
        if spread > 1:
            return fail("chains %s differ by %d flops, one at most" % (args.balanced, spread))

    # Write the simulation inputs: the netlist with every flavour on the kit's RVT models, and every
    # clock gate size on the one clock gate model, since sizes differ only in drive
    os.makedirs(args.work, exist_ok=True)
    sim_netlist = os.path.join(args.work, "wadmal_pse.v")
    with open(args.netlist) as source, open(sim_netlist, "w") as target:
        target.write(re.sub(r"\bICGx\w+?_ASAP7_75t_R\b", "ICGx1_ASAP7_75t_R",
                                 re.sub(r"_ASAP7_75t_(L|SL|R)\b", "_ASAP7_75t_R", source.read())))
    chain_file = os.path.join(args.work, "chains.hex")
    with open(chain_file, "w") as handle:
        for length, polarity in chains:
            handle.write("%08x\n" % (length * 2 + polarity))
    stdcell = os.path.join(args.kit, "verilog", "stdcell")
    files = [os.path.join(stdcell, name) for name in KIT_MODELS] + PROJECT_MODELS
    files += sorted(glob.glob(os.path.join(HERE, "cells", "*.sv")))
    files += [sim_netlist, os.path.join(HERE, "scan_shift_tb.sv")]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        return fail("missing model or source: %s" % " ".join(missing))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    # Shift a pattern through every chain in the simulator
    command = args.simulator.format(files=file_list, top="scan_shift_tb",
                                    plusargs="+chains=%s +seed=%d" % (chain_file, args.seed))
    log_path = os.path.join(args.work, "shift.log")
    print("scan shift: simulating, log %s" % log_path, flush=True)
    try:
        with open(log_path, "w") as log:
            status = subprocess.call(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
        with open(log_path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        return fail("cannot run the simulator: %s" % error)
    results = {}
    for line in lines:
        if line.startswith("scan_shift_tb:"):
            print(line)
        match = CHAIN_LINE.match(line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(5)))
    if status != 0:
        return fail("the simulator ended with status %d" % status)
    if sorted(results) != list(range(CHAINS)):
        return fail("the log reports chains %s" % sorted(results))
    for index, (length, polarity, _) in results.items():
        if (length, polarity) != chains[index]:
            return fail("chain %d was simulated with the wrong length or polarity" % index)
    broken = [index for index, (_, _, mismatches) in results.items() if mismatches > 0]
    verdict = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if len(verdict) != 1 or (verdict[0] == "SCAN SHIFT PASS") != (not broken):
        return fail("the log's verdict is missing or does not match its chains")

    print("FIGURE scan_chain_flops %d" % sum(length for length, _ in chains))
    print("FIGURE scan_chains_broken %d" % len(broken))
    if broken:
        print("scan shift: FAIL (chains %s broken)" % " ".join(str(index) for index in broken))
        return 1
    print("scan shift: PASS (%d chains, %d to %d flops)"
          % (CHAINS, min(length for length, _ in chains), max(length for length, _ in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
