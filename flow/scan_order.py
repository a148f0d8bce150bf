"""Scan chain ordering shared by both levels' stitchers.

A chain's flops are first put in order by place, out along the upper half of
their group and back along the lower half, column by column (serpentine),
and the order is then shortened between the chain's fixed ends by 2-opt and
or-opt moves (shorten). Points are tuples whose first two fields are x and y
in um; any further fields ride along.
"""

import math


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def path_length(points):
    return sum(distance(a, b) for a, b in zip(points, points[1:]))


def serpentine(points, column, eastward_first=True):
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

    return columns(upper, eastward_first) + columns(lower, not eastward_first)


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


def insert_block(path, block, start, end):
    """Put a block of points into an open path where it adds the least wire.

    The block stays whole, in its own order or reversed; start and end are
    the path's fixed ends. Returns the new path.
    """
    nodes = [start] + path + [end]
    best = None
    for place in range(1, len(nodes)):
        before, after = nodes[place - 1], nodes[place]
        for candidate in (block, block[::-1]):
            added = distance(before, candidate[0]) + distance(candidate[-1], after) - distance(before, after)
            if best is None or added < best[0]:
                best = (added, place, candidate)
    _, place, candidate = best
    return path[:place - 1] + candidate + path[place - 1:]
