#!/usr/bin/env python3
# Order ECO plan
#
# Finds in the routed release-1.0 netlist the nets that the point-order change touches and
# writes the patch: the RTL of the new logic (a second comparator with a select of its one-bit
# result, and the two read-data terms), the three new flops as clones of sibling registers, and
# where each new flop joins a scan chain. The nets are found by name where synthesis kept one
# (registers, ports, the reset bypass) and by simulation where it did not (the order check's
# result). The equivalence check of the final netlist against the resynthesized RTL proves the
# result; the simulation only finds the candidates.

import argparse
import glob
import json
import os
import pickle
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_liberty  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
POINTS = ("u_brick_loader.point_a", "u_brick_loader.point_b", "u_brick_loader.previous_b")


def log(message):
    print(f"plan: {message}", flush=True)


# Replace a file only when its content changes, so that later steps keep their results
def write_text(path, text):
    if os.path.exists(path):
        with open(path) as source:
            if source.read() == text:
                return
    with open(path, "w") as target:
        target.write(text)


# Load the kit's cell functions once, then from the cache
def load_cells(cache):
    if os.path.exists(cache):
        with open(cache, "rb") as source:
            return pickle.load(source)
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    paths = [path for path in glob.glob(os.path.join(kit, "asap7sc7p5t_*_SS_*"))
             if any(flavour in path for flavour in ("_LVT_", "_RVT_", "_SLVT_")) and "FAKE" not in path]
    paths += [os.path.join(kit, name + ".lib") for name in ("fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32")]
    log(f"reading {len(paths)} Liberty files")
    cells = read_liberty(sorted(paths))
    with open(cache, "wb") as target:
        pickle.dump(cells, target)
    return cells


def register(netlist, name):
    matches = [instance for instance in netlist.instances if instance.split("$")[0] == name]
    if len(matches) != 1:
        raise SystemExit(f"plan: register {name} matches {len(matches)} cells")
    return matches[0]


# Net that carries a port inside the block, after its input buffer
def port_net(netlist, port):
    loads = netlist.net_loads.get(port, [])
    if len(loads) == 1 and netlist.instances[loads[0][0]]["master"].startswith("BUF"):
        return dict(netlist.outputs(loads[0][0]))["Y"]
    return port


def morton(value, z_lowest):
    code = 0
    for bit in range(10):
        x, y, z = (value >> bit) & 1, (value >> (10 + bit)) & 1, (value >> (20 + bit)) & 1
        if z_lowest:
            x, z = z, x
        code |= x << (3 * bit) | y << (3 * bit + 1) | z << (3 * bit + 2)
    return code


def vector(values, test):
    result = 0
    for index, value in enumerate(values):
        if test(value):
            result |= 1 << index
    return result


# Find the nets that carry the order check, by simulation of random and near-equal points
def find_order_nets(netlist):
    generator = random.Random(11)
    samples = []
    for index in range(PATTERNS):
        a = generator.getrandbits(30)
        if index % 4 == 0:
            b, previous = generator.getrandbits(30), generator.getrandbits(30)
        else:
            b, previous = a, a
            for _ in range(generator.randint(1, 3)):
                b ^= 1 << generator.randrange(30)
            for _ in range(generator.randint(1, 3)):
                previous ^= 1 << generator.randrange(30)
        beat = 0 if generator.random() < 0.2 else generator.getrandbits(9)
        samples.append((a, b, previous, beat))

    sources = {}
    for position, name in enumerate(POINTS):
        for bit in range(30):
            flop = register(netlist, f"{name}[{bit}]")
            sources[netlist.instances[flop]["pins"]["QN"]] = MASK ^ vector(samples, lambda s: (s[position] >> bit) & 1)
    for bit in range(9):
        flop = register(netlist, f"u_brick_loader.beat_index[{bit}]")
        sources[netlist.instances[flop]["pins"]["QN"]] = MASK ^ vector(samples, lambda s: (s[3] >> bit) & 1)
    others = {}

    def default(net):
        if net not in others:
            others[net] = random.Random(net).getrandbits(PATTERNS)
        return others[net]

    log(f"simulating {len(netlist.order)} cells on {PATTERNS} patterns")
    values = netlist.simulate(sources, default)
    first = vector(samples, lambda s: s[3] == 0)
    bad = vector(samples, lambda s: (morton(s[0], 0) < morton(s[2], 0) and s[3] != 0) or morton(s[1], 0) < morton(s[0], 0))

    found = {"bad": [], "first": []}
    for net, value in values.items():
        value &= MASK
        for key, golden in (("bad", bad), ("first", first)):
            if value == golden:
                found[key].append((net, 1))
            elif value == MASK ^ golden:
                found[key].append((net, 0))
    for key, nets in found.items():
        log(f"{key}: {len(nets)} nets " + " ".join(f"{net}{'' if polarity else ' (inverted)'}" for net, polarity in nets))
        if not nets:
            raise SystemExit(f"plan: no net carries the order check's {key}")
    return found


