#!/usr/bin/env python3
"""Sites of the ECO spare modules, from the placed cells of the function.

The modules follow the cells' area density: a weighted k-means over the
function's cells, binned on a fine grid, with the smallest number of modules
that leaves every register within the aimed Manhattan distance of one. Each
site is then moved onto the placed cell nearest to it, so that it lies in
the rows and outside the macros, their halos and the plain channels.
"""

import argparse
import csv
import math
import sys


def read_cells(path):
    cells = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            try:
                cells.append((row['name'], float(row['x']), float(row['y']), float(row['area']),
                              row['register'] == '1', row['group']))
            except (KeyError, ValueError) as error:
                sys.exit('spare_sites: bad line in %s: %s (%s)' % (path, row, error))
    if not cells:
        sys.exit('spare_sites: no cells in %s' % path)
    return cells


def binned(cells, step):
    bins = {}
    for _, x, y, area, _, _ in cells:
        key = (int(x // step), int(y // step))
        sx, sy, sw = bins.get(key, (0.0, 0.0, 0.0))
        bins[key] = (sx + x * area, sy + y * area, sw + area)
    return [(sx / sw, sy / sw, sw) for sx, sy, sw in bins.values()]


def nearest(point, centres):
    best, best_index = math.inf, -1
    for index, (cx, cy) in enumerate(centres):
        distance = abs(point[0] - cx) + abs(point[1] - cy)
        if distance < best:
            best, best_index = distance, index
    return best, best_index


def kmeans(points, registers, count, rounds):
    # Seeds: the densest bin, then each time the register farthest from
    # every seed so far, so the result repeats exactly
    centres = [max(points, key=lambda p: (p[2], -p[0], -p[1]))[:2]]
    while len(centres) < count:
        far = max(registers, key=lambda r: (nearest(r, centres)[0], -r[0], -r[1]))
        centres.append(far)
    for _ in range(rounds):
        sums = [[0.0, 0.0, 0.0] for _ in centres]
        for x, y, weight in points:
            index = nearest((x, y), centres)[1]
            sums[index][0] += x * weight
            sums[index][1] += y * weight
            sums[index][2] += weight
        moved = [(sx / sw, sy / sw) if sw > 0 else centre for (sx, sy, sw), centre in zip(sums, centres)]
        if moved == centres:
            break
        centres = moved
    return centres


def snapped(point, cells):
    return min(cells, key=lambda c: (abs(c[1] - point[0]) + abs(c[2] - point[1]), c[0]))


def reach_of(registers, sites):
    places = [(s[1], s[2]) for s in sites]
    return max(nearest(r, places)[0] for r in registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cells', required=True, help='TSV: name x y area register group')
    parser.add_argument('--aim', type=float, required=True, help='largest register distance, um')
    parser.add_argument('--bin', type=float, default=2.0)
    parser.add_argument('--rounds', type=int, default=40)
    parser.add_argument('--max-modules', type=int, default=200)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    registers = [(x, y) for _, x, y, _, register, _ in cells if register]
    if not registers:
        sys.exit('spare_sites: no registers among the cells')
    points = binned(cells, args.bin)

    # The modules that a uniform layout would need, one to each diamond of
    # 2 aim^2 that the occupied bins fill, follow the cells' density. Each
    # register that they leave out of reach then gets a module of its own
    # at the middle of the unreached registers around it.
    count = max(1, round(len(points) * args.bin ** 2 / (2 * args.aim ** 2)))
    sites = [snapped(centre, cells) for centre in kmeans(points, registers, count, args.rounds)]
    print('spare sites: %d modules by density reach %.1f um' % (len(sites), reach_of(registers, sites)))
    while True:
        places = [(s[1], s[2]) for s in sites]
        unreached = [r for r in registers if nearest(r, places)[0] > args.aim]
        if not unreached:
            break
        worst = max(unreached, key=lambda r: (nearest(r, places)[0], -r[0], -r[1]))
        around = [r for r in unreached if abs(r[0] - worst[0]) + abs(r[1] - worst[1]) <= args.aim]
        middle = (sum(r[0] for r in around) / len(around), sum(r[1] for r in around) / len(around))
        site = snapped(middle, cells)
        if abs(site[1] - worst[0]) + abs(site[2] - worst[1]) > args.aim:
            site = snapped(worst, cells)
        sites.append(site)
        if len(sites) > args.max_modules:
            sys.exit('spare_sites: over %d modules' % args.max_modules)
    reach = reach_of(registers, sites)
    places = [(s[1], s[2]) for s in sites]
    print('spare sites: %d modules by density and %d more for reach' % (count, len(sites) - count))

    members = [0] * len(sites)
    weights = [0.0] * len(sites)
    for x, y in registers:
        members[nearest((x, y), places)[1]] += 1
    for x, y, weight in points:
        weights[nearest((x, y), places)[1]] += weight

    sites = sorted(zip(sites, members, weights), key=lambda s: (round(s[0][2] // 10), s[0][1]))
    with open(args.out, 'w') as handle:
        handle.write('module\tx\ty\tnear\tgroup\tregisters\tcell_area\n')
        for index, (site, count_near, weight) in enumerate(sites):
            handle.write('m%02d\t%.3f\t%.3f\t%s\t%s\t%d\t%.1f\n' % (
                index, site[1], site[2], site[0], site[5], count_near, weight))
    print('spare sites: %d modules, every one of %d registers within %.1f um (aim %.1f)' % (
        len(sites), len(registers), reach, args.aim))


if __name__ == '__main__':
    main()
