#!/usr/bin/env python3
"""Spare cell plan"""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_image import classify, main_areas, read_def, read_lefs  # noqa: E402

# Regions that get spares, in the order of the plan
REGIONS = ["west", "sequencer", "capture", "crossbar", "lane0", "lane1", "lane2", "lane3", "lane4", "lane5",
           "motion0", "motion1", "comparator", "east"]
ROUNDS = 30


def read_settings(paths):
    settings = {}
    for path in paths:
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
            value = match.group(2)
            settings[match.group(1)] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def share_out(total, minimum, weights):
    """Groups of each region: the minimum, then the rest by weight with the largest remainders."""
    counts = {region: minimum for region in weights}
    rest = total - minimum * len(weights)
    if rest < 0:
        sys.exit(f"{total} groups cannot give {minimum} to each of {len(weights)} regions")
    whole = sum(weights.values())
    exact = {region: rest * weight / whole for region, weight in weights.items()}
    for region in weights:
        counts[region] += int(exact[region])
    left = rest - sum(int(value) for value in exact.values())
    for region in sorted(weights, key=lambda name: (-(exact[name] - int(exact[name])), REGIONS.index(name)))[:left]:
        counts[region] += 1
    return counts


def centres(points, count, seed):
    """Lloyd's k-means from a seeded k-means++ start, so that the plan repeats exactly."""
    generator = random.Random(seed)
    chosen = [points[generator.randrange(len(points))]]
    while len(chosen) < count:
        distances = [min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in chosen) for x, y in points]
        pick = generator.uniform(0, sum(distances))
        for point, distance in zip(points, distances):
            pick -= distance
            if pick <= 0:
                break
        chosen.append(point)
    for _ in range(ROUNDS):
        members = [[] for _ in chosen]
        for x, y in points:
            nearest = min(range(len(chosen)), key=lambda index: (x - chosen[index][0]) ** 2 + (y - chosen[index][1]) ** 2)
            members[nearest].append((x, y))
        moved = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) if group else old
                 for group, old in zip(members, chosen)]
        if moved == chosen:
            break
        chosen = moved
    return sorted(chosen, key=lambda point: (round(point[1]), point[0]))


