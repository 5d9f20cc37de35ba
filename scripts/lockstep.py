#!/usr/bin/env python3
# Lockstep of two releases of wadmal_pse

import argparse
import json
import os
import re
import subprocess
import sys

TOP = "wadmal_pse"
CHECKER = "wadmal_pse_lockstep"
SHADOW = "u_r14"
PRINT_LIMIT = 20
REGISTER_LIMIT = 40

# Clock gates pass their clock input to their clock output
CLOCK_GATES = {"clock_gate": ("clk", "gclk"), "ICGx1_ASAP7_75t_R": ("CLK", "GCLK")}

BASIC_WIDTHS = {"logic": 1, "bit": 1, "reg": 1, "byte": 8, "shortint": 16, "int": 32, "integer": 32,
                "longint": 64}


def say(message):
    print(f"lockstep: {message}", flush=True)


def fail(message):
    print(f"lockstep: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_list(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(("#", "//")):
                entries.append(line)
    return entries


def rtl_files(rtl_dir):
    """Sources of an rtl/ folder in the order of its files.f, whose entries start with rtl/."""
    files = []
    for entry in read_list(os.path.join(rtl_dir, "files.f")):
        if not entry.startswith("rtl/"):
            fail(f"{rtl_dir}/files.f: entry {entry} is not under rtl/")
        path = os.path.join(rtl_dir, entry[len("rtl/"):])
        if not os.path.isfile(path):
            fail(f"{rtl_dir}/files.f names {entry}, which is missing")
        files.append(path)
    return files


def model_files(lists):
    files = []
    for path in lists:
        files += read_list(path)
    return files


# Design tree from the elaborated form that Verilator writes

class Tree:
    def __init__(self, json_path, top=TOP):
        with open(json_path) as handle:
            self.root = json.load(handle)
        self.nodes = {}
        self.index(self.root)
        self.modules = {module["addr"]: module for module in self.root["modulesp"]}
        self.top = next((module for module in self.root["modulesp"] if module["name"] == top), None)
        if self.top is None:
            fail(f"{json_path} holds no module {top}")

    def index(self, node):
        if isinstance(node, dict):
            if "addr" in node:
                self.nodes[node["addr"]] = node
            for value in node.values():
                if isinstance(value, list):
                    for child in value:
                        self.index(child)

    def width(self, addr):
        node = self.nodes[addr]
        kind = node["type"]
        if kind == "BASICDTYPE":
            if node.get("range"):
                left, right = (int(text) for text in node["range"].split(":"))
                return abs(left - right) + 1
            if node["name"] not in BASIC_WIDTHS:
                fail(f"unknown basic type {node['name']}")
            return BASIC_WIDTHS[node["name"]]
        if kind == "PACKARRAYDTYPE":
            return range_count(node["declRange"]) * self.width(node["refDTypep"])
        if kind in ("ENUMDTYPE", "REFDTYPE"):
            return self.width(node["refDTypep"])
        if kind == "STRUCTDTYPE":
            return sum(self.width(member["refDTypep"]) for member in node["membersp"])
        if kind == "UNIONDTYPE":
            return max(self.width(member["refDTypep"]) for member in node["membersp"])
        fail(f"type {kind} of a register is not handled")

    def shape(self, addr):
        """Unpacked ranges, outermost first, and the element's width in bits."""
        ranges = []
        node = self.nodes[addr]
        while node["type"] in ("UNPACKARRAYDTYPE", "REFDTYPE") and (
                node["type"] == "UNPACKARRAYDTYPE" or self.nodes[node["refDTypep"]]["type"] == "UNPACKARRAYDTYPE"):
            if node["type"] == "UNPACKARRAYDTYPE":
                left, right = (int(text) for text in node["declRange"].strip("[]").split(":"))
                ranges.append((min(left, right), max(left, right)))
            node = self.nodes[node["refDTypep"]]
        return ranges, self.width(node["addr"])


def range_count(text):
    left, right = (int(value) for value in text.strip("[]").split(":"))
    return abs(left - right) + 1


def children(node):
    for value in node.values():
        if isinstance(value, list):
            for child in value:
                if isinstance(child, dict):
                    yield child


def walk(node):
    yield node
    for child in children(node):
        yield from walk(child)


class Instance:
    def __init__(self, module, path, parent, cell):
        self.module = module
        self.path = path
        self.parent = parent
        self.cell = cell
        self.vars = {}
        self.cells = {}
        self.drivers = {}
        self.clocked = []


def scope_items(module):
    """Items of a module with the generate-block path that they stand in."""
    def visit(node, prefix):
        for child in children(node):
            if child["type"] == "GENBLOCK":
                if child.get("implied"):
                    yield from visit(child, prefix)
                else:
                    yield from visit(child, prefix + child["name"] + ".")
            elif child["type"] in ("VAR", "CELL", "ALWAYS"):
                yield prefix, child
    yield from visit(module, "")


def elaborate(tree):
    instances = []

    def build(module, path, parent, cell):
        instance = Instance(module, path, parent, cell)
        instances.append(instance)
        for prefix, item in scope_items(module):
            if item["type"] == "VAR":
                instance.vars[item["addr"]] = (prefix + item["name"], item)
            elif item["type"] == "CELL":
                child = tree.modules[item["modp"]]
                instance.cells[item["addr"]] = build(child, path + prefix + item["name"] + ".", instance, item)
                for pin in item["pinsp"]:
                    for ref in walk(pin):
                        if ref["type"] == "VARREF" and ref["access"] == "WR":
                            instance.drivers[ref["varp"]] = ("cell", item, pin)
            elif item["type"] == "ALWAYS":
                if item.get("sentreep"):
                    instance.clocked.append(item)
                else:
                    for statement in children(item):
                        if statement["type"] == "ASSIGNW":
                            for ref in walk(statement["lhsp"][0]):
                                if ref["type"] == "VARREF" and ref["access"] == "WR":
                                    instance.drivers[ref["varp"]] = ("assign", statement, None)
        return instance

    build(tree.top, "", None, None)
    return instances


def trace_clock(tree, instance, var_addr, gates):
    """Top clock port that a clock variable comes from, and the gates on its way."""
    name, var = instance.vars[var_addr]
    if var.get("direction") == "INPUT":
        if instance.parent is None:
            return name, gates
        pin = next(pin for pin in instance.cell["pinsp"] if pin["modVarp"] == var_addr)
        return trace_expression(tree, instance.parent, pin["exprp"], gates)
    driver = instance.drivers.get(var_addr)
    if driver is None:
        fail(f"clock {instance.path}{name} has no driver")
    kind, node, pin = driver
    if kind == "assign":
        return trace_expression(tree, instance, node["rhsp"], gates)
    child = instance.cells[node["addr"]]
    module_name = child.module["origName"]
    if module_name in CLOCK_GATES:
        clock_in, clock_out = CLOCK_GATES[module_name]
        if pin["name"] != clock_out:
            fail(f"clock {instance.path}{name} comes from pin {pin['name']} of gate {child.path}")
        source = next(other for other in node["pinsp"] if other["name"] == clock_in)
        return trace_expression(tree, instance, source["exprp"], [child.path.rstrip(".")] + gates)
    return trace_clock(tree, child, pin["modVarp"], gates)


def trace_expression(tree, instance, expression, gates):
    if len(expression) != 1 or expression[0]["type"] != "VARREF":
        fail(f"clock in {instance.path or TOP} is not a plain signal")
    return trace_clock(tree, instance, expression[0]["varp"], gates)


def registers(tree, instances):
    """Every variable that a clocked process assigns with <=, with its clock."""
    found = []
    loose = []
    for instance in instances:
        for process in instance.clocked:
            edges = [item for item in walk(process["sentreep"][0]) if item["type"] == "SENITEM"]
            clocks = [item for item in edges if item["edgeType"] == "POS"]
            if len(clocks) != 1:
                fail(f"process at {instance.path or TOP} ({process['loc']}) has {len(clocks)} rising edges")
            clock_ref = clocks[0]["sensp"][0]
            clock, gates = trace_clock(tree, instance, clock_ref["varp"], [])
            written = set()
            blocking = set()
            for statement in walk(process):
                if statement["type"] in ("ASSIGNDLY", "ASSIGN"):
                    for ref in walk(statement["lhsp"][0]):
                        if ref["type"] == "VARREF" and ref["access"] == "WR":
                            (written if statement["type"] == "ASSIGNDLY" else blocking).add(ref["varp"])
            for var_addr in sorted(written):
                if var_addr not in instance.vars:
                    fail(f"process at {instance.path or TOP} writes a variable outside its module")
                name, var = instance.vars[var_addr]
                ranges, element = tree.shape(var["dtypep"])
                found.append({"name": instance.path + name, "module": instance.module["origName"],
                              "clock": clock, "gates": gates, "ranges": ranges, "element": element})
            for var_addr in sorted(blocking - written):
                if var_addr in instance.vars:
                    loose.append(instance.path + instance.vars[var_addr][0])
    # Merge processes that write parts of one array, which must share a clock
    merged = {}
    for register in found:
        other = merged.setdefault(register["name"], register)
        if other["clock"] != register["clock"] or other["gates"] != register["gates"]:
            fail(f"register {register['name']} is written on two clocks")
    return sorted(merged.values(), key=lambda register: register["name"]), loose


def all_variables(tree, instances):
    variables = {}
    for instance in instances:
        for name, var in instance.vars.values():
            variables[instance.path + name] = tree.shape(var["dtypep"])
    return variables


def bits_of(register):
    count = register["element"]
    for low, high in register["ranges"]:
        count *= high - low + 1
    return count


def verilate(files, top, folder):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
               "--Mdir", folder] + files
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "verilator.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr, file=sys.stderr)
        fail(f"Verilator could not read {top} (log {folder}/verilator.log)")
    return Tree(os.path.join(folder, f"V{top}.tree.json"), top)


