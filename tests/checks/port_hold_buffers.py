#!/usr/bin/env python3
"""Own check: no input port of the top keeps a hold buffer that it could lose.

Each session table (port_hold_buffers.tcl, one mode at one corner) lists the
hold buffers reached from an input port through buffers alone, with the
worst hold slack through the buffer and its least delay. A buffer could go
when, in every mode at every corner, the slack less its delay still meets
the flow's hold margin. The check counts the input ports (bits) that have
such a buffer and fails if there is one. A missing or empty table, a table
without its header, or sessions that disagree on the buffers, cannot be
judged and fail too.

Usage: port_hold_buffers.py --margin PS TABLE... (each named MODE_CORNER.tsv)
Exit 0 pass, 1 miss, 2 cannot run.
"""
import argparse
import collections
import math
import os
import sys


def read_table(path):
    rows = {}
    with open(path) as f:
        header = f.readline().rstrip('\n').split('\t')
        if header != ['buffer', 'port', 'slack_min', 'delay_min']:
            raise ValueError('%s: no header' % path)
        for n, line in enumerate(f, 2):
            parts = line.rstrip('\n').split('\t')
            if len(parts) != 4:
                raise ValueError('%s:%d: unparsed line' % (path, n))
            name, port, slack, delay = parts
            slack = float(slack)
            delay = float(delay)
            # An unconstrained path reads as a huge slack
            if not math.isfinite(slack) or abs(slack) > 1e6:
                slack = math.inf
            if math.isnan(delay):
                if slack != math.inf:
                    raise ValueError('%s:%d: slack without a delay' % (path, n))
                delay = 0.0
            rows[name] = (port, slack, delay)
    return rows


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--margin', type=float, required=True,
                    help='hold margin in ps')
    ap.add_argument('--list', type=int, default=10,
                    help='ports to name in the report')
    ap.add_argument('tables', nargs='+')
    args = ap.parse_args()

    sessions = {}
    try:
        for path in args.tables:
            session = os.path.basename(path).rsplit('.', 1)[0]
            sessions[session] = read_table(path)
    except (OSError, ValueError) as err:
        print('port hold buffers: CANNOT RUN %s' % err)
        return 2
    names = None
    for session, rows in sorted(sessions.items()):
        if names is None:
            names = set(rows)
        elif set(rows) != names:
            print('port hold buffers: CANNOT RUN session %s finds other '
                  'buffers than the first' % session)
            return 2
    corners = sorted({s.rsplit('_', 1)[-1] for s in sessions})
    if len(corners) < 2:
        print('port hold buffers: CANNOT RUN tables of one corner only')
        return 2

    # A buffer could go if every session keeps the margin without it
    removable = []
    for name in sorted(names):
        surplus = min(rows[name][1] - rows[name][2] for rows in sessions.values())
        if surplus >= args.margin:
            port = next(iter(sessions.values()))[name][0]
            removable.append((port, name, surplus))
    by_port = collections.defaultdict(list)
    for port, name, surplus in removable:
        by_port[port].append((name, surplus))
    ports = {rows[name][0] for rows in sessions.values() for name in rows}

    print('port hold buffers: %d sessions (%s), margin %.1f ps'
          % (len(sessions), ' '.join(sorted(sessions)), args.margin))
    print('port hold buffers: %d hold buffers behind %d input ports'
          % (len(names), len(ports)))
    print('port hold buffers: %d input ports could lose a hold buffer '
          '(%d buffers each with surplus slack)' % (len(by_port), len(removable)))
    for port in sorted(by_port, key=lambda p: -max(s for _, s in by_port[p]))[:args.list]:
        best = max(by_port[port], key=lambda x: x[1])
        print('  %s: %d buffers, %s keeps %.1f ps over the margin without it'
              % (port, len(by_port[port]), best[0], best[1] - args.margin))
    if by_port:
        print('port hold buffers: MISS')
        return 1
    print('port hold buffers: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
