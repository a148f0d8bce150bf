#!/usr/bin/env python3
"""Verdict of a simulation run from its exit status and the lines its bench printed."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--prefix", required=True, help="the word that starts the bench's own lines")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"{args.name}: CANNOT RUN: {error}")
        return 2
    own = [line for line in lines if line.startswith(args.prefix + " ")]
    for line in own:
        print(f"{args.name}: {line[len(args.prefix) + 1:]}")
    passed = f"{args.prefix} PASS" in lines and args.status == 0
    if args.status == 124:
        print(f"{args.name}: CANNOT RUN: the simulation timed out")
    elif not own:
        print(f"{args.name}: CANNOT RUN: the bench printed nothing; the log ends with:")
        for line in lines[-10:]:
            print(f"  {line}")
    print(f"{args.name}: {'pass' if passed else 'MISS'}")
    if passed:
        return 0
    return 1 if own and args.status != 124 else 2


if __name__ == "__main__":
    sys.exit(main())
