#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets in the flow's settings.

Checks utilization, plain channels between macros, macro keep-outs and
orientation, pin sides, routing layers, and the scan chains as wired in the
DEF: their count, their balance and that each runs from its scan input to
its scan output. Exits 1 on any miss, and 2 if the inputs can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict

from pins import side_of, split_name
from settings import read_settings

TURNED = {"E", "W", "FE", "FW"}
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_lef(paths):
    """Size and class of each LEF macro."""
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    cells[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units))

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        if words[0] != "-":
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(section(text, "PINS")):
        words = item.split()
        if words[0] != "-":
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        use = re.search(r"\+\s*USE\s+(\S+)", item)
        pins[words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    wire_layers = set()
    for item in statements(section(text, "NETS")):
        words = item.split()
        if words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section(text, "SPECIALNETS")))
    return die, rows, components, pins, nets, wire_layers, special_layers


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def layer_index(name):
    match = re.match(r"^M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        config = read_settings(args.config)
        cells = read_lef(args.lef)
        die, rows, components, pins, nets, wire_layers, special_layers = read_def(args.def_file)
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}")
        return 2

    failures = []

    def fail(kind, message):
        failures.append(f"FAIL {kind}: {message}")

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    if unknown:
        print(f"check_floorplan: no LEF for {unknown[:5]}")
        return 2
    unplaced = [name for name, c in components.items() if c["x"] is None]
    if unplaced:
        fail("placement", f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
        return report(failures)

    # Utilization: cells, taps and macros over the core; fill and decap left out
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + cells_row_height(cells, components))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {name: c for name, c in components.items() if cells[c["master"]]["class"].startswith("BLOCK")}
    standard = {name: c for name, c in components.items()
                if name not in macros and "SPACER" not in cells[c["master"]]["class"]}
    used = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
               for c in list(macros.values()) + list(standard.values()))
    utilization = 100.0 * used / core_area
    target = config["target_utilization"]
    floor = target - config["utilization_margin"]
    print(f"utilization {utilization:.1f}% (placed; routed target {target}%)")
    if utilization > target:
        fail("utilization", f"{utilization:.1f}% leaves no room under the routed target of {target}%")
    if utilization < floor:
        fail("utilization", f"{utilization:.1f}% is below {floor}%, so the outline is too large")

    # Macro orientation and keep-outs
    halo = config["macro_halo"]
    macro_boxes = {}
    for name, macro in macros.items():
        if macro["orient"] in TURNED:
            fail("orientation", f"{name} is turned by 90 degrees ({macro['orient']})")
        macro_boxes[name] = component_box(macro, cells)
    epsilon = 1e-3
    for name, cell in standard.items():
        box = component_box(cell, cells)
        for macro, mbox in macro_boxes.items():
            keep_out = (mbox[0] - halo + epsilon, mbox[1] - halo + epsilon,
                        mbox[2] + halo - epsilon, mbox[3] + halo - epsilon)
            if boxes_overlap(box, keep_out):
                fail("keep-out", f"{name} lies within {halo} um of {macro}")
                break

    # Plain channels: a gap between facing macros with no cells in it
    widest = config["max_plain_channel"]
    cell_boxes = [component_box(c, cells) for c in standard.values()
                  if "WELLTAP" not in cells[c["master"]]["class"]]
    names = sorted(macro_boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macro_boxes[first], macro_boxes[second]
            for horizontal in (True, False):
                lo, hi = (0, 2) if horizontal else (1, 3)
                across_lo, across_hi = (1, 3) if horizontal else (0, 2)
                overlap = min(a[across_hi], b[across_hi]) - max(a[across_lo], b[across_lo])
                if overlap <= 0:
                    continue
                left, right = (a, b) if a[lo] <= b[lo] else (b, a)
                gap = right[lo] - left[hi]
                if gap <= widest:
                    continue
                between = [left[hi], max(a[across_lo], b[across_lo]), right[lo],
                           min(a[across_hi], b[across_hi])]
                channel = between if horizontal else [between[1], between[0], between[3], between[2]]
                if any(boxes_overlap(channel, other) for other in macro_boxes.values()):
                    continue
                if not any(boxes_overlap(channel, box) for box in cell_boxes):
                    fail("channel", f"{gap:.2f} um plain channel between {first} and {second}")

    # Pin sides and layers
    low_layer = layer_index(config["min_routing_layer"])
    high_layer = layer_index(config["max_routing_layer"])
    x0, y0, x1, y1 = die
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        index = layer_index(pin["layer"])
        if index is None or not low_layer <= index <= high_layer:
            fail("layers", f"pin {name} on {pin['layer']}")
        expected = side_of(split_name(name)[0])
        sides = {"north": abs(pin["y"] - y1) < 1.0, "south": abs(pin["y"] - y0) < 1.0,
                 "west": abs(pin["x"] - x0) < 1.0, "east": abs(pin["x"] - x1) < 1.0}
        if expected is None or not sides.get(expected):
            actual = [side for side, on in sides.items() if on]
            fail("pin side", f"{name} is on {actual or 'no edge'}, expected {expected}")
    for layer in sorted(wire_layers | special_layers):
        index = layer_index(layer)
        if index is not None and not low_layer <= index <= high_layer:
            fail("layers", f"wires on {layer}")

    # Scan chains as wired: follow each scan input through SI and QN pins
    loads = defaultdict(list)
    output_net = {}
    for net, members in nets.items():
        for owner, pin in members:
            loads[net].append((owner, pin))
            if owner != "PIN" and pin in ("QN", "Q", "Y"):
                output_net[owner] = net
    scan_flops = {name for name, c in standard.items() if SCAN_FLOP.match(c["master"])}
    port_net = {pin: net for net, members in nets.items() for owner, pin in members if owner == "PIN"}
    chains = config["scan_chains"]
    lengths = []
    seen = set()
    for chain in range(chains):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in port_net or end not in port_net:
            fail("chains", f"chain {chain} has no {start} or {end} net")
            lengths.append(0)
            continue
        net = port_net[start]
        length = 0
        while True:
            reached, following = behind_buffers(net, loads, components, output_net)
            if ("PIN", end) in reached:
                break
            following = [o for o in following if o in scan_flops and o not in seen]
            if len(following) != 1:
                fail("chains", f"chain {chain} breaks after {length} flops at net {net}")
                break
            seen.add(following[0])
            length += 1
            net = output_net.get(following[0])
            if net is None:
                fail("chains", f"chain {chain} ends unconnected after {length} flops")
                break
        lengths.append(length)
    missing = len(scan_flops - seen)
    if missing:
        fail("chains", f"{missing} scan flops are on no chain")
    longest = max(lengths) if lengths else 0
    print(f"scan chains {lengths}")
    for chain, length in enumerate(lengths):
        if longest and 100.0 * (longest - length) / longest > config["scan_balance_pct"]:
            fail("balance", f"chain {chain} has {length} flops against {longest}")
    extra = [n for n in port_net if re.match(r"^scan_in\[(\d+)\]$", n)
             and int(re.match(r"^scan_in\[(\d+)\]$", n).group(1)) >= chains]
    if extra:
        fail("chains", f"more scan inputs than {chains} chains: {extra}")

    return report(failures)


def behind_buffers(net, loads, components, output_net):
    """Loads of a net, looking through repair buffers: its pins and the flops whose SI it reaches."""
    reached = set()
    flops = []
    queue = [net]
    visited = set()
    while queue:
        current = queue.pop()
        if current in visited or current is None:
            continue
        visited.add(current)
        for owner, pin in loads[current]:
            reached.add((owner, pin))
            if pin == "SI":
                flops.append(owner)
            elif pin == "A" and owner in components and PASS_THROUGH.match(components[owner]["master"]):
                queue.append(output_net.get(owner))
    return reached, flops


def cells_row_height(cells, components):
    for component in components.values():
        cell = cells[component["master"]]
        if cell["class"].startswith("CORE"):
            return cell["size"][1]
    return 0.0


def report(failures):
    for line in failures:
        print(line)
    print("floorplan check: " + ("FAIL" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
