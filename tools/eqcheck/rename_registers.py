#!/usr/bin/env python3
"""Give the spare flops of an ECO the names of the registers that they hold."""

import argparse
import json
import re
import sys

INSTANCE = r"^(\s*)([A-Za-z_]\w*)\s+({name})(\s*\()"


def fail(message):
    raise SystemExit(f"rename_registers: {message}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def instances(text):
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "macromodule", "primitive"):
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


# Pairs of spare flop and register from the plan, which must name each register once
def read_pairs(path):
    try:
        with open(path) as source:
            plan = json.load(source)
        flops, registers = plan["flops"], plan["registers"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the flops and registers of {path}: {error}")
    if not flops or set(flops) != set(registers):
        fail(f"{path}: the flops ({', '.join(sorted(flops))}) and registers ({', '.join(sorted(registers))}) "
             "do not pair up")
    pairs = [(flops[key], registers[key]) for key in sorted(flops)]
    for column in (0, 1):
        names = [pair[column] for pair in pairs]
        if len(set(names)) != len(names):
            fail(f"{path} names a {'flop' if column == 0 else 'register'} twice")

    # Hold the pairs to the plan's own list of the spares in use
    functions = {entry.get("spare"): entry.get("function") for entry in plan.get("spares", [])
                 if entry.get("role") == "flop"}
    for flop, register in pairs:
        if functions.get(flop) != register:
            fail(f"{path}: {flop} holds {register} by its flops, {functions.get(flop)} by its spares")
    return pairs


# The reference's name of a register: its RTL name with the mapped cell's suffix
def reference_name(register, reference):
    found = [(master, name) for master, name in reference if name == register or name.startswith(register + "$")]
    if len(found) != 1:
        fail(f"the reference has {len(found)} instances of register {register}"
             + (f": {', '.join(name for _, name in found[:4])}" if found else ""))
    master, name = found[0]
    if not re.match(r"(DFF|SDF)", master):
        fail(f"the reference's {name} is a {master}, not a flop")
    return name


def rename(text, pairs, reference):
    counts = {}
    for _, name in instances(text):
        counts[name] = counts.get(name, 0) + 1
    for flop, register in pairs:
        new_name = reference_name(register, reference)
        if counts.get(flop, 0) != 1:
            fail(f"the netlist has {counts.get(flop, 0)} instances named {flop}")
        if new_name in counts:
            fail(f"the netlist already has an instance named {new_name}")
        pattern = re.compile(INSTANCE.format(name=re.escape(flop)), re.M)
        text, found = pattern.subn(lambda match: match.group(1) + match.group(2) + " " + escaped(new_name)
                                   + match.group(4).lstrip(), text)
        if found != 1:
            fail(f"{flop} is declared {found} times")
        counts[new_name] = 1
        print(f"rename_registers: {flop} is now {new_name}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--plan", required=True, help="the ECO's plan, with its 'flops' and 'registers'")
    parser.add_argument("--reference", required=True, help="the synthesized netlist whose names the registers take")
    arguments = parser.parse_args()
    pairs = read_pairs(arguments.plan)
    try:
        with open(arguments.reference) as source:
            reference = instances(source.read())
        with open(arguments.netlist) as source:
            text = source.read()
    except OSError as error:
        fail(str(error))
    text = rename(text, pairs, reference)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"rename_registers: {len(pairs)} spare flops renamed in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
