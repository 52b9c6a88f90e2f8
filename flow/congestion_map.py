#!/usr/bin/env python3
"""Global route congestion map"""

import argparse
import collections
import subprocess
import sys
import tempfile

WIDTH = 1000
LEGEND = 215
MARGIN = 10

# Usage over capacity and its colour
SCALE = [
    (0.0, (20, 20, 90)),
    (0.5, (30, 150, 60)),
    (0.8, (240, 220, 40)),
    (1.0, (230, 40, 30)),
    (1.3, (255, 120, 255)),
]


def colour(ratio):
    if ratio <= SCALE[0][0]:
        red, green, blue = SCALE[0][1]
    elif ratio >= SCALE[-1][0]:
        red, green, blue = SCALE[-1][1]
    else:
        for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
            if low <= ratio <= high:
                share = (ratio - low) / (high - low)
                red, green, blue = (round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
                break
    return f"#{red:02x}{green:02x}{blue:02x}"


def read_map(path):
    die = None
    size = None
    layers = []
    macros = []
    gcells = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "grid":
                size = int(fields[1]) * int(fields[2])
            elif fields[0] == "layer":
                layers.append((fields[1], fields[2]))
            elif fields[0] == "macro":
                macros.append((fields[1], [float(value) for value in fields[2:6]], set(fields[6:])))
            elif fields[0] == "gcell":
                box = [float(value) for value in fields[3:7]]
                counts = [int(value) for value in fields[7:]]
                if len(counts) != 2 * len(layers):
                    sys.exit(f"{path}: gcell line with {len(counts)} figures for {len(layers)} layers")
                gcells.append((int(fields[1]), int(fields[2]), box, counts))
            else:
                sys.exit(f"{path}: unknown line {line.strip()}")
    if die is None or not layers or size is None:
        sys.exit(f"{path}: no die, layers or grid")
    if len(gcells) != size:
        sys.exit(f"{path}: {len(gcells)} gcells of a grid of {size}")
    return die, layers, macros, gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="congestion_map.tsv from flow/congestion_map.tcl")
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True, help="summary report")
    args = parser.parse_args()

    die, layers, macros, gcells = read_map(args.table)
    print(f"congestion map: {len(gcells)} gcells on {len(layers)} layers")

    # Sum each direction's open layers and take the fuller direction of each gcell
    directions = sorted({direction for _, direction in layers})
    worst_layer = {name: (0.0, None) for name, _ in layers}
    over_layer = {name: 0 for name, _ in layers}
    excess_layer = {name: 0 for name, _ in layers}
    worst_direction = {direction: (0.0, None) for direction in directions}
    over_direction = {direction: 0 for direction in directions}
    ratios = []
    skipped = 0
    for column, row, box, counts in gcells:
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        blocked = set()
        for _, outline, layers_blocked in macros:
            if outline[0] <= centre_x <= outline[2] and outline[1] <= centre_y <= outline[3]:
                blocked |= layers_blocked
        sums = {direction: [0, 0] for direction in directions}
        for index, (name, direction) in enumerate(layers):
            if name in blocked:
                skipped += 1
                continue
            capacity, usage = counts[2 * index], counts[2 * index + 1]
            sums[direction][0] += capacity
            sums[direction][1] += usage
            if usage > capacity:
                over_layer[name] += 1
                excess_layer[name] += usage - capacity
            if capacity > 0 and usage / capacity > worst_layer[name][0]:
                worst_layer[name] = (usage / capacity, (column, row, box, capacity, usage))
        fullest = 0.0
        for direction, (capacity, usage) in sums.items():
            if capacity == 0:
                continue
            ratio = usage / capacity
            fullest = max(fullest, ratio)
            if usage > capacity:
                over_direction[direction] += 1
            if ratio > worst_direction[direction][0]:
                worst_direction[direction] = (ratio, (column, row, box, capacity, usage))
        ratios.append((box, fullest))

    # Report the worst gcells and the count over capacity
    lines = [f"gcells {len(gcells)}", f"gcell_size_um {gcells[0][2][2] - gcells[0][2][0]:.2f}"]
    for name, direction in layers:
        ratio, where = worst_layer[name]
        text = f"layer {name} {direction.lower()} over {over_layer[name]} excess {excess_layer[name]}"
        if where:
            column, row, box, capacity, usage = where
            text += (f" worst {100 * ratio:.0f}% ({usage}/{capacity}) at gcell {column} {row}"
                     f" x {box[0]:.1f} y {box[1]:.1f}")
        lines.append(text)
    for direction in directions:
        ratio, where = worst_direction[direction]
        text = f"direction {direction.lower()} over {over_direction[direction]}"
        if where:
            column, row, box, capacity, usage = where
            text += (f" worst {100 * ratio:.0f}% ({usage}/{capacity}) at gcell {column} {row}"
                     f" x {box[0]:.1f} y {box[1]:.1f}")
        lines.append(text)
    bands = [("below 50%", 0.5), ("50 to 80%", 0.8), ("80 to 100%", 1.0), ("full", 1.0 + 1e-9), ("over", None)]
    histogram = collections.Counter()
    for _, ratio in ratios:
        histogram[next(label for label, limit in bands if limit is None or ratio < limit)] += 1
    lines.append("gcells by fuller direction: " + ", ".join(f"{label} {histogram[label]}" for label, _ in bands))
    lines.append(f"layers left out inside macros, which block them: {skipped} gcell layers")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Draw the gcells, the macro outlines and the colour scale
    scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale) + 2 * MARGIN

    def point(x, y):
        return MARGIN + (x - die[0]) * scale, height - MARGIN - (y - die[1]) * scale

    draw = [f"viewbox 0 0 {WIDTH + LEGEND} {height}", "stroke-antialias 0", "stroke none",
            "fill black", f"rectangle 0,0 {WIDTH + LEGEND},{height}"]
    for box, ratio in ratios:
        x0, y1 = point(box[0], box[1])
        x1, y0 = point(box[2], box[3])
        draw.append(f"fill '{colour(ratio)}' rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    draw += ["fill none", "stroke '#ffffff'", "stroke-width 1.5"]
    for name, box, _ in macros:
        x0, y1 = point(box[0], box[1])
        x1, y0 = point(box[2], box[3])
        draw.append(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    draw += ["stroke none", "fill '#ffffff'", "font 'DejaVu-Sans'", "font-size 13", "text-antialias 1"]
    for name, box, _ in macros:
        x, y = point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        label = name.split(".")[0]
        draw.append(f"text {x - 3.5 * len(label):.0f},{y + 5:.0f} '{label}'")
    left = WIDTH + 20
    draw.append(f"text {left},{MARGIN + 14} 'usage / capacity'")
    draw.append(f"text {left},{MARGIN + 30} 'fuller direction'")
    top = MARGIN + 50
    steps = 130
    for step in range(steps):
        ratio = SCALE[-1][0] * (1 - step / (steps - 1))
        draw.append(f"fill '{colour(ratio)}' rectangle {left},{top + 2 * step} {left + 24},{top + 2 * step + 2}")
    draw.append("fill '#ffffff'")
    for mark in (1.3, 1.0, 0.8, 0.5, 0.0):
        y = top + 2 * (steps - 1) * (1 - mark / SCALE[-1][0])
        draw.append(f"text {left + 32},{y + 5:.0f} '{100 * mark:.0f}%'")
    notes = ["Usage counts the tracks", "that the layer adjustment", "holds back, so above 100%", "a gcell is over the",
             "adjusted capacity.", "Layers that a macro", "blocks are left out", "over it.",
             f"gcell {gcells[0][2][2] - gcells[0][2][0]:.1f} um"]
    for index, note in enumerate(notes):
        draw.append(f"text {left},{top + 2 * steps + 30 + 17 * index} '{note}'")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as vector:
        vector.write("\n".join(draw) + "\n")
        vector.flush()
        subprocess.run(["convert", f"mvg:{vector.name}", "-strip", "-colors", "64", f"png8:{args.image}"], check=True)
    print(f"wrote {args.image}")


if __name__ == "__main__":
    main()
