#!/usr/bin/env python3
"""The spares that an ECO left free, by type, and how far each register
now stands from the nearest free spare of each type (Manhattan, um)."""

import argparse
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", required=True, help="the ECO's table of used spares")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    used = {line.split("\t")[0] for line in pathlib.Path(args.used).read_text().splitlines()[1:] if line}
    registers = []
    free = {}
    total = {}
    for name, master, x, y in COMPONENT.findall(text):
        point = (int(x) / units, int(y) / units)
        if name.startswith("eco_spare_"):
            if master.startswith("TIE"):
                continue
            kind = re.sub(r"x\d+.*", "", master)
            total[kind] = total.get(kind, 0) + 1
            if name not in used:
                free.setdefault(kind, []).append(point)
        elif re.match(r"(S?DFF|SDF|DFF)", master):
            registers.append(point)
    missing = used - {name for name, _, _, _ in COMPONENT.findall(text)}
    if missing or not registers or not free:
        sys.exit(f"spares_left: used spares missing from the DEF: {sorted(missing)}" if missing
                 else "spares_left: no registers or no free spares in the DEF")
    rows = ["type\ttotal\tused\tfree\tworst_um\tp99_um"]
    for kind in sorted(total):
        points = free.get(kind, [])
        distances = sorted(min(abs(x - fx) + abs(y - fy) for fx, fy in points) for x, y in registers) \
            if points else []
        worst = f"{distances[-1]:.1f}" if distances else "-"
        p99 = f"{distances[int(0.99 * (len(distances) - 1))]:.1f}" if distances else "-"
        rows.append(f"{kind}\t{total[kind]}\t{total[kind] - len(points)}\t{len(points)}\t{worst}\t{p99}")
    pathlib.Path(args.out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    print(f"{len(registers)} registers")


if __name__ == "__main__":
    main()