# Cells between the order check's inputs and its result whose outputs reach other logic
def report_cut(netlist, cut):
    inputs = set()
    for name in POINTS:
        for bit in range(30):
            inputs.add(netlist.instances[register(netlist, f"{name}[{bit}]")]["pins"]["QN"])
    reach = set()
    for net in inputs:
        reach |= netlist.fanout(net)
    region = set()
    for net in cut:
        region |= netlist.fanin(net)
    region &= reach
    leaving = 0
    for cell in region:
        for _, net in netlist.outputs(cell):
            if net not in cut and any(load not in region for load, _ in netlist.net_loads.get(net, [])):
                leaving += 1
    log(f"order check: {len(region)} cells between the points and the result, {leaving} of their nets also "
        "feed other logic (key compares and point copies, which the order does not change)")


# Copy a register and the cells of its D cone that the substituted nets reach
class Cloner:
    def __init__(self, netlist):
        self.netlist = netlist
        self.instances = []
        self.copies = {}
        self.count = 0

    def new_name(self, kind):
        self.count += 1
        return f"eco_order_{kind}{self.count}"

    def clone_register(self, sibling, name, substitutions):
        netlist = self.netlist
        pins = netlist.instances[sibling]["pins"]
        output = f"eco_order_net_{name.split('$')[0].replace('.', '_')}"
        substitutions = dict(substitutions)
        substitutions[pins["QN"]] = output
        reached = set()
        for net in substitutions:
            reached |= netlist.fanout(net)
        cone = netlist.fanin(pins["D"]) & reached
        nets = dict(substitutions)
        for cell in sorted(cone):
            for _, net in netlist.outputs(cell):
                nets[net] = f"{self.new_name('net_')}"

        # Copy the cone from its inputs on, sharing a copy that an earlier register made
        for cell in [cell for cell in netlist.order if cell in cone]:
            master = netlist.instances[cell]["master"]
            connections = {pin: nets.get(net, net) for pin, net in netlist.instances[cell]["pins"].items()}
            inputs = tuple(sorted((pin, connections[pin]) for pin, _ in netlist.inputs(cell)))
            earlier = self.copies.get((master, inputs))
            if earlier is not None:
                for pin, net in netlist.outputs(cell):
                    nets[net] = earlier["pins"][pin]
                continue
            copy = {"name": self.new_name("cell_"), "master": master, "pins": connections, "copy_of": cell}
            self.copies[(master, inputs)] = copy
            self.instances.append(copy)
        flop = {pin: nets.get(net, net) for pin, net in pins.items()}
        flop["QN"] = output

        # Leave the scan input to the stitch
        del flop["SI"]
        self.instances.append({"name": name, "master": netlist.instances[sibling]["master"], "pins": flop,
                               "copy_of": sibling})
        log(f"{name}: copy of {sibling} with {len(cone)} cells of its D cone")
        return output


