"""DEF and LEF reading shared by the project's own checks."""

import os
import re
import sys

# Masters of fill and decoupling cells, which hold no logic
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    """An input that is missing or can't be read, which fails the check."""


def need_file(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    return path


def statements(handle, first_line):
    """DEF statements of a section, each joined up to its closing semicolon."""
    text = ""
    for line in handle:
        if line.startswith("END "):
            if text.strip():
                raise CheckError(f"unfinished statement in {first_line}: {text[:80]}")
            return
        text += line
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""
    raise CheckError(f"no END after {first_line}")


class Def:
    """The parts of a DEF that the checks need, read line by line."""

    def __init__(self, path, nets=True):
        self.path = need_file(path)
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_length = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = self._box(line)
                elif words[0] == "ROW":
                    self._row(words)
                elif words[0] == "COMPONENTS":
                    for item in statements(handle, line):
                        self._component(item)
                elif words[0] == "PINS":
                    for item in statements(handle, line):
                        self._pin(item)
                elif words[0] == "NETS" and nets:
                    for item in statements(handle, line):
                        self._net(item)
        if self.units is None or self.die is None:
            raise CheckError(f"{path} has no UNITS or DIEAREA")
        if not self.components:
            raise CheckError(f"{path} has no components")

    def _box(self, line):
        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
        if len(numbers) < 4 or self.units is None:
            raise CheckError(f"unreadable DIEAREA in {self.path}")
        return tuple(v / self.units for v in numbers[:4])

    def _row(self, words):
        x, y = float(words[3]), float(words[4])
        count, step = int(words[7]), float(words[11])
        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def _component(self, item):
        words = item.split()
        if words[0] != "-":
            raise CheckError(f"unreadable component {item[:80]}")
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", item)
        self.components[words[1]] = {
            "master": words[2],
            "x": float(place.group(2)) / self.units if place else None,
            "y": float(place.group(3)) / self.units if place else None,
            "orient": place.group(4) if place else None,
        }

    def _pin(self, item):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        use = re.search(r"\+\s*USE\s+(\S+)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
        self.pins[words[1]] = {
            "direction": direction.group(1) if direction else None,
            "x": float(place.group(2)) / self.units if place else None,
            "y": float(place.group(3)) / self.units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    def _net(self, item):
        words = item.split()
        head, _, rest = item.partition("+")
        self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if "ROUTED" in rest:
            self.wire_length[words[1]] = routed_length(rest, self.units)

    def cells(self):
        """Standard cells that hold logic or taps: no macros, fill or decap."""
        return {name: c for name, c in self.components.items()
                if KIT_CELL.search(c["master"]) and not PHYSICAL_ONLY.match(c["master"])}


def routed_length(text, units):
    """Length of a net's routed wires: the distance between the points of each segment."""
    total = 0.0
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        last = None
        for px, py in points:
            x = last[0] if px == "*" else float(px)
            y = last[1] if py == "*" else float(py)
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return total / units


def read_lef(paths):
    """Size, class and output pins of each LEF macro."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(need_file(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    cells[name]["outputs"].add(pin)
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def run(main):
    """Exit 0 on a pass, 1 on a miss and 2 when the check can't run."""
    try:
        sys.exit(0 if main() else 1)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"CANNOT RUN: {error}")
        sys.exit(2)
