#!/usr/bin/env python3
# Admit term and ID of release 1.4 on release 1.3's spare cells

import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "r13"))
sys.path.insert(0, os.path.join(HERE, "..", "eco"))
import patch as r13  # noqa: E402
from netlist import Netlist  # noqa: E402

PREFIX = "eco_r14_"


def log(message):
    print(f"patch14: {message}", flush=True)


def fail(message):
    raise SystemExit(f"patch14: {message}")


# Whether a net's combinational fan-in reaches any of the given input ports
def reaches(netlist, net, ports):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in ports:
            return True
        driver = netlist.net_driver.get(current)
        if not driver or driver[0] == "port" or driver[0] in seen or netlist.is_sequential(driver[0]):
            continue
        seen.add(driver[0])
        stack.extend(n for _, n in netlist.inputs(driver[0]))
    return False


# Nets of the start layout that the change takes, each checked against the structure it expects
def find_anchors(design):
    netlist = design.netlist
    anchors = {}

    # Input ready: D = AOI221(full terms, not_allowed & first_next_next, hold | reset)
    ready = design.register("u_point_input_port.ready")
    gate = design.driver(design.pin(ready, "D"), ["AOI221"])
    first_next = design.register("u_point_input_port.first_next")
    first_next_d = design.driver(design.pin(first_next, "D"), ["OR2"])
    next_first = design.pin(gate, "B2")
    if next_first not in (design.pin(first_next_d, "A"), design.pin(first_next_d, "B")):
        fail("ready's B2 is not first_next's next state")
    not_allowed = design.driver(design.pin(gate, "B1"), ["OR4"])

    # The OR4 of the terms that bar a first beat: take its one input that no port input reaches
    flag = design.pin(design.register("u_point_input_port.first_beat_accepted"), "D")
    late = [port for port in netlist.ports if netlist.ports[port] == "input" and port.startswith("s_axis_t")]
    early = []
    for pin in ("A", "B", "C", "D"):
        net = design.pin(not_allowed, pin)
        if net == flag:
            continue
        if not reaches(netlist, net, late):
            early.append((pin, net))
    if len(early) != 1:
        fail(f"the barring OR4 {not_allowed} has {len(early)} inputs free of the stream ports, not one")
    anchors["bar_pin"] = (not_allowed, early[0][0])
    anchors["bar_early"] = early[0][1]
    anchors["first_beat_accepted"] = design.true_value("u_point_input_port.first_beat_accepted")

    # Read data bits 0 to 2: release 1.3's read strobe and low-index terms, and each bit's next state.
    # Bit 1 takes index 0 through release 1.3's AO22 of paddr[3] and ~HELD, whose B pair is still
    # tied low, so that its output net and release 1.3's nets above M5 keep their pins.
    for net in ("eco_read_strobe", "eco_read_low", "eco_read_not_held", "eco_prdata1_next"):
        if net not in netlist.net_driver:
            fail(f"release 1.3's net {net} is missing")
    anchors["read_strobe"] = "eco_read_strobe"
    anchors["read_low"] = "eco_read_low"
    anchors["paddr3"] = design.port_net("apb_paddr[3]")
    not_held = design.driver("eco_read_not_held", ["AO22"])
    for pin in ("B1", "B2"):
        if not design.pin(not_held, pin).startswith("spare_"):
            fail(f"{not_held} has {pin} on {design.pin(not_held, pin)}, not on a tie net")
    anchors["not_held_gate"] = not_held
    bit1 = design.register("u_apb_regs.prdata[1]")
    if design.pin(bit1, "D") != "eco_prdata1_next":
        fail("prdata[1] is not on release 1.3's eco_prdata1_next")
    bit0 = design.register("u_apb_regs.prdata[0]")
    anchors["prdata0_register"] = bit0
    anchors["prdata0_next"] = design.pin(bit0, "D")
    bit2 = design.register("u_apb_regs.prdata[2]")
    anchors["prdata2_register"] = bit2
    anchors["prdata2_before"] = design.pin(design.driver(design.pin(bit2, "D"), ["INV"]), "A")
    return anchors


# The change as gates: (name, role, inputs, output net). The free spares beside the input port's
# and the read data's registers are NOR, NAND, AOI, OAI and inverters, so each OR and AND is a NOR
# or NAND with an inverter.
def build_gates(anchors):
    return [
        ("admit_bar_n", "nor2", [anchors["bar_early"], anchors["first_beat_accepted"]], PREFIX + "admit_bar_n"),
        ("admit_bar", "inv", [PREFIX + "admit_bar_n"], PREFIX + "admit_bar"),
        ("read_low_n", "nand2", [anchors["read_strobe"], anchors["read_low"]], PREFIX + "read_low_n"),
        ("read_id", "nor2", [PREFIX + "read_low_n", anchors["paddr3"]], PREFIX + "read_id"),
        ("read_id_n", "inv", [PREFIX + "read_id"], PREFIX + "read_id_n"),
        ("id_bit0_old_n", "inv", [anchors["prdata0_next"]], PREFIX + "prdata0_old_n"),
        ("id_bit0", "nor2", [PREFIX + "prdata0_old_n", PREFIX + "read_id"], PREFIX + "prdata0_next"),
        ("id_bit2", "nand2", [anchors["prdata2_before"], PREFIX + "read_id_n"], PREFIX + "prdata2_next"),
    ]