# Trace the scan chains from their inputs
def scan_chains(netlist):
    following = {}
    for name, instance in netlist.instances.items():
        si = instance["pins"].get("SI")
        if si is None:
            continue
        net = si
        while True:
            driver = netlist.net_driver.get(net)
            if driver is None or driver[0] == "port":
                following.setdefault(("port", driver[1] if driver else net), name)
                break
            if driver[0] in netlist.instances and "SI" in netlist.instances[driver[0]]["pins"]:
                following[driver[0]] = name
                break
            net = netlist.inputs(driver[0])[0][1]
    chains = {}
    for key, head in following.items():
        if key[0] != "port" or not isinstance(key, tuple):
            continue
        chain = [head]
        while chain[-1] in following:
            chain.append(following[chain[-1]])
        chains[key[1]] = chain
    return chains


# Pick the link of a chain where a new flop joins
def choose_link(netlist, chains, clock_flops, near, locations, used):
    lengths = {port: len(chain) for port, chain in chains.items() if set(chain) <= clock_flops}
    shortest = min(lengths.values())
    best = None
    for port, chain in chains.items():
        if lengths.get(port) != shortest or port in used:
            continue
        for before, after in zip(chain, chain[1:]):
            x = (locations[before][0] + locations[after][0]) / 2 - locations[near][0]
            y = (locations[before][1] + locations[after][1]) / 2 - locations[near][1]
            distance = abs(x) + abs(y)
            if best is None or distance < best[0]:
                best = (distance, port, after, shortest)
    return best


def read_locations(path):
    locations = {}
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                parts = line.split()
                name = parts[1].replace("\\", "")
                if "(" in parts:
                    index = parts.index("(")
                    locations[name] = (int(parts[index + 1]), int(parts[index + 2]))
    return locations


PATCH_RTL = """// Order patch of release 1.1 (generated by flow/eco/plan.py)

module order_patch (
  input  logic [29:0] point_a_in,
  input  logic [29:0] point_b_in,
  input  logic [29:0] previous_b_in,
  input  logic        first_in,
  input  logic        order_in,
  input  logic [{bad_high}:0]  check_in,
  output logic [{bad_high}:0]  check_out,
  input  logic        reset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic        prepared_in,
  input  logic        control_order_in,
  input  logic        read_order_in,
  input  logic        read_version_in,
  output logic        read_order_out,
  output logic        read_version_out
);

  logic [29:0] point_a;
  logic [29:0] point_b;
  logic [29:0] previous_b;
  logic [29:0] code_a;
  logic [29:0] code_b;
  logic [29:0] code_previous;
  logic        first_beat;
  logic        z_lowest;
  logic        bad_z;
  logic        prepared;
  logic        prepare;
  logic        address_ok;
  logic        read_enable;

  // Take the nets in their own polarity
  assign point_a = {point_invert}point_a_in;
  assign point_b = {point_invert}point_b_in;
  assign previous_b = {point_invert}previous_b_in;
  assign first_beat = {first_invert}first_in;
  assign z_lowest = {order_invert}order_in;
  assign prepared = {prepared_invert}prepared_in;

  // Interleave z lowest
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      code_a[3*i] = point_a[20+i];
      code_a[3*i+1] = point_a[10+i];
      code_a[3*i+2] = point_a[i];
      code_b[3*i] = point_b[20+i];
      code_b[3*i+1] = point_b[10+i];
      code_b[3*i+2] = point_b[i];
      code_previous[3*i] = previous_b[20+i];
      code_previous[3*i+1] = previous_b[10+i];
      code_previous[3*i+2] = previous_b[i];
    end
  end

  // Check the order z lowest and select the result
  assign bad_z = (!first_beat && (code_a < code_previous)) || (code_b < code_a);
{check_lines}

  // Read CTRL.ORDER and the new version
  assign prepare = psel & (~penable | ~prepared);
  assign address_ok = (paddr[11:5] == 7'd0) & (paddr[1:0] == 2'd0);
  assign read_enable = reset_n & prepare & ~pwrite & address_ok;
  assign read_order_out = read_order_in | (read_enable & (paddr[4:2] == 3'd1) & {control_invert}control_order_in);
  assign read_version_out = read_version_in | (read_enable & (paddr[4:2] == 3'd0));

endmodule
"""


