#!/usr/bin/env python3
"""Changed registers of a functional patch and the logic cones to rebuild.

Both synthesized netlists are simulated on the same random values of their
registers and ports. An endpoint (a register, clock gate or slice input, or an
output port) whose function differs, or that only the patched netlist has, is
changed. Its cone is traced back through the patched netlist until it meets a
net whose function the base netlist already has on a net of the routed
database; the cone's gates between those nets are written out for mapping
onto the spare cells.
"""

import argparse
import fnmatch
import itertools
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402

WORDS = 4096


def literal_pool(base, base_sim, patched, patched_sim, old_nets, mask, depth=8):
    """Base nets in the fan-in of the old endpoints, and the new registers' outputs."""
    pool = {}
    frontier = list(old_nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            value = base_sim.value(net)
            if value not in pool:
                pool[value] = (net, "base")
            if base.is_source(net):
                continue
            owner, _ = base.driver[net]
            instance = base.instances[owner]
            following += [instance.pins[name] for name in base.cells[instance.cell].inputs
                          if name in instance.pins]
        frontier = following
    for instance in patched.instances.values():
        if instance.name in base.instances or not patched.cells[instance.cell].sequential:
            continue
        for pin in patched.cells[instance.cell].outputs:
            if pin in instance.pins:
                pool[patched_sim.value(instance.pins[pin])] = (instance.pins[pin], "new")
    literals = []
    for value, (net, source) in pool.items():
        if value in (0, mask):
            continue
        literals.append((value, False, net, source))
        literals.append((value ^ mask, True, net, source))
    return literals


def products(literals, must_cover, limit, fits):
    """Products of up to three literals that cover must_cover and pass fits()."""
    usable = [literal for literal in literals if must_cover & ~literal[0] == 0]
    found = []
    for count in range(1, 4):
        for chosen in itertools.combinations(usable, count):
            value = chosen[0][0]
            for literal in chosen[1:]:
                value &= literal[0]
            if must_cover & ~value == 0 and fits(value):
                found.append(chosen)
        if found:
            break
        if len(usable) > limit:
            usable = usable[:limit]
    return found


def rectify(new, old, literals, mask):
    addition_needed = new & ~old
    removal_needed = old & ~new
    keep = old & new

    def cost(chosen):
        return (len(chosen), sum(literal[1] for literal in chosen))

    additions = [()]
    if addition_needed:
        additions = sorted(products(literals, addition_needed, 60, lambda value: value & ~new == 0), key=cost)
        if not additions:
            return None
    for addition in additions[:20]:
        added = mask
        for literal in addition:
            added &= literal[0]
        if not addition:
            added = 0
        if not removal_needed:
            return ((), tuple((literal[1], literal[2], literal[3]) for literal in addition))
        removals = products(literals, removal_needed, 60, lambda value: value & keep & ~added == 0)
        if removals:
            removal = min(removals, key=cost)
            return (tuple((literal[1], literal[2], literal[3]) for literal in removal),
                    tuple((literal[1], literal[2], literal[3]) for literal in addition))
    return None


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs=2, action="append", default=[], metavar=("MACRO", "LEF"))
    parser.add_argument("--out", required=True, help="folder for changed.tsv, cuts.tsv and cone.v")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that layout drives (scan outputs), not compared")
    args = parser.parse_args()

    random.seed(args.seed)
    cells = netlist.read_liberty(args.libs)
    for macro, lef in args.macro_lef:
        cells[macro] = netlist.read_lef_pins(lef, macro)
    base = netlist.Design(args.base, cells)
    patched = netlist.Design(args.patched, cells)
    seeds = {}
    base_sim = netlist.Simulator(base, WORDS, seeds)
    patched_sim = netlist.Simulator(patched, WORDS, seeds)
    mask = base_sim.mask

    # Changed endpoints
    base_points = base.endpoints()
    changed = []
    for point, net in sorted(patched.endpoints().items()):
        if point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in args.inserted):
            continue
        if point not in base_points:
            changed.append((point, net, "new"))
        elif patched_sim.value(net) != base_sim.value(base_points[point]):
            changed.append((point, net, "changed"))
    # Registers that only the base has, leaving out what layout added
    layout_only = ("eco_spare_", "scan_lockup_")
    removed = sorted({(owner, pin) for owner, pin in set(base_points) - set(patched.endpoints())
                      if owner != "port" and owner not in patched.instances
                      and not owner.startswith(layout_only) and pin == "D"})
    if not changed:
        sys.exit("cones: no endpoint differs between the netlists")

    # Functions that the routed base already carries, on any of its nets
    known = {}
    for net in base.driver:
        known.setdefault(base_sim.value(net), []).append(net)

    # Endpoints that their old net and at most three literals rebuild, as
    # (old AND NOT p) OR a, where p and a are products of base nets, their
    # complements or the new registers' outputs
    cuts = {}
    rectified = {}
    pool = literal_pool(base, base_sim, patched, patched_sim,
                        [base_points[point] for point, _, kind in changed if kind == "changed"], mask)
    for point, net, kind in changed:
        if kind != "changed":
            continue
        old = base_points[point]
        form = rectify(patched_sim.value(net), base_sim.value(old), pool, mask)
        if form is None:
            continue
        removal, addition = form
        for _, literal_net, source in removal + addition:
            if source == "new":
                owner, pin = patched.driver[literal_net]
                cuts[literal_net] = ("new", [f"{owner}/{pin}"])
            else:
                cuts[f"base:{literal_net}"] = ("base", known[base_sim.value(literal_net)])
        cuts[f"base:{old}"] = ("base", known[base_sim.value(old)])
        rectified[net] = (old, removal, addition)

    # Cones of the rest, cut where the base has the function or its complement
    gates = []
    seen = set()
    outputs = {net: point for point, net, _ in changed}
    stack = [net for net in outputs if net not in rectified]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = patched_sim.value(net)
        key = patched.source_key(net) if patched.is_source(net) else None
        if key and key[0] == "reg" and key[1] not in base.instances:
            cuts[net] = ("new", [f"{key[1]}/{key[2]}"])
            continue
        if key and key[0] == "const":
            cuts[net] = ("const", [key[1]])
            continue
        if value in known:
            cuts[net] = ("base", known[value])
            continue
        if (value ^ mask) in known:
            cuts[net] = ("inverted", known[value ^ mask])
            continue
        if key:
            sys.exit(f"cones: {net} is a source that the base lacks")
        owner, pin = patched.driver[net]
        instance = patched.instances[owner]
        gates.append(instance)
        cell = cells[instance.cell]
        stack.extend(instance.pins[name] for name in cell.inputs if name in instance.pins)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "changed.tsv", "w") as handle:
        handle.write("instance\tpin\tnet\tkind\n")
        for (owner, pin), net, kind in changed:
            handle.write(f"{owner}\t{pin}\t{net}\t{kind}\n")
        for owner, pin in removed:
            handle.write(f"{owner}\t{pin}\t-\tremoved\n")
    with open(out / "cuts.tsv", "w") as handle:
        handle.write("cone_net\tkind\tbase_nets\n")
        for net, (kind, names) in sorted(cuts.items()):
            handle.write(f"{net}\t{kind}\t{' '.join(names)}\n")

    # The cone as a module of Boolean assignments, inputs at the cut nets
    # and outputs at the endpoints, so that synthesis maps it afresh
    inputs = sorted(net for net in cuts if net not in outputs)
    direct = sorted(net for net in cuts if net in outputs)
    if direct:
        print(f"endpoints that take a base net as it is: {' '.join(direct)}")

    def port_name(net):
        return "eco_out_" + net if net in outputs else net

    def symbol(net):
        return "n_" + re.sub(r"\W", "_", port_name(net))

    with open(out / "rectified.tsv", "w") as handle:
        handle.write("net\told_net\tremoved_when\tadded_when\n")
        for net, (old, removal, addition) in sorted(rectified.items()):
            def words(items):
                return " & ".join(("~" if item[0] else "") + item[1] for item in items) or "-"
            handle.write(f"{net}\t{old}\t{words(removal)}\t{words(addition)}\n")

    lines = ["module eco_cone ("]
    ports = [f"  input {symbol(net)}" for net in inputs]
    ports += [f"  output {symbol(net)}" for net in sorted(outputs) if net not in cuts]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = sorted({instance.pins[pin] for instance in gates for pin in cells[instance.cell].outputs
                    if instance.pins.get(pin) and instance.pins[pin] not in outputs})
    lines += [f"  wire {symbol(net)};" for net in wires]
    for instance in gates:
        cell = cells[instance.cell]
        for pin, function in cell.outputs.items():
            if pin not in instance.pins:
                continue
            text = function
            for name in sorted(cell.inputs, key=len, reverse=True):
                text = re.sub(rf"\b{re.escape(name)}\b", symbol(instance.pins[name]), text)
            text = text.replace("*", "&").replace("+", "|")
            lines.append(f"  assign {symbol(instance.pins[pin])} = {text};  // {instance.name}")
    for net, (old, removal, addition) in sorted(rectified.items()):
        def literal(item):
            inverted, literal_net, source = item
            name = symbol(literal_net if source == "new" else f"base:{literal_net}")
            return f"~{name}" if inverted else name
        text = symbol(f"base:{old}")
        if removal:
            text = f"({text} & ~({' & '.join(literal(item) for item in removal)}))"
        if addition:
            text = f"{text} | ({' & '.join(literal(item) for item in addition)})"
        lines.append(f"  assign {symbol(net)} = {text};  // rebuilt from {old}")
    lines.append("endmodule")
    with open(out / "cone_ports.tsv", "w") as handle:
        handle.write("symbol\tdirection\tnet\n")
        for net in inputs:
            handle.write(f"{symbol(net)}\tinput\t{net}\n")
        for net in sorted(outputs):
            if net not in cuts:
                handle.write(f"{symbol(net)}\toutput\t{net}\n")
    (out / "cone.v").write_text("\n".join(lines) + "\n")

    print(f"changed endpoints: {len(changed)}, removed: {len(removed)}, cone gates: {len(gates)}, "
          f"cone inputs: {len(inputs)}")
    for (owner, pin), net, kind in changed:
        print(f"  {kind}: {owner}/{pin}")


if __name__ == "__main__":
    main()
