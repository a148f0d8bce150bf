#!/usr/bin/env python3
"""ECO spare cells of a routed level: area, tie wiring, reach from the registers, the netlist against the DEF,
and the spares that an ECO used against its table."""

import argparse
import math
import re
import sys
from collections import defaultdict

from layout_data import CheckError, run

SPARE_PREFIX = "eco_spare_"
SPARE_NAME = re.compile(r"^eco_spare_m(\d{2})_([a-z0-9]+)_(\d+)$")
FLOP = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(LO|HI)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FUNCTION = re.compile(r"^(.*?)x(?:\d|p)")

# Top-level DEF sections that the check does not need, skipped to their END
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "SPECIALNETS", "GROUPS", "BLOCKAGES",
                    "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([NSEW]|F[NSEW])\b")
NET_PINS = re.compile(r"^(?:\(\s*\S+\s+\S+\s*\)\s*)*$")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# Lines past this count of one kind are summed up, not listed
LISTED = 100


def def_name(text):
    return text.replace("\\", "")


def read_lef(paths):
    """Size, class and signal pins with their direction of each cell."""
    cells = {}
    for path in paths:
        name = pin = None
        try:
            handle = open(path)
        except OSError:
            raise CheckError(f"missing cell LEF {path}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and pin is None:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not cells:
        raise CheckError(f"no cells in {' '.join(paths)}")
    return cells


def signal_pins(cell, master):
    """Inputs and outputs of a cell. A tie cell's output has no direction in the kit's LEF."""
    inputs, outputs = [], []
    for pin, facts in cell["pins"].items():
        if facts["use"] in ("POWER", "GROUND"):
            continue
        direction = facts["direction"]
        if direction is None and TIE.match(master):
            direction = "OUTPUT"
        if direction == "INPUT":
            inputs.append(pin)
        elif direction == "OUTPUT":
            outputs.append(pin)
        else:
            raise CheckError(f"pin {pin} of {master} has direction {direction} in the LEF")
    return inputs, outputs


class Layout:
    """Design name, units, every component and the nets that touch a spare, from the final DEF."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.nets = {}
        self.sections = set()
        try:
            handle = open(path)
        except OSError:
            raise CheckError(f"missing DEF {path} (the spares are placed after the cells, so the level must be routed)")
        with handle:
            self.lines = enumerate(handle, 1)
            for number, line in self.lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "COMPONENTS":
                    self.sections.add("COMPONENTS")
                    self._section(words, number, self._component, whole=True)
                elif words[0] == "NETS":
                    self.sections.add("NETS")
                    self._section(words, number, self._net, whole=False)
                elif words[0] in SKIPPED_SECTIONS:
                    self._skip(words[0], number)
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    self.sections.add("END DESIGN")
                    break
                elif words[0] == "DESIGN":
                    self.design = words[1]
                elif words[0] == "UNITS":
                    match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line.strip())
                    if not match:
                        raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
                    self.units = float(match.group(1))
                elif not (re.match(r"^[A-Z]+$", words[0]) and line.rstrip().endswith(";")):
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if not self.sections and not self.design:
            raise CheckError(f"{path} is empty or not a DEF")
        for needed in ("COMPONENTS", "NETS", "END DESIGN"):
            if needed not in self.sections:
                raise CheckError(f"{path} has no {needed}")
        if self.units is None or self.design is None:
            raise CheckError(f"{path} has no UNITS DISTANCE MICRONS or DESIGN")
        if not self.components:
            raise CheckError(f"{path} has no components")

    def _skip(self, section, first):
        for number, line in self.lines:
            if line.split()[:2] == ["END", section]:
                return
        raise CheckError(f"{self.path}:{first}: no END {section}")

    def _section(self, words, first, take, whole):
        """Each statement of a section up to its semicolon, counted against the section's header."""
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise CheckError(f"{self.path}:{first}: unparsed line: {' '.join(words)[:80]}")
        declared = int(words[1])
        count = 0
        text, start = "", first
        for number, line in self.lines:
            stripped = line.strip()
            if not stripped:
                continue
            if not text and stripped.split()[:2] == ["END", words[0]]:
                if count != declared:
                    raise CheckError(f"{self.path}:{first}: {words[0]} declares {declared} and holds {count}")
                return
            if not text:
                if not stripped.startswith("- "):
                    raise CheckError(f"{self.path}:{number}: unparsed line: {stripped[:80]}")
                start = number
            # Only a net's pins are kept, so its routing is read past up to
            # the closing semicolon.
            if whole or "+" not in text:
                text += " " + stripped
            if stripped.endswith(";"):
                take(text.strip(), start)
                count += 1
                text = ""
        raise CheckError(f"{self.path}:{first}: no END {words[0]}")

    def _component(self, item, number):
        words = item.split()
        if len(words) < 4 or words[0] != "-" or not (words[3] in ("+", ";")):
            raise CheckError(f"{self.path}:{number}: unparsed component: {item[:80]}")
        place = PLACEMENT.search(item)
        self.components[def_name(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) / self.units if place else None,
            "y": int(place.group(3)) / self.units if place else None,
            "orient": place.group(4) if place else None,
        }

    def _net(self, item, number):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{self.path}:{number}: unparsed net: {item[:80]}")
        head = item[1:].lstrip()[len(words[1]):].split("+")[0].rstrip().rstrip(";")
        if not NET_PINS.match(head.strip()):
            raise CheckError(f"{self.path}:{number}: unparsed net: {item[:80]}")
        members = [(def_name(owner), def_name(pin)) for owner, pin in NET_PIN.findall(head)]
        if any(owner.startswith(SPARE_PREFIX) for owner, _ in members):
            self.nets[def_name(words[1])] = members


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.scan = TOKEN.finditer(text)
        self.ahead = None
        self._advance()

    def _advance(self):
        for match in self.scan:
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail("unexpected character")
            self.ahead = match
            return
        self.ahead = None

    def fail(self, what):
        position = self.ahead.start() if self.ahead else len(self.text)
        number = self.text.count("\n", 0, position) + 1
        line = self.text.splitlines()[number - 1] if self.text.splitlines() else ""
        raise CheckError(f"{self.path}:{number}: {what}: {line.strip()[:80]}")

    def peek(self):
        return self.ahead.group() if self.ahead else None

    def take(self, expected=None):
        if self.ahead is None:
            self.fail("unexpected end")
        word = self.ahead.group()
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}'")
        self._advance()
        return word

    def name(self):
        if self.ahead is None or self.ahead.lastgroup not in ("name", "escaped"):
            self.fail("expected a name")
        return self.take().lstrip("\\")

    def until(self, mark):
        while self.take() != mark:
            pass

    def expression(self):
        """A port connection up to its closing parenthesis, as one string."""
        parts, depth = [], 0
        while True:
            word = self.peek()
            if word == ")" and depth == 0:
                return "".join(parts) or None
            self.take()
            if word in ("(", "{", "["):
                depth += 1
            elif word in (")", "}", "]"):
                depth -= 1
            parts.append(word.lstrip("\\"))


