#!/usr/bin/env python3
"""Order the top's scan flops into balanced chains by their placed location.

The top's flops lie along the north strip and in the west end, and each
chain's ports stand on the north edge at its anchor. The flops are cut by x
into as many groups of equal count as there are chains, the westmost group
going to chain 0. A chain's flops of its own clock (the clock of most of its
flops) are ordered as the slice's are (flow/scan_order.py): out east along
the upper half of the group and back west along the lower half, column by
column, then shortened by 2-opt and or-opt moves between the chain's ports.
Flops of another clock form a block, ordered the same way, which goes where
it adds the least wire, between two lockup latches, so that every chain
starts and ends on the clock that times its ports.
"""

import argparse
import csv
import re
import sys

from scan_order import insert_block, path_length, serpentine, shorten

COLUMN = 8.0
FIRST_STAGE = re.compile(r"sync\.stage\[0\]")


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
    before_total = 0.0
    total = 0.0
    latches = 0
    for chain, group in enumerate(groups):
        start = ports[f"scan_in[{chain}]"] + (None,)
        end = ports[f"scan_out[{chain}]"] + (None,)
        clocks = {}
        for flop in group:
            clocks.setdefault(flop["clock"], []).append((flop["x"], flop["y"], flop))
        order = sorted(clocks, key=lambda clock: -len(clocks[clock]))

        # Placement order alone, as the chains were stitched before they
        # were shortened: the other clocks' blocks at the serpentine's turn
        own = serpentine(clocks[order[0]], COLUMN)
        plain = own[:len(own) // 2]
        for clock in order[1:]:
            plain += serpentine(clocks[clock], COLUMN)
        plain += own[len(own) // 2:]

        # Shortened between the ports, each other clock's block shortened on
        # its own and put where it adds the least wire
        path = shorten(own, start, end)
        for clock in order[1:]:
            block = serpentine(clocks[clock], COLUMN)
            block = shorten(block, block[0], block[-1]) if len(block) > 3 else block
            path = insert_block(path, block, start, end)
        path = [point[2] for point in path]

        # A synchronizer's first stage never ends a chain, nor a clock's
        # block, where a lockup latch would load it as well as its second
        # stage. Names come escaped from the database.
        def first_stage(flop):
            return FIRST_STAGE.search(flop["name"].replace("\\", ""))

        last = len(path) - 1
        while last > 0 and first_stage(path[last]):
            last -= 1
        path.append(path.pop(last))
        for position in range(1, len(path)):
            if path[position]["clock"] == path[position - 1]["clock"] or not first_stage(path[position - 1]):
                continue
            earlier = position - 2
            while earlier >= 0 and path[earlier]["clock"] == path[position - 1]["clock"] and first_stage(path[earlier]):
                earlier -= 1
            if earlier < 0 or path[earlier]["clock"] != path[position - 1]["clock"]:
                sys.exit(f"scan: no flop of {path[position - 1]['clock']} to end a block in place of "
                         f"{path[position - 1]['name']}")
            path[earlier], path[position - 1] = path[position - 1], path[earlier]

        before = path_length([start] + plain + [end])
        after = path_length([start] + [(f["x"], f["y"]) for f in path] + [end])
        before_total += before
        total += after
        print(f"scan: chain {chain} {len(path)} flops, {before:.0f} um in placement order, "
              f"{after:.0f} um shortened")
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
          f"{latches} lockup latches, about {total:.0f} um of stitching "
          f"({before_total:.0f} um in placement order)")


if __name__ == "__main__":
    main()
