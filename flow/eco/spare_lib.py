#!/usr/bin/env python3
"""Run-time copies of Liberty files that keep only the spare cell types."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cells to keep")
    parser.add_argument("--out", required=True, help="folder for the copies")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kept = set()
    for path in args.libs:
        lines = netlist.open_text(path).read().splitlines(keepends=True)
        result = []
        depth = 0
        skipping = False
        holds = False
        for line in lines:
            text = line.strip()
            if depth == 1 and text.startswith("cell"):
                name = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                skipping = name not in args.cells
                if not skipping:
                    kept.add(name)
                    holds = True
            if not skipping:
                result.append(line)
            depth += text.count("{") - text.count("}")
            if skipping and depth <= 1:
                skipping = False
        if holds:
            name = pathlib.Path(path).name.removesuffix(".gz")
            (out / name).write_text("".join(result))
            print(out / name)
    missing = set(args.cells) - kept
    if missing:
        sys.exit(f"spare_lib: no Liberty view of {' '.join(sorted(missing))}")


if __name__ == "__main__":
    main()
