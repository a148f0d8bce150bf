#!/usr/bin/env python3
"""Marks an ECO on a layout picture: the rerouted nets' wires in yellow and
the spares that the ECO used boxed in cyan.

The picture must show exactly the area given, as flow/picture.tcl draws it.
Runs under a Python that has the klayout module, for its PNG reader.
"""

import argparse
import pathlib
import re
import sys

import klayout.lay as lay

YELLOW = 0xffffff00
CYAN = 0xff00ffff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--nets", required=True, help="table of rerouted nets (first column)")
    parser.add_argument("--spares", required=True, help="table of used spares (first column)")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--pad", type=int, default=6)
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {line.split("\t")[0] for line in pathlib.Path(args.nets).read_text().splitlines()[1:] if line}
    spares = {line.split("\t")[0] for line in pathlib.Path(args.spares).read_text().splitlines()[1:] if line}
    picture = lay.PixelBuffer.read_png(args.png)
    width, height = picture.width(), picture.height()
    x0, y0, x1, y1 = args.area

    def pixel(x, y):
        return (round((x / units - x0) / (x1 - x0) * (width - 1)),
                round((y1 - y / units) / (y1 - y0) * (height - 1)))

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            picture.set_pixel(x, y, colour)

    # Wires: every straight segment of the rerouted nets, three pixels wide
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    segments = 0
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", body, flags=re.S | re.M):
        if match.group(1) not in nets:
            continue
        for path in re.finditer(r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", match.group(2)):
            ax, ay = int(path.group(1)), int(path.group(2))
            bx = ax if path.group(3) == "*" else int(path.group(3))
            by = ay if path.group(4) == "*" else int(path.group(4))
            (px, py), (qx, qy) = pixel(ax, ay), pixel(bx, by)
            steps = max(abs(qx - px), abs(qy - py), 1)
            for step in range(steps + 1):
                x = round(px + (qx - px) * step / steps)
                y = round(py + (qy - py) * step / steps)
                for offset_x in (-1, 0, 1):
                    for offset_y in (-1, 0, 1):
                        put(x + offset_x, y + offset_y, YELLOW)
            segments += 1

    # Used spares
    boxed = 0
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, flags=re.M):
        if name not in spares:
            continue
        px, py = pixel(int(x), int(y))
        for line in range(2):
            left, right = px - args.pad - line, px + args.pad + line
            top, bottom = py - args.pad - line, py + args.pad + line
            for column in range(left, right + 1):
                put(column, top, CYAN)
                put(column, bottom, CYAN)
            for row in range(top, bottom + 1):
                put(left, row, CYAN)
                put(right, row, CYAN)
        boxed += 1
    if boxed != len(spares) or not segments:
        sys.exit(f"picture_eco: {boxed} of {len(spares)} spares and {segments} wire segments found")
    picture.write_png(args.png)
    print(f"picture_eco: {boxed} spares and {segments} wire segments of {len(nets)} nets marked on {args.png}")


if __name__ == "__main__":
    main()
