#!/usr/bin/env python3
"""Order scan flops into balanced chains by their placed location.

The flops are cut into bands of equal count, one chain a band, in the order
of the scan ports on the west edge. Each chain runs out east along the upper
half of its band and back west along the lower half, column by column, and
2-opt and or-opt moves then shorten it. Input and output are tab-separated.
"""

import argparse
import csv
import math
import sys

from settings import read_settings


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def serpentine(points, column):
    """Out along the upper half, back along the lower half, snaking in columns."""
    if not points:
        return []
    middle = sorted(p[1] for p in points)[len(points) // 2]
    upper = [p for p in points if p[1] >= middle]
    lower = [p for p in points if p[1] < middle]
    x0 = min(p[0] for p in points)

    def columns(group, eastward):
        keyed = {}
        for p in group:
            keyed.setdefault(int((p[0] - x0) / column), []).append(p)
        order = []
        for count, key in enumerate(sorted(keyed, reverse=not eastward)):
            order += sorted(keyed[key], key=lambda p: p[1], reverse=count % 2 == 0)
        return order

    return columns(upper, True) + columns(lower, False)


def shorten(path, start, end, neighbours=10, rounds=30):
    """Shorten an open path with fixed ends by 2-opt and or-opt moves.

    A 2-opt move reverses a segment, an or-opt move carries one to three
    flops, either way round, to a place between two near neighbours.
    """
    nodes = [start] + path + [end]
    count = len(nodes)
    cell = max(1e-3, math.sqrt(
        (max(p[0] for p in nodes) - min(p[0] for p in nodes) + 1)
        * (max(p[1] for p in nodes) - min(p[1] for p in nodes) + 1) / count) * 2)
    grid = {}
    for index, p in enumerate(nodes):
        grid.setdefault((int(p[0] / cell), int(p[1] / cell)), []).append(index)

    def near(index):
        gx, gy = int(nodes[index][0] / cell), int(nodes[index][1] / cell)
        for reach in (1, 2):
            found = [other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                     for other in grid.get((gx + dx, gy + dy), []) if other != index]
            if len(found) > neighbours:
                break
        found.sort(key=lambda other: distance(nodes[index], nodes[other]))
        return found[:neighbours]

    def length(a, b):
        return distance(nodes[a], nodes[b])

    candidates = [near(index) for index in range(count)]
    order = list(range(count))
    position = list(range(count))

    def renumber(low=0, high=count):
        for place in range(low, high):
            position[order[place]] = place

    for _ in range(rounds):
        improved = False

        # 2-opt
        for i in range(count - 2):
            a, b = order[i], order[i + 1]
            for c in candidates[a]:
                j = position[c]
                if j <= i + 1 or j >= count - 1:
                    continue
                d = order[j + 1]
                if length(a, b) + length(c, d) - length(a, c) - length(b, d) > 1e-9:
                    order[i + 1:j + 1] = order[i + 1:j + 1][::-1]
                    renumber(i + 1, j + 1)
                    a, b = order[i], order[i + 1]
                    improved = True

        # Or-opt
        for size in (1, 2, 3):
            i = 1
            while i + size < count - 1:
                segment = order[i:i + size]
                before, after = order[i - 1], order[i + size]
                saved = length(before, segment[0]) + length(segment[-1], after) - length(before, after)
                best = None
                for tip in (segment[0], segment[-1]):
                    for c in candidates[tip]:
                        j = position[c]
                        if i - 1 <= j <= i + size - 1 or j >= count - 1:
                            continue
                        u, v = order[j], order[j + 1]
                        for reverse in (False, True):
                            first, last = (segment[-1], segment[0]) if reverse else (segment[0], segment[-1])
                            gain = saved - (length(u, first) + length(last, v) - length(u, v))
                            if gain > 1e-9 and (best is None or gain > best[0]):
                                best = (gain, u, reverse)
                if best is None:
                    i += 1
                    continue
                _, u, reverse = best
                del order[i:i + size]
                place = order.index(u) + 1
                order[place:place] = segment[::-1] if reverse else segment
                renumber()
                improved = True

        if not improved:
            break
    return [nodes[index] for index in order[1:-1]]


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
