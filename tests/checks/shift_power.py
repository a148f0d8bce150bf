#!/usr/bin/env python3
"""Scan shift power of a level against the FP64 and special-function workload phases."""

import argparse
import collections
import json
import re
import tomllib

from layout_data import CheckError, Def, need_file, run

# The specification's memory power in mW: active, and idle as in test mode,
# which holds every memory enable low
MEMORY_MW = {"fakeregfile_128x64": (1.8, 0.1), "fakeram_256x64": (1.0, 0.1)}

ANNOTATED = re.compile(r"^vcd\s+(\d+)$", re.M)
UNANNOTATED = re.compile(r"^unannotated\s+(\d+)$", re.M)
DROP = re.compile(r"Net\s*:\s*(\S+).*?Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", re.S)


def window_power(prefix, memories, active):
    """Level power in mW at one window, with the memories at the specification's figures."""
    with open(need_file(prefix + ".json")) as handle:
        total = json.load(handle)["Total"]["total"]
    with open(need_file(prefix + "_memories.json")) as handle:
        liberty = sum(item["total"] for item in json.load(handle))
    own = sum(count * MEMORY_MW[master][0 if active else 1] for master, count in memories.items())
    return 1e3 * (total - liberty) + own


def coverage(prefix):
    """Share of pins whose activity came from the dump."""
    with open(need_file(prefix + ".log")) as handle:
        text = handle.read()
    annotated = ANNOTATED.search(text)
    missing = UNANNOTATED.search(text)
    if not annotated or not missing:
        raise CheckError(f"no activity count in {prefix}.log")
    total = int(annotated.group(1)) + int(missing.group(1))
    return 100.0 * int(annotated.group(1)) / total


def signoff_drop(path):
    """Sign-off's own drop at the workload, to stand beside the shift figure."""
    try:
        with open(path) as handle:
            figure = json.load(handle).get("figures", {}).get("ir_drop_pct")
    except (OSError, ValueError):
        figure = None
    return f"sign-off at the workload {figure}%" if figure is not None else "no sign-off drop yet"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True, help="the level's locked limits, for ir_drop_pct")
    parser.add_argument("--work", required=True, help="folder of the power sessions' results")
    parser.add_argument("--signoff-report", required=True, help="the level's last sign-off report")
    parser.add_argument("--note", default="", help="what the figures leave out")
    args = parser.parse_args()

    design = Def(args.def_file, nets=False)
    memories = collections.Counter(c["master"] for c in design.components.values() if c["master"] in MEMORY_MW)
    with open(need_file(args.limits), "rb") as handle:
        limit = tomllib.load(handle)["limits"]["ir_drop_pct"]

    shift = window_power(f"{args.work}/shift", memories, False)
    workload = {name: window_power(f"{args.work}/{name}", memories, True) for name in ("fp64", "sfu")}
    heavier = max(workload, key=workload.get)
    note = f"{sum(memories.values())} memories at the specification's figures" if memories else "no memories"
    if args.note:
        note += f"; {args.note}"
    print(f"{args.level} power shift {shift:.2f} mW, fp64 {workload['fp64']:.2f} mW, "
          f"sfu {workload['sfu']:.2f} mW at typical ({note})")
    shares = ", ".join(f"{name} {coverage(f'{args.work}/{name}'):.1f}%" for name in ("shift", "fp64", "sfu"))
    print(f"{args.level} activity from the dumps on {shares} of the pins")

    with open(need_file(f"{args.work}/shift.log")) as handle:
        drops = {net: float(value) for net, value in DROP.findall(handle.read())}
    if shift <= workload[heavier]:
        seen = ", ".join(f"{net} {drop:.2f}%" for net, drop in sorted(drops.items())) or "not computed"
        print(f"{args.level} heavier {heavier} by {workload[heavier] - shift:.2f} mW, so sign-off's drop "
              f"at the workload covers shift (drop at shift activity: {seen}): pass")
        return True
    if set(drops) != {"VDD", "VSS"}:
        raise CheckError(f"shift is the heavier, and its drop could not be computed ({args.work}/shift.log)")
    worst = max(drops.values())
    verdict = "pass" if worst <= limit else "MISS"
    print(f"{args.level} heavier shift by {shift - workload[heavier]:.2f} mW: static drop at shift activity "
          f"VDD {drops['VDD']:.2f}%, VSS {drops['VSS']:.2f}%, {signoff_drop(args.signoff_report)} "
          f"(limit {limit}%): {verdict}")
    return worst <= limit


if __name__ == "__main__":
    run(main)
