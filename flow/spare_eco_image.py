#!/usr/bin/env python3
"""Picture of a metal-only ECO on the spare cells"""

import argparse
import collections
import re
import subprocess
import sys
import tempfile

WIDTH = 1400
MARGIN = 10
FULL_WIDTH = 860
ZOOM_MARGIN = 25.0
ZOOM_MAX_HEIGHT = 1100

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}
SUPPLY_PINS = {"VDD", "VSS"}
CHAIN_PINS = {"CLK", "SCD", "SCE"}

MARKS = [
    ("unused", "Unused spare cells", "#6a6a9a", 1.5, 2.0),
    ("register", "Registers with a moved D input", "#f032e6", 3.0, 5.0),
    ("gate", "Spare gates used", "#ff3030", 3.0, 4.5),
    ("flop", "Spare flops used", "#ffe119", 3.5, 5.5),
    ("buffer", "Spare buffers used", "#00f0f0", 3.5, 5.5),
]

LAYERS = [
    ("Metal1", "#a0a0a0"),
    ("Metal2", "#3cb44b"),
    ("Metal3", "#4f95ff"),
    ("Metal4", "#ff9020"),
    ("Metal5", "#f0f0f0"),
    ("TopMetal1", "#bfef45"),
]


def sections(path):
    """Yield (section, statement) for the COMPONENTS and NETS statements of a DEF"""
    section = None
    statement = []
    for line in open(path):
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word in ("COMPONENTS", "NETS") and section is None:
            section = word
            continue
        if word == "END" and section and line.split()[1] == section:
            section = None
            continue
        if section is None:
            if word in ("DIEAREA", "UNITS"):
                yield word, line
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield section, " ".join(statement)
            statement = []


def read_def(path, route_nets=()):
    route_nets = set(route_nets)
    units = None
    die = None
    components = {}
    connections = {}
    routes = {}
    for section, text in sections(path):
        if section == "UNITS":
            units = float(text.split()[3])
        elif section == "DIEAREA":
            die = [int(value) for value in re.findall(r"-?\d+", text)]
        elif section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                              match.group(5))
            elif "UNPLACED" not in text:
                sys.exit("spare eco image: unparsed component in %s: %s" % (path, text[:120]))
        else:
            match = re.match(r"- (\S+)(.*?)(?= \+ |\s*;)", text)
            if not match:
                sys.exit("spare eco image: unparsed net in %s: %s" % (path, text[:120]))
            name = match.group(1)
            connections[name] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            if name in route_nets:
                routed = re.search(r"\+ ROUTED (.*);", text)
                routes[name] = routed.group(1) if routed else ""
    if units is None or die is None:
        sys.exit("spare eco image: no UNITS or DIEAREA in %s" % path)
    scale = 1.0 / units
    die = [value * scale for value in die]
    components = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()}
    return die, components, connections, routes, scale


def route_segments(text, scale):
    """Split a ROUTED clause into wires per layer and a via count"""
    segments = []
    vias = 0
    for statement in re.split(r"\bNEW\b", text):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        point = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(" and tokens[index + 1] != ")":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError("point %s" % values)
                x = float(point[0]) if values[0] == "*" else int(values[0]) * scale
                y = float(point[1]) if values[1] == "*" else int(values[1]) * scale
                if point is not None and (x, y) != point:
                    segments.append((layer, point, (x, y)))
                point = (x, y)
                index = end + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token in ("MASK", "TAPER", "STYLE"):
                index += 2
            elif token == "VIRTUAL":
                raise ValueError("VIRTUAL points are not drawn")
            elif point is not None and re.match(r"[A-Za-z_]", token):
                vias += 1
                index += 1
            else:
                raise ValueError("token %s" % token)
    return segments, vias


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
    if not sizes:
        sys.exit("spare eco image: no block macro in the LEFs")
    return sizes


