#!/usr/bin/env python3
"""Gives each spare flip-flop that an ECO used the name of the register it
implements, in the copy of the netlist that the equivalence checker reads.

The checker pairs registers by name and leaves a register without a
partner unproved, so eco_spare_m00_sdfh_0 would stand apart from the
RTL's ahb_error. The layout keeps the spare's name; only this copy changes.
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="the ECO's table of used spares")
    parser.add_argument("--netlist", required=True, help="netlist copy, changed in place")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    renamed = 0
    for line in pathlib.Path(args.table).read_text().splitlines()[1:]:
        spare, _, role = line.split("\t")[:3]
        if not role.startswith("register "):
            continue
        register = role.split(" ", 1)[1]
        text, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda _: f"\\{register} ", text)
        if count != 1:
            sys.exit(f"eq_spare_names: {spare} found {count} times in {args.netlist}")
        renamed += 1
    pathlib.Path(args.netlist).write_text(text)
    print(f"eq_spare_names: {renamed} spare flip-flops renamed")


if __name__ == "__main__":
    main()