ROLES = {
    "inv": [("inv", [["A"]])],
    "nand2": [("nand", [["A"], ["B"]]), ("oai", [["A1"], ["B1"]])],
    "nor2": [("nor", [["A"], ["B"]]), ("aoi", [["A1", "A2"], ["B1", "B2"]])],
}


def plan(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    cells = r13.order_plan.load_cells(os.path.join(arguments.out, "cells.pickle"))
    log(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    netlist.bind(cells)
    places, _ = r13.read_places(arguments.def_file)
    upper = r13.read_upper_nets(arguments.def_file)
    design = r13.Design(netlist, places)

    # Free spare gates: no output net and every input still on a spare tie net
    spares = {}
    used = 0
    for name in netlist.instances:
        match = r13.SPARE.match(name)
        if not match or match.group(2) in ("tie", "flop"):
            continue
        pins = netlist.instances[name]["pins"]
        if any(pin in pins for pin in ("Y", "QN")) or \
                any(not net.startswith("spare_") for pin, net in pins.items() if pin not in ("Y", "QN")):
            used += 1
            continue
        spares[name] = {"group": int(match.group(1)), "kind": match.group(2), "place": design.place(name)}
    log(f"{len(spares)} free spare gates, {used} in use")

    anchors = find_anchors(design)
    for key, value in sorted(anchors.items()):
        log(f"anchor {key}: {value}")
    gates = build_gates(anchors)
    outputs = {output: name for name, _, _, output in gates}

    # Each gate's loads, and the existing pins that the new nets take over
    takeovers = [
        (anchors["bar_pin"], PREFIX + "admit_bar"),
        ((anchors["prdata0_register"], "D"), PREFIX + "prdata0_next"),
        ((anchors["not_held_gate"], "B1"), PREFIX + "read_id"),
        ((anchors["not_held_gate"], "B2"), PREFIX + "read_id"),
        ((anchors["prdata2_register"], "D"), PREFIX + "prdata2_next"),
    ]
    loads = {output: [] for _, _, _, output in gates}
    for name, role, inputs, output in gates:
        for net in inputs:
            if net in loads:
                loads[net].append(("gate", name))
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
            target = r13.centroid(points)
            taken = {spare for spare, _ in chosen.values()}
            best = None
            for kind, pins in ROLES[role]:
                for spare_name, spare in spares.items():
                    if spare["kind"] != kind or spare_name in taken:
                        continue
                    distance = r13.manhattan(spare["place"], target)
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
    for (instance, pin), net in takeovers:
        edits.append((instance, pin, net))

    # The nets whose pins change, for the router
    changed = set(new_nets)
    for instance, pin, net in edits:
        old = netlist.instances[instance]["pins"].get(pin)
        if old:
            changed.add(old)
        changed.add(net)

    used_spares = []
    for name, role, inputs, output in gates:
        spare_name = chosen[name][0]
        place = spares[spare_name]["place"]
        far = [r13.manhattan(place, p) for p in [endpoint(*load) for load in loads[output]] if p is not None]
        used_spares.append({"spare": spare_name, "cell": design.master(spare_name), "function": name, "role": role,
                            "x_um": place[0] / 1000, "y_um": place[1] / 1000,
                            "farthest_load_um": round(max(far) / 1000, 2) if far else None})
        log(f"{name} ({role}) on {spare_name} at ({place[0] / 1000:.2f}, {place[1] / 1000:.2f}) um")

    chains = r13.order_plan.scan_chains(netlist)
    lengths = {port: len(chain) for port, chain in sorted(chains.items())}
    upper_changed = sorted(net for net in changed if net in upper)
    log(f"changed nets with wires on M6 or M7: {len(upper_changed)} {' '.join(upper_changed)}")

    edit_text = f"# Written by flow/r14/patch.py from {os.path.basename(arguments.netlist)}\n"
    edit_text += "set eco_new_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n"
    edit_text += "set eco_edits {\n" + "".join(f"  {{{{{i}}} {p} {{{n}}}}}\n" for i, p, n in edits) + "}\n"
    r13.write_if_changed(os.path.join(arguments.out, "edit.tcl"), edit_text)
    r13.write_if_changed(os.path.join(arguments.out, "changed.nets"), "".join(f"{net}\n" for net in sorted(changed)))
    report = {"spares": used_spares, "upper_changed": upper_changed, "chains_before": lengths,
              "chains_after": lengths, "flops": {}, "registers": {},
              "anchors": {key: value if isinstance(value, str) else "/".join(value) for key, value in anchors.items()},
              "free_spares_before": len(spares), "edits": len(edits), "nets_changed": len(changed)}
    r13.write_if_changed(os.path.join(arguments.out, "plan.json"), json.dumps(report, indent=2))
    log(f"{len(gates)} gates on spares, no flop, {len(edits)} pin edits, {len(changed)} nets change")


def main():
    parser = argparse.ArgumentParser(description="Map release 1.4's admit term and ID onto spare cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    plan(parser.parse_args())


if __name__ == "__main__":
    main()