def read_mapping(path):
    """Spare instances of the mapping report by kind, and the reset hookups"""
    used = {}
    resets = []
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("item\tkind\tspare"):
        sys.exit("spare eco image: %s has no header line" % path)
    for line in lines[1:]:
        fields = line.split("\t")
        if not line.strip():
            continue
        if fields[0] == "buffer" and len(fields) >= 3:
            used[fields[1]] = "buffer"
        elif fields[0] == "reset" and len(fields) >= 4:
            resets.append(fields[1])
        elif len(fields) == 8:
            used[fields[2]] = "flop" if re.search(r"dfr|dff|sdf", fields[1]) else "gate"
        else:
            sys.exit("spare eco image: unparsed mapping line: %s" % line)
    return used, resets


def spare_inputs(connections):
    """Input nets of every spare cell, scan and clock pins left out"""
    pins = collections.defaultdict(dict)
    ties = set()
    for net, members in connections.items():
        for instance, pin in members:
            if pin in ("L_HI", "L_LO"):
                ties.add(net)
            if instance.startswith("spare_") and pin not in OUTPUT_PINS | SUPPLY_PINS | CHAIN_PINS:
                pins[instance][pin] = net
    return pins, ties


def unused_spares(components, connections):
    pins, ties = spare_inputs(connections)
    unused = set()
    for name, (master, _, _, _) in components.items():
        if not name.startswith("spare_") or re.search(r"tie(lo|hi)", master):
            continue
        if pins[name] and all(net in ties for net in pins[name].values()):
            unused.add(name)
    return unused


def clip(start, end, box):
    """Cut a segment to a box (Liang-Barsky), None when it lies outside"""
    (x0, y0), (x1, y1) = start, end
    low, high = 0.0, 1.0
    for p, q in ((x0 - x1, x0 - box[0]), (x1 - x0, box[2] - x0), (y0 - y1, y0 - box[1]), (y1 - y0, box[3] - y0)):
        if p == 0:
            if q < 0:
                return None
            continue
        t = q / p
        if p < 0:
            low = max(low, t)
        else:
            high = min(high, t)
        if low > high:
            return None
    return (x0 + low * (x1 - x0), y0 + low * (y1 - y0)), (x0 + high * (x1 - x0), y0 + high * (y1 - y0))


class Panel:
    def __init__(self, box, left, top, scale):
        self.box = box
        self.left = left
        self.top = top
        self.scale = scale
        self.width = (box[2] - box[0]) * scale
        self.height = (box[3] - box[1]) * scale

    def point(self, x, y):
        return self.left + (x - self.box[0]) * self.scale, self.top + (self.box[3] - y) * self.scale

    def inside(self, x, y):
        return self.box[0] <= x <= self.box[2] and self.box[1] <= y <= self.box[3]


