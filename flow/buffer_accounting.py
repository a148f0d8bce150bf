#!/usr/bin/env python3
"""Account for the standard cells of the top or the slice by class, stage and net group.

Reads the stage DEFs of one level in flow order (the last is the layout
judged), the kit's LEFs for cell sizes, and prints, for each class of cell
named by the flow (synthesized logic, hold buffers, slew repair, port
buffers, rebuffering, clock tree, scan), its cells and area, the stage whose
DEF first holds each cell, and the group of the net that the buffer serves:
the port group, slice pin or macro pin that drives it through buffers alone,
or the level's module. Physical cells (taps, fill, decap, row ends), the
slices and the macros are left out, as sign-off's cell area leaves them out.

With the session tables of the slice hold-buffer check (MODE_CORNER.tsv, and
MODE_CORNER.paths written with HOLD_PATHS), it also sorts the hold buffers
by the group of the endpoints whose paths they pad, with each group's hold
requirement, the delay its buffers give, and the buffers that could each go
with the margin kept.

Usage: buffer_accounting.py [--level top|slice] --lefs LEF... --stages NAME=DEF...
       [--csv OUT] [--hold-tables TABLE... --margin PS]
"""
import argparse
import collections
import csv
import math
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
    ('ECO spare cells', r'^eco_spare_'),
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

# Slice ports, inputs by the block that drives them at the top
SLICE_PORT_GROUPS = [
    ('wb_', 'writeback inputs'), ('tbl_rdata', 'table read data'),
    ('tbl_', 'table and boot-load inputs'), ('rd_', 'issue and control inputs'),
    ('xb_', 'issue and control inputs'), ('dsp_', 'issue and control inputs'),
    ('rst_n', 'issue and control inputs'), ('bist_fail', 'BIST results'),
    ('bist_', 'BIST inputs'), ('scan_', 'scan'), ('test_mode', 'scan'),
    ('opd_', 'operand outputs'), ('sfu_', 'operand outputs'),
    ('rst_done', 'issue and control outputs'), ('clk', 'clocks'),
]
SLICE_MODULE = r'^(u_[a-z0-9_]+|coll|rf|[a-z_]+_pin)'

# Endpoint groups of the hold table, in the order printed
HOLD_GROUPS = [
    'registers to registers', 'registers to macros', 'writeback inputs',
    'table and boot-load inputs', 'issue and control inputs', 'scan',
    'BIST inputs', 'other',
]


