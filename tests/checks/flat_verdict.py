#!/usr/bin/env python3
"""Worst setup and hold slack of each flat timing session, from their logs,
and the spread of the port registers' clock arrival about the common mean."""

import argparse
import re
import sys

RESULT = re.compile(r"^FLAT (\S+) (\S+) setup (\S+) hold (\S+)$")
UNANNOTATED = re.compile(r"STA-3366\] (\d+) nets have no parasitics")
CLOCK = re.compile(r"^FLATCLOCK (\S+) (top|slice|common) registers (\d+) mean (\S+)(?: skew (\S+))?$")
SPREAD = re.compile(r"^FLATSPREAD (\S+) registers (\d+) worst (\S+) at (\S*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parasitics", required=True, help="what the parasitics came from")
    parser.add_argument("--spread-limit", type=float,
                        help="largest offset of a port register from the common mean, in ps; "
                             "the functional sessions must then report it")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    ok = True
    judged = True
    for path in args.logs:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            print(f"flat timing: CANNOT RUN: {error}")
            judged = False
            continue
        results = [RESULT.match(line) for line in text.splitlines() if RESULT.match(line)]
        if len(results) != 1:
            print(f"flat timing: CANNOT RUN: no result in {path}")
            judged = False
            continue
        mode, corner, setup, hold = results[0].groups()
        setup, hold = float(setup), float(hold)
        bare = UNANNOTATED.search(text)
        note = f", {bare.group(1)} nets without parasitics" if bare else ""
        verdict = "pass" if setup >= 0 and hold >= 0 else "MISS"
        ok &= verdict == "pass"
        print(f"flat timing {mode} {corner}: setup {setup:.1f} ps, hold {hold:.1f} ps "
              f"({args.parasitics}{note}): {verdict}")
        if args.spread_limit is None or mode != "func":
            continue
        lines = text.splitlines()
        clocks = [CLOCK.match(line) for line in lines if CLOCK.match(line)]
        spreads = [SPREAD.match(line) for line in lines if SPREAD.match(line)]
        if len(clocks) != 3 or len(spreads) != 1 or int(spreads[0].group(2)) == 0:
            print(f"flat clock {corner}: CANNOT RUN: no clock arrivals in {path}")
            judged = False
            continue
        for match in clocks:
            _, level, count, mean, skew = match.groups()
            skew_text = f", skew {float(skew):.1f} ps" if skew else ""
            print(f"flat clock {corner} {level}: {count} registers, mean {float(mean):.1f} ps{skew_text}")
        _, count, worst, pin = spreads[0].groups()
        spread_verdict = "pass" if abs(float(worst)) <= args.spread_limit else "MISS"
        ok &= spread_verdict == "pass"
        print(f"flat clock {corner}: {count} port registers within {abs(float(worst)):.1f} ps of the common "
              f"mean (limit {args.spread_limit:.1f} ps, worst {pin}): {spread_verdict}")
    if not judged:
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
