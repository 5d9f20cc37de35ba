# Gate netlist for the ECO

import gzip
import re
from collections import defaultdict


# Read the pin directions and output functions of the kit's cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = _group(text, match.end() - 1)
            sequential = re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = _group(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential or name.startswith("fakeram"), "pins": pins}
    return cells


def _group(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group in Liberty")


# Turn a Liberty function into a Python expression over the pins
def compile_function(function, pins):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s+\(", ") & (", text)
    tokens = re.findall(r"[A-Za-z_]\w*|[~&|^()01]", text)
    expression = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if token not in pins:
                raise ValueError(f"function '{function}' names unknown pin {token}")
            expression.append(f"v[{token!r}]")
        elif token == "1":
            expression.append("-1")
        else:
            expression.append(token)
    source = " ".join(expression)
    # Two operands side by side mean AND in Liberty
    source = re.sub(r"(\]|\))\s+(v\[|\(|~)", r"\1 & \2", source)
    return eval("lambda v: " + source)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.net_loads = defaultdict(list)
        self.net_driver = {}
        with open(path) as source:
            text = source.read()
        module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
        self.name = module.group(1)
        body = module.group(3)
        for direction, width, names in re.findall(r"\n\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for master, name, connections in re.findall(
                r"\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((\s*\..*?)\);", body, re.S):
            if master in ("input", "output", "wire", "inout", "module"):
                continue
            if name.startswith("\\"):
                name = name[1:]
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip()
                if net.startswith("\\"):
                    net = net[1:]
                if net:
                    pins[pin] = net
            self.instances[name] = {"master": master, "pins": pins}

    # Connect pins to nets by direction
    def bind(self, cells):
        self.cells = cells
        missing = set()
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                missing.add(instance["master"])
                continue
            for pin, net in instance["pins"].items():
                direction = cell["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    self.net_driver[net] = (name, pin)
                else:
                    self.net_loads[net].append((name, pin))
        if missing:
            raise ValueError("cells without a Liberty view: " + " ".join(sorted(missing)))
        for port, direction in self.ports.items():
            if direction == "input":
                self.net_driver[port] = ("port", port)
            else:
                self.net_loads[port].append(("port", port))

    def is_sequential(self, name):
        return self.cells[self.instances[name]["master"]]["sequential"]

    def outputs(self, name):
        pins = self.cells[self.instances[name]["master"]]["pins"]
        return [(pin, net) for pin, net in self.instances[name]["pins"].items() if pins.get(pin, ("input",))[0] == "output"]

    def inputs(self, name):
        pins = self.cells[self.instances[name]["master"]]["pins"]
        return [(pin, net) for pin, net in self.instances[name]["pins"].items() if pins.get(pin, ("input",))[0] != "output"]

    # Order the combinational cells so that each comes after its drivers
    def levelize(self):
        pending = {}
        order = []
        ready = []
        for name in self.instances:
            if self.is_sequential(name):
                continue
            count = 0
            for _, net in self.inputs(name):
                driver = self.net_driver.get(net)
                if driver and driver[0] != "port" and not self.is_sequential(driver[0]):
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        while ready:
            name = ready.pop()
            order.append(name)
            for _, net in self.outputs(name):
                for load, _ in self.net_loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            raise ValueError(f"combinational loop: {len(pending) - len(order)} cells unordered")
        self.order = order
        self.functions = {}
        for name in order:
            master = self.instances[name]["master"]
            pins = self.cells[master]["pins"]
            for pin, (direction, function) in pins.items():
                if direction == "output" and function is not None:
                    key = (master, pin)
                    if key not in self.functions:
                        self.functions[key] = compile_function(function, pins)

    # Evaluate every net for the given source values (ints used as bit vectors)
    def simulate(self, sources, default):
        values = dict(sources)
        for name in self.order:
            instance = self.instances[name]
            pin_values = {pin: values.get(net, default(net)) for pin, net in instance["pins"].items()}
            for pin, net in self.outputs(name):
                function = self.functions.get((instance["master"], pin))
                if function is None:
                    values[net] = default(net)
                else:
                    values[net] = function(pin_values)
        return values

    # Cells in the fan-in of a net, up to sequential cells and ports
    def fanin(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.net_driver.get(current)
            if not driver or driver[0] == "port" or self.is_sequential(driver[0]) or driver[0] in seen:
                continue
            seen.add(driver[0])
            stack.extend(n for _, n in self.inputs(driver[0]))
        return seen

    # Cells in the fan-out of a net, up to sequential cells and ports
    def fanout(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for load, _ in self.net_loads.get(current, []):
                if load == "port" or load in seen or self.is_sequential(load):
                    continue
                seen.add(load)
                stack.extend(n for _, n in self.outputs(load))
        return seen
