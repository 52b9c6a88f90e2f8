#!/usr/bin/env python3
"""Cells resized by each stage and the crossbar stage's setup, from the stage tables"""

import argparse
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)")


def read_table(path):
    cells = {}
    figures = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and len(fields) == 3:
            if not FILL.search(fields[2]):
                cells[fields[1]] = fields[2]
        elif len(fields) == 2:
            figures[fields[0]] = float(fields[1])
        else:
            sys.exit(f"{path}: unread line: {line.strip()}")
    for key in ("crossbar_setup_held", "crossbar_setup_free", "block_setup_held", "block_setup_free"):
        if key not in figures:
            sys.exit(f"{path}: no {key}")
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="STAGE=FILE, in flow order")
    parser.add_argument("--lef", required=True, help="cell LEF, for the widths of the cells")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    widths = {}
    name = None
    for line in open(args.lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            widths[name] = float(words[1])

    lines = [f"Cells resized by each stage and setup at the slow corner, run {args.run} (ns)", "",
             f"{'stage':<10} {'cells':>7} {'resized':>8} {'smaller':>8} {'added':>7} {'removed':>8} "
             f"{'crossbar held':>14} {'crossbar free':>14} {'block held':>11} {'block free':>11}"]
    before = None
    for item in args.tables:
        stage, _, path = item.partition("=")
        cells, figures = read_table(path)
        resized = smaller = added = removed = 0
        if before is not None:
            for instance, master in cells.items():
                old = before.get(instance)
                if old is None:
                    added += 1
                elif old != master:
                    resized += 1
                    if widths.get(master, 0.0) < widths.get(old, 0.0):
                        smaller += 1
            removed = sum(1 for instance in before if instance not in cells)
        lines.append(f"{stage:<10} {len(cells):>7} {resized:>8} {smaller:>8} {added:>7} {removed:>8} "
                     f"{figures['crossbar_setup_held']:>14.3f} {figures['crossbar_setup_free']:>14.3f} "
                     f"{figures['block_setup_held']:>11.3f} {figures['block_setup_free']:>11.3f}")
        print(f"stage resizes: {stage} read, {len(cells)} cells")
        before = cells
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
