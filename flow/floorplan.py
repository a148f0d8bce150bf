#!/usr/bin/env python3
"""Place the slice's macros from the banks and lanes that they hold."""

import argparse
import csv
import math
import sys

from settings import read_settings

TRACK_Y = 0.048
GRID = 0.001
# Common step of the M3 and M5 tracks, which reach the macro pins on M4, and
# the offset from it at which each macro and orientation had clean pin
# access in routing. At some other offsets the router's vias on the pins
# broke the M4 spacing rules against the macro's own supply stripes, on
# every pin of the macro.
TRACK_X = 0.144
TRACK_PHASE = {
    ("fakeregfile_128x64", "MY"): 0.072,
    ("fakeregfile_128x64", "R0"): 0.136,
    ("fakeram_256x64", "R0"): 0.110,
}


def snap_down(value, step):
    return round(int(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def on_track(value, master, orient, up):
    """Round a macro's x to its track phase, up or down."""
    phase = TRACK_PHASE[(master, orient)]
    snap = snap_up if up else snap_down
    return round(snap(value - phase, TRACK_X) + phase, 3)


def read_macros(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def register_groups(macros):
    """Group the register macros by the lanes they hold, west to east."""
    groups = {}
    for macro in macros:
        if macro["bank"] in ("", "-") or macro["lanes"] in ("", "-"):
            sys.exit(f"floorplan: no bank or lanes traced for {macro['name']}")
        banks = [int(b) for b in macro["bank"].split(",")]
        held = [int(lane) for lane in macro["lanes"].split(",")]
        if len(banks) != 1:
            sys.exit(f"floorplan: {macro['name']} reads banks {banks}")
        macro["bank"] = banks[0]
        macro["lanes"] = held
        groups.setdefault(min(held), []).append(macro)
    ordered = [sorted(groups[key], key=lambda m: m["bank"]) for key in sorted(groups)]
    for group in ordered:
        if [m["bank"] for m in group] != list(range(len(group))) or len(group) % 2:
            sys.exit(f"floorplan: lane group {group[0]['lanes']} has banks "
                     f"{[m['bank'] for m in group]}")
    return ordered


def place(macros, config, core):
    x0, y0, x1, y1 = core
    channel = config["macro_channel"]
    registers = [m for m in macros if m["master"] == "fakeregfile_128x64"]
    tables = [m for m in macros if m["master"] == "fakeram_256x64"]
    others = [m for m in macros if m not in registers and m not in tables]
    if others or len(tables) != 1:
        sys.exit(f"floorplan: unexpected macros {[m['name'] for m in others]}, "
                 f"{len(tables)} tables")

    groups = register_groups(registers)
    width = float(registers[0]["width"])
    height = float(registers[0]["height"])
    pair_width = 2 * width + channel
    group_widths = [len(g) // 2 * pair_width for g in groups]
    spare = (x1 - x0) - sum(group_widths)
    if spare < 0:
        sys.exit(f"floorplan: macro row is {sum(group_widths):.2f} um, core {x1 - x0:.2f} um")

    # Groups sit flush with the west and east edges and share what is left
    # between them, where the control pins come in. Every macro stands on
    # the track step, so the last group is laid from the east edge inwards
    # and the others from the west, each macro rounded away from its
    # neighbour.
    gap = spare / (len(groups) - 1) if len(groups) > 1 else 0.0
    row_y = snap_down(y1 - height, TRACK_Y)
    placed = []
    x = x0
    for index, group in enumerate(groups):
        pairs = [(group[pair], group[pair + 1]) for pair in range(0, len(group), 2)]
        if index == len(groups) - 1 and index > 0:
            right = x1
            for west, east in reversed(pairs):
                east_x = on_track(right - width, east["master"], "R0", False)
                west_x = on_track(east_x - channel - width, west["master"], "MY", False)
                placed.append((west, west_x, row_y, "MY", index))
                placed.append((east, east_x, row_y, "R0", index))
                right = west_x
            continue
        for west, east in pairs:
            # The west macro is mirrored so that both pin edges face the channel.
            west_x = on_track(x, west["master"], "MY", True)
            east_x = on_track(west_x + width + channel, east["master"], "R0", True)
            placed.append((west, west_x, row_y, "MY", index))
            placed.append((east, east_x, row_y, "R0", index))
            x = east_x + width
        x += gap

    # The table stands on the east edge under the row, pins facing west. A
    # gap above it lets the wires from the lowest pins of the macro west of
    # it spread out before they turn south past the table's corner.
    table = tables[0]
    table_x = on_track(x1 - float(table["width"]), table["master"], "R0", False)
    table_y = snap_down(row_y - float(table["height"]) - config["table_gap"], TRACK_Y)
    placed.append((table, table_x, table_y, "R0", -1))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = read_settings(args.config)
    placed = place(read_macros(args.macros), config, args.core)

    with open(args.out, "w") as script:
        script.write("# Generated by flow/floorplan.py\n")
        for macro, x, y, orient, _ in placed:
            script.write(f"place_macro -macro_name {{{macro['name']}}} "
                         f"-location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
    with open(args.out.replace(".tcl", ".tsv"), "w") as table:
        table.write("name\tmaster\tx\ty\twidth\theight\torient\tgroup\tbank\tlanes\n")
        for macro, x, y, orient, group in placed:
            lanes = ",".join(str(lane) for lane in macro["lanes"]) \
                if isinstance(macro["lanes"], list) else "-"
            table.write(f"{macro['name']}\t{macro['master']}\t{x:.3f}\t{y:.3f}\t"
                        f"{macro['width']}\t{macro['height']}\t{orient}\t{group}\t"
                        f"{macro['bank']}\t{lanes}\n")


if __name__ == "__main__":
    main()
