#!/usr/bin/env python3
"""The clock reference in a block's Liberty against the flat timing check's
common mean clock arrival, corner by corner."""

import argparse
import os
import re
import sys

FLATCLOCK = re.compile(r"^FLATCLOCK (\S+) common registers (\d+) mean (\S+)$", re.M)
SUMMARY = re.compile(r"^registers (\d+) mean (\S+) driven (\S+)$")
ARC = re.compile(r"timing\(\) \{(.*?)\n      \}", re.S)
RISE = re.compile(r"cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"\);")


class CannotRun(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(str(error)) from error


def tree_paths(path, pin):
    """Minimum and maximum clock tree path of a rising edge at zero slew."""
    text = read(path)
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise CannotRun(f"no pin {pin} in {path}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:] if end < 0 else text[start:end]
    paths = {}
    for arc in ARC.finditer(block):
        kind = re.search(r"timing_type : (\w+_clock_tree_path);", arc.group(1))
        rise = RISE.search(arc.group(1))
        if not kind:
            continue
        if not rise:
            raise CannotRun(f"no rise table in the {kind.group(1)} of {pin} in {path}")
        template = re.search(rf"lu_table_template\({rise.group(1)}\) \{{[^}}]*?index_1\(\"([^\"]+)\"\)", text)
        if not template or float(template.group(1).split(",")[0]) != 0.0:
            raise CannotRun(f"table {rise.group(1)} of {path} does not start at zero slew")
        paths[kind.group(1).split("_")[0]] = float(rise.group(2).split(",")[0])
    if set(paths) != {"min", "max"}:
        raise CannotRun(f"{pin} in {path} lacks a minimum or maximum clock tree path")
    return paths


def flat_mean(path, corner):
    found = [match for match in FLATCLOCK.finditer(read(path)) if match.group(1) == corner]
    if len(found) != 1:
        raise CannotRun(f"no common mean of corner {corner} in {path}")
    return int(found[0].group(2)), float(found[0].group(3))


def judge(corner, lib, summary, log, pin, limit):
    # A flat log older than the Liberty may time another layout.
    if os.path.getmtime(log) < os.path.getmtime(lib):
        raise CannotRun(f"{log} is older than {lib}; run the flat timing check again")
    paths = tree_paths(lib, pin)
    reference = SUMMARY.match(read(summary).strip())
    if not reference:
        raise CannotRun(f"unparsed {summary}")
    registers = int(reference.group(1))
    # The view is written without the constraints' input drivers, which
    # the flat check keeps, so their delay is added from the same session.
    drivers = float(reference.group(3)) - float(reference.group(2))
    flat_registers, mean = flat_mean(log, corner)

    ok = True
    verdict = "pass" if registers == flat_registers else "MISS"
    ok &= verdict == "pass"
    print(f"clock reference {corner}: {registers} registers in the reference, {flat_registers} in the flat check: "
          f"{verdict}")
    for kind in ("min", "max"):
        offset = paths[kind] + drivers - mean
        verdict = "pass" if abs(offset) <= limit else "MISS"
        ok &= verdict == "pass"
        print(f"clock reference {corner}: {kind} clock tree path of {pin} {paths[kind]:.2f} ps, "
              f"{paths[kind] + drivers:.2f} ps with the drivers ({drivers:+.2f}), flat common mean {mean:.2f} ps, "
              f"offset {offset:+.2f} ps (limit {limit:.1f} ps): {verdict}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True, help="clock pin of the Liberty view")
    parser.add_argument("--limit", required=True, type=float, help="largest offset, in ps")
    parser.add_argument("--corner", required=True, nargs=4, action="append",
                        metavar=("NAME", "LIB", "CLOCK", "FLAT_LOG"),
                        help="corner, its Liberty, the reference's register count and the flat check's log")
    args = parser.parse_args()

    ok = True
    judged = True
    for corner, lib, summary, log in args.corner:
        try:
            ok &= judge(corner, lib, summary, log, args.pin, args.limit)
        except (CannotRun, OSError, ValueError) as error:
            print(f"clock reference {corner}: CANNOT RUN: {error}")
            judged = False
    if not judged:
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
