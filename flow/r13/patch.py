#!/usr/bin/env python3
# HOLD control on release 1.2's spare cells

import argparse
import importlib.util
import json
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
from netlist import Netlist  # noqa: E402

_spec = importlib.util.spec_from_file_location("order_plan", os.path.join(HERE, "..", "eco", "plan.py"))
order_plan = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(order_plan)

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
WIDTH = 2048

# Spare kinds that can stand in for each gate, with the pins that take its inputs. Inputs left
# out stay on the group's tie-low net: an OAI22 with A2 and B2 low is a NAND2, an AO22 with B1 and
# B2 low an AND2.
ROLES = {
    "nand2": [("nand", [["A"], ["B"]]), ("oai", [["A1"], ["B1"]])],
    "nor2": [("nor", [["A"], ["B"]]), ("aoi", [["A1", "A2"], ["B1", "B2"]])],
    "and2": [("mux", [["A1"], ["A2"]])],
    "oai22": [("oai", [["A1"], ["A2"], ["B1"], ["B2"]])],
    "inv": [("inv", [["A"]])],
    "xor2": [("xor", [["A"], ["B"]])],
    "buf": [("buf", [["A"]])],
}



# Write a file only when its content changes, so that make redoes the later steps only then
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as source:
            if source.read() == text:
                return
    with open(path, "w") as target:
        target.write(text)

def log(message):
    print(f"patch: {message}", flush=True)


def fail(message):
    raise SystemExit(f"patch: {message}")


# Places of the components, in database units
def read_places(path):
    places = {}
    masters = {}
    with open(path) as source:
        text = source.read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end]):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if place:
            name = match.group(1).replace("\\", "")
            places[name] = (int(place.group(1)), int(place.group(2)))
            masters[name] = match.group(2)
    return places, masters


# Nets whose wires reach M6 or M7, by a segment or a via
def read_upper_nets(path):
    upper = set()
    with open(path) as source:
        text = source.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for match in re.finditer(r"\n\s*-\s+(\S+)([^;]*);", text[start:end]):
        if re.search(r"(?:ROUTED|NEW)\s+M[67]\b|VIA56|VIA67", match.group(2)):
            upper.add(match.group(1).replace("\\", ""))
    return upper


class Design:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.by_register = {}
        for name in netlist.instances:
            self.by_register.setdefault(name.split("$")[0], []).append(name)

    def register(self, name):
        matches = self.by_register.get(name, [])
        if len(matches) != 1:
            fail(f"register {name} matches {len(matches)} cells")
        return matches[0]

    def pin(self, instance, pin):
        net = self.netlist.instances[instance]["pins"].get(pin)
        if net is None:
            fail(f"{instance} has no net on {pin}")
        return net

    def master(self, instance):
        return self.netlist.instances[instance]["master"]

    def driver(self, net, kinds=None):
        driver = self.netlist.net_driver.get(net)
        if driver is None or driver[0] == "port":
            fail(f"net {net} has no cell driving it")
        if kinds and not any(self.master(driver[0]).startswith(kind) for kind in kinds):
            fail(f"net {net} is driven by {self.master(driver[0])}, not {'/'.join(kinds)}")
        return driver[0]

    def qn(self, name):
        return self.pin(self.register(name), "QN")

    # The true value of a register, from an inverter that its QN already drives
    def true_value(self, name):
        net = self.qn(name)
        for load, pin in self.netlist.net_loads.get(net, []):
            if load != "port" and self.master(load).startswith("INV"):
                return self.pin(load, "Y")
        fail(f"no inverter on the QN of {name}")

    def port_net(self, port):
        return order_plan.port_net(self.netlist, port)

    def place(self, instance):
        if instance not in self.places:
            fail(f"{instance} has no place in the DEF")
        return self.places[instance]


