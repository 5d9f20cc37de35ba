#!/usr/bin/env python3
"""Open share of each clock gate from the probe bench's log, as a table for the layout."""

import argparse
import re
import sys

LINE = re.compile(r"^GATE_SHARE (\S+) (\d+) (\d+)$")
CYCLES = re.compile(r"^GATE_SHARE_CYCLES (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the probe bench's workload run")
    parser.add_argument("--out", required=True, help="table of gate instances and open shares")
    parser.add_argument("--prefix", default="gate_share_tb.bench.dut.", help="hierarchy above the design")
    args = parser.parse_args()

    gates = {}
    cycles = None
    passed = False
    with open(args.log) as handle:
        for line in handle:
            line = line.strip()
            if line == "BENCH PASS":
                passed = True
            match = LINE.match(line)
            if match:
                path = match.group(1)
                if not path.startswith(args.prefix) or not path.endswith(".u_share_probe"):
                    sys.exit("gate-shares: unexpected probe path %s" % path)
                name = path[len(args.prefix):-len(".u_share_probe")] + ".u_cell"
                gates[name] = (int(match.group(2)), int(match.group(3)))
                continue
            match = CYCLES.match(line)
            if match:
                cycles = int(match.group(1))
    if not passed:
        sys.exit("gate-shares: the workload run did not pass")
    if cycles is None or not gates:
        sys.exit("gate-shares: the log holds no probe counts")
    with open(args.out, "w") as out:
        out.write("# Open share of each clock gate at the workload (edges passed over clk cycles), written by\n# scripts/gate_shares.py\n")
        out.write("# from the probe bench's run (make gate-shares), %d cycles after the first reset\n" % cycles)
        for name in sorted(gates):
            opened, edges = gates[name]
            if edges == 0:
                sys.exit("gate-shares: %s saw no clock edge" % name)
            out.write("%s %.4f\n" % (name, opened / cycles))
            print("gate-shares: %-45s open %6.2f%% of the cycles, %6.2f%% of its input edges" % (name, 100.0 * opened / cycles, 100.0 * opened / edges))
    print("gate-shares: %d gates, table %s" % (len(gates), args.out))


if __name__ == "__main__":
    main()
