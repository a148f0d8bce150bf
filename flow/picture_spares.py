#!/usr/bin/env python3
"""Marks each ECO spare module on a layout picture with a magenta box.

The picture must show exactly the area given, as flow/picture.tcl draws it.
Runs under a Python that has the klayout module, for its PNG reader.
"""

import argparse
import re
import sys
from collections import defaultdict

import klayout.lay as lay

COMPONENT = re.compile(r'^\s*-\s+(eco_spare_(m\d+)_\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')
MAGENTA = 0xffff00ff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--png', required=True)
    parser.add_argument('--area', nargs=4, type=float, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--pad', type=int, default=4, help='pixels around each module')
    args = parser.parse_args()

    units = None
    die = None
    modules = defaultdict(list)
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [float(value) for value in re.findall(r'-?\d+', line)]
                die = numbers[:4]
            else:
                match = COMPONENT.match(line)
                if match:
                    modules[match.group(2)].append((int(match.group(3)), int(match.group(4))))
    if units is None or die is None:
        sys.exit('picture_spares: no UNITS or DIEAREA in %s' % args.def_path)
    if not modules:
        sys.exit('picture_spares: no ECO spares in %s' % args.def_path)
    x0, y0, x1, y1 = args.area if args.area else [value / units for value in die]

    picture = lay.PixelBuffer.read_png(args.png)
    width, height = picture.width(), picture.height()

    def pixel(x, y):
        return (round((x / units - x0) / (x1 - x0) * (width - 1)),
                round((y1 - y / units) / (y1 - y0) * (height - 1)))

    drawn = 0
    for points in modules.values():
        corners = [pixel(x, y) for x, y in points]
        left = min(p[0] for p in corners) - args.pad
        right = max(p[0] for p in corners) + args.pad
        top = min(p[1] for p in corners) - args.pad
        bottom = max(p[1] for p in corners) + args.pad
        if right < 0 or left >= width or bottom < 0 or top >= height:
            continue
        for line in range(2):
            for x in range(max(left - line, 0), min(right + line, width - 1) + 1):
                for y in (top - line, bottom + line):
                    if 0 <= y < height:
                        picture.set_pixel(x, y, MAGENTA)
            for y in range(max(top - line, 0), min(bottom + line, height - 1) + 1):
                for x in (left - line, right + line):
                    if 0 <= x < width:
                        picture.set_pixel(x, y, MAGENTA)
        drawn += 1
    picture.write_png(args.png)
    print('picture_spares: %d of %d modules marked on %s' % (drawn, len(modules), args.png))


if __name__ == '__main__':
    main()
