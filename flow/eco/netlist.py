"""Gate-level netlists and cell functions for the ECO scripts."""

import gzip
import random
import re


def open_text(path):
    path = str(path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty: pin directions and functions, and which cells hold state
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.area = 0.0


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        direction = function = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = match.group(1)
                    pin_depth = depth
                    direction = function = None
                if cell is not None and depth == cell_depth + 1:
                    if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", text):
                        cell.sequential = True
                    match = re.match(r"area\s*:\s*([0-9.eE+-]+)", text)
                    if match:
                        cell.area = float(match.group(1))
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        function = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "input":
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs[pin] = function
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def read_lef_pins(path, macro):
    """Input and output pins of one LEF macro (a hardened block)."""
    inputs, outputs = [], []
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif inside and words[0] == "PIN":
                pin = words[1]
            elif inside and pin and words[0] == "DIRECTION":
                (outputs if words[1].startswith("OUTPUT") else inputs).append(pin)
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    cell = Cell(macro)
    cell.inputs = inputs
    cell.outputs = {name: None for name in outputs}
    cell.sequential = True
    return cell


# Boolean functions as Python expressions over the input pins
def compile_function(function, inputs):
    text = function.replace("!", " not ").replace("'", "")
    text = re.sub(r"\*|&", " and ", text)
    text = re.sub(r"\+|\|", " or ", text)
    for pin in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(pin)}\b", f"v['{pin}']", text)
    text = text.replace(" not ", " ~")
    text = text.replace(" and ", " & ").replace(" or ", " | ")
    return eval(f"lambda v: {text}")


# Verilog netlists: one flat module of cell instances
class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


TOKEN = re.compile(r"\\\S+|\w+|\.|\(|\)|,|;|\[|\]|:|'|\{|\}")


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    ports = {"input": [], "output": []}
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [unescape(name) for name in match.group(5).replace("\n", " ").split(",") if name.strip()]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[match.group(1)].append(f"{name}[{bit}]")
                else:
                    ports[match.group(1)].append(name)
            continue
        if words[0] in ("module", "wire", "endmodule", "reg", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"netlist {path}: assign statements are not read")
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", body):
            items = [unescape(item) for item in pin_match.group(2).split(",")]
            for index, net in enumerate(items):
                pins[f"{pin_match.group(1)}[{len(items) - 1 - index}]"] = net
        body = re.sub(r"\.(\w+)\s*\(\s*\{[^}]*\}\s*\)", "", body)
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            net = unescape(pin_match.group(2))
            if net:
                pins[pin_match.group(1)] = net
        instances[name] = Instance(name, cell, pins)
    return instances, ports


class Design:
    """A flat netlist with its drivers and loads."""

    def __init__(self, path, cells):
        self.instances, self.ports = read_verilog(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for port in self.ports["input"]:
            self.driver[port] = ("port", port)
        for name in [name for name, instance in self.instances.items()
                     if not instance.pins and instance.cell not in cells]:
            del self.instances[name]
        for instance in self.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                raise SystemExit(f"no cell view for {instance.cell} ({instance.name})")
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def is_source(self, net):
        """A net driven by a port, a register, a macro or a tie cell."""
        owner, pin = self.driver.get(net, (None, None))
        if owner is None or owner == "port":
            return True
        cell = self.cells[self.instances[owner].cell]
        return cell.sequential or not cell.inputs

    def source_key(self, net):
        owner, pin = self.driver.get(net, (None, None))
        if owner is None:
            return ("undriven", net)
        if owner == "port":
            return ("port", net)
        cell = self.cells[self.instances[owner].cell]
        if not cell.inputs:
            return ("const", cell.outputs[pin])
        return ("reg", owner, pin)

    def endpoints(self):
        """Inputs of registers, macros and clock gates, and output ports."""
        points = {}
        for instance in self.instances.values():
            cell = self.cells[instance.cell]
            if cell.sequential:
                for pin in cell.inputs:
                    if pin in instance.pins:
                        points[(instance.name, pin)] = instance.pins[pin]
        for port in self.ports["output"]:
            points[("port", port)] = port
        return points


class Simulator:
    """Bit-parallel random simulation of a design's logic between sources."""

    def __init__(self, design, words, seed_values):
        self.design = design
        self.mask = (1 << words) - 1
        self.seed_values = seed_values
        self.values = {}
        self.functions = {}

    def source_value(self, key):
        if key[0] == "const":
            function = key[1]
            return self.mask if function.strip() in ("1", "1'b1") else 0
        if key not in self.seed_values:
            self.seed_values[key] = random.getrandbits(self.mask.bit_length())
        return self.seed_values[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            design = self.design
            if design.is_source(current):
                self.values[current] = self.source_value(design.source_key(current))
                stack.pop()
                continue
            owner, pin = design.driver[current]
            instance = design.instances[owner]
            cell = design.cells[instance.cell]
            missing = [instance.pins[name] for name in cell.inputs
                       if name in instance.pins and instance.pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell.name, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
            inputs = {name: self.values[instance.pins[name]] if name in instance.pins else 0
                      for name in cell.inputs}
            self.values[current] = self.functions[key](inputs) & self.mask
            stack.pop()
        return self.values[net]
