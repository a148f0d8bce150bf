"""Cells and their sign-off power around one spot of the slice, and the rail's drop along a row."""

import argparse
import re


def instance_power(ir_script):
    for line in open(ir_script):
        if line.startswith("set ::so::watts"):
            items = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
            return {items[i].replace("\\", ""): float(items[i + 1]) for i in range(0, len(items), 2)}
    raise SystemExit(f"{ir_script}: no instance power list")


def placements(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            found[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the slice's sign-off folder of a release build")
    parser.add_argument("--x", type=float, required=True)
    parser.add_argument("--y", type=float, required=True)
    parser.add_argument("--half", type=float, default=5.0, help="half width of the window, um")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    power = instance_power(f"{args.signoff}/ir/VDD.tcl")
    cells = placements(f"{args.signoff}/layout/final.def")
    near = [(power.get(name, 0.0), name, master, x, y) for name, (master, x, y) in cells.items()
            if abs(x - args.x) <= args.half and abs(y - args.y) <= args.half]
    print(f"{len(near)} cells within {args.half} um, {sum(p for p, *_ in near) * 1e3:.3f} mW "
          f"of {sum(power.values()) * 1e3:.2f} mW")
    for watts, name, master, x, y in sorted(near, reverse=True)[:8]:
        print(f"  {watts * 1e6:6.1f} uW  {name}  {master}  ({x:.2f}, {y:.2f})")

    # Drop along the VDD rail at the spot's height
    row = []
    with open(f"{args.signoff}/ir/VDD.voltage.csv") as voltages:
        next(voltages)
        for line in voltages:
            name, _, _, x, y, volts = line.rstrip().split(",")
            if abs(float(y) - args.y) < 0.01 and abs(float(x) - args.x) <= 2 * args.half:
                row.append((float(x), (args.volts - float(volts)) * 1e3, name))
    for x, drop, name in sorted(row)[::4]:
        print(f"  rail at x {x:.2f}: {drop:.3f} mV ({name})")


if __name__ == "__main__":
    main()
