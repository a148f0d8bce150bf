#!/usr/bin/env python3
"""Own check: the routed slice keeps no hold buffer that hold could do without.

Each session table (slice_hold_buffers.tcl, one mode at one corner, named
MODE_CORNER.tsv) lists every hold buffer of the slice with the worst hold
slack through its output and its least delay. A buffer could go when, in
every session where it has an arrival, the slack less its delay still meets
the slice's hold margin. A buffer that a mode's constants hold still has no
arrival there and does not bar it. The check fails if one could go.

Usage: slice_hold_buffers.py --margin PS --modes M... --corners C... -- TABLE...
Exit 0 pass, 1 miss, 2 cannot run.
"""
import argparse
import math
import os
import sys


def read_table(path):
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header != ['buffer', 'slack_min', 'delay_min']:
            raise ValueError('%s: no header' % path)
        for n, line in enumerate(f, 2):
            parts = line.rstrip('\n').split('\t')
            try:
                name, slack, delay = parts
                slack = float(slack)
                delay = float(delay)
            except ValueError:
                raise ValueError('%s:%d: unparsed line' % (path, n)) from None
            if not name.startswith('hold') or name in rows:
                raise ValueError('%s:%d: unparsed line' % (path, n))
            # An unconstrained path reads as a huge slack
            if not math.isfinite(slack) or abs(slack) > 1e6:
                slack = math.inf
            if math.isnan(delay) and slack != math.inf:
                raise ValueError('%s:%d: slack without a delay' % (path, n))
            rows[name] = (slack, delay)
    if not rows:
        raise ValueError('%s: empty table' % path)
    return rows


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--margin', type=float, required=True,
                    help='hold margin in ps')
    ap.add_argument('--modes', nargs='+', required=True)
    ap.add_argument('--corners', nargs='+', required=True)
    ap.add_argument('--list', type=int, default=8,
                    help='buffers to name in the report')
    ap.add_argument('tables', nargs='+')
    args = ap.parse_args()

    sessions = {}
    try:
        for path in args.tables:
            session = os.path.basename(path).rsplit('.', 1)[0]
            sessions[session] = read_table(path)
    except (OSError, ValueError) as err:
        print('slice hold buffers: CANNOT RUN %s' % err)
        return 2
    wanted = {'%s_%s' % (m, c) for m in args.modes for c in args.corners}
    if set(sessions) != wanted:
        print('slice hold buffers: CANNOT RUN sessions %s, expected %s'
              % (' '.join(sorted(sessions)), ' '.join(sorted(wanted))))
        return 2
    names = None
    for session, rows in sorted(sessions.items()):
        if names is None:
            names = set(rows)
        elif set(rows) != names:
            print('slice hold buffers: CANNOT RUN session %s finds other '
                  'buffers than the first' % session)
            return 2

    # Surplus slack of each buffer: its worst session among those with an arrival
    removable = []
    still = 0
    for name in sorted(names):
        timed = [(rows[name][0] - rows[name][1], session)
                 for session, rows in sessions.items()
                 if not math.isnan(rows[name][1])]
        if not timed:
            still += 1
            removable.append((math.inf, name, '-'))
            continue
        surplus, session = min(timed)
        if surplus >= args.margin:
            removable.append((surplus, name, session))

    print('slice hold buffers: %d sessions (%s), margin %.1f ps'
          % (len(sessions), ' '.join(sorted(sessions)), args.margin))
    print('slice hold buffers: %d of %d hold buffers could each go with the '
          'margin kept (%d of them without an arrival in any session)'
          % (len(removable), len(names), still))
    timed = [r for r in removable if r[0] != math.inf]
    for surplus, name, session in sorted(timed, key=lambda r: (-r[0], r[1]))[:args.list]:
        print('  %s: %.1f ps over the margin without it, worst in %s'
              % (name, surplus - args.margin, session))
    if removable:
        print('slice hold buffers: MISS')
        return 1
    print('slice hold buffers: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
