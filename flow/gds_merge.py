#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map and merge the cells' GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell GDS libraries")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every LEF is named by its full path, because the technology's own
    # paths count from the DEF's folder and would lose the vias unnoticed.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The DEF reader draws each cell from its LEF. Those drawings are
    # cleared so that the cell libraries fill the cells in by name. Via
    # cells are the routing's own and stay.
    masters = set()
    for lef in args.lef:
        with open(lef) as handle:
            masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    placeholders = set()
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
            placeholders.add(cell.name)
    for library in args.gds:
        layout.read(library)

    # Cells that no library drew stay empty, and only those named may.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.name not in placeholders or not cell.is_empty():
            continue
        if allowed is None or not allowed.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no GDS for {', '.join(sorted(missing))}")

    # Cells of the libraries that the design does not use are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(used) - 1} cells")


if __name__ == "__main__":
    main()
