#!/usr/bin/env python3
"""Placement picture by unit"""

import argparse
import collections
import re
import subprocess
import sys
import tempfile

WIDTH = 1400
LEGEND = 330
MARGIN = 10
BIN = 50.0
BIN_SHARE = 10

UNITS = [
    ("west", "West port", "#e6194b"),
    ("sequencer", "Sequencer", "#f58231"),
    ("capture", "Macro pins: capture, hold, ties", "#ffe119"),
    ("crossbar", "Row fan-out, crossbar, alignment", "#b45af0"),
    ("lane0", "Lane 0, row 0", "#1f5fff"),
    ("lane1", "Lane 1, row 0", "#4f95ff"),
    ("lane2", "Lane 2, row 0", "#8fc2ff"),
    ("lane3", "Lane 3, row 1", "#0a9a5a"),
    ("lane4", "Lane 4, row 1", "#34d07f"),
    ("lane5", "Lane 5, row 1", "#9af2c0"),
    ("motion0", "Motion unit 0", "#f032e6"),
    ("motion1", "Motion unit 1", "#ffa5f0"),
    ("comparator", "Comparator", "#c8864a"),
    ("east", "East port", "#00e0e0"),
    ("clock", "Clock tree and gates", "#ffffff"),
    ("global", "Reset and scan enable", "#9a9a9a"),
    ("top", "Top-level registers", "#606060"),
    ("unknown", "Not assigned", "#ff0000"),
]

# Units of the names that synthesis kept, in order of precedence
NAME_RULES = [
    (r"clkbuf", "clock"),
    (r"u_(west_port|reset_sync)\.", "west"),
    (r"u_sequencer\.", "sequencer"),
    (r"(u_(bank|cur)\d|u_coef|u_cmd)\.|bank_capture\[|v1_coef|u_coef_gate|motion_slice\[\d\]\.m1_cur", "capture"),
    (r"lane_slice\[(\d)\]\.", "lane"),
    (r"motion_slice\[(\d)\]\.", "motion"),
    (r"u_comparator\.|(issue|m\d)_sinit|m\d_busy|u_sinit_gate", "comparator"),
    (r"u_east_port\.|u_east_gate", "east"),
    (r"(stall|issue)_\w+\$", "top"),
]

# Registers whose fan-out alone makes up the operand crossbar and the window alignment
ROW_REGISTER = re.compile(r"bank_capture\[\d\]\.v1_row_part")
SELECT_REGISTER = re.compile(r"lane_slice\[\d\]\.u_lane\.v1_(byte|afmt)|motion_slice\[\d\]\.u_motion\.m1_pair")
GLOBAL_PINS = {"RESET_B", "SCE"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
MISSING = object()


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            outputs = set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs.add(pin)
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "block": re.search(r"CLASS\s+BLOCK", body) is not None,
                "outputs": outputs,
                "sequential": re.search(r"^\s*PIN CLK\b", body, re.M) is not None,
            }
    return masters