# Shadow copy of the reference release, every module renamed

def rename_modules(sources, out_dir, suffix):
    texts = {}
    names = []
    for path in sources:
        with open(path) as handle:
            texts[path] = handle.read()
        names += re.findall(r"(?m)^\s*module\s+(\w+)", texts[path])
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    declaration = re.compile(rf"(?m)^(\s*module\s+)({alternatives})\b")
    label = re.compile(rf"(\bendmodule\s*:\s*)({alternatives})\b")
    instantiation = re.compile(rf"(?m)^(\s*)({alternatives})(?=\s*(#|[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)?\())")
    os.makedirs(out_dir, exist_ok=True)
    written = []
    count = 0
    for path in sources:
        text = texts[path]
        for pattern in (declaration, label, instantiation):
            text, replaced = pattern.subn(lambda match: match.group(1) + match.group(2) + suffix, text)
            count += replaced
        target = os.path.join(out_dir, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        written.append(target)
    return names, written, count


# Checker source

def port_list(tree):
    ports = []
    for item in tree.top["stmtsp"]:
        if item["type"] == "VAR" and item.get("varType") == "PORT":
            ports.append((item["name"], item["direction"], tree.width(item["dtypep"])))
    return ports


def declare(width):
    return f"logic [{width - 1}:0]" if width > 1 else "logic"


def compare_lines(register, clock, indent):
    lines = []
    ranges = register["ranges"]
    index = "".join(f"[i{level}]" for level in range(len(ranges)))
    reference = f"{SHADOW}.{register['name']}{index}"
    design = f"{TOP}.{register['name']}{index}"
    pad = indent
    for level, (low, high) in enumerate(ranges):
        lines.append(f"{pad}for (int i{level} = {low}; i{level} <= {high}; i{level}++)")
        pad += "  "
    shown = register["name"] + "[%0d]" * len(ranges)
    indexes = "".join(f", i{level}" for level in range(len(ranges)))
    lines.append(f"{pad}if ($sampled({reference}) !== $sampled({design}) && mismatch(\"{register['name']}\", \"{clock}\"))")
    lines.append(f"{pad}  $display(\"LOCKSTEP MISMATCH {shown} at {clock} edge %0d (%0.3f ns): "
                 f"release 1.4 %h, release 1.5 %h\"{indexes}, edges_{clock}, $realtime, "
                 f"$sampled({reference}), $sampled({design}));")
    return lines


def write_checker(path, ports, found, models, shadow_top):
    clocks = ["clk", "pclk"]
    lines = [f"// Lockstep checker, written by scripts/lockstep.py", "",
             f"module {CHECKER} ("]
    lines.append(",\n".join(f"  input {declare(width)} {name}" for name, direction, width in ports))
    lines += [");", ""]
    outputs = [(name, width) for name, direction, width in ports if direction == "OUTPUT"]
    for name, width in outputs:
        lines.append(f"  {declare(width)} r14_{name};")
    lines += ["", f"  {shadow_top} {SHADOW} ("]
    connections = []
    for name, direction, width in ports:
        connections.append(f"    .{name}({'r14_' + name if direction == 'OUTPUT' else name})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    groups = {clock: [register for register in found if register["clock"] == clock] for clock in clocks}
    lines += ["  longint edges_clk = 0;", "  longint edges_pclk = 0;", "  longint compared = 0;",
              "  longint compared_bits = 0;", "  longint mismatches = 0;", "  longint register_mismatches [string];",
              "  string first_mismatch [string];", "  int printed = 0;", "  bit width_error = 1'b0;", ""]
    lines += ["  // Count a mismatch, and tell whether to print it",
              "  function automatic bit mismatch(input string name, input string clock);",
              "    mismatches++;",
              "    if (!register_mismatches.exists(name)) begin",
              "      register_mismatches[name] = 0;",
              "      first_mismatch[name] = $sformatf(\"%s edge %0d (%0.3f ns)\", clock,",
              "                                       clock == \"clk\" ? edges_clk : edges_pclk, $realtime);",
              "    end",
              "    register_mismatches[name]++;",
              f"    if (printed < {PRINT_LIMIT}) begin",
              "      printed++;",
              "      return 1'b1;",
              "    end",
              "    return 1'b0;",
              "  endfunction", ""]

    for clock in clocks:
        members = groups[clock]
        bits = sum(bits_of(register) for register in members)
        elements = sum(bits_of(register) // register["element"] for register in members)
        output_bits = sum(width for name, width in outputs)
        lines.append(f"  // Compare on the rising edge of {clock}")
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append(f"    edges_{clock}++;")
        lines.append(f"    compared += {elements + len(outputs)};")
        lines.append(f"    compared_bits += {bits + output_bits};")
        for register in members:
            lines += compare_lines(register, clock, "    ")
        for name, width in outputs:
            lines.append(f"    if ($sampled(r14_{name}) !== $sampled({name}) && mismatch(\"output {name}\", \"{clock}\"))")
            lines.append(f"      $display(\"LOCKSTEP MISMATCH output {name} at {clock} edge %0d (%0.3f ns): "
                         f"release 1.4 %h, release 1.5 %h\", edges_{clock}, $realtime, $sampled(r14_{name}), "
                         f"$sampled({name}));")
        lines += ["  end", ""]

    register_bits = sum(bits_of(register) for register in found)
    lines += ["  // Check the widths that the simulator gives against the register list",
              "  initial begin", "    longint reference_bits;", "    longint design_bits;",
              "    reference_bits = 0;", "    design_bits = 0;"]
    for register in found:
        lines.append(f"    reference_bits += $bits({SHADOW}.{register['name']});")
        lines.append(f"    design_bits += $bits({TOP}.{register['name']});")
    lines += [f"    if (reference_bits != {register_bits} || design_bits != {register_bits}) begin",
              "      width_error = 1'b1;",
              f"      $display(\"LOCKSTEP FAIL: {register_bits} register bits listed, %0d in release 1.4 and %0d in "
              "release 1.5\", reference_bits, design_bits);",
              "    end",
              "  end", ""]

    counts = {clock: len(groups[clock]) for clock in clocks}
    bit_counts = {clock: sum(bits_of(register) for register in groups[clock]) for clock in clocks}
    model_count = sum(1 for register in found if register["module"] in models)
    lines += ["  final begin",
              f"    $display(\"LOCKSTEP registers {len(found)} ({register_bits} bits): {counts['clk']} on clk "
              f"({bit_counts['clk']} bits), {counts['pclk']} on pclk ({bit_counts['pclk']} bits), "
              f"{model_count} of them in macro models; outputs {len(outputs)}\");",
              "    $display(\"LOCKSTEP edges clk %0d, pclk %0d\", edges_clk, edges_pclk);",
              "    $display(\"LOCKSTEP comparisons %0d (%0d bits)\", compared, compared_bits);",
              "    if (mismatches == 0 && !width_error) begin",
              "      $display(\"LOCKSTEP PASS\");",
              "    end else if (mismatches > 0) begin",
              "      int shown;",
              "      shown = 0;",
              "      foreach (register_mismatches[name]) begin",
              f"        if (shown < {REGISTER_LIMIT})",
              "          $display(\"LOCKSTEP REGISTER %s: %0d mismatches, first at %s\", name,",
              "                   register_mismatches[name], first_mismatch[name]);",
              "        shown++;",
              "      end",
              "      $display(\"LOCKSTEP FAIL: %0d mismatches in %0d registers and outputs\", mismatches,",
              "               register_mismatches.num());",
              "    end",
              "  end", "", "endmodule", "",
              f"bind {TOP} {CHECKER} u_lockstep (.*);", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_table(path, found):
    with open(path, "w") as handle:
        handle.write("register\tmodule\tclock\tgates\tgates_r15\tarray\telement_bits\tbits\n")
        for register in found:
            ranges = "".join(f"[{low}:{high}]" for low, high in register["ranges"]) or "-"
            gates = ",".join(register["gates"]) or "-"
            design_gates = "?" if register["design_gates"] is None else ",".join(register["design_gates"]) or "-"
            handle.write(f"{register['name']}\t{register['module']}\t{register['clock']}\t{gates}\t{design_gates}\t"
                         f"{ranges}\t{register['element']}\t{bits_of(register)}\n")


def prepare(arguments):
    out = arguments.out
    models = model_files(arguments.models)
    model_names = set()
    for path in models:
        with open(path) as handle:
            model_names.update(re.findall(r"(?m)^\s*module\s+(\w+)", handle.read()))

    # Read both releases
    reference_sources = rtl_files(arguments.reference)
    design_sources = rtl_files(arguments.design)
    say(f"release 1.4 from {arguments.reference} ({len(reference_sources)} files), "
        f"release 1.5 from {arguments.design} ({len(design_sources)} files)")
    reference = verilate(models + reference_sources, TOP, os.path.join(out, "tree", "r14"))
    design = verilate(models + design_sources, TOP, os.path.join(out, "tree", "r15"))

    # List the registers of release 1.4 and their clocks
    found, loose = registers(reference, elaborate(reference))
    for name in loose:
        say(f"note: {name} is assigned with = alone in a clocked process and is not compared")
    other = [register for register in found if register["clock"] not in ("clk", "pclk")]
    if other:
        fail(f"registers on neither clk nor pclk: {', '.join(register['name'] for register in other)}")
    for clock in ("clk", "pclk"):
        members = [register for register in found if register["clock"] == clock]
        say(f"{len(members)} registers of release 1.4 on {clock}, {sum(bits_of(r) for r in members)} bits")

    # Find each register in release 1.5 under the same name and shape
    variables = all_variables(design, elaborate(design))
    design_registers = {register["name"]: register for register in registers(design, elaborate(design))[0]}
    missing = [register["name"] for register in found if register["name"] not in variables]
    reshaped = [register["name"] for register in found if register["name"] in variables
                and variables[register["name"]] != (register["ranges"], register["element"])]
    for name in missing:
        say(f"error: register {name} of release 1.4 is missing in release 1.5")
    for name in reshaped:
        say(f"error: register {name} has another shape in release 1.5")
    if missing or reshaped:
        fail(f"{len(missing)} registers missing and {len(reshaped)} reshaped in release 1.5")
    unclocked = [register["name"] for register in found if register["name"] not in design_registers]
    for name in unclocked:
        say(f"note: {name} is no register in release 1.5, compared as it is")

    # Tell which registers release 1.5 clocks through other gates
    moved = {}
    for register in found:
        other = design_registers.get(register["name"])
        register["design_gates"] = other["gates"] if other else None
        if other and other["gates"] != register["gates"]:
            moved.setdefault(",".join(other["gates"]) or "free-running", []).append(register)
    for gates, members in sorted(moved.items()):
        say(f"{len(members)} registers ({sum(bits_of(r) for r in members)} bits) below {gates} in release 1.5")
    say(f"{sum(len(members) for members in moved.values())} registers of release 1.4 have other gates in release 1.5")

    # Write the shadow copy, the register list and the checker
    names, shadow_sources, replaced = rename_modules(reference_sources, os.path.join(out, "r14"), "_r14")
    say(f"shadow copy: {len(names)} modules renamed with _r14 ({replaced} names replaced) in {out}/r14")
    shadow = verilate(models + shadow_sources, TOP + "_r14", os.path.join(out, "tree", "shadow"))
    unrenamed = sorted({module["origName"] for module in shadow.root["modulesp"]
                        if not module["origName"].endswith("_r14") and module["origName"] not in model_names
                        and not module["origName"].startswith("@")})
    if unrenamed:
        fail(f"shadow copy keeps modules of release 1.5's names: {', '.join(unrenamed)}")
    with open(os.path.join(out, "r14", "files.f"), "w") as handle:
        handle.write("\n".join(shadow_sources) + "\n")
    with open(os.path.join(out, "design.f"), "w") as handle:
        handle.write("\n".join(design_sources) + "\n")
    write_table(os.path.join(out, "registers.tsv"), found)
    write_checker(os.path.join(out, "lockstep_check.sv"), port_list(reference), found, model_names, TOP + "_r14")
    bits = sum(bits_of(register) for register in found)
    say(f"checker {out}/lockstep_check.sv compares {len(found)} registers ({bits} bits) and "
        f"{sum(1 for p in port_list(reference) if p[1] == 'OUTPUT')} outputs; list in {out}/registers.tsv")


# Bench runs of the design file

def runs(arguments):
    with open(arguments.design_file) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    for entry in plusargs:
        match = re.search(r"\+test=(\S+)", entry)
        if not match:
            fail(f"bench entry '{entry}' names no test")
        print(f"{match.group(1).replace(',', '+')}\t{entry}")


def judge(arguments):
    with open(arguments.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    with open(arguments.registers) as handle:
        listed = sum(1 for line in handle) - 1
    bench = [line for line in lines if not line.startswith(("LOCKSTEP", "- "))]
    problems = []
    if arguments.status != 0:
        problems.append(f"simulator exit {arguments.status}")
    if not bench or bench[-1] != "BENCH PASS":
        problems.append("the bench did not end in BENCH PASS")
    if any("BENCH FAIL" in line for line in lines):
        problems.append("the bench printed BENCH FAIL")
    summary = [line for line in lines if line.startswith("LOCKSTEP registers ")]
    if not summary:
        problems.append("no lockstep summary")
    elif not summary[0].startswith(f"LOCKSTEP registers {listed} "):
        problems.append(f"the checker does not compare the {listed} listed registers")
    if "LOCKSTEP PASS" not in lines or any(line.startswith("LOCKSTEP FAIL") for line in lines):
        problems.append("lockstep did not pass")
    for line in lines:
        if line.startswith(("LOCKSTEP", "run ")) and not line.startswith("LOCKSTEP MISMATCH"):
            print(f"  {line}")
    for line in [line for line in lines if line.startswith("LOCKSTEP MISMATCH")][:5]:
        print(f"  {line}")
    for line in [line for line in lines if "BENCH FAIL" in line][:5]:
        print(f"  {line}")
    verdict = "PASS" if not problems else "FAIL (" + "; ".join(problems) + ")"
    print(f"lockstep {arguments.name}: {verdict}, {arguments.seconds:.1f} s wall (log {arguments.log})", flush=True)
    sys.exit(0 if not problems else 1)


def main():
    parser = argparse.ArgumentParser(description="Lockstep of releases 1.4 and 1.5 on the locked bench")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="shadow copy, register list and checker")
    command.add_argument("--reference", required=True, help="rtl/ folder of release 1.4")
    command.add_argument("--design", required=True, help="rtl/ folder of release 1.5")
    command.add_argument("--models", nargs="+", required=True, help="file lists of cell and macro models")
    command.add_argument("--out", required=True)
    command = commands.add_parser("runs", help="name and plusargs of each bench run")
    command.add_argument("--design-file", required=True)
    command = commands.add_parser("judge", help="verdict of one run's log")
    command.add_argument("--name", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--seconds", type=float, required=True)
    arguments = parser.parse_args()
    {"prepare": prepare, "runs": runs, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
