#!/usr/bin/env python3
"""Worst setup and hold slack of each flat timing session, from their logs."""

import argparse
import re
import sys

RESULT = re.compile(r"^FLAT (\S+) (\S+) setup (\S+) hold (\S+)$")
UNANNOTATED = re.compile(r"STA-3366\] (\d+) nets have no parasitics")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--parasitics", required=True, help="what the parasitics came from")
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
    if not judged:
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