def read_def(path):
    """Die, placed components and the pins of every net."""
    die = None
    scale = 1000.0
    components = {}
    nets = []
    section = None
    statement = ""
    net = None
    with open(path) as design:
        for line in design:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                name = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if name and place:
                    components[name.group(1)] = (name.group(2), int(place.group(1)) / scale,
                                                 int(place.group(2)) / scale, place.group(3))
                statement = ""
            else:
                text = line.strip()
                if text.startswith("- "):
                    net = {"name": text.split()[1], "pins": [], "clock": False, "open": True}
                    nets.append(net)
                    text = text[2 + len(net["name"]):]
                if net is None:
                    continue
                if "USE CLOCK" in text:
                    net["clock"] = True
                if net["open"]:
                    head, plus, _ = text.partition("+")
                    net["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if plus or text.endswith(";"):
                        net["open"] = False
    if die is None or not components:
        sys.exit(f"{path}: no die or no placed components")
    return die, components, nets


def unit_of_name(name):
    plain = name.replace("\\", "")
    for pattern, unit in NAME_RULES:
        match = re.match(pattern, plain)
        if match:
            if unit in ("lane", "motion"):
                if unit == "motion" and ".m1_cur" in plain:
                    return "capture"
                return unit + match.group(1)
            return unit
    return None


def classify(components, nets, masters):
    """Unit of every cell: by name where synthesis kept one, else by the cells that it feeds."""
    cells = [name for name, (master, *_) in components.items()
             if master in masters and not masters[master]["block"] and not re.search(r"fill|decap|tap", master)]
    drawn = set(cells)
    units = {}
    owners = {}
    for name in cells:
        unit = unit_of_name(name)
        if components[name][0].startswith("sg13g2_slgcp"):
            owners[name] = unit
            unit = "clock"
        if unit:
            units[name] = unit
            owners.setdefault(name, unit)

    # Connect drivers to their loads
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net in nets:
        source = None
        sinks = []
        for instance, pin in net["pins"]:
            if instance == "PIN" or instance not in components:
                continue
            master = masters.get(components[instance][0])
            if master and pin in master["outputs"]:
                source = instance
            else:
                sinks.append((instance, pin))
        if source is None:
            continue
        if net["clock"] and source in drawn and source not in units:
            units[source] = owners[source] = "clock"
        loads[source] += sinks
        for instance, _ in sinks:
            drivers[instance].append(source)

    # Mark the logic that sees only window rows and byte selects
    def sequential(name):
        master = masters.get(components[name][0])
        return master is None or master["block"] or master["sequential"]

    row_only = {}
    for name in cells:
        if name in units or sequential(name):
            continue
        stack = [name]
        visiting = {name}
        while stack:
            cell = stack[-1]
            if cell in row_only:
                stack.pop()
                continue
            pending = [driver for driver in drivers[cell] if not sequential(driver)
                       and driver not in row_only and driver not in units and driver not in visiting]
            if pending:
                stack += pending
                visiting.update(pending)
                continue
            verdict = MISSING
            for driver in drivers[cell]:
                plain = driver.replace("\\", "")
                if sequential(driver):
                    if ROW_REGISTER.match(plain):
                        verdict = True if verdict is MISSING else verdict
                    elif not SELECT_REGISTER.match(plain):
                        verdict = False
                elif driver in units:
                    if not components[driver][0].startswith("sg13g2_tie"):
                        verdict = False
                elif row_only.get(driver) is False:
                    verdict = False
                elif row_only.get(driver) is True and verdict is MISSING:
                    verdict = True
            row_only[cell] = verdict if verdict is not MISSING else None
            stack.pop()
    for name, verdict in row_only.items():
        if verdict is True:
            units[name] = owners[name] = "crossbar"

    # Count the buffers and delay cells in front of macro pins with the macros
    def macro(name):
        master = masters.get(components[name][0])
        return master is not None and master["block"]

    changed = True
    while changed:
        changed = False
        for name in cells:
            if name in units or not BUFFER.match(components[name][0]) or not loads[name]:
                continue
            if all(macro(load) or units.get(load) == "capture" for load, _ in loads[name]):
                units[name] = owners[name] = "capture"
                changed = True

    # Give the rest the unit of most of their loads, then of their drivers
    def vote(cell, neighbours, whole):
        counts = collections.Counter()
        for neighbour in neighbours:
            owner = owners.get(neighbour)
            if owner is None:
                if whole and neighbour in drawn:
                    return None
                continue
            if owner != "clock":
                counts[owner] += 1
        return counts.most_common(1)[0][0] if counts else None

    def load_cells(cell):
        return [load for load, pin in loads[cell] if pin not in GLOBAL_PINS]

    for neighbours_of, whole in ((load_cells, True), (load_cells, False), (drivers.get, True), (drivers.get, False)):
        changed = True
        while changed:
            changed = False
            for name in cells:
                if name in units:
                    continue
                if loads[name] and all(pin in GLOBAL_PINS for _, pin in loads[name]):
                    found = "global"
                else:
                    found = vote(name, neighbours_of(name) or [], whole)
                if found:
                    units[name] = owners[name] = found
                    changed = True
    for name in cells:
        units.setdefault(name, "unknown")
    return units


def main_areas(components, units, masters):
    """Cells of each unit outside the largest connected group of bins that the unit fills."""
    bins = collections.defaultdict(collections.Counter)
    for name, unit in units.items():
        master, x, y, _ = components[name]
        width, height = masters[master]["size"]
        bins[unit][(int((x + width / 2) // BIN), int((y + height / 2) // BIN))] += 1
    results = {}
    for unit, counts in bins.items():
        total = sum(counts.values())
        filled = {key for key, count in counts.items() if count * 100 >= BIN_SHARE * max(counts.values())}
        groups = []
        seen = set()
        for key in filled:
            if key in seen:
                continue
            group = []
            stack = [key]
            seen.add(key)
            while stack:
                column, row = stack.pop()
                group.append((column, row))
                for step_x in (-1, 0, 1):
                    for step_y in (-1, 0, 1):
                        near = (column + step_x, row + step_y)
                        if near in filled and near not in seen:
                            seen.add(near)
                            stack.append(near)
            groups.append((sum(counts[key] for key in group), group))
        groups.sort(reverse=True)
        main = groups[0][1] if groups else []
        inside = sum(counts[key] for key in main)
        columns = [column for column, _ in main]
        rows = [row for _, row in main]
        box = (min(columns) * BIN, min(rows) * BIN, (max(columns) + 1) * BIN, (max(rows) + 1) * BIN) if main else None
        detached = [(count, (min(c for c, _ in group) * BIN, min(r for _, r in group) * BIN,
                             (max(c for c, _ in group) + 1) * BIN, (max(r for _, r in group) + 1) * BIN))
                    for count, group in groups[1:] if count >= 20]
        results[unit] = (total, total - inside, box, detached)
    return results


def draw(args, die, components, units, masters, counts):
    scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale) + 2 * MARGIN

    def point(x, y):
        return MARGIN + (x - die[0]) * scale, height - MARGIN - (y - die[1]) * scale

    colours = {key: colour for key, _, colour in UNITS}
    lines = [f"viewbox 0 0 {WIDTH + LEGEND} {height}", "stroke-antialias 0", "stroke none",
             "fill black", f"rectangle 0,0 {WIDTH + LEGEND},{height}"]
    x0, y1 = point(die[0], die[1])
    x1, y0 = point(die[2], die[3])
    lines += ["fill '#202020'", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]
    by_unit = collections.defaultdict(list)
    for name, unit in units.items():
        by_unit[unit].append(name)

    # Draw the clock tree last so that its buffers stay visible
    for key, _, _ in sorted(UNITS, key=lambda unit: unit[0] == "clock"):
        lines.append(f"fill '{colours[key]}'")
        for name in by_unit.get(key, []):
            master, x, y, orient = components[name]
            width, height_um = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height_um = height_um, width
            x0, y1 = point(x, y)
            x1, y0 = point(x + width, y + height_um)
            lines.append(f"rectangle {x0:.1f},{y0:.1f} {max(x1 - 1, x0):.1f},{max(y1 - 0.5, y0):.1f}")

    # Outline and name the macros
    lines += ["fill none", "stroke '#d0d0d0'", "stroke-width 1.5"]
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master in masters and masters[master]["block"]:
            width, height_um = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height_um = height_um, width
            x0, y1 = point(x, y)
            x1, y0 = point(x + width, y + height_um)
            lines.append(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
            macros.append((name.split(".")[0], (x0 + x1) / 2, (y0 + y1) / 2))
    lines += ["stroke none", "fill '#ffffff'", "font 'DejaVu-Sans'", "text-antialias 1", "font-size 15"]
    for label, x, y in macros:
        lines.append(f"text {x - 4.3 * len(label):.0f},{y + 5:.0f} '{label}'")

    # Write the legend with each unit's cell count
    left = WIDTH + 15
    lines.append("font-size 14")
    lines.append(f"text {left},{MARGIN + 16} 'Cells by unit'")
    for index, (key, label, colour) in enumerate(UNITS):
        y = MARGIN + 40 + 24 * index
        lines.append(f"fill '{colour}' rectangle {left},{y} {left + 18},{y + 14}")
        lines.append(f"fill '#ffffff' text {left + 26},{y + 12} '{label} ({counts.get(key, 0)})'")
    y = MARGIN + 40 + 24 * len(UNITS) + 10
    lines.append(f"fill none stroke '#d0d0d0' stroke-width 1.5 rectangle {left},{y} {left + 18},{y + 14} stroke none")
    lines.append(f"fill '#ffffff' text {left + 26},{y + 12} 'SRAM macro'")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as vector:
        vector.write("\n".join(lines) + "\n")
        vector.flush()
        subprocess.run(["convert", f"mvg:{vector.name}", "-strip", "-colors", "32", f"png8:{args.image}"], check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True, help="report of the units and their main areas")
    args = parser.parse_args()

    print(f"units: reading {args.def_file}")
    masters = read_lefs(args.lef)
    die, components, nets = read_def(args.def_file)
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        sys.exit(f"masters without LEF: {' '.join(unknown[:5])}")
    print(f"units: {len(components)} components, {len(nets)} nets")
    units = classify(components, nets, masters)
    counts = collections.Counter(units.values())
    areas = main_areas(components, units, masters)

    lines = [f"{'unit':<12} {'cells':>6} {'outside':>7}  main area (um)"]
    for key, label, _ in UNITS:
        if key not in areas:
            continue
        total, outside, box, detached = areas[key]
        text = f"{key:<12} {total:>6} {outside:>7}"
        if box:
            text += f"  x {box[0]:.0f} to {box[2]:.0f}, y {box[1]:.0f} to {box[3]:.0f}"
        lines.append(text)
        for count, where in detached:
            lines.append(f"{'':<12} {'':>6} {count:>7}  apart at x {where[0]:.0f} to {where[2]:.0f},"
                         f" y {where[1]:.0f} to {where[3]:.0f}")
    lines.append(f"main area: the largest joined group of {BIN:.0f} um bins that hold at least "
                 f"{BIN_SHARE}% of the unit's fullest bin; groups of 20 cells or more apart from it are listed")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    draw(args, die, components, units, masters, counts)
    print(f"units: wrote {args.image}")


if __name__ == "__main__":
    main()
