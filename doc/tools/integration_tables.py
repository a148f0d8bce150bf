#!/usr/bin/env python3
"""Pin map and scan chain tables of the integration notes, from a routed build."""

import argparse
import collections
import hashlib
import os
import re
import sys

LANES = 4
SLICES = 8
TOP_CHAINS = 8
SLICE_CHAINS = 4

# Port groups of the top, in the order of the table
TOP_GROUPS = [
    ("Issue", ("iss_",)),
    ("Core clock and reset", ("clk", "rst_n")),
    ("Writeback control", ("wb_valid", "wb_ready", "wb_wide", "wb_dst")),
    ("Writeback data and mask", ("wb_data", "wb_mask")),
    ("Operands", ("opd_",)),
    ("Special-function results", ("sfu_",)),
    ("Scan chains", ("scan_in", "scan_out")),
    ("Fabric clock and reset", ("hclk", "hresetn")),
    ("AHB-Lite", ("ahb_",)),
    ("TAP", ("tck", "tms", "tdi", "tdo", "trst_n")),
    ("Test control", ("scan_en", "test_mode")),
]

SLICE_GROUPS = [
    ("Writeback", ("wb_",)),
    ("Bank reads", ("rd_",)),
    ("Crossbar", ("xb_",)),
    ("Dispatch", ("dsp_",)),
    ("Table access", ("tbl_",)),
    ("BIST", ("bist_",)),
    ("Clock and reset", ("clk", "rst_n", "rst_done")),
    ("Operands", ("opd_",)),
    ("Special-function results", ("sfu_",)),
    ("Scan chains", ("scan_in", "scan_out")),
    ("Test control", ("scan_en", "test_mode")),
]