def read_netlist(path, module, watched):
    """Masters and pin nets of the spares, and every cell pin on a watched net, in one module."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        raise CheckError(f"missing netlist {path}")
    if not text.strip():
        raise CheckError(f"{path} is empty")
    text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group()), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = Tokens(path, text)

    spares, members, found = {}, defaultdict(list), False
    while tokens.peek() is not None:
        tokens.take("module")
        name = tokens.name()
        tokens.until(";")
        while True:
            word = tokens.peek()
            if word == "endmodule":
                tokens.take()
                break
            if word in DECLARATIONS:
                tokens.until(";")
                continue
            master = tokens.name()
            if tokens.peek() == "#":
                tokens.take()
                tokens.take("(")
                tokens.until(")")
            instance = tokens.name()
            tokens.take("(")
            pins = {}
            while tokens.peek() != ")":
                tokens.take(".")
                pin = tokens.name()
                tokens.take("(")
                pins[pin] = tokens.expression()
                tokens.take(")")
                if tokens.peek() == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            if name != module:
                continue
            if instance.startswith(SPARE_PREFIX):
                spares[instance] = {"master": master, "pins": pins}
            for pin, net in pins.items():
                if net in watched:
                    members[net].append((instance, pin))
        found |= name == module
    if not found:
        raise CheckError(f"{path} has no module {module}")
    return spares, members


USED_HEADER = ["spare", "cell", "role", "connections"]
CONNECTION = re.compile(r"^([A-Za-z0-9_]+)=(\S+)$")


def read_used(path):
    """Rows of the ECO's table of the spares that it used: cell, role and each pin's net (None if open)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise CheckError(f"missing table of used spares {path}")
    if not lines or lines[0].split("\t") != USED_HEADER:
        raise CheckError(f"{path}:1: the header is not '{chr(9).join(USED_HEADER)}'")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
        spare, master, role, connections = (field.strip() for field in fields)
        pins = {}
        for item in connections.split():
            match = CONNECTION.match(item)
            if not match or match.group(1) in pins:
                raise CheckError(f"{path}:{number}: unparsed connection {item}")
            net = def_name(match.group(2))
            pins[match.group(1)] = None if net == "-" else net
        if def_name(spare) in used:
            raise CheckError(f"{path}:{number}: {spare} is listed twice")
        used[def_name(spare)] = {"master": master, "role": role, "pins": pins}
    return used


