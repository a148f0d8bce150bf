#!/usr/bin/env python3
"""Order the top's scan flops into balanced chains by their placed location.

The top's flops lie along the north strip and in the west end, and every
chain starts and ends at the west edge. The flops are cut by x into as many
groups of equal count as there are chains, the westmost group going to chain
0. A chain runs out east along the upper half of its group and back west
along the lower half, column by column, so it ends near its ports. Flops of
another clock than the chain's own (the clock of most of its flops) form a
block in the middle of the chain, between two lockup latches, so that every
chain starts and ends on the clock that times its ports.
"""

import argparse
import csv
import re
import sys

COLUMN = 8.0
FIRST_STAGE = re.compile(r"sync\.stage\[0\]")


def serpentine(flops, eastward_first=True):
    """Out along the upper half, back along the lower half, in columns."""
    if not flops:
        return []
    middle = sorted(f["y"] for f in flops)[len(flops) // 2]
    upper = [f for f in flops if f["y"] >= middle]
    lower = [f for f in flops if f["y"] < middle]
    x0 = min(f["x"] for f in flops)

    def columns(group, eastward):
        keyed = {}
        for flop in group:
            keyed.setdefault(int((flop["x"] - x0) / COLUMN), []).append(flop)
        order = []
        for count, key in enumerate(sorted(keyed, reverse=not eastward)):
            order += sorted(keyed[key], key=lambda f: f["y"], reverse=count % 2 == 0)
        return order

    return columns(upper, eastward_first) + columns(lower, not eastward_first)


def length(path):
    return sum(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(path, path[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--balance-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.flops) as handle:
        flops = [dict(row, x=float(row["x"]), y=float(row["y"])) for row in csv.DictReader(handle, delimiter="\t")]
    with open(args.ports) as handle:
        ports = {row["name"]: (float(row["x"]), float(row["y"])) for row in csv.DictReader(handle, delimiter="\t")}
    if len(flops) < args.chains:
        sys.exit(f"scan: {len(flops)} flops for {args.chains} chains")

    # Groups of equal count, west to east
    flops.sort(key=lambda f: (f["x"], f["y"]))
    bounds = [round(index * len(flops) / args.chains) for index in range(args.chains + 1)]
    groups = [flops[bounds[c]:bounds[c + 1]] for c in range(args.chains)]

    rows = []
    total = 0.0
    latches = 0
    for chain, group in enumerate(groups):
        # Other clocks' flops go in blocks at the turn of the chain's own.
        clocks = {}
        for flop in group:
            clocks.setdefault(flop["clock"], []).append(flop)
        order = sorted(clocks, key=lambda clock: -len(clocks[clock]))
        own = serpentine(clocks[order[0]])
        turn = len(own) // 2
        path = own[:turn]
        for clock in order[1:]:
            path += serpentine(clocks[clock])
        path += own[turn:]

        # A synchronizer's first stage never ends a chain.
        last = len(path) - 1
        while last > 0 and FIRST_STAGE.search(path[last]["name"]):
            last -= 1
        path.append(path.pop(last))

        start = dict(zip(("x", "y"), ports[f"scan_in[{chain}]"]))
        end = dict(zip(("x", "y"), ports[f"scan_out[{chain}]"]))
        total += length([start] + path + [end])
        index = 0
        for position, flop in enumerate(path):
            if position > 0 and flop["clock"] != path[position - 1]["clock"]:
                previous = path[position - 1]
                rows.append((chain, index, "lockup", previous["name"], previous["clock"]))
                latches += 1
                index += 1
            rows.append((chain, index, "flop", flop["name"], flop["clock"]))
            index += 1

    sizes = [len(group) for group in groups]
    spread = 100.0 * (max(sizes) - min(sizes)) / max(sizes)
    if spread > args.balance_pct:
        sys.exit(f"scan: chain lengths {min(sizes)} to {max(sizes)} differ by {spread:.1f}%")

    with open(args.out, "w") as handle:
        handle.write("chain\tindex\tkind\tname\tclock\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"scan: {len(flops)} flops in {args.chains} chains of {min(sizes)} to {max(sizes)}, "
          f"{latches} lockup latches, about {total:.0f} um of stitching")


if __name__ == "__main__":
    main()
