#!/usr/bin/env python3
"""Hold a routed level to CI's rules: no router violation, no unrouted net, and
no negative setup or hold slack in any mode and corner unless signoff/pending
lists that level's slack. A report that is missing or unreadable fails."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, key):
    return any(fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(pattern, key) for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    folder = Path(args.folder)
    keys = pending_keys(args.pending) if Path(args.pending).exists() else []
    misses = []

    # Router violations and unrouted nets
    route_log = Path(args.route_log)
    if not route_log.exists():
        misses.append(f"no routing log {route_log}")
    else:
        text = route_log.read_text(errors="replace")
        counts = re.findall(r"Number of violations = (\d+)", text)
        if not counts:
            misses.append(f"{route_log} gives no violation count")
        elif int(counts[-1]) != 0:
            key = f"{args.level}:routing:rules/*"
            line = f"router violations {counts[-1]}"
            misses.append(line) if not listed(keys, key) else print(f"listed: {line}")
        else:
            print("router violations 0")
        unrouted = re.findall(r"(\d+) unrouted nets?", text, re.I)
        if unrouted and int(unrouted[-1]) != 0:
            misses.append(f"unrouted nets {unrouted[-1]}")

    # Slack per mode and corner
    for mode in args.modes:
        for corner in ("ss", "ff"):
            report = folder / f"6_final_{mode}_{corner}.rpt"
            if not report.exists():
                misses.append(f"no timing report {report}")
                continue
            text = report.read_text(errors="replace")
            for kind, check in (("max", "setup"), ("min", "hold")):
                found = re.search(rf"worst slack {kind} (-?[\d.]+)", text)
                if not found:
                    misses.append(f"{report} gives no {check} slack")
                    continue
                slack = float(found[1])
                line = f"{mode} {corner} {check} {slack:+.1f} ps"
                if slack >= 0:
                    print(line)
                elif listed(keys, f"{args.level}:slack:{check}/{mode}/*"):
                    print(f"listed: {line}")
                else:
                    misses.append(line)

    for line in misses:
        print(f"MISS: {line}")
    print(f"{args.level}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
