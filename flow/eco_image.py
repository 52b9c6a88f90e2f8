#!/usr/bin/env python3
"""Picture of a functional ECO: the cells it added and removed on the released layout"""

import argparse
import collections
import re
import subprocess
import tempfile

WIDTH = 1400
LEGEND = 380
MARGIN = 10
MARK = 3.0

KINDS = [
    ("patch", "Gates of the patched cones", "#ff3030"),
    ("flop", "New scan flops", "#ffe119"),
    ("clock", "New clock leaf buffers", "#ffffff"),
    ("repair", "Repair buffers on touched nets", "#00e0e0"),
    ("hold", "Hold buffers", "#f032e6"),
    ("removed", "Removed gates of the old cones", "#4f95ff"),
]


def read_components(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    return [int(value) / units for value in die.groups()], components


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        block = False
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
                block = False
            elif master and re.match(r"\s*CLASS\s+BLOCK", line):
                block = True
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master and block:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def kind_of(name, master, prefix):
    if "$_DFF" in name:
        return "flop"
    if name.startswith(prefix + "clkbuf"):
        return "clock"
    if name.startswith(prefix):
        return "patch"
    if name.startswith("hold"):
        return "hold"
    return "repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--image", required=True)
    parser.add_argument("--title", default="ECO")
    parser.add_argument("--prefix", required=True, help="name prefix of the ECO's own cells")
    arguments = parser.parse_args()

    # Compare the two layouts' cells, fill left out
    print("eco image: reading %s and %s" % (arguments.start, arguments.final))
    die, start = read_components(arguments.start)
    _, final = read_components(arguments.final)
    sizes = read_macro_sizes(arguments.lef)
    marks = collections.defaultdict(list)
    for name, (master, x, y) in final.items():
        if name not in start and "fill" not in master:
            marks[kind_of(name, master, arguments.prefix)].append((x, y))
    for name, (master, x, y) in start.items():
        if name not in final and "fill" not in master:
            marks["removed"].append((x, y))
    counts = {key: len(marks[key]) for key, _, _ in KINDS}
    print("eco image: " + ", ".join("%s %d" % (key, counts[key]) for key, _, _ in KINDS))

    # Draw the die, the macros and a mark for each changed cell
    scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale) + 2 * MARGIN

    def point(x, y):
        return MARGIN + (x - die[0]) * scale, height - MARGIN - (y - die[1]) * scale

    lines = [f"viewbox 0 0 {WIDTH + LEGEND} {height}", "stroke-antialias 0", "stroke none",
             "fill black", f"rectangle 0,0 {WIDTH + LEGEND},{height}"]
    x0, y1 = point(die[0], die[1])
    x1, y0 = point(die[2], die[3])
    lines += ["fill '#303030'", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    lines += ["fill '#505050'", "stroke '#d0d0d0'", "stroke-width 1.5"]
    for name, (master, x, y) in final.items():
        if master in sizes:
            width, height_um = sizes[master]
            x0, y1 = point(x, y)
            x1, y0 = point(x + width, y + height_um)
            lines.append(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    lines.append("stroke none")
    for key, _, colour in KINDS:
        lines.append(f"fill '{colour}'")
        for x, y in marks[key]:
            px, py = point(x, y)
            lines.append(f"rectangle {px - MARK:.1f},{py - MARK:.1f} {px + MARK:.1f},{py + MARK:.1f}")

    # Write the legend with the counts
    left = WIDTH + 15
    lines += ["font 'DejaVu-Sans'", "text-antialias 1", "font-size 14", "fill '#ffffff'",
              f"text {left},{MARGIN + 16} '{arguments.title}'"]
    for index, (key, label, colour) in enumerate(KINDS):
        y = MARGIN + 40 + 24 * index
        lines.append(f"fill '{colour}' rectangle {left},{y} {left + 14},{y + 14}")
        lines.append(f"fill '#ffffff' text {left + 24},{y + 12} '{label} ({counts[key]})'")
    y = MARGIN + 40 + 24 * len(KINDS) + 10
    lines.append(f"fill '#505050' stroke '#d0d0d0' stroke-width 1.5 rectangle {left},{y} {left + 14},{y + 14} stroke none")
    lines.append(f"fill '#ffffff' text {left + 24},{y + 12} 'SRAM macro'")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as vector:
        vector.write("\n".join(lines) + "\n")
        vector.flush()
        subprocess.run(["convert", f"mvg:{vector.name}", "-strip", "-colors", "32", f"png8:{arguments.image}"],
                       check=True)
    print("eco image: wrote %s" % arguments.image)


if __name__ == "__main__":
    main()
