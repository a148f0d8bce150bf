#!/usr/bin/env python3
"""Run the project's own checks through make and give each a verdict.

A check that misses while signoff/pending lists its key stays open instead of
failing. A check that can't run (no verdict, a missing input or tool, a time-out)
always fails, whatever the pending list says.
"""

import argparse
import fnmatch
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

PASS, MISS, CANNOT_RUN, OPEN = 0, 1, 2, 3


def pending_rows(path):
    """Rows of the pending list whose key is the project's own (no colon)."""
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key:
            rows.append((key, line.strip()))
    return rows


def listed(rows, name):
    return next((row for key, row in rows if fnmatch.fnmatchcase(name, key)), None)


def run_check(name, make, seconds, log_path):
    """The check's make target, with its output kept and its process group ended on a time-out."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen([make, "--no-print-directory", name], stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = None
    return status, time.monotonic() - start


def verdict(status, text):
    if status is None or "CANNOT RUN" in text:
        return CANNOT_RUN
    if status == 0:
        return PASS
    # A miss must come from the check's own verdict line; any other failure
    # (a netlist that could not be written, a tool that stopped) means it
    # never judged the design.
    if any(line.rstrip().endswith(": MISS") for line in text.splitlines()):
        return MISS
    return CANNOT_RUN


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="+", help="make targets of the checks")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--seconds", type=int, default=3600, help="time limit of each check")
    parser.add_argument("--logs", default="build/checks/logs")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    args = parser.parse_args()

    try:
        rows = pending_rows(args.pending)
    except OSError as error:
        print(f"CANNOT RUN: {error}")
        return CANNOT_RUN
    Path(args.logs).mkdir(parents=True, exist_ok=True)

    outcomes = {}
    for name in args.checks:
        log_path = Path(args.logs) / f"{name}.log"
        status, seconds = run_check(name, args.make, args.seconds, log_path)
        text = log_path.read_text(errors="replace")
        sys.stdout.write(text)
        outcome = verdict(status, text)
        row = listed(rows, name)
        took = f"{seconds:.0f} s"
        if outcome == PASS:
            print(f"own check {name}: pass ({took})")
            if row:
                print(f"own check {name}: passes, so its row in {args.pending} must go: {row}")
        elif outcome == MISS and row:
            outcome = OPEN
            print(f"own check {name}: MISS, open because {args.pending} lists it, so it does not fail "
                  f"({took}): {row}")
        elif outcome == MISS:
            print(f"own check {name}: MISS, not listed in {args.pending} ({took})")
        elif status is None:
            print(f"own check {name}: CANNOT RUN, stopped after {args.seconds} s")
        else:
            print(f"own check {name}: CANNOT RUN ({took}); this fails even where {args.pending} lists it")
        outcomes[name] = outcome

    if len(args.checks) > 1:
        counts = {kind: [n for n, o in outcomes.items() if o == kind] for kind in (PASS, OPEN, MISS, CANNOT_RUN)}
        failed = counts[MISS] + counts[CANNOT_RUN]
        if counts[OPEN]:
            print(f"open, listed in {args.pending}: {' '.join(counts[OPEN])}")
        if failed:
            print(f"failed: {' '.join(failed)}")
        print(f"{len(counts[PASS])} passed, {len(counts[OPEN])} open, {len(failed)} failed")
    # 0 when every check passed, 3 when the worst is open, else the worst failure
    return max(outcomes.values(), key=[PASS, OPEN, MISS, CANNOT_RUN].index)


if __name__ == "__main__":
    sys.exit(main())
