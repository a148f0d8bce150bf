#!/usr/bin/env python3
"""Order scan flops into balanced chains by their placed location.

The flops are cut into bands of equal count, one chain a band, in the order
of the scan ports on the west edge. Each chain runs out east along the upper
half of its band and back west along the lower half, column by column, and
2-opt and or-opt moves then shorten it (flow/scan_order.py, shared with the
top). Input and output are tab-separated.
"""

import argparse
import csv
import math
import sys

from scan_order import distance, serpentine, shorten
from settings import read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flops", required=True, help="name, x, y of each scan flop")
    parser.add_argument("--ports", required=True, help="name, x, y of each scan port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = read_settings(args.config)
    chains = config["scan_chains"]
    with open(args.flops) as handle:
        flops = [(float(r["x"]), float(r["y"]), r["name"])
                 for r in csv.DictReader(handle, delimiter="\t")]
    with open(args.ports) as handle:
        ports = {r["name"]: (float(r["x"]), float(r["y"]))
                 for r in csv.DictReader(handle, delimiter="\t")}
    if len(flops) < chains:
        sys.exit(f"scan_stitch: {len(flops)} flops for {chains} chains")

    # Bands of equal count, chain 0 the northmost
    flops.sort(key=lambda p: (-p[1], p[0]))
    bounds = [round(len(flops) * c / chains) for c in range(chains + 1)]
    xs = [p[0] for p in flops]
    ys = [p[1] for p in flops]
    area_per_flop = (max(xs) - min(xs)) * (max(ys) - min(ys)) / len(flops)
    column = 2.0 * math.sqrt(area_per_flop)

    rows = []
    total = 0.0
    for chain in range(chains):
        band = flops[bounds[chain]:bounds[chain + 1]]
        start = ports[f"scan_in[{chain}]"]
        end = ports[f"scan_out[{chain}]"]
        path = shorten(serpentine(band, column), start, end)
        length = distance(start, path[0]) + distance(path[-1], end) + sum(
            distance(path[k], path[k + 1]) for k in range(len(path) - 1))
        total += length
        print(f"chain {chain}: {len(path)} flops, {length:.0f} um of stitching")
        for index, p in enumerate(path):
            rows.append((chain, index, p[2], p[0], p[1]))
    print(f"stitching {total:.0f} um in all")

    with open(args.out, "w") as handle:
        handle.write("chain\tindex\tname\tx\ty\n")
        for row in rows:
            handle.write("%d\t%d\t%s\t%.3f\t%.3f\n" % row)


if __name__ == "__main__":
    main()
