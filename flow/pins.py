#!/usr/bin/env python3
"""Place the slice's pins from the data flow.

Writeback lanes enter on the north edge above the macros that hold them,
operands and special-function results leave on the south edge under the
same lanes, and control pins come in over the gap between the lane halves.
"""

import argparse
import csv
import re
import sys

from settings import read_settings

NORTH = ("wb_", "rd_", "xb_", "dsp_", "tbl_", "bist_", "rst_", "clk")
SOUTH = ("opd_", "sfu_")
WEST = ("scan_", "test_mode")

# Buses with one field per lane, in the order in which a lane's pins are laid
LANE_BUSES = {
    "north": ["wb_mask", "wb_data"],
    "south": ["opd_mask", "opd_a", "opd_b", "opd_c", "sfu_mask", "sfu_result"],
}

TRACK_OFFSET = {"M4": 0.012, "M5": 0.012}
TRACK_PITCH = {"M4": 0.048, "M5": 0.048}
PIN_DEPTH = 0.192
PIN_WIDTH = 0.024


def split_name(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def side_of(base):
    for side, prefixes in (("north", NORTH), ("south", SOUTH), ("west", WEST)):
        if any(base == p or base.startswith(p) for p in prefixes):
            return side
    return None


def legalize(targets, low, high, pitch, layer):
    """Tracks for the targets in their order, at least one pitch apart, inside [low, high]."""
    offset = TRACK_OFFSET[layer]
    track = TRACK_PITCH[layer]
    step = max(1, round(pitch / track))
    first = int((low - offset) / track) + 1
    last = int((high - offset) / track)
    count = len(targets)
    if count and (count - 1) * step > last - first:
        sys.exit(f"pins: {count} pins need {(count - 1) * step} tracks, edge has {last - first}")
    places = []
    for target in targets:
        place = max(round((target - offset) / track), first)
        if places:
            place = max(place, places[-1] + step)
        places.append(place)
    if places:
        places[-1] = min(places[-1], last)
    for index in range(count - 2, -1, -1):
        places[index] = min(places[index], places[index + 1] - step)
    return [round(offset + place * track, 3) for place in places]


def spread(names, low, high):
    """Targets spread evenly over [low, high] in the given order."""
    count = len(names)
    step = (high - low) / count
    return [(low + (index + 0.5) * step, name) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--die", nargs=4, type=float, required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = read_settings(args.config)
    pitch = config["pin_pitch"]
    die_x0, die_y0, die_x1, die_y1 = args.die
    core_x0, core_y0, core_x1, core_y1 = args.core

    with open(args.ports) as handle:
        ports = [row["name"] for row in csv.DictReader(handle, delimiter="\t")]
    with open(args.macros) as handle:
        macros = list(csv.DictReader(handle, delimiter="\t"))

    # Lane spans from the register macros that hold each lane
    spans = {}
    for macro in macros:
        if macro["lanes"] == "-":
            continue
        held = [int(lane) for lane in macro["lanes"].split(",")]
        x0 = float(macro["x"])
        x1 = x0 + float(macro["width"])
        for lane in held:
            low, high = spans.get(lane, (x0, x1))
            spans[lane] = (min(low, x0), max(high, x1))
    lanes = len(spans)
    if sorted(spans) != list(range(lanes)):
        sys.exit(f"pins: lanes traced to macros are {sorted(spans)}")
    # Lanes that share macros split their span, lower lanes to the west.
    lane_span = {}
    for lane in range(lanes):
        sharing = sorted(other for other in spans if spans[other] == spans[lane])
        low, high = spans[lane]
        part = (high - low) / len(sharing)
        index = sharing.index(lane)
        lane_span[lane] = (low + index * part, low + (index + 1) * part)

    # The gap between the lane halves takes the control pins.
    middle = sorted(set(spans.values()))
    if len(middle) > 1:
        centre = (middle[0][1] + middle[-1][0]) / 2
    else:
        centre = (core_x0 + core_x1) / 2
    table = [m for m in macros if m["master"] == "fakeram_256x64"][0]
    table_span = (float(table["x"]), core_x1)
    row_bottom = min(float(m["y"]) for m in macros if m["lanes"] != "-")

    buses = {}
    for name in ports:
        base, bit = split_name(name)
        side = side_of(base)
        if side is None:
            sys.exit(f"pins: no side for port {name}")
        buses.setdefault((side, base), []).append((bit, name))
    for key in buses:
        buses[key].sort(key=lambda item: -1 if item[0] is None else item[0])

    targets = {"north": [], "south": [], "west": []}

    # Lane fields
    for side, fields in LANE_BUSES.items():
        for lane in range(lanes):
            names = []
            for field in fields:
                bits = buses.get((side, field), [])
                if len(bits) % lanes:
                    sys.exit(f"pins: {field} has {len(bits)} bits for {lanes} lanes")
                per_lane = len(bits) // lanes
                names += [name for _, name in bits[lane * per_lane:(lane + 1) * per_lane]]
            targets[side] += spread(names, *lane_span[lane])

    # Control pins: the table's near the table, the rest over the middle gap
    for (side, base), bits in sorted(buses.items()):
        if side == "west" or base in LANE_BUSES.get(side, []):
            continue
        names = [name for _, name in bits]
        if base.startswith("tbl_"):
            targets[side] += spread(names, *table_span)
        else:
            targets[side].append((centre, names))

    # Expand the middle groups around the centre in a stable order.
    for side in ("north", "south"):
        groups = [item for item in targets[side] if isinstance(item[1], list)]
        singles = [item for item in targets[side] if not isinstance(item[1], list)]
        names = [name for _, group in groups for name in group]
        if "clk" in names:
            names.remove("clk")
            names.insert(len(names) // 2, "clk")
        # Half a pitch spare between control pins lets lane pins interleave.
        width = len(names) * pitch * 1.5
        singles += spread(names, centre - width / 2, centre + width / 2)
        targets[side] = singles

    # West edge: each chain's ports at its band, enables in between
    west_names = [name for (side, _), bits in sorted(buses.items()) if side == "west"
                  for _, name in bits]
    chains = config["scan_chains"]
    band = (row_bottom - core_y0) / chains
    for name in west_names:
        base, bit = split_name(name)
        if base in ("scan_in", "scan_out") and bit is not None:
            # Chain 0 is the northmost band.
            y = row_bottom - (bit + 0.5) * band + (0.5 if base == "scan_out" else -0.5)
        else:
            y = (row_bottom + core_y0) / 2 + (1.0 if base == "scan_en" else -1.0)
        targets["west"].append((y, name))

    layer_ns = config["pin_layer_north_south"]
    layer_west = config["pin_layer_west"]
    lines = ["# Generated by flow/pins.py"]
    for side in ("north", "south"):
        ordered = sorted(targets[side], key=lambda item: item[0])
        places = legalize([t for t, _ in ordered], core_x0, core_x1, pitch, layer_ns)
        y = die_y1 - PIN_DEPTH / 2 if side == "north" else die_y0 + PIN_DEPTH / 2
        for place, (_, name) in zip(places, ordered):
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer_ns} "
                         f"-location {{{place:.3f} {y:.3f}}} "
                         f"-pin_size {{{PIN_WIDTH} {PIN_DEPTH}}}")
    ordered = sorted(targets["west"], key=lambda item: item[0])
    places = legalize([t for t, _ in ordered], core_y0, row_bottom, pitch, layer_west)
    for place, (_, name) in zip(places, ordered):
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer_west} "
                     f"-location {{{die_x0 + PIN_DEPTH / 2:.3f} {place:.3f}}} "
                     f"-pin_size {{{PIN_DEPTH} {PIN_WIDTH}}}")

    placed = sum(len(v) for v in targets.values())
    if placed != len(ports):
        sys.exit(f"pins: placed {placed} of {len(ports)} ports")
    with open(args.out, "w") as script:
        script.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