# Nets of the start layout that the patch takes, each checked against the structure it expects
def find_anchors(design):
    netlist = design.netlist
    anchors = {}

    # CTRL's register beside HOLD: D = load & reset & pwdata[16] | point_order & ~load & reset
    order = design.register("u_apb_regs.point_order")
    gate = design.driver(design.pin(order, "D"), ["AO32"])
    reset = design.pin(gate, "A2")
    if design.driver(reset) != "u_apb_reset_sync.u_bypass":
        fail(f"point_order's reset term {reset} is not the pclk reset")
    if design.pin(gate, "A3") != design.port_net("apb_pwdata[16]"):
        fail("point_order does not take pwdata[16] on A3")
    keep = design.pin(gate, "B2")
    anchors["pclk_reset"] = reset
    anchors["ctrl_keep"] = keep
    anchors["ctrl_load_or_reset"] = design.pin(design.driver(keep, ["INV"]), "A")
    anchors["pwdata17"] = design.port_net("apb_pwdata[17]")
    anchors["ctrl_clock"] = design.pin(order, "CLK")

    # STATUS's busy: D = OAI22(take terms, busy, copy_busy)
    busy = design.register("u_apb_regs.busy")
    gate = design.driver(design.pin(busy, "D"), ["OAI22"])
    if design.pin(gate, "A2") != design.qn("u_apb_regs.busy") or \
            design.pin(gate, "B2") != design.qn("u_status_sync.copy_busy"):
        fail("busy's next state is not OAI22(hold, busy, take, copy_busy)")
    anchors["status_hold"] = design.pin(gate, "A1")
    anchors["status_take"] = design.pin(gate, "B1")
    anchors["status_clock"] = design.pin(busy, "CLK")

    # Gated leaves of the configuration copy and of the status snapshot
    copy = design.register("u_config_sync.copy_point_order")
    anchors["copy_clock"] = design.pin(copy, "CLK")
    design.driver(anchors["copy_clock"], ["ICG"])
    snapshot = design.register("u_status_sync.copy_busy")
    anchors["snapshot_clock"] = design.pin(snapshot, "CLK")
    gate = design.driver(anchors["snapshot_clock"], ["ICG"])
    launch = design.pin(gate, "ENA")

    # The launch gate and the request's next state read dirty; both must read dirty | HELD change
    dirty = design.true_value("u_status_sync.dirty")
    gate = design.driver(launch, ["AND2"])
    pins = [pin for pin in ("A", "B") if design.pin(gate, pin) == dirty]
    if len(pins) != 1:
        fail("the launch gate does not take dirty on one input")
    anchors["launch_dirty_pin"] = (gate, pins[0])
    request = design.register("u_status_sync.request")
    gate = design.driver(design.pin(request, "D"), ["OA211"])
    pins = [pin for pin in ("A1", "A2") if design.pin(gate, pin) == dirty]
    if len(pins) != 1:
        fail("the request's next state does not take dirty on one input")
    anchors["request_dirty_pin"] = (gate, pins[0])

    # s_axis_tready: AND4 of ready, pending, usable | ~first_next and the reset
    gate = design.driver(design.pin(design.driver("s_axis_tready", ["BUF"]), "A"), ["AND4"])
    valid = design.true_value("u_config_sync.valid")
    found = None
    for pin in ("A", "B", "C", "D"):
        candidate = design.driver(design.pin(gate, pin))
        if design.master(candidate).startswith("AO21") and \
                design.pin(candidate, "B") == design.qn("u_point_input_port.first_next"):
            for first, second in (("A1", "A2"), ("A2", "A1")):
                if design.pin(candidate, first) == valid:
                    found = (candidate, first, design.pin(candidate, second))
    if found is None:
        fail("s_axis_tready has no AO21(usable, ~first_next) term")
    anchors["ready_valid_pin"] = found[:2]
    anchors["valid"] = valid
    anchors["clk_remote_reset"] = found[2]
    anchors["valid_n"] = design.qn("u_config_sync.valid")

    # The idle terms of HELD
    anchors["slot0_n"] = design.qn("u_point_input_port.slot_valid[0]")
    anchors["slot1_n"] = design.qn("u_point_input_port.slot_valid[1]")
    anchors["output_valid_n"] = design.qn("u_result_output_port.output_valid")
    anchors["skid_valid_n"] = design.qn("u_result_output_port.skid_valid")

    # Read data: bits 17 and 1 of the response register, before their last inverter
    for bit in (17, 1):
        register = design.register(f"u_apb_regs.prdata[{bit}]")
        anchors[f"prdata{bit}_register"] = register
        anchors[f"prdata{bit}_before"] = design.pin(design.driver(design.pin(register, "D"), ["INV"]), "A")
    for bit in (2, 3, 4):
        anchors[f"paddr{bit}"] = design.port_net(f"apb_paddr[{bit}]")
    return anchors


