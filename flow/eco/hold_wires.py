#!/usr/bin/env python3
"""A scratch DEF in which only the ECO's changed nets are left to route.

Every other net with wiring near the changed nets becomes a special net with
its wires as special wiring, which the router keeps as it is; nets farther
away are left out. The changed nets stay regular nets without wiring, so a
router run on this DEF routes them alone, on the layers it is given.
"""

import argparse
import pathlib
import re
import sys


def layer_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif layer and words[:1] == ["WIDTH"]:
                widths.setdefault(layer, float(words[1]))
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    return widths


def split_sections(text):
    """The DEF's text before NETS, the NETS entries, and the text after."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    head = text[:start + 1]
    body = text[text.index("\n", start + 1) + 1:end + 1]
    tail = text[end + 1:]
    entries = re.findall(r"^\s*- .*?;\s*$", body, flags=re.S | re.M)
    return head, entries, tail


def net_name(entry):
    return entry.split()[1]


def points_of(entry):
    return [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", entry)]


def special_wiring(entry, widths, units):
    """The entry's regular wiring as special wiring, or None if it has none."""
    match = re.search(r"\+ (ROUTED|FIXED)\s", entry)
    if not match:
        return None
    connections = entry[:match.start()]
    connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections).strip()
    routing = entry[match.start():].rstrip().rstrip(";")
    statements = re.split(r"\+ (?:ROUTED|FIXED)\s+|\s+NEW\s+", routing)
    paths = []
    rects = []
    for statement in statements:
        statement = statement.replace("TAPER", " ").strip()
        if not statement:
            continue
        words = statement.split()
        layer = words[0]
        width = round(widths[layer] * units)
        rest = statement[len(layer):].strip()
        rect = re.match(r"\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", rest)
        if rect:
            x, y, x1, y1, x2, y2 = (int(value) for value in rect.groups())
            rects.append(f"+ RECT {layer} ( {x + x1} {y + y1} ) ( {x + x2} {y + y2} )")
            continue
        rest = re.sub(r"\( (-?\d+|\*) (-?\d+|\*) \)", lambda found: f"( {found.group(1)} {found.group(2)} {width // 2} )",
                      rest)
        paths.append(f"{layer} {width} {rest}")
    text = connections
    if paths:
        text += "\n      + ROUTED " + "\n      NEW ".join(paths)
    if rects:
        text += "\n      " + "\n      ".join(rects)
    return text + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--changed", required=True, help="file of the changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--margin", type=float, default=20.0, help="microns around the changed nets' pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(args.tech_lef)
    changed = set(pathlib.Path(args.changed).read_text().split())
    head, entries, tail = split_sections(text)

    # Window: the changed nets' pins, from the components' places
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", head, flags=re.M):
        places[name] = (int(x), int(y))
    corners = []
    for entry in entries:
        if net_name(entry) in changed:
            for instance in re.findall(r"\( (\S+) \S+ \)", entry.split("+")[0]):
                if instance in places:
                    corners.append(places[instance])
    if not corners:
        sys.exit("hold_wires: no changed net has a placed pin")
    margin = args.margin * units
    low_x = min(x for x, _ in corners) - margin
    high_x = max(x for x, _ in corners) + margin
    low_y = min(y for _, y in corners) - margin
    high_y = max(y for _, y in corners) + margin

    regular = []
    special = []
    for entry in entries:
        name = net_name(entry)
        if name in changed:
            regular.append(re.sub(r"\s*\+ (ROUTED|FIXED).*?(?=;\s*$)", " ", entry, flags=re.S))
            continue
        points = points_of(entry)
        if not points or max(x for x, _ in points) < low_x or min(x for x, _ in points) > high_x \
                or max(y for _, y in points) < low_y or min(y for _, y in points) > high_y:
            continue
        wiring = special_wiring(entry, widths, units)
        if wiring:
            special.append(wiring)

    # The special nets go into the SPECIALNETS section with the supplies
    match = re.search(r"\nSPECIALNETS (\d+) ;", head)
    count = int(match.group(1)) + len(special)
    head = head[:match.start()] + f"\nSPECIALNETS {count} ;" + head[match.end():]
    end = head.index("\nEND SPECIALNETS")
    head = head[:end] + "\n" + "\n".join("    " + entry.strip() for entry in special) + head[end:]
    head = re.sub(r"\nGROUPS \d+ ;.*?\nEND GROUPS\n", "\n", head, flags=re.S)
    tail = re.sub(r"\nGROUPS \d+ ;.*?\nEND GROUPS\n", "\n", tail, flags=re.S)
    out = head + f"NETS {len(regular)} ;\n" + "\n".join("    " + entry.strip() for entry in regular) + "\n" + tail
    pathlib.Path(args.out).write_text(out)
    print(f"window ({low_x / units:.1f}, {low_y / units:.1f}) to ({high_x / units:.1f}, {high_y / units:.1f}) um: "
          f"{len(special)} nets held as special wiring, {len(regular)} nets to route")


if __name__ == "__main__":
    main()
