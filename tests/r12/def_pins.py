#!/usr/bin/env python3
"""DEF pin frame compare"""

import argparse
import re
import sys

TOKEN = re.compile(r"[();]|[^\s();]+")


def read_pins(path):
    """Return (units, header line, pin statements as token lists, lines before and after the section)."""
    units = None
    before, section, after = [], [], []
    part = before
    with open(path) as source:
        for line in source:
            if part is before:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if re.match(r"\s*PINS\s+\d+", line):
                    part = section
            elif part is section and re.match(r"\s*END\s+PINS", line):
                part = after
            part.append(line)
    if not section or not after:
        sys.exit(f"{path}: no complete PINS section")
    tokens = TOKEN.findall("".join(section[1:]))
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    return units, section[0], statements, before, after


def parse(statement):
    """Turn one pin statement into a record of net, direction, use, status and ports."""
    name = statement[1]
    record = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    i = 2
    while i < len(statement):
        if statement[i] != "+":
            raise ValueError(f"{name}: unexpected {statement[i]}")
        key = statement[i + 1]
        i += 2
        if key in ("NET", "DIRECTION", "USE"):
            record[key.lower()] = statement[i]
            i += 1
        elif key == "SPECIAL":
            record["special"] = True
        elif key == "PORT":
            port = {"shapes": [], "status": None, "point": None, "orient": None}
            record["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "status": None, "point": None, "orient": None}
                record["ports"].append(port)
            layer, rect = statement[i], statement[i + 1:i + 9]
            port["shapes"].append((layer, int(rect[1]), int(rect[2]), int(rect[5]), int(rect[6])))
            i += 9
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "status": None, "point": None, "orient": None}
                record["ports"].append(port)
            port["status"] = key
            port["point"] = (int(statement[i + 1]), int(statement[i + 2]))
            port["orient"] = statement[i + 4]
            i += 5
        else:
            raise ValueError(f"{name}: statement {key} is not compared")
    return name, record


def frame(path, signal_only):
    units, _, statements, _, _ = read_pins(path)
    pins = {}
    for statement in statements:
        name, record = parse(statement)
        if signal_only and record["use"] in ("POWER", "GROUND"):
            continue
        pins[name] = record
    return units, pins


def port_key(port):
    return (sorted(port["shapes"]), port["point"], port["orient"])


def compare(args):
    ref_units, ref = frame(args.ref, args.signal_only)
    new_units, new = frame(args.new, args.signal_only)
    problems = []
    if ref_units != new_units:
        problems.append(f"units {ref_units} against {new_units}")
    for name in sorted(set(ref) - set(new)):
        problems.append(f"{name}: missing from {args.new}")
    for name in sorted(set(new) - set(ref)):
        problems.append(f"{name}: not in {args.ref}")
    statuses = {}
    for name in sorted(set(ref) & set(new)):
        a, b = ref[name], new[name]
        for field in ("net", "special", "direction", "use"):
            if a[field] != b[field]:
                problems.append(f"{name}: {field} {a[field]} against {b[field]}")
        if sorted(map(port_key, a["ports"])) != sorted(map(port_key, b["ports"])):
            problems.append(f"{name}: shapes or placement {sorted(map(port_key, a['ports']))} "
                            f"against {sorted(map(port_key, b['ports']))}")
        for port in b["ports"]:
            statuses[port["status"]] = statuses.get(port["status"], 0) + 1
            if args.status and port["status"] != args.status:
                problems.append(f"{name}: status {port['status']}, not {args.status}")
    ref_statuses = sorted({port["status"] for record in ref.values() for port in record["ports"]})
    kind = "signal pins" if args.signal_only else "pins"
    print(f"def_pins: {len(ref)} {kind} in {args.ref} (status {', '.join(ref_statuses)}), {len(new)} in {args.new} "
          f"(status {', '.join(f'{s} {n}' for s, n in sorted(statuses.items()))})")
    print("def_pins: compared name, net, special, direction, use, and each port's layers, rectangles, "
          "point and orientation" + (f"; status must be {args.status}" if args.status else ""))
    if problems:
        for line in problems[:40]:
            print(f"def_pins: {line}")
        print(f"FAIL: {len(problems)} differences")
        return 1
    print(f"PASS: all {len(ref)} {kind} equal")
    return 0


def spoil(args):
    """Write a copy with one pin dropped, one added or one moved by a track."""
    units, header, statements, before, after = read_pins(args.ref)
    names = [statement[1] for statement in statements]
    if args.pin not in names:
        sys.exit(f"{args.pin}: not a pin of {args.ref}")
    index = names.index(args.pin)
    if args.drop:
        del statements[index]
    elif args.add:
        copy = list(statements[index])
        copy[1] = args.add
        copy[copy.index("NET") + 1] = args.add
        statements.append(copy)
    else:
        moved = list(statements[index])
        at = moved.index("(", max(i for i, t in enumerate(moved) if t in ("PLACED", "FIXED")))
        moved[at + 2] = str(int(moved[at + 2]) + args.move)
        statements[index] = moved
    count = len(statements)
    with open(args.out, "w") as sink:
        sink.writelines(before)
        sink.write(re.sub(r"PINS\s+\d+", f"PINS {count}", header))
        for statement in statements:
            sink.write("    " + " ".join(statement) + " ;\n")
        sink.writelines(after)
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Compare the PINS sections of two DEF files, or write a spoiled copy of one for a failing test.")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("compare", help="compare the pins of NEW with those of REF, ignoring their order")
    one.add_argument("ref")
    one.add_argument("new")
    one.add_argument("--signal-only", action="store_true", help="leave the supply pins of both out")
    one.add_argument("--status", help="placement status that every pin of NEW must have")
    one.set_defaults(run=compare)
    two = commands.add_parser("spoil", help="write a copy of REF with one pin changed")
    two.add_argument("ref")
    two.add_argument("out")
    two.add_argument("--pin", required=True)
    how = two.add_mutually_exclusive_group(required=True)
    how.add_argument("--drop", action="store_true", help="leave the pin out")
    how.add_argument("--add", metavar="NAME", help="add a copy of the pin under this name")
    how.add_argument("--move", type=int, metavar="DBU", help="move the pin up by this many units")
    two.set_defaults(run=spoil)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