HOLD_HEADER = ["instance", "dont_touch", "status"]
HELD = {"LOCKED", "FIRM"}


def read_hold(path):
    """dont_touch and placement status of each spare, as the routed database holds them."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        raise CheckError(f"missing table of spare holds {path}")
    if not lines or lines[0].split("\t") != HOLD_HEADER:
        raise CheckError(f"{path}:1: the header is not '{chr(9).join(HOLD_HEADER)}'")
    hold = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
        hold[def_name(fields[0])] = {"dont_touch": fields[1] == "1", "status": fields[2]}
    return hold


def centre(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def percentile(values, share):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the standard cells' LEFs")
    parser.add_argument("--spare-share", type=float, required=True, help="spare area limit, percent of cells")
    parser.add_argument("--module-reach", type=float, required=True, help="register to spare module limit, um")
    parser.add_argument("--function-area", type=float, required=True, help="function cell area limit, um2")
    parser.add_argument("--used", help="the ECO's table of the spares that it used")
    parser.add_argument("--hold", help="dont_touch and placement status of each spare, from the database")
    args = parser.parse_args()
    level = args.level
    used = read_used(args.used) if args.used else {}
    hold = read_hold(args.hold) if args.hold else None

    cells = read_lef(args.lef)
    layout = Layout(args.def_file)
    unknown = sorted({c["master"] for c in layout.components.values()
                      if c["master"] not in cells and KIT_CELL.search(c["master"])})
    if unknown:
        raise CheckError(f"no cell LEF holds {', '.join(unknown[:3])}")
    watched = set(layout.nets)
    listed, netlist_members = read_netlist(args.netlist, layout.design, watched)
    missing_size = sorted({c["master"] for c in layout.components.values()
                           if c["master"] in cells and cells[c["master"]]["size"] is None})
    if missing_size:
        raise CheckError(f"no SIZE in the LEF for {', '.join(missing_size[:3])}")

    # Standard cells: every component of a cell LEF but taps, fill and decaps
    standard = {n: c for n, c in layout.components.items()
                if c["master"] in cells and not PHYSICAL.match(c["master"])}
    area = {n: cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for n, c in standard.items()}
    standard_area = sum(area.values())
    spares = {n: c for n, c in layout.components.items() if n.startswith(SPARE_PREFIX)}
    function_area = standard_area - sum(area.get(n, 0.0) for n in spares if n not in used)
    for name, component in list(spares.items()) + [(n, c) for n, c in standard.items() if FLOP.match(c["master"])]:
        if component["x"] is None:
            raise CheckError(f"{name} is not placed in {args.def_file}")

    faults = defaultdict(list)
    ok = True

    # Function cells
    fits = function_area <= args.function_area
    ok &= fits
    left_out = "unused spares and their ties" if args.used else "spares and their ties"
    print(f"{level} function cells {function_area:.2f} um2 of {standard_area:.2f} um2 of standard cells, "
          f"{left_out} left out (limit {args.function_area:g} um2): {'pass' if fits else 'MISS'}")

    if not spares:
        print(f"{level} spares: no component named {SPARE_PREFIX}* in {args.def_file}, "
              f"so the level has no ECO spare cells: MISS")
        return False

    # Spares by type, module and kind
    modules = defaultdict(list)
    types = defaultdict(lambda: [0, 0.0])
    kind = {}
    for name, component in sorted(spares.items()):
        master = component["master"]
        match = SPARE_NAME.match(name)
        if master not in cells:
            faults["name"].append(f"{name} of {master}, which is no standard cell")
            continue
        if not match:
            faults["name"].append(f"{name} ({master}) is not named eco_spare_m<NN>_<type>_<k>")
            continue
        module, spare_type = match.group(1), match.group(2)
        function = FUNCTION.match(master)
        if not function or function.group(1).lower() != spare_type:
            faults["name"].append(f"{name} is named {spare_type} and is a {master}")
        modules[module].append(name)
        types[spare_type][0] += 1
        types[spare_type][1] += area[name]
        kind[name] = "tie" if TIE.match(master) or "TIE" in cells[master]["class"] else \
            "flop" if FLOP.match(master) else "gate"

    spare_area = sum(area.get(n, 0.0) for n in spares)
    for spare_type, (count, type_area) in sorted(types.items()):
        print(f"{level} spares {spare_type}: {count} cells, {type_area:.3f} um2, "
              f"{100.0 * type_area / standard_area:.3f}% of standard cells")
    share = 100.0 * spare_area / standard_area
    fits = share <= args.spare_share
    ok &= fits
    print(f"{level} spares {len(spares)} cells in {len(modules)} modules, {spare_area:.3f} um2, {share:.3f}% of "
          f"{standard_area:.2f} um2 of standard cells (limit {args.spare_share:g}%): {'pass' if fits else 'MISS'}")

    # Tie nets, judged by their driver
    tie_drivers = defaultdict(set)
    pin_net = {}
    for net, net_members in layout.nets.items():
        for owner, pin in net_members:
            pin_net[(owner, pin)] = net
            if kind.get(owner) == "tie":
                tie_drivers[net].add(owner)
    tie_module = {}
    for net, ties in sorted(tie_drivers.items()):
        if len(ties) > 1:
            faults["tie"].append(f"spare tie net {net} has {len(ties)} drivers ({', '.join(sorted(ties))})")
        tie_module[net] = SPARE_NAME.match(sorted(ties)[0]).group(1)
        if ties <= set(used):
            continue
        for owner, pin in layout.nets[net]:
            if kind.get(owner) is None:
                where = f"port {pin}" if owner == "PIN" else f"{owner} pin {pin}"
                faults["tie"].append(f"spare tie net {net} also reaches {where}, so a spare is wired into logic")

    # Spare pins. A used spare is judged against the ECO's table below.
    for name in sorted(kind):
        if name in used:
            continue
        master = spares[name]["master"]
        module = SPARE_NAME.match(name).group(1)
        inputs, outputs = signal_pins(cells[master], master)
        for pin in inputs:
            net = pin_net.get((name, pin))
            if kind[name] == "flop" and pin in ("SI", "SE"):
                consequence = ", so the flip-flop is on a scan chain"
            elif kind[name] == "flop" and pin == "CLK":
                consequence = ", so the flip-flop is on the clock tree"
            else:
                consequence = ""
            if net is None:
                faults["input"].append(f"{name} pin {pin} floating (no net), not on a spare tie net{consequence}")
            elif net not in tie_module:
                faults["input"].append(f"{name} pin {pin} on net {net}, not a spare tie net{consequence}")
            elif tie_module[net] != module:
                faults["input"].append(f"{name} pin {pin} on net {net}, module m{tie_module[net]}'s tie net, "
                                       f"not its own module's")
        if kind[name] == "tie":
            continue
        for pin in outputs:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            others = [f"{'port ' + p if o == 'PIN' else o + ' pin ' + p}" for o, p in layout.nets[net]
                      if (o, p) != (name, pin)]
            if others:
                consequence = ", so the flip-flop is on a scan chain" if kind[name] == "flop" else ""
                shown = ", ".join(others[:3]) + (f" and {len(others) - 3} more" if len(others) > 3 else "")
                faults["output"].append(f"{name} pin {pin} drives net {net} ({shown}){consequence}")

    # Netlist against the DEF
    for name in sorted(set(spares) | set(listed)):
        if name not in listed:
            faults["netlist"].append(f"{name} is in the DEF and not in the netlist")
            continue
        if name not in spares:
            faults["netlist"].append(f"{name} is in the netlist and not in the DEF")
            continue
        if listed[name]["master"] != spares[name]["master"]:
            faults["netlist"].append(f"{name} is a {spares[name]['master']} in the DEF and a "
                                     f"{listed[name]['master']} in the netlist")
            continue
        if name not in kind:
            continue
        inputs, outputs = signal_pins(cells[spares[name]["master"]], spares[name]["master"])
        for pin in sorted(set(inputs + outputs) | set(listed[name]["pins"])):
            in_def = pin_net.get((name, pin))
            in_netlist = listed[name]["pins"].get(pin)
            if in_def != in_netlist:
                faults["netlist"].append(f"{name} pin {pin} on {in_def or 'no net'} in the DEF, "
                                         f"on {in_netlist or 'no net'} in the netlist")
    for net in sorted(watched):
        in_def = {(o, p) for o, p in layout.nets[net]
                  if o in layout.components and not PHYSICAL.match(layout.components[o]["master"])}
        in_netlist = set(netlist_members.get(net, []))
        for owner, pin in sorted(in_netlist - in_def):
            faults["netlist"].append(f"net {net} reaches {owner} pin {pin} in the netlist and not in the DEF")
        for owner, pin in sorted(in_def - in_netlist):
            if not owner.startswith(SPARE_PREFIX):
                faults["netlist"].append(f"net {net} reaches {owner} pin {pin} in the DEF and not in the netlist")

    # Used spares: each pin on the table's net in the DEF, and the unused
    # ones still fixed where the base layers put them
    for name, row in sorted(used.items()):
        if name not in layout.components:
            faults["used"].append(f"{name}, which the table of used spares names, is not in the DEF")
            continue
        if name not in kind:
            faults["used"].append(f"{name}, which the table of used spares names, is no spare cell")
            continue
        master = spares[name]["master"]
        if row["master"] != master:
            faults["used"].append(f"{name} is a {master} in the DEF and a {row['master']} in the table")
            continue
        inputs, outputs = signal_pins(cells[master], master)
        for pin in sorted(set(inputs + outputs) | set(row["pins"])):
            if pin not in inputs + outputs:
                faults["used"].append(f"{name} ({row['role']}) pin {pin} of the table is no signal pin of {master}")
            elif pin not in row["pins"]:
                faults["used"].append(f"{name} ({row['role']}) pin {pin} is missing from the table")
            elif pin_net.get((name, pin)) != row["pins"][pin]:
                faults["used"].append(f"{name} ({row['role']}) pin {pin} on {pin_net.get((name, pin)) or 'no net'} "
                                      f"in the DEF, on {row['pins'][pin] or 'no net'} in the table")
    if args.used:
        for name in sorted(set(spares) - set(used)):
            if spares[name]["status"] != "FIXED":
                faults["used"].append(f"unused {name} is {spares[name]['status'] or 'unplaced'}, not FIXED")
    if hold is not None:
        for name in sorted(set(spares) - set(used)):
            if name not in hold:
                faults["used"].append(f"unused {name} is not in the database's table {args.hold}")
            elif not hold[name]["dont_touch"]:
                faults["used"].append(f"unused {name} is not dont_touch in the database")
            elif hold[name]["status"] not in HELD:
                faults["used"].append(f"unused {name} is {hold[name]['status']} in the database, not locked")

    for group in ("name", "tie", "input", "output", "used", "netlist"):
        ok &= not faults[group]
        for line in faults[group][:LISTED]:
            prefix = "netlist and DEF disagree: " if group == "netlist" else ""
            print(f"{level} {prefix}{line}: MISS")
        if len(faults[group]) > LISTED:
            print(f"{level} and {len(faults[group]) - LISTED} more like these: MISS")
    wired = sum(len(faults[g]) for g in ("tie", "input", "output"))
    print(f"{level} spare wiring: {wired} faults on {len(set(kind) - set(used))} spares, {len(tie_module)} spare tie nets: "
          f"{'pass' if not wired else 'MISS'}")
    if args.used:
        held = f", dont_touch and lock from {args.hold}" if hold is not None else ", dont_touch not read"
        print(f"{level} used spares: {len(used)} in {args.used}, {len(faults['used'])} faults, "
              f"{len(set(kind) - set(used))} unused{held}: {'pass' if not faults['used'] else 'MISS'}")
    print(f"{level} netlist {args.netlist} against the DEF: {len(faults['netlist'])} differences on "
          f"{len(kind)} spares: {'pass' if not faults['netlist'] else 'MISS'}")

    # Modules and reach
    places = {n: centre(spares[n], cells) for n in kind}
    module_centres = {}
    for module, names in sorted(modules.items()):
        xs = [places[n][0] for n in names]
        ys = [places[n][1] for n in names]
        middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        module_centres[module] = middle
        spread = max(manhattan(middle, places[n]) for n in names)
        print(f"{level} spare module m{module}: {len(names)} cells, centre ({middle[0]:.2f}, {middle[1]:.2f}) um, "
              f"spread {spread:.2f} um")
    registers = {n: centre(c, cells) for n, c in standard.items()
                 if FLOP.match(c["master"]) and n not in spares}
    flops = [places[n] for n in kind if kind[n] == "flop"]
    if not registers:
        raise CheckError(f"no registers in {args.def_file}")
    to_module = {n: min(manhattan(p, m) for m in module_centres.values()) for n, p in registers.items()}
    farthest = max(to_module, key=to_module.get)
    fits = to_module[farthest] <= args.module_reach
    ok &= fits
    print(f"{level} registers {len(registers)} to the nearest spare module (Manhattan, module centres): "
          f"max {to_module[farthest]:.2f} um at {farthest}, p99 {percentile(to_module.values(), 0.99):.2f} um "
          f"(limit {args.module_reach:g} um): {'pass' if fits else 'MISS'}")
    if flops:
        to_flop = {n: min(manhattan(p, f) for f in flops) for n, p in registers.items()}
        farthest = max(to_flop, key=to_flop.get)
        print(f"{level} registers {len(registers)} to the nearest spare flip-flop: max {to_flop[farthest]:.2f} um "
              f"at {farthest}, p99 {percentile(to_flop.values(), 0.99):.2f} um (reported, no limit)")
    else:
        print(f"{level} registers {len(registers)} to the nearest spare flip-flop: the level has none "
              f"(reported, no limit)")

    print(f"{level} eco spares from {args.def_file} and {args.netlist}: {'pass' if ok else 'MISS'}")
    return ok


if __name__ == "__main__":
    # A crash is no verdict, so it fails as a check that can't run.
    try:
        run(main)
    except Exception as error:
        print(f"CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(2)
