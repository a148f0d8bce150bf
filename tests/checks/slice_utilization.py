#!/usr/bin/env python3
"""Utilization of the slice and the plain channels between its macros."""

import argparse
import os
import sys

from layout_data import CheckError, need_file, run

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from check_floorplan import (boxes_overlap, cells_row_height, component_box,  # noqa: E402
                             read_def, read_lef)
from settings import read_settings  # noqa: E402

# Band around the target within which the routed slice passes, in points
BAND_POINTS = 2.0


def plain_channels(macro_boxes, cell_boxes):
    """Each gap between two facing macros with no cell in it, as (width, first, second)."""
    found = []
    names = sorted(macro_boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = macro_boxes[first], macro_boxes[second]
            for horizontal in (True, False):
                low, high = (0, 2) if horizontal else (1, 3)
                across_low, across_high = (1, 3) if horizontal else (0, 2)
                if min(a[across_high], b[across_high]) <= max(a[across_low], b[across_low]):
                    continue
                left, right = (a, b) if a[low] <= b[low] else (b, a)
                gap = right[low] - left[high]
                if gap <= 0:
                    continue
                span = (left[high], max(a[across_low], b[across_low]), right[low],
                        min(a[across_high], b[across_high]))
                channel = span if horizontal else (span[1], span[0], span[3], span[2])
                if any(boxes_overlap(channel, other) for other in macro_boxes.values()):
                    continue
                if not any(boxes_overlap(channel, box) for box in cell_boxes):
                    found.append((gap, first, second))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, help="the level's layout settings")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(need_file(args.config))
    cells = read_lef([need_file(path) for path in args.lef])
    die, rows, components, _, _, wire_layers, _ = read_def(need_file(args.def_file))
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in cells})
    if unknown:
        raise CheckError(f"no LEF for {unknown[:3]}")
    if not rows or any(c["x"] is None for c in components.values()):
        raise CheckError(f"{args.def_file} has no rows or unplaced instances")
    routed = bool(wire_layers)

    # Standard cells (taps, buffers and the tree included, fill and decap
    # not) and macros, over the core
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + cells_row_height(cells, components))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {n: c for n, c in components.items() if cells[c["master"]]["class"].startswith("BLOCK")}
    standard = {n: c for n, c in components.items()
                if n not in macros and "SPACER" not in cells[c["master"]]["class"]}
    used = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
               for c in list(macros.values()) + list(standard.values()))
    utilization = 100.0 * used / core_area
    target = settings["target_utilization"]
    inside = abs(utilization - target) <= BAND_POINTS
    stage = "routed" if routed else "placed, not routed yet"
    print(f"{args.level} utilization {utilization:.2f}% ({used:.0f} of {core_area:.0f} um2, {stage}) "
          f"target {target}% +/- {BAND_POINTS:.0f}: {'pass' if inside else 'MISS'}")

    # Plain channels
    widest = settings["max_plain_channel"]
    macro_boxes = {name: component_box(c, cells) for name, c in macros.items()}
    cell_boxes = [component_box(c, cells) for c in standard.values()
                  if "WELLTAP" not in cells[c["master"]]["class"]]
    channels = plain_channels(macro_boxes, cell_boxes)
    wide = [c for c in channels if c[0] > widest]
    for gap, first, second in sorted(wide, reverse=True):
        print(f"{args.level} channel {gap:.2f} um plain between {first} and {second} "
              f"(limit {widest} um): MISS")
    if channels:
        gap, first, second = max(channels)
        print(f"{args.level} channel widest plain {gap:.2f} um between {first} and {second} of "
              f"{len(channels)} plain (limit {widest} um): {'MISS' if wide else 'pass'}")
    else:
        print(f"{args.level} channel no plain channel between macros (limit {widest} um): pass")
    return inside and not wide


if __name__ == "__main__":
    run(main)
