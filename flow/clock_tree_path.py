#!/usr/bin/env python3
"""Set a block's clock tree paths in its Liberty view to its port reference.

The timing model gives the clock pin a minimum and a maximum clock tree path,
which are the earliest and the latest register. The tree builder of the level
above balances its own registers against the maximum, and an integrator reads
either as the block's insertion delay. Both become the mean clock arrival at
the block's registers (the reference that its port budgets count from), with
the slew dependence of the maximum kept.
"""

import argparse
import re
import sys


def table_values(text):
    return [float(value) for value in text.split(",")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="Liberty file, rewritten in place")
    parser.add_argument("--pin", required=True, help="clock pin")
    parser.add_argument("--arrival", required=True, type=float,
                        help="mean clock arrival at the registers, in the library's time unit, at zero slew")
    args = parser.parse_args()

    with open(args.lib) as handle:
        text = handle.read()

    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"clock_tree_path: no pin {args.pin} in {args.lib}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    pin = text[start:end]

    arc_pattern = re.compile(r"timing\(\) \{(.*?)\n      \}", re.S)
    table_pattern = re.compile(r"((cell_rise|cell_fall)\(\w+\) \{\s*values\(\")([^\"]+)(\"\);)")

    def tree_path(match):
        kind = re.search(r"timing_type : (\w+);", match.group(1))
        return kind.group(1) if kind and kind.group(1).endswith("_clock_tree_path") else None

    arcs = {tree_path(match): match.group(1) for match in arc_pattern.finditer(pin) if tree_path(match)}
    if set(arcs) != {"min_clock_tree_path", "max_clock_tree_path"}:
        sys.exit(f"clock_tree_path: pin {args.pin} lacks a minimum or maximum clock tree path")

    # New tables: the maximum's shape, moved so that a rise at zero slew
    # arrives at the mean
    tables = {match.group(2): match.group(3) for match in table_pattern.finditer(arcs["max_clock_tree_path"])}
    if set(tables) != {"cell_rise", "cell_fall"}:
        sys.exit(f"clock_tree_path: unparsed maximum clock tree path on {args.pin}")
    shift = args.arrival - table_values(tables["cell_rise"])[0]
    moved = {edge: ",".join(f"{value + shift:.2f}" for value in table_values(values))
             for edge, values in tables.items()}

    def rewrite(match):
        if not tree_path(match):
            return match.group(0)
        arc, count = table_pattern.subn(lambda table: table.group(1) + moved[table.group(2)] + table.group(4),
                                        match.group(0))
        if count != 2:
            sys.exit(f"clock_tree_path: unparsed clock tree path on {args.pin}")
        return arc

    pin = arc_pattern.sub(rewrite, pin)

    with open(args.lib, "w") as handle:
        handle.write(text[:start] + pin + text[end:])
    print(f"clock_tree_path: {args.pin} of {args.lib} at {args.arrival:.1f} at zero slew (moved {shift:+.1f})")


if __name__ == "__main__":
    main()
