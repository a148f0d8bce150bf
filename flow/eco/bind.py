#!/usr/bin/env python3
"""Binds the mapped patch to free spare cells of the routed top.

Each mapped cell takes the free spare of its type nearest to the place that
its inputs' drivers and its loads give it. Each cone input takes, of the
routed nets that carry its function, the one whose driver lies nearest the
patch, leaving out port nets where a buffered copy exists. A new register
takes a spare flip-flop, whose clock pin moves from its tie to the nearest
leaf net of its clock. Writes the database edits (patch.tcl), the table of
used spares (eco_spares.tsv) and a record of the binding (binding.tsv).
"""

import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import netlist  # noqa: E402


def read_tsv(path):
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_placement(path):
    """Component origins and masters of a DEF, in microns."""
    places = {}
    units = 1000.0
    inside = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if words and words[0] == "-":
                    pending = (words[1].replace("\\", ""), words[2])
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pending:
                    places[pending[0]] = (pending[1], int(match.group(2)) / units, int(match.group(3)) / units)
                    pending = None
    return places


def plain(name):
    """A register's name as a net name: no cell suffix, word characters only."""
    return re.sub(r"\W+", "_", re.sub(r"\$_[A-Z_]+_$", "", name)).strip("_")


def tcl_word(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the cone files, written here too")
    parser.add_argument("--routed", required=True, help="routed netlist of the base")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs=2, action="append", default=[], metavar=("MACRO", "LEF"))
    parser.add_argument("--spare-prefix", default="eco_spare_")
    parser.add_argument("--register-master", default="SDFHx1_ASAP7_75t_R")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    cells = netlist.read_liberty(args.libs)
    for macro, lef in args.macro_lef:
        cells[macro] = netlist.read_lef_pins(lef, macro)
    routed = netlist.Design(args.routed, cells)
    places = read_placement(args.def_path)
    mapped, _ = netlist.read_verilog(folder / "mapped.v")
    ports = {row["symbol"]: row for row in read_tsv(folder / "cone_ports.tsv")}
    cuts = {row["cone_net"]: row for row in read_tsv(folder / "cuts.tsv")}
    changed = read_tsv(folder / "changed.tsv")

    def where(instance):
        if instance not in places:
            sys.exit(f"bind: {instance} has no place in the DEF")
        master, x, y = places[instance]
        return x, y

    def driver_place(net):
        owner, _ = routed.driver.get(net, (None, None))
        if owner is None or owner == "port":
            return None
        return where(owner)

    # Where the patch goes: the endpoints it feeds
    endpoints = [row for row in changed if row["kind"] in ("changed", "new") and row["instance"] != "port"]
    ends = [where(row["instance"]) for row in endpoints if row["instance"] in places]
    centre = (sum(x for x, _ in ends) / len(ends), sum(y for _, y in ends) / len(ends))

    # Free spares by type
    free = {}
    for name, (master, x, y) in places.items():
        if name.startswith(args.spare_prefix) and "_tie" not in name:
            instance = routed.instances.get(name)
            if instance is None:
                continue
            cell = cells[master]
            outputs_free = all(pin not in instance.pins for pin in cell.outputs)
            if outputs_free and cell.inputs:
                free.setdefault(master, []).append((name, x, y))

    def take(master, point):
        options = free.get(master, [])
        if not options:
            sys.exit(f"bind: no free spare {master} is left")
        best = min(options, key=lambda item: math.dist(point, item[1:]))
        options.remove(best)
        return best

    # Cone inputs: the nearest routed net of the function
    symbol_net = {}
    for symbol, row in ports.items():
        if row["direction"] != "input":
            continue
        cut = cuts[row["net"]]
        if cut["kind"] == "new":
            continue
        candidates = cut["base_nets"].split()
        placed = [(net, driver_place(net)) for net in candidates]
        inside = [(net, point) for net, point in placed if point is not None]
        if cut["kind"] == "inverted":
            sys.exit(f"bind: {row['net']} needs an inverted cut, which the mapping does not take")
        if inside:
            symbol_net[symbol] = min(inside, key=lambda item: math.dist(centre, item[1]))[0]
        else:
            symbol_net[symbol] = candidates[0]

    # New registers: a spare flip-flop each
    edits = []
    used = {}
    new_registers = {}
    for row in changed:
        if row["kind"] == "new" and row["pin"] == "D":
            spare = take(args.register_master, centre)
            new_registers[row["instance"]] = spare
    for symbol, row in ports.items():
        if row["direction"] == "input" and cuts[row["net"]]["kind"] == "new":
            owner, pin = cuts[row["net"]]["base_nets"].split("/")
            symbol_net[symbol] = f"eco_{plain(owner)}_{pin.lower()}"

    # Outputs: a new net each, driven by the mapped cell
    endpoint_of = {}
    for row in changed:
        for symbol, port in ports.items():
            if port["direction"] == "output" and port["net"] == row["net"]:
                endpoint_of[symbol] = row
    for symbol, row in endpoint_of.items():
        symbol_net[symbol] = f"eco_{plain(row['instance'])}_{row['pin'].lower()}"

    spare_types = {master for master in free} | {args.register_master}
    for instance in mapped.values():
        if instance.cell not in spare_types:
            sys.exit(f"bind: the mapping used {instance.cell}, which no spare has")

    # AND-OR cells with a repeated input become the smaller AND-OR cell of
    # the same function, which leaves the larger spares for later changes
    for instance in mapped.values():
        pins = instance.pins
        if instance.cell.startswith("AO32x1") and len({pins["A1"], pins["A2"], pins["A3"]}) < 3:
            first, second = sorted({pins["A1"], pins["A2"], pins["A3"]})[:2] + \
                ([] if len({pins["A1"], pins["A2"], pins["A3"]}) > 1 else [pins["A1"]])
            instance.cell = instance.cell.replace("AO32x1", "AO22x1")
            instance.pins = {"A1": first, "A2": second, "B1": pins["B1"], "B2": pins["B2"], "Y": pins["Y"]}
            pins = instance.pins
        if instance.cell.startswith("AO22x1") and pins["B1"] == pins["B2"]:
            instance.cell = instance.cell.replace("AO22x1", "AO21x1")
            instance.pins = {"A1": pins["A1"], "A2": pins["A2"], "B": pins["B1"], "Y": pins["Y"]}

    # Mapped cells in order of their inputs, then placed at their nets' centre
    order = []
    known = set(symbol_net) - set(endpoint_of)
    remaining = dict(mapped)
    while remaining:
        ready = [name for name, instance in remaining.items()
                 if all(net in known for pin, net in instance.pins.items() if pin in cells[instance.cell].inputs)]
        if not ready:
            sys.exit("bind: the mapped cone has a loop or an unknown input")
        for name in sorted(ready):
            order.append(remaining.pop(name))
            for pin, net in order[-1].pins.items():
                if pin in cells[order[-1].cell].outputs:
                    known.add(net)
    for instance in order:
        for pin, net in instance.pins.items():
            if net not in symbol_net:
                symbol_net[net] = f"eco_n{instance.name.strip('_')}"

    def net_points(net, exclude):
        points = []
        owner, _ = routed.driver.get(net, (None, None))
        if owner not in (None, "port"):
            points.append(where(owner))
        for cell_name, point in bound.items():
            instance = mapped_by_name[cell_name]
            if cell_name != exclude and net in [symbol_net.get(item) for item in instance.pins.values()]:
                points.append(point)
        return points

    mapped_by_name = {instance.name: instance for instance in order}
    bound = {}
    for instance in order:
        points = []
        for pin, symbol in instance.pins.items():
            net = symbol_net[symbol]
            if symbol in endpoint_of:
                target = endpoint_of[symbol]["instance"]
                points.append(tuple(new_registers[target][1:]) if target in new_registers else where(target))
            points += net_points(net, instance.name)
        point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else centre
        bound[instance.name] = point
    spare_of = {}
    for instance in order:
        spare = take(instance.cell, bound[instance.name])
        spare_of[instance.name] = spare
        bound[instance.name] = spare[1:]

    # Database edits and the table of used spares
    table = ["spare\tcell\trole\tconnections"]
    record = ["cell\tspare\tmaster\tx\ty\tpins"]
    new_nets = sorted({net for net in symbol_net.values() if net.startswith("eco_")})
    edits.append("# Nets of the patch")
    for net in new_nets:
        edits.append(f"eco_net {tcl_word(net)}")
    edits.append("")
    edits.append("# Patch cells on spares")
    for instance in order:
        spare, x, y = spare_of[instance.name]
        connections = []
        for pin in cells[instance.cell].inputs + list(cells[instance.cell].outputs):
            net = symbol_net[instance.pins[pin]] if pin in instance.pins else "-"
            connections.append(f"{pin}={net}")
            if net != "-":
                edits.append(f"eco_connect {tcl_word(spare)} {pin} {tcl_word(net)}")
        table.append(f"{spare}\t{instance.cell}\tgate {instance.name}\t{' '.join(connections)}")
        record.append(f"{instance.name}\t{spare}\t{instance.cell}\t{x:.3f}\t{y:.3f}\t{' '.join(connections)}")
        used[spare] = instance.name
    edits.append("")
    edits.append("# Endpoints onto the patch")
    for symbol, row in sorted(endpoint_of.items()):
        target = row["instance"]
        if target in new_registers:
            target = new_registers[target][0]
        edits.append(f"eco_connect {tcl_word(target)} {row['pin']} {tcl_word(symbol_net[symbol])}")
    edits.append("")
    edits.append("# New registers on spare flip-flops, each clock pin on the leaf net of")
    edits.append("# its clock with the nearest register")
    leaves = []
    for owner, (spare, x, y) in sorted(new_registers.items()):
        output_net = f"eco_{plain(owner)}_qn"
        edits.append(f"eco_connect {tcl_word(spare)} QN {tcl_word(output_net)}")
        clock_row = next(row for row in changed if row["instance"] == owner and row["pin"] == "CLK")
        best = None
        for net in cuts[clock_row["net"]]["base_nets"].split():
            sinks = routed.loads.get(net, [])
            if not sinks or not all(cells[routed.instances[name].cell].sequential and pin == "CLK"
                                    for name, pin in sinks):
                continue
            distance = min(math.dist((x, y), where(name)) for name, _ in sinks)
            if best is None or distance < best[1]:
                best = (net, distance, len(sinks))
        if best is None:
            sys.exit(f"bind: no leaf net of {clock_row['net']} for {spare}")
        leaf = best[0]
        edits.append(f"eco_connect {tcl_word(spare)} CLK {tcl_word(leaf)}")
        leaves.append(f"{spare}\t{clock_row['net']}\t{leaf}\t{best[2]}\t{best[1]:.1f}\t"
                      + " ".join(name for name, _ in routed.loads[leaf]))
        data_symbol = next(symbol for symbol, row in endpoint_of.items() if row["instance"] == owner)
        instance = routed.instances[spare]
        connections = []
        for pin in cells[instance.cell].inputs + list(cells[instance.cell].outputs):
            net = {"D": symbol_net[data_symbol], "QN": output_net, "CLK": leaf}.get(
                pin, instance.pins.get(pin, "-"))
            connections.append(f"{pin}={net}")
        table.append(f"{spare}\t{instance.cell}\tregister {owner}\t{' '.join(connections)}")
        record.append(f"{owner}\t{spare}\t{instance.cell}\t{x:.3f}\t{y:.3f}\t{' '.join(connections)}")
    endpoints_list = []
    for symbol, row in sorted(endpoint_of.items()):
        target = new_registers[row["instance"]][0] if row["instance"] in new_registers else row["instance"]
        endpoints_list.append(f"endpoint {tcl_word(target)} {row['pin']}")
    (folder / "paths.txt").write_text("\n".join(endpoints_list) + "\n")
    (folder / "clock_leaves.tsv").write_text(
        "spare\tclock\tleaf\tregisters\tnearest_um\tleaf_registers\n" + "\n".join(leaves) + "\n")

    (folder / "patch.tcl").write_text(
        "# Generated by flow/eco/bind.py from the mapped cone; do not edit\n" + "\n".join(edits) + "\n")
    (folder / "eco_spares.tsv").write_text("\n".join(table) + "\n")
    (folder / "binding.tsv").write_text("\n".join(record) + "\n")
    print(f"bound {len(order)} gates and {len(new_registers)} registers to spares")
    for line in record[1:]:
        print("  " + line)


if __name__ == "__main__":
    main()
