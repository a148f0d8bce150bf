#!/usr/bin/env python3
"""One table of the ECO's path slacks: setup at SS, hold at FF, before and after."""

import argparse
import pathlib
import sys


def read(path):
    rows = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["group", "pin", "setup_ps", "hold_ps"]:
        sys.exit(f"path_table: {path} is not a path table")
    for line in lines[1:]:
        group, pin, setup, hold = line.split("\t")
        rows[(group, pin)] = (setup, hold)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    tables = {name: read(folder / f"paths_{name}.tsv") for name in ("eco_ss", "eco_ff", "base_ss", "base_ff")}
    print("group\tpin\tsetup_ss_before\tsetup_ss_after\thold_ff_before\thold_ff_after")
    for key, (after_setup, _) in tables["eco_ss"].items():
        before_setup = tables["base_ss"].get(key, ("-", "-"))[0]
        before_hold = tables["base_ff"].get(key, ("-", "-"))[1]
        after_hold = tables["eco_ff"].get(key, ("-", "-"))[1]
        print(f"{key[0]}\t{key[1]}\t{before_setup}\t{after_setup}\t{before_hold}\t{after_hold}")


if __name__ == "__main__":
    main()
