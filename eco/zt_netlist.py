import glob
import gzip
import os
import pickle
import re

SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(")


def liberty_files():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(f"{folder}/asap7sc7p5t_*_{flavor}_SS_nldm_*.lib*"))
    files = [name for name in files if "FAKE" not in name]
    files += [f"{folder}/{ram}.lib" for ram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]
    return files


def read_liberty(paths):
    """Cells as {name: {"pins": {pin: direction}, "functions": {pin: text}, "sequential": bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            depth = 0
            cell_depth = pin_depth = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = {"pins": {}, "functions": {}, "sequential": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None and SEQUENTIAL.match(line):
                    cell["sequential"] = True
                if pin is not None:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        cell["pins"][pin] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match:
                        cell["functions"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def cells_cached(folder):
    path = os.path.join(folder, "cells.pickle")
    if os.path.exists(path):
        return pickle.load(open(path, "rb"))
    cells = read_liberty(liberty_files())
    os.makedirs(folder, exist_ok=True)
    pickle.dump(cells, open(path, "wb"))
    return cells


def python_expression(text):
    """A Liberty function as a Python expression over bit vectors v[pin], all ones being mask."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression():
        nonlocal position
        terms = [term()]
        while peek() in ("+", "|"):
            position += 1
            terms.append(term())
        return "(" + " | ".join(terms) + ")"

    def term():
        nonlocal position
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                position += 1
            factors.append(exclusive())
        return "(" + " & ".join(factors) + ")"

    def exclusive():
        nonlocal position
        factors = [unary()]
        while peek() == "^":
            position += 1
            factors.append(unary())
        return "(" + " ^ ".join(factors) + ")"

    def unary():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            return f"(mask ^ {unary()})"
        if token == "(":
            inner = expression()
            position += 1
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        return f"v[{token!r}]"

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed Liberty function {text}")
    return result


_compiled = {}


def evaluate(function, inputs, mask):
    if function not in _compiled:
        _compiled[function] = compile(python_expression(function), function, "eval")
    return eval(_compiled[function], {"mask": mask}, {"v": inputs})


def field_vector(position, width):
    """Bit vector over width patterns that holds bit position of each pattern's index."""
    run = 1 << position
    vector = ((1 << run) - 1) << run
    period = 2 * run
    while period < width:
        vector |= vector << period
        period *= 2
    return vector & ((1 << width) - 1)


def register_name(instance):
    """u_x.count[3] from the instance u_x.count[3]$_DFFE_PP_."""
    return instance.split("$", 1)[0]


class Netlist:
    """A flat gate-level netlist: instances with their cell and pin connections."""

    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = {}

    @classmethod
    def read(cls, path, cells):
        netlist = cls(cells)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?(.*)$", statement, re.S)
            if match:
                if match.group(1) != "wire":
                    for name in cls._names(match.group(3), match.group(2)):
                        netlist.ports[name] = match.group(1)
                continue
            if statement.startswith("assign"):
                match = re.match(r"assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
                if not match:
                    raise ValueError(f"unparsed assignment: {statement[:120]}")
                netlist.instances[f"assign:{cls._net(match.group(1))}"] = (
                    "assign", {"A": cls._net(match.group(2)), "Y": cls._net(match.group(1))})
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            cell, name, pins = match.group(1), cls._net(match.group(2)), match.group(3)
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    parts = [cls._net(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1] + " ")]
                    for index, net in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = net
                elif value:
                    connections[pin] = cls._net(value)
            netlist.instances[name] = (cell, connections)
        netlist.index()
        return netlist

    @staticmethod
    def _net(text):
        text = text.strip()
        return text[1:] if text.startswith("\\") else text

    @staticmethod
    def _names(text, bus):
        names = []
        for name in text.split(","):
            name = Netlist._net(name)
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                names += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                names.append(name)
        return names

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "Y" else "input"
        pins = self.cells[cell]["pins"] if cell in self.cells else {}
        return pins.get(pin.split("[")[0], "input")

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.direction(cell, pin) == "output":
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_leaf(self, instance):
        cell = self.instances[instance][0]
        if cell == "assign":
            return False
        return cell not in self.cells or self.cells[cell]["sequential"] or not self.cells[cell]["functions"]

    def registers(self):
        """Register name to instance, for every sequential cell."""
        found = {}
        for name, (cell, connections) in self.instances.items():
            if cell in self.cells and self.cells[cell]["sequential"] and "D" in connections:
                found[register_name(name)] = name
        return found

    def leaf_key(self, net):
        """A name for a leaf net that is the same in another netlist of the same design."""
        driver = self.drivers.get(net)
        if driver is None:
            return f"port:{net}" if net in self.ports else f"undriven:{net}"
        instance, pin = driver
        cell = self.instances[instance][0]
        if cell in self.cells and self.cells[cell]["sequential"]:
            return f"state:{register_name(instance)}:{pin}"
        return f"pin:{instance}/{pin}"

    def cone(self, nets):
        """Combinational instances behind the nets, in evaluation order, and the leaf nets."""
        order = []
        done = set()
        leaves = set()
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                driver = self.drivers.get(net)
                if driver is None or self.is_leaf(driver[0]):
                    leaves.add(net)
                    continue
                instance = driver[0]
                if instance in done:
                    continue
                if expanded:
                    done.add(instance)
                    order.append(instance)
                    continue
                stack.append((net, True))
                cell, connections = self.instances[instance]
                for pin, input_net in connections.items():
                    if self.direction(cell, pin) == "input":
                        stack.append((input_net, False))
        return order, leaves

    def simulate(self, order, values, mask, override=None):
        """Values of the nets behind the given leaf values, as bit vectors; override sets
        chosen input pins, as {(instance, pin): vector}."""
        values = dict(values)
        for instance in order:
            cell, connections = self.instances[instance]
            if cell == "assign":
                values[connections["Y"]] = values[connections["A"]]
                continue
            library = self.cells[cell]
            inputs = {pin: values[net] for pin, net in connections.items()
                      if library["pins"].get(pin) == "input"}
            if override:
                for (target, pin), vector in override.items():
                    if target == instance:
                        inputs[pin] = vector
            for pin, function in library["functions"].items():
                if pin in connections and library["pins"].get(pin) == "output":
                    values[connections[pin]] = evaluate(function, inputs, mask)
        return values

    def fanout_sinks(self, instance, memo):
        """Sequential pins and ports that the instance's outputs reach through logic."""
        if instance in memo:
            return memo[instance]
        memo[instance] = set()
        sinks = set()
        cell, connections = self.instances[instance]
        for pin, net in connections.items():
            if self.direction(cell, pin) != "output":
                continue
            if net in self.ports:
                sinks.add(f"port:{net}")
            for load, load_pin in self.loads.get(net, []):
                if self.is_leaf(load):
                    sinks.add(f"{load}/{load_pin}")
                else:
                    sinks |= self.fanout_sinks(load, memo)
        memo[instance] = sinks
        return sinks
