#!/usr/bin/env python3
"""Scan chains of a level as wired: balance, lockup latches and stitching length."""

import argparse
import re
from collections import defaultdict

from layout_data import CheckError, Def, read_lef, run

# The specification's scan targets
BALANCE_PCT = 2.0
STITCH_PCT = 3.0

SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]L")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PORT_INDEX = re.compile(r"^scan_(in|out)\[(\d+)\]$")


class Netlist:
    """Connectivity of a DEF with each pin's direction from the LEFs."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, members in design.nets.items():
            for owner, pin in members:
                self.net_of[(owner, pin)] = net
                if self.is_output(owner, pin):
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, owner):
        return self.design.components[owner]["master"]

    def is_output(self, owner, pin):
        # An input port drives its net, as a cell's output pin does.
        if owner == "PIN":
            return self.design.pins[pin]["direction"] == "INPUT"
        return pin in self.cells[self.master(owner)]["outputs"]

    def place(self, owner, pin):
        if owner == "PIN":
            port = self.design.pins[pin]
            return port["x"], port["y"]
        component = self.design.components[owner]
        width, height = self.cells[component["master"]]["size"]
        return component["x"] + width / 2, component["y"] + height / 2

    def clock_root(self, owner, pin="CLK"):
        """The port whose clock reaches this pin through buffers and clock gates."""
        net = self.net_of.get((owner, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            master = self.master(source)
            if PASS_THROUGH.match(master):
                net = self.net_of.get((source, "A"))
            elif CLOCK_GATE.match(master):
                net = self.net_of.get((source, "CLK"))
            else:
                return f"{source}/{source_pin}"
        return None


def follow(netlist, net):
    """The next chain element on a scan net, looking through buffers and inverters.

    Returns the element with the wire that the stitching adds on the way: a
    net that only the chain uses counts whole, and on a net shared with
    logic only the branch from the scan pin to the nearest other pin counts.
    """
    hop = 0.0
    inversions = 0
    for _ in range(64):
        steps = []
        for owner, pin in netlist.loads.get(net, []):
            if owner == "PIN":
                if PORT_INDEX.match(pin):
                    steps.append(("port", owner, pin))
                continue
            master = netlist.master(owner)
            if pin == "SI" and SCAN_FLOP.match(master):
                steps.append(("flop", owner, pin))
            elif pin == "D" and LATCH.match(master):
                steps.append(("latch", owner, pin))
            elif pin == "A" and PASS_THROUGH.match(master):
                steps.append(("buffer", owner, pin))
            elif PORT_INDEX.match(pin):
                steps.append(("block", owner, pin))
        chain_steps = [s for s in steps if s[0] != "buffer"]
        if len(chain_steps) > 1:
            raise CheckError(f"net {net} feeds two chain elements: {chain_steps[:2]}")
        if chain_steps:
            kind, owner, pin = chain_steps[0]
            return kind, owner, pin, hop + added_wire(netlist, net, (owner, pin)), inversions
        # A buffer that also feeds functional logic is not the scan path; a
        # buffer with a single chain load further on is.
        found = None
        for _, owner, _ in steps:
            output = netlist.net_of.get((owner, "Y"))
            if output is not None and leads_on(netlist, output):
                found = owner
                break
        if found is None:
            return None
        hop += added_wire(netlist, net, (found, "A"))
        if INVERTING.match(netlist.master(found)):
            inversions += 1
        net = netlist.net_of[(found, "Y")]
    return None


def added_wire(netlist, net, scan_pin):
    """Wire of a net that the scan path adds: all of it, or the branch to its scan pin."""
    members = [member for member in netlist.design.nets[net]
               if member[0] == "PIN" or member[0] in netlist.design.components]
    others = [member for member in members if member != scan_pin]
    driver = netlist.driver.get(net)
    if len(others) <= 1 and (driver is None or others == [driver]):
        if net in netlist.design.wire_length:
            return netlist.design.wire_length[net]
        points = [netlist.place(*member) for member in members]
        return max(p[0] for p in points) - min(p[0] for p in points) + \
            max(p[1] for p in points) - min(p[1] for p in points)
    target = netlist.place(*scan_pin)
    return min(distance(target, netlist.place(*member)) for member in others)


def leads_on(netlist, net, depth=0):
    if depth > 32:
        return False
    for owner, pin in netlist.loads.get(net, []):
        if owner == "PIN":
            if PORT_INDEX.match(pin):
                return True
            continue
        master = netlist.master(owner)
        if (pin == "SI" and SCAN_FLOP.match(master)) or (pin == "D" and LATCH.match(master)):
            return True
        if PORT_INDEX.match(pin):
            return True
        if pin == "A" and PASS_THROUGH.match(master):
            output = netlist.net_of.get((owner, "Y"))
            if output is not None and leads_on(netlist, output, depth + 1):
                return True
    return False


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def signal_length(design, netlist):
    """Routed signal wire length when the DEF has wires, else half-perimeter."""
    if design.wire_length:
        return sum(design.wire_length.values()), "detailed-route wire length"
    total = 0.0
    for net, members in design.nets.items():
        points = [netlist.place(owner, pin) for owner, pin in members
                  if owner == "PIN" or owner in design.components]
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        total += max(xs) - min(xs) + max(ys) - min(ys)
    return total, "half-perimeter wire length (no routes yet)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True, help="the level's own chains")
    parser.add_argument("--block-chains", type=int, default=0,
                        help="chains of each hardened block, passed through the level's ports")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened block instances in chain order")
    args = parser.parse_args()

    design = Def(args.def_file)
    cells = read_lef(args.lef)
    unknown = sorted({c["master"] for c in design.components.values() if c["master"] not in cells})
    if unknown:
        raise CheckError(f"no LEF for {unknown[:3]}")
    netlist = Netlist(design, cells)
    ok = True

    # Trace every own chain from its scan input to its scan output.
    lengths = []
    chain_wire = []
    stitching = 0.0
    crossings = 0
    latches = 0
    for chain in range(args.chains):
        start = f"scan_in[{chain}]"
        net = netlist.net_of.get(("PIN", start))
        if net is None:
            raise CheckError(f"{start} has no net")
        elements = []
        chain_wire.append(0.0)
        while True:
            step = follow(netlist, net)
            if step is None:
                raise CheckError(f"chain {chain} breaks after {len(elements)} elements at net {net}")
            kind, owner, pin, hop, _ = step
            stitching += hop
            chain_wire[-1] += hop
            if kind == "port":
                if pin != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {pin}")
                break
            if kind == "block":
                raise CheckError(f"chain {chain} enters block {owner} at {pin}")
            elements.append((kind, owner))
            net = netlist.net_of.get((owner, "QN" if kind == "flop" else "Q"))
            if net is None:
                raise CheckError(f"chain {chain} ends unconnected at {owner}")
            if len(elements) > 100000:
                raise CheckError(f"chain {chain} loops")

        # A flop that follows a flop of another clock needs a lockup latch
        # between them, clocked like the launching flop.
        flops = [(index, owner) for index, (kind, owner) in enumerate(elements) if kind == "flop"]
        lengths.append(len(flops))
        for (first_index, first), (second_index, second) in zip(flops, flops[1:]):
            launch = netlist.clock_root(first)
            capture = netlist.clock_root(second)
            if launch is None or capture is None:
                raise CheckError(f"no clock found for {first if launch is None else second}")
            if launch == capture:
                continue
            crossings += 1
            between = [owner for kind, owner in elements[first_index + 1:second_index] if kind == "latch"]
            if len(between) != 1:
                print(f"{args.level} chain {chain}: {first} ({launch}) to {second} ({capture}) "
                      f"without a lockup latch: MISS")
                ok = False
                continue
            latches += 1
            latch_clock = netlist.clock_root(between[0])
            if latch_clock != launch:
                print(f"{args.level} chain {chain}: lockup latch {between[0]} on {latch_clock}, "
                      f"launching flop on {launch}: MISS")
                ok = False

    # Balance
    longest = max(lengths)
    for chain, length in enumerate(lengths):
        short = 100.0 * (longest - length) / longest
        verdict = "pass" if short <= BALANCE_PCT else "MISS"
        ok &= short <= BALANCE_PCT
        print(f"{args.level} chain {chain} {length} flops, {short:.2f}% under the longest "
              f"(limit {BALANCE_PCT:.0f}%), {chain_wire[chain]:.0f} um of stitching: {verdict}")
    print(f"{args.level} lockup {crossings} clock changes in the chains, {latches} with a lockup latch: "
          f"{'pass' if crossings == latches else 'MISS'}")

    # Chains of the hardened blocks pass straight from the level's ports to
    # the block's ports, so they cross the block edge with no flop of this
    # level on either side and need no latch here.
    for index, block in enumerate(args.blocks):
        if block not in design.components:
            raise CheckError(f"no block instance {block}")
        for chain in range(args.block_chains):
            port = args.chains + index * args.block_chains + chain
            into = follow(netlist, netlist.net_of[("PIN", f"scan_in[{port}]")])
            out_net = netlist.net_of.get((block, f"scan_out[{chain}]"))
            out = follow(netlist, out_net) if out_net else None
            good_in = into is not None and into[0] == "block" and into[1] == block and into[2] == f"scan_in[{chain}]"
            good_out = out is not None and out[0] == "port" and out[2] == f"scan_out[{port}]"
            if not (good_in and good_out):
                print(f"{args.level} port chain {port}: not wired to {block} chain {chain}: MISS")
                ok = False
                continue
            stitching += into[3] + out[3]
            print(f"{args.level} port chain {port} through {block} chain {chain}: "
                  f"{into[3] + out[3]:.0f} um of stitching")
    if args.blocks:
        print(f"{args.level} block chains {len(args.blocks) * args.block_chains} wired port to block "
              f"with no flop of this level between: pass")

    # Stitching against the signal wire length
    total, basis = signal_length(design, netlist)
    share = 100.0 * stitching / total
    verdict = "pass" if share < STITCH_PCT else "MISS"
    ok &= share < STITCH_PCT
    print(f"{args.level} stitching {stitching:.0f} um of {total:.0f} um, {share:.2f}% "
          f"(limit {STITCH_PCT:.0f}%; scan-only nets whole, shared nets by their scan branch; "
          f"{basis}): {verdict}")
    return ok


if __name__ == "__main__":
    run(main)
