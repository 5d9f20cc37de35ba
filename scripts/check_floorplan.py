#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout."""

import argparse
import glob
import os
import re
import sys

# Targets of the specification
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
MIN_CHANNEL_UM = 14.0
CLK_CHAINS = 16
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
SIDES = [
    ("west", ["s_axis_*", "apb_*", "clk", "rst_n", "pclk", "presetn"]),
    ("east", ["m_axis_*"]),
    ("south", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
]
MACRO_ORDER = ["u_point_store", "u_hash_grid", "u_neighbors0", "u_neighbors1", "u_normals",
               "u_labels0 u_labels1", "u_labels2 u_labels3"]

# DEF orientations that turn the west edge of a macro east
MIRRORED = {"FN", "S"}


class Lef:
    """Sizes, classes and pin directions of the kit's cells and macros."""

    def __init__(self, folder):
        self.size = {}
        self.kind = {}
        self.pins = {}
        self.pin_x = {}
        for path in sorted(glob.glob(os.path.join(folder, "*.lef"))):
            self.read(path)

    def read(self, path):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.pins[macro] = {}
                    self.pin_x[macro] = set()
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and pin is None:
                    self.kind[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                    self.pin_x[macro].add(float(words[1]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in box.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu,
                            place.group(4), place.group(1))
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        self.directions = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = (layers, location, use.group(1) if use else "SIGNAL")
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.directions[name] = direction.group(1) if direction else None
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        self.special_layers = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise ValueError("no %s section" % name)
        return [part.strip() for part in re.split(r";\s*$", match.group(1), flags=re.M)
                if part.strip().startswith("-")]


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, ok, message):
        print("%s: %s" % ("pass" if ok else "FAIL", message))
        if not ok:
            self.failures += 1


def core_box(design, settings):
    margin = float(settings["CORE_MARGIN"])
    return (design.die[0] + margin, design.die[1] + margin,
            design.die[2] - margin, design.die[3] - margin)


def check_outline(check, start, placed, lef, settings):
    print("== outline and utilization")
    check.result(settings.get("CORE_UTILIZATION") == "%g" % UTILIZATION_PCT,
                 "CORE_UTILIZATION = %s, target %g" % (settings.get("CORE_UTILIZATION"), UTILIZATION_PCT))
    check.result(abs(1.0 / float(settings["CORE_ASPECT_RATIO"]) - ASPECT) < 1e-6,
                 "CORE_ASPECT_RATIO = %s, target 1/%g" % (settings["CORE_ASPECT_RATIO"], ASPECT))
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    check.result(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 "die %.3f x %.3f um, aspect %.4f (target %g +- %g)"
                 % (width, height, width / height, ASPECT, ASPECT_TOLERANCE))
    check.result(start.die == placed.die, "die unchanged since the start of placement")
    left, bottom, right, top = core_box(start, settings)
    core_area = (right - left) * (top - bottom)
    cells = macros = taps = 0.0
    for master, _ in start.components.values():
        w, h = lef.size[master]
        if lef.kind.get(master) == "BLOCK":
            macros += w * h
        elif master.startswith("TAPCELL"):
            taps += w * h
        else:
            cells += w * h
    utilization = 100.0 * (cells + macros) / core_area
    check.result(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 "utilization at the start of placement %.2f%% (cells %.0f um2, macros %.0f um2, "
                 "core %.0f um2; target %g +- %g); with taps %.2f%%"
                 % (utilization, cells, macros, core_area, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT,
                    100.0 * (cells + macros + taps) / core_area))


def macro_boxes(design, lef):
    boxes = {}
    for name, (master, location) in design.components.items():
        if lef.kind.get(master) != "BLOCK":
            continue
        owner = re.sub(r"[./]u_macro$", "", name.replace("\\", ""))
        w, h = lef.size[master]
        x, y, orient, status = location
        pins_west = min(lef.pin_x[master]) < w / 2
        facing = "west" if pins_west != (orient in MIRRORED) else "east"
        boxes[owner] = {"box": (x, y, x + w, y + h), "orient": orient, "status": status,
                        "facing": facing, "master": master}
    return boxes


def check_macros(check, placed, lef, settings):
    print("== macro row, channels and orientation")
    boxes = macro_boxes(placed, lef)
    left, bottom, right, top = core_box(placed, settings)
    check.result(len(boxes) == 9, "%d macros found, 9 expected" % len(boxes))
    for owner, macro in sorted(boxes.items()):
        check.result(macro["status"] in ("FIXED", "FIRM", "COVER"),
                     "%s is %s, pins face %s" % (owner, macro["status"], macro["facing"]))

    # Group the macros into columns and check their order from west to east
    columns = []
    for owner, macro in sorted(boxes.items(), key=lambda item: (item[1]["box"][0], -item[1]["box"][1])):
        if columns and abs(columns[-1][0]["box"][0] - macro["box"][0]) < 1e-3:
            columns[-1].append(dict(macro, owner=owner))
        else:
            columns.append([dict(macro, owner=owner)])
    order = [" ".join(m["owner"] for m in column) for column in columns]
    check.result(order == MACRO_ORDER, "columns from west to east: %s" % ", ".join(order))

    # Stand every column flush with the north edge of the core
    for column in columns:
        gap = top - max(m["box"][3] for m in column)
        check.result(0 <= gap < 0.048, "%s: %.3f um below the north edge" % (column[0]["owner"], gap))

    # Walk the gaps from west to east: a pin edge needs a channel, backs abut
    for column in columns:
        facing = {m["facing"] for m in column}
        check.result(len(facing) == 1, "%s: one orientation in the column" % column[0]["owner"])
    x = left
    for index, column in enumerate(columns):
        gap = column[0]["box"][0] - x
        west_name = "core edge" if index == 0 else columns[index - 1][0]["owner"]
        west_faces = "east" if index == 0 else columns[index - 1][0]["facing"]
        east_faces = column[0]["facing"]
        pins_in_gap = (west_faces == "east" and index > 0) + (east_faces == "west")
        if pins_in_gap:
            ok = gap >= MIN_CHANNEL_UM
            if index > 0:
                ok = ok and west_faces == "east" and east_faces == "west"
            check.result(ok, "channel of %.3f um between %s and %s, faced by %d pin edges"
                         % (gap, west_name, column[0]["owner"], pins_in_gap))
        else:
            check.result(abs(gap) < 1e-3 or gap >= MIN_CHANNEL_UM,
                         "backs of %s and %s %.3f um apart" % (west_name, column[0]["owner"], gap))
        x = max(m["box"][2] for m in column)
    gap = right - x
    check.result(columns[-1][0]["facing"] == "west" and (abs(gap) < 1e-3 or gap >= MIN_CHANNEL_UM),
                 "last column %.3f um from the east edge of the core" % gap)

    # Keep every row at least 14 um long, so that rows beside macros get taps too
    short = [row for row in placed.rows if row[2] - row[0] < MIN_CHANNEL_UM]
    check.result(not short, "%d rows, %d of them shorter than %g um"
                 % (len(placed.rows), len(short), MIN_CHANNEL_UM))


def check_pins(check, placed, settings):
    print("== pin sides and layers")
    x0, y0, x1, y1 = placed.die
    for side, patterns in SIDES:
        names = [name for name, (_, _, use) in placed.pins.items()
                 if use == "SIGNAL" and matches(name, patterns)]
        wrong = []
        for name in names:
            location = placed.pins[name][1]
            on_side = location is not None and {
                "west": location[0] - x0 < 0.1, "east": x1 - location[0] < 0.1,
                "south": location[1] - y0 < 0.1}[side]
            if not on_side:
                wrong.append(name)
        check.result(names and not wrong, "%d pins on the %s edge%s"
                     % (len(names), side, (", not: " + " ".join(wrong[:5])) if wrong else ""))
    sorted_names = {n for _, patterns in SIDES for n in placed.pins if matches(n, patterns)}
    others = [n for n, (_, _, use) in placed.pins.items() if use == "SIGNAL" and n not in sorted_names]
    check.result(not others, "signal pins without a side: %s" % (" ".join(others) or "none"))
    bad_layers = [n for n, (layers, _, use) in placed.pins.items()
                  if use == "SIGNAL" and not set(layers) <= set(SIGNAL_LAYERS)]
    check.result(not bad_layers, "signal pins on %s only%s" % ("..".join(SIGNAL_LAYERS[::5]),
                 (", not: " + " ".join(bad_layers[:5])) if bad_layers else ""))
    supply = {n: layers for n, (layers, _, use) in placed.pins.items() if use in ("POWER", "GROUND")}
    check.result(sorted(supply) == ["VDD", "VSS"] and all(set(l) == {"M9"} for l in supply.values()),
                 "supply pins VDD and VSS on M9 straps")

    print("== routing layers")
    check.result(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0]
                 and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
                 "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s"
                 % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    check.result(all(settings.get(key) in SIGNAL_LAYERS for key in ("IO_PLACER_H", "IO_PLACER_V")),
                 "pin layers %s and %s" % (settings.get("IO_PLACER_H"), settings.get("IO_PLACER_V")))
    check.result(set(POWER_LAYERS) <= placed.special_layers,
                 "power grid on %s" % " ".join(sorted(placed.special_layers)))


class Netlist:
    """Pin-level connectivity of the placed DEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net, pins in design.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.directions.get(pin) == "INPUT":
                    return ("PIN", pin)
            elif self.lef.pins.get(self.master(inst), {}).get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def reach(self, net):
        """Loads of a net, looking through buffers and inverters; output ports count as loads."""
        found = []
        nets = [net]
        while nets:
            for inst, pin in self.design.nets.get(nets.pop(), []):
                if inst == "PIN":
                    if self.design.directions.get(pin) == "OUTPUT":
                        found.append((inst, pin))
                elif self.lef.pins.get(self.master(inst), {}).get(pin) != "INPUT":
                    continue
                elif re.match(r"(BUF|HB|INV)", self.master(inst)):
                    nets.append(self.net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def crosses(self, flop, domain):
        """Whether a flop takes data from the other clock within three cells of its D pin."""
        pins = [(flop, "D")]
        for _ in range(3):
            inputs = []
            for inst, pin in pins:
                found = self.driver(self.net_of.get((inst, pin)))
                if found is None or found[0] == "PIN" or self.lef.kind.get(self.master(found[0])) == "BLOCK":
                    continue
                if found[0] in domain:
                    if domain[found[0]] != domain[flop]:
                        return True
                    continue
                inputs += [(found[0], p) for p, d in self.lef.pins[self.master(found[0])].items()
                           if d == "INPUT"]
            pins = inputs
        return False

    def source(self, inst, pin):
        """Follow an input back through buffers, inverters and clock gates."""
        while True:
            net = self.net_of.get((inst, pin))
            found = self.driver(net) if net else None
            if found is None or found[0] == "PIN":
                return found
            inst = found[0]
            master = self.master(inst)
            if master.startswith("ICG"):
                pin = "CLK"
            elif re.match(r"(BUF|HB|INV)", master):
                pin = "A"
            else:
                return found


def check_chains(check, placed, lef):
    print("== scan chains")
    netlist = Netlist(placed, lef)
    flops = [name for name, (master, _) in placed.components.items() if master.startswith("SDFH")]
    domain = {}
    for flop in [name for name, (master, _) in placed.components.items()
                 if re.match(r"(SDFH|DFFASRHQN)", master)]:
        found = netlist.source(flop, "CLK")
        domain[flop] = found[1] if found and found[0] == "PIN" else None
    check.result(all(domain.values()), "%d scan flops, each clocked from clk or pclk" % len(flops))

    seen = set()
    lengths = {}
    for index in range(CLK_CHAINS + 1):
        expected = "clk" if index < CLK_CHAINS else "pclk"
        chain = []
        gate = None
        loads = netlist.reach("scan_in[%d]" % index)
        while True:
            shifts = [inst for inst, pin in loads if pin == "SI"]
            if len(shifts) != 1 or shifts[0] in seen or shifts[0] in chain:
                break
            chain.append(shifts[0])
            loads = netlist.reach(netlist.net_of.get((shifts[0], "QN")))
        for inst, pin in loads:
            if inst != "PIN" and netlist.master(inst).startswith("AND2") \
                    and ("PIN", "scan_out[%d]" % index) in netlist.reach(netlist.net_of.get((inst, "Y"))):
                gate = inst
        problems = []
        if gate is None:
            problems.append("no gate to scan_out")
        elif netlist.source(gate, "B") != ("PIN", "scan_en"):
            problems.append("gate not on scan_en")
        if not chain:
            problems.append("no flops")
        elif any(domain.get(flop) != expected for flop in chain):
            problems.append("flops of another clock")
        if chain and netlist.crosses(chain[-1], domain):
            problems.append("ends on a flop that takes data from the other clock")
        check.result(not problems, "chain %d: %d flops on %s, scan_out gated by scan_en%s"
                     % (index, len(chain), expected, (": " + ", ".join(problems)) if problems else ""))
        lengths[index] = len(chain)
        seen.update(chain)
    clk_lengths = [lengths[i] for i in range(CLK_CHAINS)]
    check.result(max(clk_lengths) - min(clk_lengths) <= 1,
                 "clk chains balanced within one flop (%d to %d)" % (min(clk_lengths), max(clk_lengths)))
    check.result(seen == set(flops), "%d of %d scan flops on a chain" % (len(seen), len(flops)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="DEF after global placement")
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                        help="folder of the kit's LEF files")
    args = parser.parse_args()

    print("Reading %s, %s and %s" % (args.placed, args.start, args.config))
    lef = Lef(args.lef)
    if not lef.size:
        sys.exit("FAIL: no LEF files in %s" % args.lef)
    settings = read_settings(args.config)
    placed = Def(args.placed)
    start = Def(args.start)

    check = Checker()
    check_outline(check, start, placed, lef, settings)
    check_macros(check, placed, lef, settings)
    check_pins(check, placed, settings)
    check_chains(check, placed, lef)
    if check.failures:
        print("Floorplan check: %d failures" % check.failures)
        return 1
    print("Floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
