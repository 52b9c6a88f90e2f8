#!/usr/bin/env python3
"""Supply points of a layout for the IR-drop analysis"""

import argparse
import math
import re
import sys


def read_straps(path, layer):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"{path}: no UNITS, DIEAREA or SPECIALNETS")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    # Take the upright stripes of each supply net that run the die's whole height
    straps = {}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        for match in re.finditer(rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", net):
            x0, y0, x1, y1 = match.group(2), match.group(3), match.group(4), match.group(5)
            if x1 not in ("*", x0):
                continue
            if int(y0) / scale > die[1] or int(y1) / scale < die[3]:
                continue
            straps.setdefault(name, []).append(int(x0) / scale)
    return die, {name: sorted(set(values)) for name, values in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout with its supply straps")
    parser.add_argument("--layer", default="TopMetal1", help="the block's top strap layer")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--chip-pitch", type=float, required=True,
                        help="pitch of the chip's straps that cross the block's, centred on its height, um")
    parser.add_argument("--mode", default="func", help="mode whose activity gives the power")
    parser.add_argument("--out", required=True, help="sign-off settings to write")
    args = parser.parse_args()

    print(f"power sources: reading {args.def_file}")
    die, straps = read_straps(args.def_file, args.layer)
    missing = [net for net in args.nets if not straps.get(net)]
    if missing:
        sys.exit(f"{args.def_file}: no {args.layer} straps over the die's height for {', '.join(missing)}")

    # Assume one chip strap for each full pitch of the height, centred on it
    height = die[3] - die[1]
    count = math.floor(height / args.chip_pitch)
    first = die[1] + height / 2 - (count - 1) * args.chip_pitch / 2
    rows = [round(first + index * args.chip_pitch, 3) for index in range(count)]
    print(f"power sources: die {die[2] - die[0]:.2f} x {height:.2f} um, {count} chip straps from y = {rows[0]:g} um")

    lines = [f"# Supply points of the layout, written by scripts/power_sources.py (make power-sources) from its",
             f"# {args.layer} straps; do not edit",
             f"# The chip's straps cross the block's at a {args.chip_pitch:g} um pitch, one for each full pitch of "
             f"its height,",
             f"# centred on it ({count} rows).",
             "[power]",
             f'mode = "{args.mode}"']
    for net in args.nets:
        print(f"power sources: {net}, {len(straps[net])} straps, {len(straps[net]) * count} points")
        lines.append(f"sources.{net} = [")
        for y in rows:
            points = ", ".join(f'["{args.layer}", {round(x, 3):g}, {y:g}]' for x in straps[net])
            lines.append(f"    {points},")
        lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power sources: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
