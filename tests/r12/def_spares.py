#!/usr/bin/env python3
"""Spare cell count"""

import argparse
import re
import sys
from collections import Counter, defaultdict

NAME = re.compile(r"spare_(\d+)_([a-z]+)(\d+)$")
INPUTS = {"A", "B", "A1", "A2", "B1", "B2"}
OUTPUTS = {"Y"}
PER_GROUP = {"tie": 2, "flop": 2, "inv": 2, "buf": 2, "nand": 1, "nor": 1, "aoi": 1, "oai": 1, "mux": 1, "xor": 1}


def sections(path):
    """Yield the statements of COMPONENTS and NETS as (section, token list)."""
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            head = line.split(None, 2)[:2]
            if head[:1] in (["COMPONENTS"], ["NETS"]):
                section = head[0]
                continue
            if head[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
                continue
            if section is None:
                continue
            statement.extend(re.findall(r"[();]|[^\s();]+", line))
            if statement and statement[-1] == ";":
                yield section, statement[:-1]
                statement = []


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a DEF and check their connections.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    masters, statuses = {}, {}
    pins = defaultdict(dict)
    net_pins = {}
    for section, tokens in sections(args.def_file):
        if section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            masters[name] = master
            for status in ("FIXED", "PLACED", "COVER", "UNPLACED"):
                if status in tokens:
                    statuses[name] = status
        else:
            net = tokens[1]
            connections = []
            i = 2
            while i < len(tokens) and tokens[i] == "(":
                connections.append((tokens[i + 1], tokens[i + 2]))
                i += 4
            net_pins[net] = connections
            for inst, pin in connections:
                if inst.startswith("spare_"):
                    pins[inst][pin] = net

    problems = []
    kinds = Counter()
    kind_masters = defaultdict(set)
    groups = defaultdict(Counter)
    spares = [name for name in masters if name.startswith("spare_")]
    for name in spares:
        match = NAME.match(name)
        if not match:
            problems.append(f"{name}: name does not read spare_<group>_<kind><n>")
            continue
        group, kind = int(match.group(1)), match.group(2)
        kinds[kind] += 1
        groups[group][kind] += 1
        kind_masters[kind].add(masters[name])
        if statuses.get(name) != "FIXED":
            problems.append(f"{name}: status {statuses.get(name)}, not FIXED")

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                return "PIN " + pin
            if pin in ("L", "H", "GCLK"):
                return f"{masters.get(inst, '?')}/{pin} {inst}"
        return None

    clock_nets = Counter()
    for name in spares:
        match = NAME.match(name)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        connected = pins.get(name, {})
        if kind == "tie":
            if "L" not in connected:
                problems.append(f"{name}: output open")
        elif kind == "flop":
            expect = {"D": f"TIELOx1_ASAP7_75t_L/L spare_{group}_tie1", "SE": "PIN scan_en"}
            for pin, want in expect.items():
                if driver(connected.get(pin)) != want:
                    problems.append(f"{name}/{pin}: on {connected.get(pin)} driven by {driver(connected.get(pin))}")
            clock = driver(connected.get("CLK"))
            if clock is None or not clock.startswith("ICG") or "/GCLK" not in clock:
                problems.append(f"{name}/CLK: not on a clock gate's output ({clock})")
            else:
                clock_nets[connected["CLK"]] += 1
            for pin in ("SI", "QN"):
                if pin in connected:
                    problems.append(f"{name}/{pin}: connected to {connected[pin]} before the scan chains")
        else:
            for pin, net in connected.items():
                if pin in INPUTS and driver(net) != f"TIELOx1_ASAP7_75t_L/L spare_{group}_tie0":
                    problems.append(f"{name}/{pin}: on {net} driven by {driver(net)}")
                if pin in OUTPUTS:
                    problems.append(f"{name}/{pin}: output connected to {net}")
            if not INPUTS & set(connected):
                problems.append(f"{name}: no input tied")
    for group, counts in sorted(groups.items()):
        if dict(counts) != PER_GROUP:
            problems.append(f"group {group}: {dict(counts)}")

    cells = sum(1 for master in masters.values() if not re.match(r"(TAPCELL|FILLER|DECAP)", master))
    for kind in PER_GROUP:
        print(f"def_spares: {kind:5s} {kinds[kind]:4d} x {', '.join(sorted(kind_masters[kind]))}")
    print(f"def_spares: {len(spares)} spares in {len(groups)} groups, {100.0 * len(spares) / cells:.2f}% "
          f"of the {cells} cells (taps and fill apart)")
    print(f"def_spares: spare flops on {len(clock_nets)} clock gate nets")
    if problems:
        for line in problems[:40]:
            print(f"def_spares: {line}")
        print(f"FAIL: {len(problems)} problems")
        return 1
    print("PASS: every spare fixed, inputs tied, outputs open, flops on a tie, scan_en and a gated clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
