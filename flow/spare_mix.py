#!/usr/bin/env python3
"""Logic functions and drive strengths of a level's standard cells, from its DEF.

Prints the table from which the ECO spare modules' mix is chosen: each
function's cells, its share of the logic cells and of their area, and its
commonest drive. Buffers and delay cells, which repair and the clock tree
add, and physical cells are left out.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

LEFT_OUT = re.compile(r'^(TAPCELL|FILLER|DECAP|BUF|HB|TIE)')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')


def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                master = words[1]
            elif len(words) >= 4 and words[0] == 'SIZE' and master:
                areas[master] = float(words[1]) * float(words[3])
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--top', type=int, default=16, help='functions listed')
    args = parser.parse_args()

    areas = lef_areas(args.lef)
    masters = Counter()
    inside = False
    for line in open(args.def_path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                masters[match.group(2)] += 1
    if not masters:
        sys.exit('spare_mix: no components in %s' % args.def_path)

    cells = Counter()
    area = Counter()
    drives = defaultdict(Counter)
    for master, count in masters.items():
        if master not in areas or LEFT_OUT.match(master):
            continue
        match = re.match(r'^([A-Z0-9]+?)(x[0-9p]+f?)(DC)?_ASAP7_75t_[A-Z]+$', master)
        if not match:
            sys.exit('spare_mix: unread master %s' % master)
        function, drive = match.group(1), match.group(2)
        cells[function] += count
        area[function] += count * areas[master]
        drives[function][drive] += count
    total_cells = sum(cells.values())
    total_area = sum(area.values())
    print('%-8s %7s %7s %7s  %s' % ('function', 'cells', 'cells%', 'area%', 'commonest drive'))
    for function, count in cells.most_common(args.top):
        drive, drive_count = drives[function].most_common(1)[0]
        print('%-8s %7d %6.1f%% %6.1f%%  %s (%d%%)' % (function, count, 100 * count / total_cells,
              100 * area[function] / total_area, drive, round(100 * drive_count / count)))
    print('logic cells %d, %.1f um2' % (total_cells, total_area))


if __name__ == '__main__':
    main()