def plan(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cells = load_cells(os.path.join(arguments.out, "cells.pickle"))
    netlist = Netlist(arguments.netlist)
    netlist.bind(cells)
    netlist.levelize()
    log(f"{len(netlist.instances)} cells, {len(netlist.order)} combinational")

    # Find the order check's result and the first-beat term; splice only where the result is made,
    # since copies behind it follow
    found = find_order_nets(netlist)
    behind = set()
    for net, _ in found["bad"]:
        behind |= netlist.fanout(net)
    found["bad"] = [(net, polarity) for net, polarity in found["bad"] if netlist.net_driver[net][0] not in behind]
    log("order check made at " + " ".join(net for net, _ in found["bad"]))
    report_cut(netlist, [net for net, _ in found["bad"]])
    first_net, first_polarity = found["first"][0]

    # Copy the three registers from their siblings
    cloner = Cloner(netlist)
    pwdata = {}
    passes = register(netlist, "u_apb_regs.passes[0]")
    for cell in netlist.fanin(netlist.instances[passes]["pins"]["D"]):
        for _, net in netlist.inputs(cell):
            if net == "apb_pwdata[0]":
                pwdata[dict(netlist.outputs(cell))["Y"]] = port_net(netlist, "apb_pwdata[16]")
    if len(pwdata) != 1:
        raise SystemExit("plan: CTRL.PASSES[0] is not loaded from one buffered apb_pwdata[0]")
    control = cloner.clone_register(passes, "u_apb_regs.point_order$_SDFFE_PP0P_", pwdata)
    copy_passes = register(netlist, "u_config_sync.copy_passes[0]")
    copy = cloner.clone_register(copy_passes, "u_config_sync.copy_point_order$_DFFE_PP_",
                                 {netlist.instances[passes]["pins"]["QN"]: control})
    working_passes = register(netlist, "u_engine_control.passes[0]")
    working = cloner.clone_register(working_passes, "u_engine_control.point_order$_SDFFE_PP0P_",
                                    {netlist.instances[copy_passes]["pins"]["QN"]: copy})

    # Connect the patch's ports
    ports = {}
    for position, name in enumerate(POINTS):
        port = ("point_a_in", "point_b_in", "previous_b_in")[position]
        for bit in range(30):
            ports[f"{port}[{bit}]"] = netlist.instances[register(netlist, f"{name}[{bit}]")]["pins"]["QN"]
    ports["first_in"] = first_net
    ports["order_in"] = working
    check_lines = []
    splices = []
    for index, (net, polarity) in enumerate(found["bad"]):
        ports[f"check_in[{index}]"] = net
        ports[f"check_out[{index}]"] = f"eco_order_net_check{index}"
        value = "bad_z" if polarity else "!bad_z"
        check_lines.append(f"  assign check_out[{index}] = z_lowest ? {value} : check_in[{index}];")
        splices.append({"net": net, "to": f"eco_order_net_check{index}",
                        "loads": [list(load) for load in netlist.net_loads[net]]})
    ports["reset_n"] = dict(netlist.outputs("u_apb_reset_sync.u_bypass"))["Y"]
    for name in ("psel", "penable", "pwrite"):
        ports[name] = port_net(netlist, f"apb_{name}")
    for bit in range(12):
        ports[f"paddr[{bit}]"] = port_net(netlist, f"apb_paddr[{bit}]")
    ports["prepared_in"] = netlist.instances[register(netlist, "u_apb_regs.prepared")]["pins"]["QN"]
    ports["control_order_in"] = control
    for port, bit in (("read_order", 16), ("read_version", 0)):
        flop = register(netlist, f"u_apb_regs.prdata[{bit}]")
        data = netlist.instances[flop]["pins"]["D"]
        ports[f"{port}_in"] = data
        ports[f"{port}_out"] = f"eco_order_net_{port}"
        splices.append({"net": data, "to": f"eco_order_net_{port}", "loads": [[flop, "D"]]})

    # Write the patch's RTL in the polarity of the nets it reads
    write_text(os.path.join(arguments.out, "order_patch.sv"), PATCH_RTL.format(
            bad_high=len(found["bad"]) - 1, point_invert="~", first_invert="" if first_polarity else "~",
        order_invert="~", prepared_invert="~", control_invert="~", check_lines="\n".join(check_lines)))

    # Stitch each new flop into a chain near its sibling
    locations = read_locations(arguments.def_file)
    chains = scan_chains(netlist)
    log("scan chains: " + " ".join(f"{port}:{len(chain)}" for port, chain in sorted(chains.items())))
    clock_flops = set()
    for port, chain in chains.items():
        clock = netlist.instances[chain[0]]["pins"]["CLK"]
        if "pclk" not in clock:
            clock_flops |= set(chain)
    stitches = []
    used = set()
    for flop, sibling in (("u_config_sync.copy_point_order$_DFFE_PP_", copy_passes),
                          ("u_engine_control.point_order$_SDFFE_PP0P_", working_passes)):
        distance, port, after, length = choose_link(netlist, chains, clock_flops, sibling, locations, used)
        used.add(port)
        stitches.append({"flop": flop, "before": after, "chain": port, "length": length + 1})
        log(f"{flop} joins the {length}-flop chain from {port} ahead of {after} ({distance / 1000:.1f} um from its sibling)")
    pclk_chain = [port for port, chain in chains.items() if passes in chain]
    chain = chains[pclk_chain[0]]
    position = chain.index(passes)
    stitches.append({"flop": "u_apb_regs.point_order$_SDFFE_PP0P_", "before": chain[position + 1],
                     "chain": pclk_chain[0], "length": len(chain) + 1})
    log(f"u_apb_regs.point_order joins the pclk chain from {pclk_chain[0]} after its sibling")

    write_text(os.path.join(arguments.out, "plan.json"), json.dumps(
        {"instances": cloner.instances, "ports": ports, "splices": splices, "stitches": stitches,
         "chains": {port: len(chain) for port, chain in chains.items()}}, indent=1))
    log(f"wrote {arguments.out}/plan.json and order_patch.sv")


# Join the synthesized patch to the plan as cells and nets of the block
def merge(arguments):
    with open(os.path.join(arguments.out, "plan.json")) as source:
        data = json.load(source)
    cells = load_cells(os.path.join(arguments.out, "cells.pickle"))
    patch = Netlist(arguments.patch)
    patch.bind(cells)
    ports = data["ports"]
    missing = [port for port in patch.ports if port not in ports]
    if missing:
        raise SystemExit("plan: patch ports without a net: " + " ".join(missing))
    instances = list(data["instances"])
    for name, instance in sorted(patch.instances.items()):
        pins = {}
        for pin, net in instance["pins"].items():
            pins[pin] = ports.get(net, f"eco_order_patch_{net}")
        instances.append({"name": f"eco_order_patch_{name}", "master": instance["master"], "pins": pins})
    data["instances"] = instances
    write_text(os.path.join(arguments.out, "insert.json"), json.dumps(data, indent=1))

    # Write the same as Tcl lists for the insertion step
    def braced(words):
        return " ".join("{" + word + "}" for word in words)

    lines = ["# Cells, splices and stitches of the order ECO (generated by flow/eco/plan.py)", "set eco_instances {"]
    for instance in instances:
        pins = braced(word for pin, net in sorted(instance["pins"].items()) for word in (pin, net))
        lines.append(f"  {{{{{instance['name']}}} {instance['master']} {{{pins}}}}}")
    lines += ["}", "set eco_splices {"]
    for splice in data["splices"]:
        loads = braced(word for load in splice["loads"] for word in load)
        lines.append(f"  {{{{{splice['net']}}} {{{splice['to']}}} {{{loads}}}}}")
    lines += ["}", "set eco_stitches {"]
    for stitch in data["stitches"]:
        lines.append(f"  {{{{{stitch['flop']}}} {{{stitch['before']}}}}}")
    lines.append("}")
    write_text(os.path.join(arguments.out, "insert.tcl"), "\n".join(lines) + "\n")
    log(f"{len(instances)} cells to insert ({len(patch.instances)} of the patch), "
        f"{len(data['splices'])} nets to splice, {len(data['stitches'])} flops to stitch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("plan", "merge"))
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--patch")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step == "plan":
        plan(arguments)
    else:
        merge(arguments)


if __name__ == "__main__":
    main()