BUS = re.compile(r"^(\w+)\[(\d+)\]$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class TableError(Exception):
    """An input that is missing, unread or inconsistent."""


def need(path):
    if not os.path.isfile(path):
        raise TableError(f"missing input {path}")
    return path


def split_bus(name):
    match = BUS.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group_of(name, groups):
    base, _ = split_bus(name)
    for label, prefixes in groups:
        if any(base == prefix or (prefix.endswith("_") and base.startswith(prefix)) for prefix in prefixes):
            return label
    raise TableError(f"port {name} is in no group")


def file_stamp(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# Pins

class Pin:
    def __init__(self, name, layer, x, y, side):
        self.name = name
        self.layer = layer
        self.x = x
        self.y = y
        self.side = side

    def along(self):
        return self.y if self.side in ("west", "east") else self.x


def edge_side(x0, y0, x1, y1, width, height):
    if abs(y1 - height) < 1e-3:
        return "north"
    if abs(y0) < 1e-3:
        return "south"
    if abs(x0) < 1e-3:
        return "west"
    if abs(x1 - width) < 1e-3:
        return "east"
    return None


def read_def_pins(path):
    """Signal pins of a DEF, and the supply pins' shapes, read up to END PINS."""
    units = None
    die = None
    pins = []
    supplies = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif words[:1] == ["PINS"]:
                break
        else:
            raise TableError(f"no PINS section in {path}")
        if units is None or die is None or len(die) != 4:
            raise TableError(f"no units or die area ahead of the pins in {path}")
        width, height = die[2] - die[0], die[3] - die[1]
        text = ""
        for line in handle:
            if line.startswith("END PINS"):
                break
            text += line
        else:
            raise TableError(f"no END PINS in {path}")
    for statement in re.split(r"\n\s*-\s+", "\n" + text):
        if not statement.strip():
            continue
        name = statement.split()[0]
        if "+ SPECIAL" in statement:
            origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not origin or not shapes:
                raise TableError(f"supply pin {name} unread in {path}")
            ox, oy = (float(value) / units for value in origin.groups())
            supplies[name] = [(layer, ox + float(a) / units, oy + float(b) / units,
                               ox + float(c) / units, oy + float(d) / units) for layer, a, b, c, d in shapes]
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            raise TableError(f"pin {name} unread in {path}")
        x, y = (float(value) / units for value in place.groups()[:2])
        box = [float(value) / units for value in layer.groups()[1:]]
        x0, y0, x1, y1 = x + box[0], y + box[1], x + box[2], y + box[3]
        side = edge_side(x0, y0, x1, y1, width, height)
        if side is None:
            raise TableError(f"pin {name} at ({x}, {y}) is on no edge of {path}")
        pins.append(Pin(name, layer.group(1), x, y, side))
    return (width, height), pins, supplies


def read_lef_pins(path, macro):
    with open(need(path)) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}", text, re.S | re.M)
    if not body:
        raise TableError(f"no MACRO {macro} in {path}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1))
    if not size:
        raise TableError(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    supplies = {}
    for match in re.finditer(r"^\s+PIN (\S+)\n(.*?)^\s+END \1\s*$", body.group(1), re.S | re.M):
        name, text = match.groups()
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        if not shapes:
            raise TableError(f"pin {name} has no shape in {path}")
        if re.search(r"USE (POWER|GROUND)", text):
            supplies[name] = shapes
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        side = edge_side(x0, y0, x1, y1, width, height)
        if side is None:
            raise TableError(f"pin {name} is on no edge of {path}")
        pins.append(Pin(name, layer, (x0 + x1) / 2, (y0 + y1) / 2, side))
    return (width, height), pins, supplies


def pitch_text(positions):
    gaps = sorted(round(b - a, 3) for a, b in zip(positions, positions[1:]) if b - a > 1e-6)
    return f"{gaps[0]:.3f}" if gaps else "single"


def group_rows(pins, groups):
    grouped = collections.OrderedDict((label, []) for label, _ in groups)
    for pin in pins:
        grouped[group_of(pin.name, groups)].append(pin)
    rows = []
    for label, prefixes in groups:
        members = grouped[label]
        if not members:
            raise TableError(f"no pin in group {label}")
        for side in ("north", "south", "west", "east"):
            on_side = [pin for pin in members if pin.side == side]
            if not on_side:
                continue
            layers = sorted({pin.layer for pin in on_side})
            positions = sorted(pin.along() for pin in on_side)
            ports = ", ".join(f"``{prefix}*``" if prefix.endswith("_") else f"``{prefix}``" for prefix in prefixes)
            rows.append([label, ports, side, ", ".join(layers), f"{len(on_side):,}",
                         f"{positions[0]:.3f} to {positions[-1]:.3f}", pitch_text(positions)])
    return rows


def slice_of(name):
    """Slice whose lanes a top port carries, by the interface document's packing."""
    base, bit = split_bus(name)
    if bit < 0:
        return None
    per_lane = {"wb_data": 64, "opd_a": 64, "opd_b": 64, "opd_c": 64, "sfu_result": 32,
                "wb_mask": 1, "opd_mask": 1, "sfu_mask": 1}
    per_slice = {"opd_valid": 1, "sfu_valid": 1, "opd_tag": 6, "sfu_tag": 6, "opd_dst": 9, "sfu_dst": 9,
                 "opd_kind": 2}
    if base in per_lane:
        return bit // per_lane[base] // LANES
    if base in per_slice:
        return bit // per_slice[base]
    if base in ("scan_in", "scan_out") and bit >= TOP_CHAINS:
        return (bit - TOP_CHAINS) // SLICE_CHAINS
    return None


def slice_rows(pins):
    spans = collections.defaultdict(lambda: collections.defaultdict(list))
    for pin in pins:
        index = slice_of(pin.name)
        if index is None:
            continue
        base, _ = split_bus(pin.name)
        column = "scan" if base.startswith("scan_") else pin.side
        spans[index][column].append(pin.x)
    rows = []
    for index in range(SLICES):
        row = [str(index), f"{LANES * index} to {LANES * index + LANES - 1}"]
        for column in ("north", "south", "scan"):
            xs = spans[index][column]
            if not xs:
                raise TableError(f"slice {index} has no {column} pins at the top")
            row.append(f"{min(xs):.3f} to {max(xs):.3f}")
        row.append(f"{TOP_CHAINS + SLICE_CHAINS * index} to {TOP_CHAINS + SLICE_CHAINS * index + SLICE_CHAINS - 1}")
        rows.append(row)
    return rows


def supply_rows(level, supplies):
    rows = []
    for net in ("VDD", "VSS"):
        shapes = supplies.get(net)
        if not shapes:
            raise TableError(f"{level} has no {net} pin")
        layers = sorted({shape[0] for shape in shapes})
        for layer in layers:
            boxes = [shape[1:] for shape in shapes if shape[0] == layer]
            horizontal = all(x1 - x0 >= y1 - y0 for x0, y0, x1, y1 in boxes)
            widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes})
            centres = sorted(round((y0 + y1) / 2 if horizontal else (x0 + x1) / 2, 3) for x0, y0, x1, y1 in boxes)
            gaps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append([level, net, layer, "horizontal" if horizontal else "vertical", str(len(boxes)),
                         "/".join(f"{width:.3f}" for width in widths),
                         "/".join(f"{gap:.3f}" for gap in gaps) if gaps else "single"])
    return rows


# Scan chains

def read_tsv(path):
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            rows.append(dict(zip(header, fields)))
    return rows


def plain(name):
    return name.replace("\\", "")


class Netlist:
    """Instances and nets of a structural Verilog netlist, enough to trace the chains."""

    def __init__(self, path):
        with open(need(path)) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        body = re.search(r"^module \S+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M)
        if not body:
            raise TableError(f"no module in {path}")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
                if statement.startswith("assign"):
                    raise TableError(f"assign statements are not traced: {statement[:60]} in {path}")
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise TableError(f"unread statement in {path}: {statement[:60]}")
            master, name, connections = match.groups()
            name = plain(name)
            self.masters[name] = master
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", connections, re.S):
                nets = [plain(item.strip()) for item in net.strip("{}").split(",")] if net.startswith("{") \
                    else [plain(net.strip())]
                width = len(nets)
                for position, item in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    pins[key] = item
                    self.loads[item].append((name, key))
            self.pins[name] = pins
        if not self.masters:
            raise TableError(f"no instance in {path}")

    def next_element(self, net):
        """The chain element that a scan net feeds, and the inverters passed on the way."""
        inversions = 0
        for _ in range(64):
            if BUS.match(net) and split_bus(net)[0] == "scan_out":
                return ("port", net), inversions
            elements = []
            passes = []
            for owner, pin in self.loads.get(net, []):
                master = self.masters[owner]
                if master.startswith("SDF") and pin == "SI":
                    elements.append(("flop", owner))
                elif master.startswith("DLL") and pin == "D":
                    elements.append(("latch", owner))
                elif split_bus(pin)[0] == "scan_in":
                    elements.append(("block", owner, pin))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    passes.append(owner)
            if len(elements) > 1:
                raise TableError(f"net {net} feeds {len(elements)} chain elements")
            if elements:
                return elements[0], inversions
            onward = [owner for owner in passes if self.leads_on(self.pins[owner].get("Y"))]
            if len(onward) != 1:
                return None, inversions
            if INVERTER.match(self.masters[onward[0]]):
                inversions += 1
            net = self.pins[onward[0]]["Y"]
        return None, inversions

    def leads_on(self, net, depth=0):
        if net is None or depth > 32:
            return False
        if BUS.match(net) and split_bus(net)[0] == "scan_out":
            return True
        for owner, pin in self.loads.get(net, []):
            master = self.masters[owner]
            if (master.startswith("SDF") and pin == "SI") or (master.startswith("DLL") and pin == "D") \
                    or split_bus(pin)[0] == "scan_in":
                return True
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" \
                    and self.leads_on(self.pins[owner].get("Y"), depth + 1):
                return True
        return False

    def trace(self, chain):
        """Flops and latches of one chain as wired, from scan_in to scan_out.

        Repair may put inverters on a scan net. They are counted by hop, and
        a hop with an odd count is returned as an inversion.
        """
        net = f"scan_in[{chain}]"
        if net not in self.loads:
            raise TableError(f"scan_in[{chain}] reaches nothing")
        elements = []
        inversions = 0
        while True:
            element, passed = self.next_element(net)
            inversions += passed % 2
            if element is None:
                raise TableError(f"chain {chain} breaks after {len(elements)} elements at net {net}")
            if element[0] == "port":
                if element[1] != f"scan_out[{chain}]":
                    raise TableError(f"chain {chain} ends at {element[1]}")
                return elements, inversions
            if element[0] == "block":
                return [element], inversions
            elements.append(element)
            net = self.pins[element[1]].get("QN" if element[0] == "flop" else "Q")
            if net is None or len(elements) > 100000:
                raise TableError(f"chain {chain} ends unconnected at {element[1]}")


def top_chain_rows(chains, netlist):
    rows = []
    by_chain = collections.defaultdict(list)
    for row in chains:
        by_chain[int(row["chain"])].append(row)
    if sorted(by_chain) != list(range(TOP_CHAINS)):
        raise TableError(f"top chains {sorted(by_chain)} in the stitching order")
    for chain in range(TOP_CHAINS):
        order = sorted(by_chain[chain], key=lambda row: int(row["index"]))
        flops = [plain(row["name"]) for row in order if row["kind"] == "flop"]
        wired, inversions = netlist.trace(chain)
        wired_flops = [name for kind, name in wired if kind == "flop"]
        if wired_flops != flops:
            first = next((i for i, (a, b) in enumerate(zip(wired_flops, flops)) if a != b),
                         min(len(wired_flops), len(flops)))
            raise TableError(f"top chain {chain}: the netlist differs from the stitching order at flop {first}")
        if inversions:
            raise TableError(f"top chain {chain}: {inversions} hops invert on the scan path")
        latches = []
        position = 0
        clocks = []
        for row in order:
            if row["kind"] == "flop":
                position += 1
                if not clocks or clocks[-1] != row["clock"]:
                    clocks.append(row["clock"])
            else:
                latches.append(f"after flop {position} ({row['clock']})")
        wired_latches = sum(1 for kind, _ in wired if kind == "latch")
        if wired_latches != len(latches):
            raise TableError(f"top chain {chain}: {wired_latches} latches wired, {len(latches)} in the order")
        rows.append([str(chain), str(len(flops)), ", ".join(latches) or "none", " then ".join(clocks),
                     f"``{flops[0]}``", f"``{flops[-1]}``"])
    return rows


def slice_chain_rows(chains, netlist, top_netlist):
    by_chain = collections.defaultdict(list)
    for row in chains:
        by_chain[int(row["chain"])].append(row)
    if sorted(by_chain) != list(range(SLICE_CHAINS)):
        raise TableError(f"slice chains {sorted(by_chain)} in the stitching order")
    rows = []
    for chain in range(SLICE_CHAINS):
        flops = [plain(row["name"]) for row in sorted(by_chain[chain], key=lambda row: int(row["index"]))]
        wired, inversions = netlist.trace(chain)
        if [name for kind, name in wired if kind == "flop"] != flops or len(wired) != len(flops):
            raise TableError(f"slice chain {chain}: the netlist differs from the stitching order")
        if inversions:
            raise TableError(f"slice chain {chain}: {inversions} hops invert on the scan path")
        ports = []
        for index in range(SLICES):
            port = TOP_CHAINS + SLICE_CHAINS * index + chain
            element, _ = top_netlist.trace(port)
            if element != [("block", f"u_slice_{index}", f"scan_in[{chain}]")]:
                raise TableError(f"top scan_in[{port}] does not reach u_slice_{index} scan_in[{chain}]")
            out_net = top_netlist.pins[f"u_slice_{index}"].get(f"scan_out[{chain}]")
            onward, passed = top_netlist.next_element(out_net) if out_net else (None, 0)
            if onward != ("port", f"scan_out[{port}]") or passed:
                raise TableError(f"u_slice_{index} scan_out[{chain}] does not reach top scan_out[{port}]")
            ports.append(port)
        rows.append([str(chain), f"{ports[0]}, {ports[1]}, ... {ports[-1]} (``8 + 4*s + {chain}``)",
                     str(len(flops)), f"``{flops[0]}``", f"``{flops[-1]}``"])
    return rows


def excluded_rows(rows):
    groups = collections.Counter()
    for row in rows:
        instance = plain(row["name"]).split("$")[0]
        owner = instance.rsplit(".", 1)[0] if "." in instance else instance
        groups[(owner, row["clock"])] += 1
    return [[f"``{owner}``", clock, str(count)] for (owner, clock), count in sorted(groups.items())]


def bist_rows(macros):
    """Fail bit of each macro: macro m of slice s is bit 9*s + m, m being rf[m] or 8 for the table."""
    rows = []
    names = {}
    for row in macros:
        name = plain(row["name"])
        match = re.match(r"^rf\[(\d+)\]\.", name)
        if match:
            index = int(match.group(1))
        elif row["master"].startswith("fakeram"):
            index = 2 * SLICE_CHAINS
        else:
            raise TableError(f"macro {name} is neither a register macro nor the table")
        names[index] = (name, row)
    per_slice = 2 * SLICE_CHAINS + 1
    if sorted(names) != list(range(per_slice)):
        raise TableError(f"slice macros {sorted(names)}, expected 0 to {per_slice - 1}")
    for index in range(per_slice):
        name, row = names[index]
        contents = f"bank {row['bank']}, slice lanes {row['lanes'].replace(',', ' and ')}" \
            if row["bank"] != "-" else "special-function coefficients"
        rows.append([str(index), f"``{name}``", row["master"], contents])
    words = []
    for index in range(SLICES):
        first, last = per_slice * index, per_slice * index + per_slice - 1
        registers = []
        for word in range(first // 32, last // 32 + 1):
            low, high = max(first, 32 * word) % 32, min(last, 32 * word + 31) % 32
            bits = f"bit {low}" if low == high else f"bits {low} to {high}"
            registers.append(f"``BIST_FAIL{word}`` {bits}")
        words.append([str(index), f"{first} to {last}", ", ".join(registers), f"``u_slice_{index}``"])
    return rows, words


# Output

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def replace_region(text, name, lines):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(rf"^{re.escape(begin)}.*?^{re.escape(end)}$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        raise TableError(f"the document has no single region '{begin}' to '{end}'")
    block = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda _: block, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with opc_top and opc_slice")
    parser.add_argument("--doc", required=True, help="the integration notes, rewritten in place")
    parser.add_argument("--check", action="store_true", help="fail if the document's tables differ")
    args = parser.parse_args()

    top_def = os.path.join(args.build, "opc_top", "6_final.def")
    slice_lef = os.path.join(args.build, "opc_slice", "opc_slice.lef")
    (top_width, top_height), top_pins, top_supplies = read_def_pins(top_def)
    (slice_width, slice_height), slice_pins, slice_supplies = read_lef_pins(slice_lef, "opc_slice")

    top_netlist = Netlist(os.path.join(args.build, "opc_top", "6_final.v"))
    slice_netlist = Netlist(os.path.join(args.build, "opc_slice", "6_final.v"))
    top_chains = read_tsv(os.path.join(args.build, "opc_top", "scan_chains.tsv"))
    slice_chains = read_tsv(os.path.join(args.build, "opc_slice", "scan_chains.tsv"))
    excluded = read_tsv(os.path.join(args.build, "opc_top", "scan_excluded.tsv"))

    pin_lines = [f".. From {top_def} (sha1 {file_stamp(top_def)}) and {slice_lef} (sha1 {file_stamp(slice_lef)}),",
                 f"   outlines {top_width:.3f} x {top_height:.3f} um and {slice_width:.3f} x {slice_height:.3f} um.",
                 ""]
    pin_lines += list_table(["Group", "Ports", "Side", "Layer", "Pins", "Span along the edge (um)",
                             "Least pitch (um)"], group_rows(top_pins, TOP_GROUPS), [18, 22, 8, 7, 7, 22, 10])
    span_lines = list_table(["Slice", "Warp lanes", "North pins, x (um)", "South pins, x (um)",
                             "Scan pins, x (um)", "Scan ports"], slice_rows(top_pins), [8, 12, 20, 20, 20, 20])
    slice_lines = list_table(["Group", "Ports", "Side", "Layer", "Pins", "Span along the edge (um)",
                              "Least pitch (um)"], group_rows(slice_pins, SLICE_GROUPS), [18, 22, 8, 7, 7, 22, 10])
    supply_lines = list_table(["Level", "Net", "Layer", "Direction", "Shapes", "Width (um)", "Pitch (um)"],
                              supply_rows("``opc_top``", top_supplies) + supply_rows("``opc_slice``", slice_supplies),
                              [14, 8, 8, 14, 10, 12, 14])
    chain_lines = list_table(["Chain", "Flops", "Lockup latch", "Clocks in shift order", "First flop (after scan_in)",
                              "Last flop (before scan_out)"], top_chain_rows(top_chains, top_netlist),
                             [7, 7, 16, 14, 28, 28])
    chain_lines += [""] + list_table(["Slice chain", "Top ports", "Flops", "First flop (after scan_in)",
                                      "Last flop (before scan_out)"],
                                     slice_chain_rows(slice_chains, slice_netlist, top_netlist), [10, 24, 8, 29, 29])
    chain_lines += [""] + list_table(["Left out of the chains", "Clock", "Flops"], excluded_rows(excluded), [60, 20, 20])

    macro_rows, word_rows = bist_rows(read_tsv(os.path.join(args.build, "opc_slice", "macros.tsv")))
    bist_lines = list_table(["Macro m", "Instance in each slice", "Master", "Contents"], macro_rows, [10, 34, 22, 34])
    bist_lines += [""] + list_table(["Slice s", "Fail bits (TAP BIST_STATUS bits)", "AHB-Lite registers",
                                     "Instance"], word_rows, [10, 26, 44, 20])

    with open(need(args.doc)) as handle:
        text = handle.read()
    updated = replace_region(text, "top pins", pin_lines)
    updated = replace_region(updated, "slice spans", span_lines)
    updated = replace_region(updated, "slice pins", slice_lines)
    updated = replace_region(updated, "supply pins", supply_lines)
    updated = replace_region(updated, "scan chains", chain_lines)
    updated = replace_region(updated, "BIST result bits", bist_lines)
    if args.check:
        if updated != text:
            print(f"integration tables: {args.doc} differs from the build in {args.build}")
            return 1
        print(f"integration tables: {args.doc} matches the build in {args.build}")
        return 0
    if updated != text:
        with open(args.doc, "w") as handle:
            handle.write(updated)
    print(f"integration tables: {len(top_pins)} top pins, {len(slice_pins)} slice pins, "
          f"{len(top_chains)} top chain rows and {len(slice_chains)} slice chain rows traced and written")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"integration tables: {error}", file=sys.stderr)
        sys.exit(1)
