#!/usr/bin/env python3
"""Share of SLVT cells among a level's standard cells."""

import argparse
import collections

from layout_data import Def, run

# The specification's limit at each level
LIMIT_PCT = 25.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    # Fill and decap cells hold no logic and are left out. Taps count, as
    # every cell that stays in the layout does.
    design = Def(args.def_file, nets=False)
    flavours = collections.Counter(c["master"].rsplit("_", 1)[1] for c in design.cells().values())
    total = sum(flavours.values())
    slvt = flavours.get("SL", 0)
    share = 100.0 * slvt / total
    verdict = "pass" if share <= LIMIT_PCT else "MISS"
    mix = ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
    print(f"{args.level} slvt_share {share:.2f}% ({slvt} of {total} cells; {mix}) "
          f"limit {LIMIT_PCT:.0f}% from {args.def_file}: {verdict}")
    return share <= LIMIT_PCT


if __name__ == "__main__":
    run(main)
