#!/usr/bin/env python3
"""Table of a level's ECO spare cells from its final DEF, for the hand-off.

One row a spare: module, type, instance, cell, location of its origin and
orientation, and the tie net that each input sits on.
"""

import argparse
import re
import sys

NAME = re.compile(r'^eco_spare_(m\d+)_([a-z0-9]+)_(\d+)$')
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')
NET_START = re.compile(r'^\s*-\s+(\S+)')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    units = None
    spares = {}
    tie_of = {}
    section = None
    net = None
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('NETS'):
                section = 'nets'
            elif line.startswith('END '):
                section = None
            elif section == 'components':
                match = COMPONENT.match(line)
                if match and NAME.match(match.group(1)):
                    spares[match.group(1)] = match.groups()[1:]
            elif section == 'nets':
                start = NET_START.match(line)
                if start:
                    net = start.group(1)
                if net and net.startswith('eco_spare_'):
                    for inst, pin in PIN.findall(line):
                        tie_of.setdefault(inst, []).append('%s=%s' % (pin, net))
    if units is None or not spares:
        sys.exit('spare_table: no UNITS or no ECO spares in %s' % args.def_path)

    with open(args.out, 'w') as table:
        table.write('module\ttype\tinstance\tcell\tx_um\ty_um\torient\ttie_pins\n')
        for name in sorted(spares, key=lambda n: (NAME.match(n).group(1), NAME.match(n).group(2), int(NAME.match(n).group(3)))):
            module, kind, _ = NAME.match(name).groups()
            master, x, y, orient = spares[name]
            table.write('%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\n' % (
                module, kind, name, master, int(x) / units, int(y) / units, orient, ' '.join(tie_of.get(name, []))))
    print('spare_table: %d spares in %s' % (len(spares), args.out))


if __name__ == '__main__':
    main()