def draw_panel(panel, lines, zoomed, macros, dots, marks, wires):
    x0, y0 = panel.point(panel.box[0], panel.box[3])
    x1, y1 = panel.point(panel.box[2], panel.box[1])
    lines += ["stroke none", "fill '#1a1a1a'", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]

    # Shade every cell as one faint pixel
    pixels = set()
    for x, y in dots:
        if panel.inside(x, y):
            px, py = panel.point(x, y)
            pixels.add((int(px), int(py)))
    lines.append("fill '#3a3a3a'")
    lines += [f"point {px},{py}" for px, py in sorted(pixels)]

    # Draw the macros
    lines += ["fill '#505050'", "stroke '#c0c0c0'", "stroke-width 1.2"]
    for box in macros:
        part = [max(box[0], panel.box[0]), max(box[1], panel.box[1]),
                min(box[2], panel.box[2]), min(box[3], panel.box[3])]
        if part[0] < part[2] and part[1] < part[3]:
            ax, ay = panel.point(part[0], part[3])
            bx, by = panel.point(part[2], part[1])
            lines.append(f"rectangle {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")

    # Draw the changed wires under the marks
    lines += ["fill none", "stroke-width %.1f" % (1.3 if zoomed else 1.0)]
    for layer, colour in LAYERS:
        lines.append(f"stroke '{colour}'")
        for start, end in wires.get(layer, []):
            part = clip(start, end, panel.box)
            if part:
                ax, ay = panel.point(*part[0])
                bx, by = panel.point(*part[1])
                lines.append(f"line {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}")

    # Mark the spare cells and the moved registers
    lines += ["stroke none"]
    for key, _, colour, size, zoom_size in MARKS:
        half = zoom_size if zoomed else size
        if key == "register":
            lines += ["fill none", f"stroke '{colour}'", "stroke-width 1.5"]
        else:
            lines += [f"fill '{colour}'", "stroke '#000000'" if key != "unused" else "stroke none", "stroke-width 0.8"]
        for x, y in marks[key]:
            if panel.inside(x, y):
                px, py = panel.point(x, y)
                if key == "register":
                    lines.append(f"circle {px:.1f},{py:.1f} {px + half:.1f},{py:.1f}")
                elif key == "flop":
                    lines.append(f"polygon {px:.1f},{py - half:.1f} {px + half:.1f},{py:.1f} "
                                 f"{px:.1f},{py + half:.1f} {px - half:.1f},{py:.1f}")
                else:
                    lines.append(f"rectangle {px - half:.1f},{py - half:.1f} {px + half:.1f},{py + half:.1f}")
    lines.append("stroke none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the released layout")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--mapping", required=True, help="spare mapping report of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--prefix", required=True, help="name prefix of the ECO's own nets")
    parser.add_argument("--image", required=True)
    parser.add_argument("--title", default="Metal-only ECO")
    arguments = parser.parse_args()

    # Read the inputs
    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    used, resets = read_mapping(arguments.mapping)
    sizes = read_macro_sizes(arguments.lef)
    print("spare eco image: %d changed nets, %d spares in the mapping, %d reset hookups"
          % (len(changed), len(used), len(resets)))
    print("spare eco image: reading %s" % arguments.start)
    _, start, start_connections, _, _ = read_def(arguments.start)
    print("spare eco image: reading %s" % arguments.final)
    die, final, connections, routes, scale = read_def(arguments.final, changed)

    # Compare the placements
    moved = [name for name in final if name in start and final[name] != start[name]]
    added = [name for name in final if name not in start]
    removed = [name for name in start if name not in final]
    print("spare eco image: %d cells, %d added, %d removed, %d moved or changed"
          % (len(final), len(added), len(removed), len(moved)))
    for name in (added + removed + moved)[:10]:
        print("spare eco image: placement differs for %s" % name)

    # Sort the spare cells
    missing = [name for name in used if name not in final]
    if missing:
        sys.exit("spare eco image: mapped spares not in the layout: %s" % " ".join(missing))
    unused = unused_spares(final, connections)
    unused_before = unused_spares(start, start_connections)
    spares = [name for name, (master, _, _, _) in final.items()
              if name.startswith("spare_") and not re.search(r"tie(lo|hi)", master)]
    taken = unused_before - unused
    print("spare eco image: %d spare cells, %d unused in the release, %d unused after the ECO"
          % (len(spares), len(unused_before), len(unused)))
    if taken != set(used):
        print("spare eco image: spares taken by the ECO but not in the mapping: %s"
              % (" ".join(sorted(taken - set(used))) or "none"))
        print("spare eco image: spares in the mapping but still unused or used before: %s"
              % (" ".join(sorted(set(used) - taken)) or "none"))

    marks = collections.defaultdict(list)
    for name in unused:
        marks["unused"].append(final[name][1:3])
    for name, kind in used.items():
        marks[kind].append(final[name][1:3])

    # Find the registers on the ECO's new D nets
    out_prefix = arguments.prefix + "out"
    d_pins = [instance for net, members in connections.items() if net.startswith(out_prefix)
              for instance, pin in members if pin == "D"]
    registers = [name for name in d_pins if name not in used]
    marks["register"] = [final[name][1:3] for name in registers]
    print("spare eco image: %d D pins on %s* nets, %d registers and %d spare flops"
          % (len(d_pins), out_prefix, len(registers), len(d_pins) - len(registers)))

    # Cut the changed nets' routes into wires
    missing = [net for net in changed if net not in connections]
    if missing:
        sys.exit("spare eco image: changed nets not in the ECO layout: %s" % " ".join(missing[:10]))
    wires = collections.defaultdict(list)
    vias = 0
    bare = []
    for net in changed:
        if not routes.get(net):
            bare.append(net)
            continue
        try:
            segments, count = route_segments(routes[net], scale)
        except ValueError as error:
            sys.exit("spare eco image: unparsed route of %s: %s" % (net, error))
        vias += count
        for layer, start_point, end_point in segments:
            wires[layer].append((start_point, end_point))
    unknown = set(wires) - {layer for layer, _ in LAYERS}
    if unknown:
        sys.exit("spare eco image: wires on layers without a colour: %s" % " ".join(sorted(unknown)))
    length = {layer: sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in wires[layer]) for layer in wires}
    print("spare eco image: %d nets with wires, %d without (%s)"
          % (len(changed) - len(bare), len(bare), " ".join(bare) or "none"))
    print("spare eco image: " + ", ".join("%s %d wires %.0f um" % (layer, len(wires[layer]), length[layer])
                                          for layer, _ in LAYERS if wires.get(layer)) + ", %d vias" % vias)
    print("spare eco image: " + ", ".join("%s %d" % (key, len(marks[key])) for key, _, _, _, _ in MARKS))

    # Frame the changed cells for the zoomed panel
    changed_cells = [point for key in ("gate", "flop", "buffer", "register") for point in marks[key]]
    if not changed_cells:
        sys.exit("spare eco image: no changed cell to frame")
    zoom = [min(x for x, _ in changed_cells) - ZOOM_MARGIN, min(y for _, y in changed_cells) - ZOOM_MARGIN,
            max(x for x, _ in changed_cells) + ZOOM_MARGIN, max(y for _, y in changed_cells) + ZOOM_MARGIN]
    zoom = [max(zoom[0], die[0]), max(zoom[1], die[1]), min(zoom[2], die[2]), min(zoom[3], die[3])]
    print("spare eco image: changed cells within x %.0f to %.0f um, y %.0f to %.0f um"
          % (zoom[0], zoom[2], zoom[1], zoom[3]))

    # Lay out the full die on the left and the zoom on the right
    full_scale = (FULL_WIDTH - 2 * MARGIN) / (die[2] - die[0])
    full = Panel(die, MARGIN, MARGIN + 24, full_scale)
    zoom_left = FULL_WIDTH + MARGIN
    zoom_width = WIDTH - zoom_left - MARGIN
    zoom_scale = min(zoom_width / (zoom[2] - zoom[0]), ZOOM_MAX_HEIGHT / (zoom[3] - zoom[1]))
    zoomed = Panel(zoom, zoom_left, MARGIN + 24, zoom_scale)
    legend_top = full.top + full.height + 30
    height = int(max(legend_top + 26 * (len(MARKS) + len(wires) + 6), zoomed.top + zoomed.height + MARGIN)) + 1

    macros = []
    for name, (master, x, y, orient) in final.items():
        if master in sizes:
            width, tall = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            macros.append((x, y, x + width, y + tall))
    dots = [(x, y) for master, x, y, _ in final.values()
            if master not in sizes and not re.search(r"fill|decap", master)]
    print("spare eco image: %d macros, %d cells drawn as dots" % (len(macros), len(dots)))

    lines = [f"viewbox 0 0 {WIDTH} {height}", "stroke-antialias 1", "stroke none",
             "fill black", f"rectangle 0,0 {WIDTH},{height}"]
    draw_panel(full, lines, False, macros, dots, marks, wires)
    draw_panel(zoomed, lines, True, macros, dots, marks, wires)

    # Outline the zoomed area on the full die
    ax, ay = full.point(zoom[0], zoom[3])
    bx, by = full.point(zoom[2], zoom[1])
    lines += ["push graphic-context", "fill none", "stroke '#ffffff'", "stroke-width 1", "stroke-dasharray 4 3",
              f"rectangle {ax:.1f},{ay:.1f} {bx:.1f},{by:.1f}", "pop graphic-context", "stroke none"]

    # Add a 50 um scale bar to the zoom
    bar = 50 * zoom_scale
    bx = zoomed.left + 10
    by = zoomed.top + zoomed.height - 14
    lines += ["fill '#ffffff'", f"rectangle {bx:.1f},{by:.1f} {bx + bar:.1f},{by + 3:.1f}"]

    # Write the titles and the legend
    lines += ["font 'DejaVu-Sans'", "text-antialias 1", "font-size 17", "fill '#ffffff'",
              f"text {MARGIN},{MARGIN + 16} '{arguments.title}'",
              "font-size 13",
              f"text {zoomed.left},{MARGIN + 16} 'Zoom: x {zoom[0]:.0f} to {zoom[2]:.0f} um, "
              f"y {zoom[1]:.0f} to {zoom[3]:.0f} um'",
              f"text {bx + bar + 8:.1f},{by + 5:.1f} '50 um'",
              "font-size 14"]
    y = legend_top
    lines.append(f"text {MARGIN},{y} 'Die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, "
                 f"{len(changed)} changed nets ({len(changed) - len(bare)} with wires)'")
    y += 14
    for key, label, colour, _, _ in MARKS:
        cx, cy = MARGIN + 9, y + 9
        if key == "register":
            lines.append(f"fill none stroke '{colour}' stroke-width 1.5 circle {cx},{cy} {cx + 5},{cy} stroke none")
        elif key == "flop":
            lines.append(f"fill '{colour}' polygon {cx},{cy - 6} {cx + 6},{cy} {cx},{cy + 6} {cx - 6},{cy}")
        else:
            lines.append(f"fill '{colour}' rectangle {cx - 5},{cy - 5} {cx + 5},{cy + 5}")
        lines.append(f"fill '#ffffff' text {MARGIN + 26},{y + 14} '{label} ({len(marks[key])})'")
        y += 24
    for layer, colour in LAYERS:
        if not wires.get(layer):
            continue
        lines.append(f"stroke '{colour}' stroke-width 2.5 line {MARGIN + 2},{y + 9} {MARGIN + 16},{y + 9} stroke none")
        lines.append(f"fill '#ffffff' text {MARGIN + 26},{y + 14} "
                     f"'{layer} wires of the changed nets ({len(wires[layer])}, {length[layer]:.0f} um)'")
        y += 24
    lines.append(f"fill '#505050' stroke '#c0c0c0' stroke-width 1.2 rectangle {MARGIN + 3},{y + 3} "
                 f"{MARGIN + 15},{y + 15} stroke none")
    lines.append(f"fill '#ffffff' text {MARGIN + 26},{y + 14} 'SRAM macro ({len(macros)})'")
    y += 24
    lines.append(f"fill '#3a3a3a' rectangle {MARGIN + 3},{y + 3} {MARGIN + 15},{y + 15}")
    lines.append(f"fill '#ffffff' text {MARGIN + 26},{y + 14} 'Placed cells, fill left out ({len(dots)})'")
    y += 24
    lines.append(f"fill none stroke '#ffffff' stroke-width 1 rectangle {MARGIN + 3},{y + 3} {MARGIN + 15},{y + 15} stroke none")
    lines.append(f"fill '#ffffff' text {MARGIN + 26},{y + 14} 'Area of the zoom on the right'")
    y += 34
    lines.append(f"fill '#c0c0c0' text {MARGIN},{y} '{len(spares)} spare cells, {len(used)} used by the ECO, "
                 f"{len(resets)} spare flop resets hooked up'")
    y += 20
    lines.append(f"text {MARGIN},{y} '{len(bare)} changed nets keep only their driver, so they have no wires'")

    with tempfile.NamedTemporaryFile("w", suffix=".mvg") as vector:
        vector.write("\n".join(lines) + "\n")
        vector.flush()
        subprocess.run(["convert", f"mvg:{vector.name}", "-strip", "-colors", "64", f"png8:{arguments.image}"],
                       check=True)
    print("spare eco image: wrote %s (%d x %d)" % (arguments.image, WIDTH, height))


if __name__ == "__main__":
    main()