def cell_class(name):
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return 'synthesized logic'


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        with open(path) as f:
            text = f.read()
        for m in re.finditer(r'^MACRO (\S+)\s*$(.*?)^END \1\s*$', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', m.group(2))
            if size:
                sizes[m.group(1)] = float(size.group(1)) * float(size.group(2))
            if re.search(r'CLASS BLOCK', m.group(2)):
                blocks.add(m.group(1))
    return sizes, blocks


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


def port_group(port, groups=PORT_GROUPS):
    for prefix, group in groups:
        if port.startswith(prefix):
            return group
    return 'other ports'


def median(values):
    values = sorted(values)
    if not values:
        return float('nan')
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def read_hold_tables(paths):
    """Session tables of the hold-buffer check and the paths beside them."""
    tables = {}
    for path in paths:
        session = re.sub(r'\.tsv$', '', path.rsplit('/', 1)[-1])
        rows = {}
        with open(path) as f:
            if f.readline().split() != ['buffer', 'slack_min', 'delay_min']:
                raise ValueError('%s: no header' % path)
            for line in f:
                name, slack, delay = line.rstrip('\n').split('\t')
                slack = float(slack)
                rows[name] = [slack if abs(slack) < 1e6 else math.inf, float(delay), None]
        with open(re.sub(r'\.tsv$', '.paths', path)) as f:
            if f.readline().split()[:3] != ['buffer', 'startpoint', 'endpoint']:
                raise ValueError('%s: no paths header' % path)
            for line in f:
                name, start, end, slack, hold_delay, count = line.rstrip('\n').split('\t')
                rows[name][2] = (start, end, float(slack), float(hold_delay), int(count))
        tables[session] = rows
    return tables


def endpoint_group(start, end, comps, blocks, groups):
    """Group of a hold path: the input port that starts it, or register to register or macro."""
    if '/' not in start:
        group = port_group(start, groups)
        return group if group in HOLD_GROUPS else 'other'
    if comps.get(end.rsplit('/', 1)[0], '') in blocks:
        return 'registers to macros'
    return 'registers to registers'


def hold_table(tables, comps, sizes, blocks, first_seen, order, groups, margin):
    """Hold buffers by endpoint group, from the sessions of every mode at each corner."""
    names = sorted(n for n in comps if cell_class(n) == 'hold buffers')
    corners = sorted({s.rsplit('_', 1)[-1] for s in tables}, reverse=True)
    group_of = {}
    surplus_of = {}
    for name in names:
        # The session that binds the buffer names its path
        timed = [(rows[name][0] - rows[name][1], session) for session, rows in tables.items()
                 if name in rows and not math.isnan(rows[name][1])]
        surplus_of[name] = min(timed)[0] if timed else math.inf
        paths = [(rows[name][0] - rows[name][1], session) for session, rows in tables.items()
                 if name in rows and rows[name][2] is not None]
        if not paths:
            group_of[name] = 'other'
            continue
        start, end = tables[min(paths)[1]][name][2][:2]
        group_of[name] = endpoint_group(start, end, comps, blocks, groups)

    # Each endpoint's requirement at a corner: the delay its hold buffers
    # must give for zero slack, worst over the modes
    need = collections.defaultdict(dict)
    for session, rows in tables.items():
        corner = session.rsplit('_', 1)[-1]
        for name, (_, _, path) in rows.items():
            if path is None:
                continue
            start, end, slack, hold_delay, _ = path
            key = (group_of.get(name, 'other'), end)
            requirement = hold_delay - slack
            if requirement > need[key].get(corner, (-math.inf, 0))[0]:
                need[key][corner] = (requirement, hold_delay)

    header = ['group', 'buffers', 'um2', 'endpoints']
    for corner in corners:
        header += ['need %s' % corner, 'max %s' % corner, 'give %s' % corner, 'one %s' % corner]
    header += ['stages', 'removable']
    print('hold buffers by endpoint group, margin %.1f ps, medians over endpoints in ps' % margin)
    print('  '.join(header))
    for group in HOLD_GROUPS:
        members = [n for n in names if group_of[n] == group]
        if not members:
            continue
        ends = [v for (g, _), v in need.items() if g == group]
        row = [group, '%d' % len(members), '%.1f' % sum(sizes[comps[n]] for n in members),
               '%d' % len(ends)]
        for corner in corners:
            at = [v[corner] for v in ends if corner in v]
            one = [min(rows[n][1] for s, rows in tables.items()
                       if s.endswith('_' + corner) and not math.isnan(rows[n][1])) for n in members
                   if any(s.endswith('_' + corner) and not math.isnan(rows[n][1]) for s, rows in tables.items())]
            row += ['%.1f' % median([a[0] for a in at]), '%.1f' % max([a[0] for a in at] or [math.nan]),
                    '%.1f' % median([a[1] for a in at]), '%.1f' % median(one)]
        stages = collections.Counter(first_seen[n] for n in members)
        row.append(' '.join('%s %d' % (stage, stages[stage]) for stage in order if stage in stages))
        row.append('%d' % sum(1 for n in members if surplus_of[n] >= margin))
        print('  '.join(row))
    print('all  %d  %.1f  removable %d' % (len(names), sum(sizes[comps[n]] for n in names),
                                       sum(1 for n in names if surplus_of[n] >= margin)))


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--level', choices=['top', 'slice'], default='top')
    ap.add_argument('--lefs', nargs='+', required=True)
    ap.add_argument('--stages', nargs='+', required=True,
                    help='NAME=DEF in flow order, the judged layout last')
    ap.add_argument('--csv', help='write one row a cell class, stage and group')
    ap.add_argument('--hold-tables', nargs='+', default=[],
                    help='MODE_CORNER.tsv of the slice hold-buffer check, .paths beside each')
    ap.add_argument('--margin', type=float, help='hold margin in ps')
    args = ap.parse_args()
    if args.hold_tables and args.margin is None:
        ap.error('--hold-tables needs --margin')
    groups = SLICE_PORT_GROUPS if args.level == 'slice' else PORT_GROUPS

    sizes, blocks = lef_sizes(args.lefs)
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
            elif master.startswith('opc_slice') or master in blocks:
                driver.setdefault(net, (inst, pin))
        for inst, pin in pins:
            if inst == 'PIN' and net not in driver:
                driver[net] = ('PIN', pin)

    connected = {inst for inst, _ in pin_net}

    def group_of(name, depth=0):
        """Port group, slice pin or module behind a buffer's input."""
        net = pin_net.get((name, 'A'))
        if net is None and args.level == 'slice' and name in connected:
            return 'gates (no A input)'
        if net is None or depth > 200:
            return 'unconnected'
        inst, pin = driver.get(net, (None, None))
        if inst is None:
            return 'undriven'
        if inst == 'PIN':
            return port_group(pin, groups)
        master = final_comps.get(inst, '')
        if master.startswith('opc_slice'):
            return 'slice outputs (%s)' % re.sub(r'\[.*', '', pin)
        if master in blocks:
            return 'macro outputs (%s)' % re.sub(r'\[.*', '', pin)
        if re.match(r'^(BUF|HB)', master) and cell_class(inst) != 'synthesized logic':
            return group_of(inst, depth + 1)
        if args.level == 'slice':
            module = re.match(SLICE_MODULE, inst)
            return 'slice logic (%s)' % (module.group(1) if module else 'other')
        module = re.match(r'^(u_[a-z0-9_]+)', inst)
        return 'top logic (%s)' % (module.group(1) if module else 'other')

    rows = collections.Counter()
    areas = collections.Counter()
    totals = collections.Counter()
    total_area = collections.Counter()
    for name, master in final_comps.items():
        if re.match(PHYSICAL, name) or master.startswith('opc_slice') or master in blocks:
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
    if args.hold_tables:
        try:
            tables = read_hold_tables(args.hold_tables)
        except (OSError, ValueError) as err:
            print('buffer accounting: %s' % err)
            return 2
        print()
        hold_table(tables, final_comps, sizes, blocks, first_seen, order, groups, args.margin)
    return 0


if __name__ == '__main__':
    sys.exit(main())