# Nets found by their function: the engine's admit and loader terms, and the APB read strobe
def find_functions(design, anchors):
    netlist = design.netlist
    netlist.levelize()
    mask = (1 << WIDTH) - 1
    results = {}
    runs = []
    for biased in (False, True):
        rng = random.Random(13 + biased)
        sources = {}

        def default(net):
            if net not in sources:
                sources[net] = rng.getrandbits(WIDTH)
            return sources[net]

        if biased:
            for port in netlist.ports:
                if port in ("apb_psel", "presetn", "rst_n"):
                    sources[port] = mask
                elif port == "test_mode" or port == "scan_en" or re.match(r"apb_paddr\[(1[01]|[5-9]|[01])\]$", port):
                    sources[port] = 0
        values = {net: value & mask for net, value in netlist.simulate(sources, default).items()}
        for net, value in sources.items():
            values.setdefault(net, value & mask)

        def value(net):
            return values[net] if net in values else default(net) & mask

        def state(name):
            return mask & ~value(design.qn(name))

        phase = [state(f"u_engine_control.phase[{bit}]") for bit in range(3)]
        idle = mask & ~phase[2] & ~phase[1] & phase[0]
        accept_first = idle & ~state("u_engine_control.clear_wait") & ~state("u_brick_loader.u_inserter.clearing")
        loader_state = [state(f"u_brick_loader.state[{bit}]") for bit in range(2)]
        loading = loader_state[1] & ~loader_state[0]
        expect_first = mask & ~state("u_brick_loader.discard") & (~loading | ~state("u_brick_loader.started"))
        port = {name: value(name) for name in netlist.ports if netlist.ports[name] == "input"}
        address_ok = mask
        for bit in list(range(5, 12)) + [0, 1]:
            address_ok &= ~port[f"apb_paddr[{bit}]"]
        address_ok &= ~(port["apb_paddr[3]"] & port["apb_paddr[4]"])
        prepare = port["apb_psel"] & (~port["apb_penable"] | ~state("u_apb_regs.prepared"))
        read = prepare & ~port["apb_pwrite"] & address_ok & mask
        index = [port[f"apb_paddr[{bit}]"] for bit in (2, 3, 4)]
        read_ctrl = value(anchors["pclk_reset"]) & read & index[0] & ~index[1] & ~index[2] & mask
        runs.append((values, {
            "admit_idle_n": mask & ~(accept_first & expect_first),
            "read_ready": read,
            "read_ctrl_n": mask & ~read_ctrl,
        }))
    for name in runs[0][1]:
        matches = [net for net, found in runs[1][0].items()
                   if found == runs[1][1][name] and runs[0][0].get(net) == runs[0][1][name]]
        matches = [net for net in matches if net in netlist.net_driver and netlist.net_driver[net][0] != "port"]
        if not matches:
            fail(f"no net computes {name}")
        results[name] = sorted(matches, key=lambda net: len(netlist.net_loads.get(net, [])), reverse=True)[0]
        log(f"{name} is {results[name]} (of {len(matches)})")
    return results


# The patch as gates: (name, role, inputs, output net)
def build_gates(design, anchors, flops):
    q = {name: design.pin(flops[name], "QN") for name in flops}
    return [
        ("hold_write_n", "nand2", [anchors["pclk_reset"], anchors["pwdata17"]], "eco_hold_write_n"),
        ("hold_next", "oai22", [anchors["ctrl_keep"], "eco_hold_write_n", q["hold"], anchors["ctrl_load_or_reset"]],
         "eco_hold_next"),
        ("hold_delay", "buf", ["eco_hold_next"], "eco_hold_delayed"),
        ("hold_source", "inv", [q["hold"]], "eco_hold_source"),
        ("ready_usable", "and2", [anchors["valid"], q["copy_hold"]], "eco_ready_usable"),
        ("held_copy", "nor2", [anchors["valid_n"], q["copy_hold"]], "eco_held_copy"),
        ("held_taken", "and2", ["eco_held_copy", anchors["clk_remote_reset"]], "eco_held_taken"),
        ("held_buffer", "and2", [anchors["slot0_n"], anchors["slot1_n"]], "eco_held_buffer"),
        ("held_results", "and2", [anchors["output_valid_n"], anchors["skid_valid_n"]], "eco_held_results"),
        ("held_empty", "and2", ["eco_held_buffer", "eco_held_results"], "eco_held_empty"),
        ("held_partial_n", "nand2", ["eco_held_taken", "eco_held_empty"], "eco_held_partial_n"),
        ("held_live", "nor2", [anchors["admit_idle_n"], "eco_held_partial_n"], "eco_held_live"),
        ("held_same", "xor2", ["eco_held_live", q["snapshot"]], "eco_held_same"),
        ("status_dirty", "nand2", [anchors["dirty_n"], "eco_held_same"], "eco_status_dirty"),
        ("held_next", "oai22", [anchors["status_hold"], q["held"], anchors["status_take"], q["snapshot"]],
         "eco_held_next"),
        ("read_hold", "oai22", [anchors["read_ctrl_n"], q["hold"], anchors["prdata17_before"],
                                anchors["prdata17_before"]], "eco_prdata17_next"),
        ("read_strobe", "and2", [anchors["pclk_reset"], anchors["read_ready"]], "eco_read_strobe"),
        ("read_low", "nor2", [anchors["paddr4"], anchors["paddr2"]], "eco_read_low"),
        ("read_id_status_n", "nand2", ["eco_read_strobe", "eco_read_low"], "eco_read_id_status_n"),
        ("read_not_held", "and2", [anchors["paddr3"], q["held"]], "eco_read_not_held"),
        ("read_held", "oai22", ["eco_read_not_held", "eco_read_id_status_n", anchors["prdata1_before"],
                                anchors["prdata1_before"]], "eco_prdata1_next"),
    ]


