#!/usr/bin/env python3
"""Hold the placed top to its floorplan and scan targets.

Checks the outline's aspect, the slice row (upright, one row, lane order,
gaps, height above the south edge), the side of every pin, the pin layers
against the top routing layer, and the top's scan chains as wired in the DEF:
each runs from its scan input to its scan output, all scan flops are on a
chain, lengths are within the balance, and a lockup latch stands wherever a
chain changes clock. Exits 1 on any miss, and 2 if the inputs can't be read.
"""

import argparse
import re
import sys
from collections import defaultdict

SET_LINE = re.compile(r"^\s*set\s+(\w+)\s+(\S+)\s*$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
LOCKUP = re.compile(r"^DLL")
SCAN_FLOP = re.compile(r"^SDF")
WEST = re.compile(r"^(ahb_|hclk$|hresetn$|tck$|tms$|tdi$|tdo$|trst_n$|test_mode$|scan_en$)")
SOUTH = re.compile(r"^(opd_|sfu_)")
NORTH = re.compile(r"^(iss_|wb_|clk$|rst_n$|scan_in|scan_out)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = SET_LINE.match(line)
            if match:
                name, value = match.groups()
                try:
                    settings[name] = float(value)
                except ValueError:
                    settings[name] = value
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry, re.S)
        if match and "USE POWER" not in entry and "USE GROUND" not in entry:
            name, layer, x, y = match.groups()
            pins[unescape(name)] = (layer, float(x) / units, float(y) / units)

    nets = {}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in body.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return die, components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()
    try:
        config = read_settings(args.config)
        die, components, pins, nets = read_def(args.def_path)
        with open(args.slice_lef) as handle:
            width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read()).groups())
    except (OSError, AttributeError, ValueError) as error:
        print(f"top check: can't read the inputs: {error}")
        sys.exit(2)

    failures = []

    def fail(kind, message):
        failures.append(f"{kind}: {message}")

    # Outline: north and south are the long edges, about 7:1
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    if not 6.0 <= aspect <= 8.0:
        fail("outline", f"aspect {aspect:.2f}:1, expected about 7:1 with north and south long")

    # Slice row
    slices = sorted((c for c in components.items() if c[1][0] == "opc_slice"), key=lambda c: c[1][1])
    if len(slices) != int(config["slices"]):
        fail("slices", f"{len(slices)} placed, expected {int(config['slices'])}")
    for name, (_, x, y, orient) in slices:
        if orient != "N":
            fail("slices", f"{name} is {orient}, not upright")
        if abs(y - slices[0][1][2]) > 1e-3:
            fail("slices", f"{name} is off the row ({y:.3f} against {slices[0][1][2]:.3f})")
    if slices:
        south = slices[0][1][2] - die[1]
        if abs(south - config["south_strip_height"]) > 1.0:
            fail("slices", f"row stands {south:.2f} um above the south edge, expected about {config['south_strip_height']}")
    for (west, (_, x0, _, _)), (east, (_, x1, _, _)) in zip(slices, slices[1:]):
        gap = x1 - x0 - width
        if gap < 0 or gap > config["slice_gap"] + 1.0:
            fail("slices", f"gap of {gap:.2f} um between {west} and {east}")
    order = [int(re.search(r"(\d+)$", name).group(1)) for name, _ in slices]
    if order != sorted(order):
        fail("slices", f"row is not in lane order: {order}")

    # Pin sides and layers
    top_layer = int(str(config["max_routing_layer"]).lstrip("M"))
    for name, (layer, x, y) in pins.items():
        side = ("west" if abs(x - die[0]) < 1.0 else "east" if abs(x - die[2]) < 1.0 else
                "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "inside")
        want = ("west" if WEST.match(name) else "south" if SOUTH.match(name) else
                "north" if NORTH.match(name) else None)
        if want is None:
            fail("pins", f"{name} belongs to no side")
        elif side != want:
            fail("pins", f"{name} is on the {side} side, expected {want}")
        if not layer.startswith("M") or int(layer[1:]) > top_layer:
            fail("layers", f"{name} is on {layer}, above {config['max_routing_layer']}")

    # Scan chains, traced from each scan input through buffers
    loads = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def output_pin(master):
        return "QN" if SCAN_FLOP.match(master) else "Q" if LOCKUP.match(master) else "Y"

    def clock_of(instance):
        return net_of.get((instance, "CLK"))

    def next_stage(net, chain, depth=8):
        """The scan flop or lockup latch that a net shifts into, through buffers, or the chain's scan output."""
        for instance, pin in loads[net]:
            master = components.get(instance, ("",))[0]
            if pin == "SI" or (pin == "D" and LOCKUP.match(master)):
                return instance, master
            if instance == "PIN" and pin == f"scan_out[{chain}]":
                return "PIN", "end"
        if depth > 0:
            for instance, pin in loads[net]:
                master = components.get(instance, ("",))[0]
                if pin == "A" and PASS_THROUGH.match(master) and (instance, "Y") in net_of:
                    found = next_stage(net_of[(instance, "Y")], chain, depth - 1)
                    if found:
                        return found
        return None

    chains = int(config["scan_chains"])
    stitched = set()
    lengths = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, clock, latched, ended = 0, None, False, False
        while net is not None and length <= len(components):
            found = next_stage(net, chain)
            if found is None:
                break
            instance, master = found
            if master == "end":
                ended = True
                break
            if SCAN_FLOP.match(master):
                if clock is not None and clock_of(instance) != clock and not latched:
                    fail("scan", f"chain {chain} changes clock at {instance} without a lockup latch")
                clock, latched = clock_of(instance), False
                length += 1
                stitched.add(instance)
            else:
                latched = True
            net = net_of.get((instance, output_pin(master)))
        if not ended:
            fail("scan", f"chain {chain} does not reach scan_out[{chain}] ({length} flops traced)")
        lengths.append(length)
    scan_flops = {name for name, (master, *_) in components.items() if SCAN_FLOP.match(master)}
    if scan_flops - stitched:
        fail("scan", f"{len(scan_flops - stitched)} scan flops are on no chain, such as {sorted(scan_flops - stitched)[0]}")
    if lengths and max(lengths) and 100.0 * (max(lengths) - min(lengths)) / max(lengths) > config["scan_balance_pct"]:
        fail("scan", f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {config['scan_balance_pct']}%")

    for line in failures:
        print(line)
    print(f"top check: {len(failures)} misses; outline {die_width:.1f} x {die_height:.1f} um, "
          f"{len(slices)} slices, {len(pins)} pins, chains of {min(lengths, default=0)} to {max(lengths, default=0)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
