#!/usr/bin/env python3
"""Account for the top's standard cells by class, stage and net group.

Reads the stage DEFs of one level in flow order (the last is the layout
judged), the kit's LEFs for cell sizes, and prints, for each class of cell
named by the flow (synthesized logic, hold buffers, slew repair, port
buffers, rebuffering, clock tree, scan), its cells and area, the stage whose
DEF first holds each cell, and the group of the net that the buffer serves:
the port group or slice pin that drives it through buffers alone, or the
top's module. Physical cells (taps, fill, decap, row ends) and the slices
are left out, as sign-off's cell area leaves them out.

Usage: buffer_accounting.py --lefs LEF... --stages NAME=DEF... [--csv OUT]
"""
import argparse
import collections
import csv
import re
import sys

CLASSES = [
    ('hold buffers', r'^hold\d'),
    ('slew repair', r'^(load_slew|max_length|fanout|wire)\d'),
    ('output port buffers', r'^output\d'),
    ('input port buffers', r'^input\d'),
    ('rebuffering', r'^(rebuffer|remap|split|clone)\d'),
    ('clock tree', r'^(clkbuf|clkload|clock_trim|cts)'),
    ('scan', r'^(scan_|test_mode_port)'),
]
PHYSICAL = r'^(FILLER|TAP|PHY_EDGE|DECAP)'

PORT_GROUPS = [
    ('iss_', 'issue inputs'), ('wb_ready', 'writeback outputs'),
    ('wb_', 'writeback inputs'), ('opd_', 'operand outputs'),
    ('sfu_', 'operand outputs'), ('ahb_', 'AHB-Lite'),
    ('scan_', 'scan'), ('test_mode', 'scan'), ('tdi', 'JTAG'),
    ('tms', 'JTAG'), ('tck', 'JTAG'), ('trst_n', 'JTAG'), ('tdo', 'JTAG'),
    ('hresetn', 'resets'), ('rst_n', 'resets'), ('clk', 'clocks'),
    ('hclk', 'clocks'),
]


def cell_class(name):
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return 'synthesized logic'


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as f:
            text = f.read()
        for m in re.finditer(r'MACRO (\S+)(.*?)END \1', text, re.S):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', m.group(2))
            if size:
                sizes[m.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def read_def(path, want_nets):
    comps = {}
    nets = {}
    section = None
    net = None
    with open(path) as f:
        for line in f:
            if line.startswith('COMPONENTS'):
                section = 'c'
                continue
            if line.startswith('NETS'):
                section = 'n' if want_nets else None
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'c':
                m = re.match(r'\s*- (\S+) (\S+)', line)
                if m:
                    comps[m.group(1)] = m.group(2)
            elif section == 'n':
                m = re.match(r'\s*- (\S+)', line)
                if m:
                    net = m.group(1)
                    nets[net] = []
                if net is not None:
                    nets[net].extend(re.findall(r'\( (\S+) (\S+) \)', line))
                if ';' in line:
                    net = None
    return comps, nets


def port_group(port):
    for prefix, group in PORT_GROUPS:
        if port.startswith(prefix):
            return group
    return 'other ports'


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--lefs', nargs='+', required=True)
    ap.add_argument('--stages', nargs='+', required=True,
                    help='NAME=DEF in flow order, the judged layout last')
    ap.add_argument('--csv', help='write one row a cell class, stage and group')
    args = ap.parse_args()

    sizes = lef_sizes(args.lefs)
    stages = [s.split('=', 1) for s in args.stages]
    first_seen = {}
    for index, (stage, path) in enumerate(stages):
        last = index == len(stages) - 1
        comps, nets = read_def(path, last)
        for name in comps:
            first_seen.setdefault(name, stage)
    final_comps = comps

    # Driver of each net and the net at each instance pin
    pin_net = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == 'PIN':
                continue
            master = final_comps.get(inst, '')
            if pin in ('Y', 'Q', 'QN', 'CON', 'SN', 'GCLK'):
                driver[net] = (inst, pin)
            elif master.startswith('opc_slice'):
                driver.setdefault(net, (inst, pin))
        for inst, pin in pins:
            if inst == 'PIN' and net not in driver:
                driver[net] = ('PIN', pin)

    def group_of(name, depth=0):
        """Port group, slice pin or module behind a buffer's input."""
        net = pin_net.get((name, 'A'))
        if net is None or depth > 200:
            return 'unconnected'
        inst, pin = driver.get(net, (None, None))
        if inst is None:
            return 'undriven'
        if inst == 'PIN':
            return port_group(pin)
        master = final_comps.get(inst, '')
        if master.startswith('opc_slice'):
            return 'slice outputs (%s)' % re.sub(r'\[.*', '', pin)
        if re.match(r'^(BUF|HB)', master) and cell_class(inst) != 'synthesized logic':
            return group_of(inst, depth + 1)
        module = re.match(r'^(u_[a-z0-9_]+)', inst)
        return 'top logic (%s)' % (module.group(1) if module else 'other')

    rows = collections.Counter()
    areas = collections.Counter()
    totals = collections.Counter()
    total_area = collections.Counter()
    for name, master in final_comps.items():
        if re.match(PHYSICAL, name) or master.startswith('opc_slice'):
            continue
        if master not in sizes:
            print('buffer accounting: no LEF size for %s' % master)
            return 2
        label = cell_class(name)
        area = sizes[master]
        totals[label] += 1
        total_area[label] += area
        if label == 'synthesized logic':
            group = '-'
        elif label == 'clock tree':
            group = 'clock nets'
        else:
            group = group_of(name)
        key = (label, first_seen[name], group)
        rows[key] += 1
        areas[key] += area

    print('%-22s %8s %10s' % ('class', 'cells', 'um2'))
    for label in sorted(totals, key=lambda k: -total_area[k]):
        print('%-22s %8d %10.1f' % (label, totals[label], total_area[label]))
    print('%-22s %8d %10.1f' % ('all', sum(totals.values()),
                                sum(total_area.values())))
    print()
    print('%-22s %-12s %-34s %8s %9s' % ('class', 'stage', 'group', 'cells', 'um2'))
    order = [s for s, _ in stages]
    for key in sorted(rows, key=lambda k: (-total_area[k[0]], order.index(k[1]), -areas[k])):
        if rows[key] < 5 and areas[key] < 1:
            continue
        print('%-22s %-12s %-34s %8d %9.1f' % (key + (rows[key], areas[key])))
    if args.csv:
        with open(args.csv, 'w', newline='') as f:
            w = csv.writer(f)
            w.writerow(['class', 'stage', 'group', 'cells', 'um2'])
            for key in sorted(rows):
                w.writerow(list(key) + [rows[key], '%.2f' % areas[key]])
    return 0


if __name__ == '__main__':
    sys.exit(main())