# The register or port that drives a flop's scan input, through buffers and inverters
def scan_predecessor(design, flop):
    net = design.pin(flop, "SI")
    while True:
        driver = design.netlist.net_driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        if design.netlist.is_sequential(driver[0]):
            return driver[0]
        inputs = design.netlist.inputs(driver[0])
        if len(inputs) != 1:
            fail(f"the scan input of {flop} comes through {driver[0]}")
        net = inputs[0][1]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def plan(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cells = order_plan.load_cells(os.path.join(arguments.out, "cells.pickle"))
    log(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    netlist.bind(cells)
    places, masters = read_places(arguments.def_file)
    upper = read_upper_nets(arguments.def_file)
    design = Design(netlist, places)

    # Spares by group and kind, and which are still free
    spares = {}
    for name in netlist.instances:
        match = SPARE.match(name)
        if match and match.group(2) not in ("tie",):
            spares[name] = {"group": int(match.group(1)), "kind": match.group(2), "place": design.place(name)}
    for name, spare in spares.items():
        pins = netlist.instances[name]["pins"]
        outputs = [net for pin, net in pins.items() if pin in ("Y", "QN")]
        tied = [net for pin, net in pins.items() if pin in ("A", "B", "A1", "A2", "B1", "B2", "D")]
        if spare["kind"] != "flop" and (outputs or any(not net.startswith("spare_") for net in tied)):
            fail(f"spare {name} is already in use")
    log(f"{len(spares)} spare gates and flops in {len({s['group'] for s in spares.values()})} groups")

    anchors = find_anchors(design)
    anchors["dirty_n"] = design.qn("u_status_sync.dirty")
    anchors.update(find_functions(design, anchors))

    # Scan chains and their lengths before the change
    chains = order_plan.scan_chains(netlist)
    chain_of = {flop: port for port, chain in chains.items() for flop in chain}
    lengths_before = {port: len(chain) for port, chain in sorted(chains.items())}
    pclk_chain = chain_of[design.register("u_apb_regs.busy")]
    clk_lengths = [length for port, length in lengths_before.items() if port != pclk_chain]
    longest = max(clk_lengths)
    log(f"chains: {lengths_before}; pclk chain {pclk_chain}")

    # Spare flops: the pclk registers from two different clk chains of the longer length, each
    # the nearest to its sibling register; the clk registers the nearest to theirs. Only flops whose
    # nets stay below M6 are taken.
    targets = {
        "hold": ("u_apb_regs.point_order", "pclk"),
        "held": ("u_apb_regs.busy", "pclk"),
        "copy_hold": ("u_config_sync.copy_point_order", "clk"),
        "snapshot": ("u_status_sync.copy_busy", "clk"),
    }
    flops = {}
    used_chains = set()
    for role, (sibling, domain) in targets.items():
        near = design.place(design.register(sibling))
        candidates = []
        for name, spare in spares.items():
            if spare["kind"] != "flop" or name in flops.values():
                continue
            chain = chain_of.get(name)
            if chain is None or chain == pclk_chain:
                continue
            if domain == "pclk" and (lengths_before[chain] != longest or chain in used_chains):
                continue
            # A flop whose clock leaf or scan net reaches M6 or M7 would change those layers
            if design.pin(name, "CLK") in upper or design.pin(name, "QN") in upper:
                continue
            # A clk register keeps its place in the chain, so its scan input must come from a
            # register with a counterpart in the reference: an unused spare there becomes part of
            # the register's next state, which the equivalence check then cannot decide
            if domain == "clk" and scan_predecessor(design, name) in spares:
                continue
            candidates.append((manhattan(spare["place"], near), name))
        if not candidates:
            fail(f"no spare flop for {role}")
        distance, name = min(candidates)
        flops[role] = name
        if domain == "pclk":
            used_chains.add(chain_of[name])
        log(f"{role}: {name} on chain {chain_of[name]}, {distance / 1000:.1f} um from {sibling}")

    # The sign-off's crossing entries name the spare flops of the HOLD and HELD pairs
    if arguments.config:
        with open(arguments.config) as source:
            config = source.read()
        for role in ("hold", "held", "copy_hold", "snapshot"):
            if f'"{flops[role]}"' not in config:
                fail(f"{arguments.config} names no crossing of {flops[role]} ({role}); list it with its pair")

    gates = build_gates(design, anchors, flops)
    outputs = {output: name for name, _, _, output in gates}

    # Each gate's loads: other gates, flop pins and the existing pins it takes over
    loads = {output: [] for _, _, _, output in gates}
    for name, role, inputs, output in gates:
        for net in inputs:
            if net in loads:
                loads[net].append(("gate", name))
    flop_inputs = {
        "hold": {"D": "eco_hold_delayed", "CLK": anchors["ctrl_clock"]},
        "held": {"D": "eco_held_next", "CLK": anchors["status_clock"]},
        "copy_hold": {"D": "eco_hold_source", "CLK": anchors["copy_clock"]},
        "snapshot": {"D": "eco_held_live", "CLK": anchors["snapshot_clock"]},
    }
    takeovers = [
        (anchors["ready_valid_pin"], "eco_ready_usable"),
        (anchors["launch_dirty_pin"], "eco_status_dirty"),
        (anchors["request_dirty_pin"], "eco_status_dirty"),
        ((anchors["prdata17_register"], "D"), "eco_prdata17_next"),
        ((anchors["prdata1_register"], "D"), "eco_prdata1_next"),
    ]
    for role, pins in flop_inputs.items():
        if pins["D"] in loads:
            loads[pins["D"]].append(("cell", flops[role]))
    for (instance, pin), net in takeovers:
        loads[net].append(("cell", instance))

    # Place each gate on the free spare nearest its drivers and loads, twice, so that the
    # second pass sees where the later gates went
    chosen = {}

    def endpoint(kind, name):
        if kind == "gate":
            return spares[chosen[name][0]]["place"] if name in chosen else None
        return design.place(name)

    def driver_place(net):
        if net in outputs:
            return endpoint("gate", outputs[net])
        driver = netlist.net_driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        return design.place(driver[0])

    for sweep in range(2):
        for name, role, inputs, output in gates:
            chosen.pop(name, None)
            points = [p for p in [driver_place(net) for net in inputs] + [endpoint(*load) for load in loads[output]]
                      if p is not None]
            target = centroid(points)
            taken = {spare for spare, _ in chosen.values()}
            best = None
            for kind, pins in ROLES[role]:
                for spare_name, spare in spares.items():
                    if spare["kind"] != kind or spare_name in taken:
                        continue
                    distance = manhattan(spare["place"], target)
                    if best is None or distance < best[0]:
                        best = (distance, spare_name, pins)
            if best is None:
                fail(f"no free spare for {name} ({role})")
            chosen[name] = (best[1], best[2])

    # Connections: new nets, then each pin and the net it takes
    new_nets = [output for _, _, _, output in gates]
    edits = []
    for name, role, inputs, output in gates:
        spare_name, pins = chosen[name]
        for net, pin_group in zip(inputs, pins):
            for pin in pin_group:
                edits.append((spare_name, pin, net))
        edits.append((spare_name, "Y", output))
    for role, pins in flop_inputs.items():
        for pin, net in pins.items():
            edits.append((flops[role], pin, net))
    for (instance, pin), net in takeovers:
        edits.append((instance, pin, net))

    # Scan: each pclk spare leaves its clk chain, which is joined round it, and joins the pclk chain
    # at the link nearest to it, away from the synchronizers
    pclk_list = list(chains[pclk_chain])
    for role in ("hold", "held"):
        flop = flops[role]
        scan_in = design.pin(flop, "SI")
        scan_out = design.pin(flop, "QN")
        for load, pin in netlist.net_loads.get(scan_out, []):
            if load == "port":
                fail(f"{flop} drives a port directly")
            edits.append((load, pin, scan_in))
        place = design.place(flop)
        best = None
        for index in range(1, len(pclk_list)):
            before, after = pclk_list[index - 1], pclk_list[index]
            if any("_sync." in name for name in (before, after)):
                continue
            middle = centroid([design.place(before), design.place(after)])
            distance = manhattan(middle, place)
            if best is None or distance < best[0]:
                best = (distance, index)
        index = best[1]
        after = pclk_list[index]
        after_net = next((net for (inst, pin, net) in reversed(edits) if inst == after and pin == "SI"),
                         design.pin(after, "SI"))
        edits.append((flop, "SI", after_net))
        edits.append((after, "SI", scan_out))
        pclk_list.insert(index, flop)
        log(f"{role}: {flop} joins the pclk chain before {after}, {best[0] / 1000:.1f} um away")

    # Lengths after the change
    lengths_after = dict(lengths_before)
    for role in ("hold", "held"):
        lengths_after[chain_of[flops[role]]] -= 1
        lengths_after[pclk_chain] += 1

    # The nets whose pins change, for the router
    previous = {}
    changed = set(new_nets)
    for instance, pin, net in edits:
        old = netlist.instances[instance]["pins"].get(pin)
        previous.setdefault((instance, pin), old)
        if old:
            changed.add(old)
        changed.add(net)

    # Report every used spare with its function, place and distance to its loads
    used = []
    for name, role, inputs, output in gates:
        spare_name = chosen[name][0]
        place = spares[spare_name]["place"]
        far = [manhattan(place, p) for p in [endpoint(*load) for load in loads[output]] if p is not None]
        used.append({"spare": spare_name, "cell": design.master(spare_name), "function": name, "role": role,
                     "x_um": place[0] / 1000, "y_um": place[1] / 1000,
                     "farthest_load_um": round(max(far) / 1000, 2) if far else None})
    registers = {"hold": "u_apb_regs.hold", "held": "u_apb_regs.held", "copy_hold": "u_config_sync.copy_hold",
                 "snapshot": "u_status_sync.copy_held"}
    for role, flop in flops.items():
        place = design.place(flop)
        sibling = design.place(design.register(targets[role][0]))
        used.append({"spare": flop, "cell": design.master(flop), "function": registers[role], "role": "flop",
                     "x_um": place[0] / 1000, "y_um": place[1] / 1000,
                     "farthest_load_um": round(manhattan(place, sibling) / 1000, 2), "chain": chain_of[flop]})

    upper_changed = sorted(net for net in changed if net in upper)
    log(f"changed nets with wires on M6 or M7: {len(upper_changed)} {' '.join(upper_changed)}")

    edit_text = f"# Written by flow/r13/patch.py from {os.path.basename(arguments.netlist)}\n"
    edit_text += "set eco_new_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n"
    edit_text += "set eco_edits {\n" + "".join(f"  {{{{{i}}} {p} {{{n}}}}}\n" for i, p, n in edits) + "}\n"
    write_if_changed(os.path.join(arguments.out, "edit.tcl"), edit_text)
    write_if_changed(os.path.join(arguments.out, "changed.nets"), "".join(f"{net}\n" for net in sorted(changed)))
    report = {"spares": used, "upper_changed": upper_changed, "chains_before": lengths_before,
              "chains_after": lengths_after, "pclk_chain": pclk_chain, "flops": flops, "registers": registers,
              "anchors": {key: value for key, value in anchors.items() if isinstance(value, str)},
              "edits": len(edits), "nets_changed": len(changed)}
    write_if_changed(os.path.join(arguments.out, "plan.json"), json.dumps(report, indent=2))
    log(f"{len(gates)} gates and {len(flops)} flops on spares, {len(edits)} pin edits, {len(changed)} nets change")
    log(f"chains after: {lengths_after}")


def main():
    parser = argparse.ArgumentParser(description="Map the HOLD control onto spare cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", help="sign-off configuration whose crossing entries must name the spare flops")
    plan(parser.parse_args())


if __name__ == "__main__":
    main()
