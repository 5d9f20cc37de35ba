"""Readers of the routed netlist, the Liberty pin directions and the sign-off's power outputs."""

import collections
import csv
import gzip
import json
import math
import re

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(%s) (%s)\}$' % (NUMBER, NUMBER))


class InputError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.clock_gate = False
        self.clock_pins = set()

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def _open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Pin directions, clock pins and the sequential and clock-gate kinds of every cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        try:
            with _open_text(path) as handle:
                for line in handle:
                    stripped = line.strip()
                    match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                    if match:
                        cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                        pin = None
                        continue
                    if cell is None:
                        continue
                    match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', stripped)
                    if match:
                        pin = match.group(2)
                        continue
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match and pin is not None:
                        cell.directions[pin] = match.group(1)
                        continue
                    if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped):
                        cell.sequential = True
                    elif stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif re.match(r"clock\s*:\s*true", stripped) and pin is not None:
                        cell.clock_pins.add(pin)
        except OSError as error:
            raise InputError("cannot read %s: %s" % (path, error))
    if not cells:
        raise InputError("no cell in the Liberty files %s" % " ".join(paths))
    return cells


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}

    def outputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.direction(master, pin) == "output"]

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            return None
        base = re.sub(r"\[\d+\]$", "", pin)
        return cell.directions.get(pin, cell.directions.get(base))


def _plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    """Ports, instances and the connections of a flat structural netlist."""
    netlist = Netlist()
    netlist.cells = cells
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    module = re.search(r"^module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise InputError("%s: no module" % path)
    body = module.group(2)

    # Ports, bit by bit
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        name = _plain(name)
        if high is None:
            netlist.ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                netlist.ports["%s[%d]" % (name, index)] = direction

    # Instances; declarations end at the first semicolon and carry no parenthesis
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in statement.finditer(body):
        master, name, pins_text = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = _plain(name)
        if master not in cells:
            raise InputError("%s: instance %s of %s, a cell that no Liberty file gives" % (path, name, master))
        pins = {}
        for pin, net in connection.findall(pins_text):
            net = _plain(net)
            if net:
                pins[pin] = net
        if name in netlist.instances:
            raise InputError("%s: instance %s twice" % (path, name))
        netlist.instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = netlist.direction(master, pin)
            if direction is None:
                raise InputError("%s: %s has no pin %s in Liberty (instance %s)" % (path, master, pin, name))
            if direction == "output":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    if not netlist.instances:
        raise InputError("%s: no instance" % path)
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers.setdefault(port, (None, port))
    return netlist


def read_activity(path):
    """Toggle rate (per second) and share of time high of each pin and port."""
    activity = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                line = line.rstrip("\n")
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY_LINE.match(line)
                if not match:
                    raise InputError("%s line %d: unparsed line: %s" % (path, number, line))
                name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not activity:
        raise InputError("%s holds no activity" % path)
    return activity


def read_power(path):
    """Internal, switching and leakage power of each instance, in watts."""
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != POWER_COLUMNS:
                raise InputError("%s: the header is %s, not %s" % (path, header, POWER_COLUMNS))
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(POWER_COLUMNS):
                    raise InputError("%s line %d: %d fields, not %d" % (path, number, len(fields), len(POWER_COLUMNS)))
                try:
                    values = [float(field) for field in fields[2:5]]
                except ValueError:
                    raise InputError("%s line %d: unparsed power in %s" % (path, number, "\t".join(fields)))
                if not all(math.isfinite(value) for value in values):
                    raise InputError("%s line %d: power that is not a number" % (path, number))
                rows[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if not rows:
        raise InputError("%s lists no instance" % path)
    return rows


def read_figures(path, names):
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError("cannot read the figures of %s: %s" % (path, error))
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError("%s has no figure %s" % (path, ", ".join(missing)))
    return figures


def rtl_base(register):
    """RTL variable of a register instance, its bit indices and the synthesis suffix taken off."""
    name = register.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(register):
    match = re.match(r"(u_\w+)", register)
    return match.group(1) if match else "no unit"
