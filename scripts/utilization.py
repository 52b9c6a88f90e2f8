#!/usr/bin/env python3
"""Cell and macro area over the core area of a DEF."""

import argparse
import re
import sys

from check_floorplan import core_box, read_def, read_lefs, read_pending

PHYSICAL_ONLY = re.compile(r"fill|decap|tap", re.I)
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")


def read_classes(paths):
    """The LEF class of each master, such as CORE SPACER or BLOCK."""
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            found = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            classes[match.group(1)] = found.group(1).split() if found else []
    return classes


def sum_area(components, masters, classes):
    """Cell and macro area of the components, leaving out fill, decap and tap cells."""
    counts = {"cells": 0, "scan flops": 0, "clock gates": 0, "macros": 0, "left out": 0}
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in components.values():
        name = component["master"]
        master = masters.get(name)
        if master is None:
            missing.add(name)
            continue
        area = master["width"] * master["height"]
        lef_class = classes.get(name, [])
        if master["block"]:
            macro_area += area
            counts["macros"] += 1
        elif PHYSICAL_ONLY.search(name) or any(word in lef_class for word in PHYSICAL_CLASSES):
            counts["left out"] += 1
        else:
            cell_area += area
            counts["cells"] += 1
            if re.match(r"sg13g2_sdf", name):
                counts["scan flops"] += 1
            elif re.match(r"sg13g2_s?lgcp", name):
                counts["clock gates"] += 1
    return counts, cell_area, macro_area, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF at the floorplan or after placement or routing")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--stage", default="design", help="name of the stage for the printout")
    parser.add_argument("--target", type=float, help="required utilization")
    parser.add_argument("--tolerance", type=float, default=0.01, help="allowed distance from the target")
    parser.add_argument("--max", type=float, help="highest allowed utilization")
    parser.add_argument("--min", type=float, help="lowest allowed utilization")
    parser.add_argument("--pending", nargs="*", default=[],
                        help="open-item lists; a miss of the target is open where one lists 'utilization'")
    args = parser.parse_args()
    if args.target is None and args.max is None and args.min is None:
        parser.error("give --target, --min or --max")

    print(f"reading {len(args.lef)} LEF files")
    _, masters = read_lefs(args.lef)
    classes = read_classes(args.lef)
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    if not design["rows"]:
        sys.exit(f"{args.def_file} has no rows")

    counts, cell_area, macro_area, missing = sum_area(design["components"], masters, classes)
    if missing:
        sys.exit(f"no LEF for masters {sorted(missing)}")

    x0, y0, x1, y1 = core_box(design)
    core_area = (x1 - x0) * (y1 - y0)
    utilization = (cell_area + macro_area) / core_area
    print(f"{args.stage}: core {x1 - x0:.2f} x {y1 - y0:.2f} um = {core_area:.0f} um2")
    print(f"  {counts['cells']} cells ({counts['scan flops']} scan flops, {counts['clock gates']} clock gates) "
          f"{cell_area:.0f} um2, {counts['macros']} macros {macro_area:.0f} um2, "
          f"{counts['left out']} fill, decap and tap cells left out")
    print(f"  utilization {utilization:.4f}")

    # Hold the figure to its bound
    misses = []
    opened = []
    pending = read_pending(args.pending)
    if args.target is not None and abs(utilization - args.target) > args.tolerance:
        text = f"utilization {utilization:.4f} is not within {args.tolerance} of {args.target}"
        if "utilization" in pending:
            opened.append(text)
            print(f"  OPEN {text} (listed as utilization: {pending['utilization']})")
        else:
            misses.append(text)
    if args.max is not None and utilization > args.max:
        misses.append(f"utilization {utilization:.4f} is over {args.max}")
    if args.min is not None and utilization < args.min:
        misses.append(f"utilization {utilization:.4f} is under {args.min}")
    for miss in misses:
        print(f"  MISS {miss}")
    print(f"{args.stage}: {'MISS' if misses else 'OPEN' if opened else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
