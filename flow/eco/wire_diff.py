#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs, and the layers they touch.

A net counts as rerouted when its routing statements differ in any way.
Each changed wire or via is named by its layers (a via by its cut layer and
the two metals it joins), so the list of changed layers is the list of masks
that the change needs.
"""

import argparse
import re
import sys


def via_layers(tech_lef, defs):
    """Layers of each via, from the technology LEF and the DEFs' VIAS."""
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIA"]:
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ["LAYER"]:
                layers[name].add(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    for path in defs:
        inside = False
        with open(path) as handle:
            for line in handle:
                if line.startswith("VIAS"):
                    inside = True
                elif line.startswith("END VIAS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if match:
                        name = match.group(1)
                        layers[name] = set()
                    for found in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", line):
                        layers[name].update(found)
                    for found in re.findall(r"\+ RECT (\S+)", line):
                        layers[name].add(found)
    return layers


def read_wiring(path):
    """Routing statements of each regular net, and the section's other text."""
    wiring = {}
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                wiring[net] = {"pins": [], "wires": []}
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if net is None:
                continue
            for statement in re.split(r"(?=\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b)", text):
                statement = statement.strip().rstrip(";").strip()
                if not statement:
                    continue
                if re.match(r"(\+ (ROUTED|FIXED|COVER)|NEW)\b", statement):
                    wiring[net]["wires"].append(re.sub(r"^(\+ (ROUTED|FIXED|COVER)|NEW)\s+", "", statement))
                elif wiring[net]["wires"]:
                    wiring[net]["wires"][-1] += " " + statement
                else:
                    wiring[net]["pins"].append(statement)
    return wiring


def layers_of(statement, vias):
    words = statement.split()
    found = {words[0]}
    for word in words[1:]:
        if word in vias:
            found.update(vias[word])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="table of rerouted nets and their changed layers")
    args = parser.parse_args()

    vias = via_layers(args.tech_lef, [args.before, args.after])
    before = read_wiring(args.before)
    after = read_wiring(args.after)
    if not before or not after:
        sys.exit("wire_diff: a DEF has no NETS section")
    rows = []
    changed_layers = set()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, {"wires": []})["wires"]
        new = after.get(net, {"wires": []})["wires"]
        if sorted(old) == sorted(new):
            continue
        removed = set(old) - set(new)
        added = set(new) - set(old)
        layers = set()
        for statement in removed | added:
            layers |= layers_of(statement, vias)
        changed_layers |= layers
        status = "new" if net not in before else "removed" if net not in after else "rerouted"
        rows.append(f"{net}\t{status}\t{len(removed)}\t{len(added)}\t{' '.join(sorted(layers))}")
    with open(args.out, "w") as handle:
        handle.write("net\tstatus\tshapes_removed\tshapes_added\tlayers\n")
        handle.write("\n".join(rows) + ("\n" if rows else ""))
    print(f"nets rerouted: {len(rows)}")
    print(f"layers changed: {' '.join(sorted(changed_layers)) or 'none'}")


if __name__ == "__main__":
    main()