def unit_is_logic(unit):
    return unit not in ("clock", "global")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the spread cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="plan: region, group, x and y of the group's centre in um")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    total = int(settings["SPARE_GROUPS"])
    minimum = int(settings["SPARE_MIN_GROUPS"])
    values = [float(value) for value in settings["SPARE_KEEPOUT"]]
    keepouts = [values[index:index + 4] for index in range(0, len(values), 4)]

    def kept_out(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in keepouts)

    # Assign every cell to its unit
    print("spare plan: reading", args.def_file)
    masters = read_lefs(args.lef)
    _, components, nets = read_def(args.def_file)
    units = classify(components, nets, masters)

    # Count each region's logic, flops included, and cluster only the cells in its main area and outside the
    # congestion keep-out, because a few cells that the placer spread far off would each draw a group
    areas = main_areas(components, units, masters)
    points = {region: [] for region in REGIONS}
    anywhere = {region: [] for region in REGIONS}
    weights = {region: 0 for region in REGIONS}
    for name, unit in units.items():
        if unit not in points or components[name][0].startswith("sg13g2_tie"):
            continue
        master, x, y, _ = components[name]
        width, height = masters[master]["size"]
        centre = (x + width / 2, y + height / 2)
        weights[unit] += 1
        left, bottom, right, top = areas[unit][2]
        if not kept_out(*centre):
            anywhere[unit].append(centre)
            if left <= centre[0] <= right and bottom <= centre[1] <= top:
                points[unit].append(centre)
    cover = int(settings["SPARE_COVER_GROUPS"])
    radius = float(settings["SPARE_COVER_RADIUS"])
    extra = settings.get("SPARE_EXTRA_GROUPS", [])
    extra = {extra[index]: int(extra[index + 1]) for index in range(0, len(extra), 2)}
    counts = share_out(total - cover - sum(extra.values()), minimum, weights)
    for region, count in extra.items():
        if region not in counts:
            sys.exit(f"SPARE_EXTRA_GROUPS names {region}, which is not a region")
        counts[region] += count

    # Cluster each region's cells into its groups
    groups = []
    for index, region in enumerate(REGIONS):
        if not points[region]:
            print(f"spare plan: {region} has no cells in its main area outside the keep-outs, so all its cells count")
            points[region] = anywhere[region]
        if not points[region]:
            sys.exit(f"region {region} has no cells outside the keep-outs")
        for x, y in centres(points[region], counts[region], index + 1):
            groups.append([region, x, y])
        print(f"spare plan: {region} {weights[region]} cells, {counts[region]} groups in "
              f"x {areas[region][2][0]:.0f} to {areas[region][2][2]:.0f}, y {areas[region][2][1]:.0f} to {areas[region][2][3]:.0f}")

    # Cover the logic farthest from every group: put a group without a flop at the centre of the cells near
    # the farthest one, outside the keep-out
    logic = [(centre, unit) for unit, centre in
             ((units[name], (components[name][1] + masters[components[name][0]]["size"][0] / 2,
                             components[name][2] + masters[components[name][0]]["size"][1] / 2))
              for name in units if components[name][0].startswith("sg13g2_") and unit_is_logic(units[name]))
             if not kept_out(*centre)]
    for _ in range(cover):
        far, region = max(logic, key=lambda item: min((item[0][0] - x) ** 2 + (item[0][1] - y) ** 2
                                                      for _, x, y in groups))
        distance = min(((far[0] - x) ** 2 + (far[1] - y) ** 2) ** 0.5 for _, x, y in groups)
        near = [centre for centre, _ in logic if (centre[0] - far[0]) ** 2 + (centre[1] - far[1]) ** 2 <= radius ** 2]
        x = sum(point[0] for point in near) / len(near)
        y = sum(point[1] for point in near) / len(near)
        groups.append(["cover", x, y])
        print(f"spare plan: covering group at {x:.0f} {y:.0f}, for a cell of {region} {distance:.0f} um from every group")

    # Reach the logic farthest from every flop: put a whole group, with its flop, at the centre of the cells
    # near the farthest one, as another group of that cell's region, while one lies beyond the flop distance
    reach = int(settings.get("SPARE_FLOP_COVER_GROUPS", 0))
    flop_distance = float(settings["SPARE_FLOP_DISTANCE"])
    for _ in range(reach):
        flops = [group for group in groups if group[0] != "cover"]
        far, region = max(logic, key=lambda item: min((item[0][0] - x) ** 2 + (item[0][1] - y) ** 2
                                                      for _, x, y in flops))
        distance = min(((far[0] - x) ** 2 + (far[1] - y) ** 2) ** 0.5 for _, x, y in flops)
        if distance <= flop_distance:
            break
        near = [centre for centre, _ in logic if (centre[0] - far[0]) ** 2 + (centre[1] - far[1]) ** 2 <= radius ** 2]
        x = sum(point[0] for point in near) / len(near)
        y = sum(point[1] for point in near) / len(near)
        groups.append([region, x, y])
        print(f"spare plan: group of {region} at {x:.0f} {y:.0f}, for a cell {distance:.0f} um from every flop")

    with open(args.out, "w") as plan:
        plan.write("region\tgroup\tx_um\ty_um\tcells\n")
        for region in REGIONS + ["cover"]:
            placed = [group for group in groups if group[0] == region]
            for number, (_, x, y) in enumerate(placed):
                plan.write(f"{region}\t{number:02d}\t{x:.2f}\t{y:.2f}\t{weights.get(region, 0)}\n")
    print(f"spare plan: {len(groups)} groups in {len(REGIONS)} regions, written to {args.out}")


if __name__ == "__main__":
    main()
