#!/usr/bin/env python3
"""Floorplan and scan check of a placed design."""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
POSITION_TOLERANCE = 0.5
CENTRE_TOLERANCE = 2.0
CLOCK_PIN_TOLERANCE = 10.0

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_pending(paths):
    """Rows of the open-item lists whose key has no colon: misses of the project's own checks."""
    rows = {}
    for path in paths:
        for line in open(path):
            words = line.split(None, 1)
            if len(words) == 2 and ":" not in words[0] and words[0] != "*":
                rows[words[0]] = words[1].strip()
    return rows


class Check:
    def __init__(self, pending=None):
        self.misses = []
        self.open = []
        self.passes = 0
        self.pending = pending or {}

    # A miss under a key of the open-item list is printed and counted as open, not as passed
    def expect(self, condition, text, key=None):
        if condition:
            self.passes += 1
        elif key in self.pending:
            self.open.append(text)
            print(f"  OPEN {text} (listed as {key}: {self.pending[key]})")
        else:
            self.misses.append(text)
            print(f"  MISS {text}")
        return condition


def read_settings(paths):
    """Reads the 'set NAME value' lines of Tcl settings files, braces included; a later file's value wins."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value.strip("{}").split()
            else:
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    layers = []
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
            if match.group(2) == "ROUTING" and match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            pins = {}
            edges = set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body):
                    y0, y1 = float(rect.group(2)), float(rect.group(4))
                    if y0 == 0:
                        edges.add("bottom")
                    elif size and y1 == float(size.group(2)):
                        edges.add("top")
                    else:
                        edges.add("inside")
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "block": block,
                "pins": pins,
                "edges": edges,
            }
    return layers, masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "wire_layers": set()}
    section = None
    current = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) * scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        design["rows"].append((x * scale, y * scale, (x + count_x * max(step_x, 1)) * scale, y * scale))
    for statement in split_statements(text):
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = head
            continue
        if head == "END":
            section = None
            continue
        if not statement.startswith("-") or section is None:
            continue
        words = statement.split()
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][words[1]] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) * scale if placed else None,
                "y": int(placed.group(3)) * scale if placed else None,
                "orient": placed.group(4) if placed else None,
            }
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            design["pins"][words[1]] = {
                "net": net.group(1) if net else None,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "box": tuple(int(value) * scale for value in layer.groups()[1:]) if layer else None,
                "x": int(placed.group(2)) * scale if placed else None,
                "y": int(placed.group(3)) * scale if placed else None,
                "direction": direction.group(1) if direction else None,
            }
        elif section == "BLOCKAGES":
            rect = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if rect:
                design["blockages"].append(tuple(int(value) * scale for value in rect.groups()))
        elif section == "NETS":
            connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
            design["nets"][words[1]] = connections
            for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
                design["wire_layers"].add(layer)
    return design


def split_statements(text):
    statement = []
    for line in text.splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("END "):
            if statement:
                yield " ".join(statement)
                statement = []
            yield stripped
            continue
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows) + row_height(design))


def row_height(design):
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(design["rows"], key=lambda r: r[1]),
                                                               sorted(design["rows"], key=lambda r: r[1])[1:])
                      if b[1] > a[1]})
    return heights[0]


def cell_area(design, masters):
    cells = 0.0
    macros = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        area = master["width"] * master["height"]
        if master["block"]:
            macros += area
        else:
            cells += area
    return cells, macros, missing


def pins_face(master, orient):
    """The side that a bottom- or top-pinned macro's pins face after its orientation."""
    edges = master["edges"]
    if edges not in ({"bottom"}, {"top"}):
        return None
    bottom = edges == {"bottom"}
    if orient in ("FS", "S"):
        bottom = not bottom
    return "south" if bottom else "north"


def box_of(component, master):
    return (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])


def covered(blockages, box):
    return any(b[0] <= box[0] + 1e-3 and b[1] <= box[1] + 1e-3 and b[2] >= box[2] - 1e-3 and b[3] >= box[3] - 1e-3
               for b in blockages)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def check_utilization(check, floorplan, masters, settings):
    print("utilization at the floorplan")
    cells, macros, missing = cell_area(floorplan, masters)
    check.expect(not missing, f"no LEF for masters {sorted(missing)}")
    x0, y0, x1, y1 = core_box(floorplan)
    utilization = (cells + macros) / ((x1 - x0) * (y1 - y0))
    target = float(settings["CORE_UTILIZATION"])
    print(f"  core {x1 - x0:.2f} x {y1 - y0:.2f} um, cells {cells:.0f} um2, macros {macros:.0f} um2, "
          f"utilization {utilization:.4f} against {target}")
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.4f} is not within {UTILIZATION_TOLERANCE} of {target}", key="utilization")
    aspect = (x1 - x0) / (y1 - y0)
    check.expect(abs(aspect / float(settings["CORE_ASPECT"]) - 1) <= ASPECT_TOLERANCE,
                 f"core aspect {aspect:.3f} is not {settings['CORE_ASPECT']}")


def check_macros(check, design, masters, settings):
    print("macros, halos and gaps")
    x0, y0, x1, y1 = core_box(design)
    west = float(settings["WEST_COLUMN"])
    wall_width = float(settings["WALL_WIDTH"])
    channel = float(settings["CHANNEL"])
    gap = float(settings["PAIR_GAP"])
    halo = float(settings["PIN_HALO"])
    blockages = design["blockages"]
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("block")}
    keepouts = []

    def halo_box(name, side):
        component = macros[name]
        box = box_of(component, masters[component["master"]])
        if side == "south":
            return (box[0], box[1] - halo, box[2], box[1])
        return (box[0], box[3], box[2], box[3] + halo)

    for name, component in sorted(macros.items()):
        check.expect(component["status"] in ("FIXED", "FIRM"), f"macro {name} is {component['status']}, not fixed")

    # wall: pairs from the north, each facing its channel
    wall = sorted((name for name, component in macros.items()
                   if component["master"] in settings["WALL_PAIRS"]
                   and x0 + west - POSITION_TOLERANCE <= component["x"] <= x0 + west + wall_width),
                  key=lambda name: -macros[name]["y"])
    expected = [master for master in settings["WALL_PAIRS"] for _ in range(2)]
    found = [macros[name]["master"] for name in wall]
    if not check.expect(found == expected, f"memory wall from the north is {found}, expected {expected}"):
        return
    boxes = [box_of(macros[name], masters[macros[name]["master"]]) for name in wall]
    for name, box in zip(wall, boxes):
        check.expect(box[2] <= x0 + west + wall_width + POSITION_TOLERANCE,
                     f"{name} reaches x {box[2] - x0:.2f}, past the wall")
    wall_centre = (boxes[0][3] + boxes[-1][1]) / 2
    check.expect(abs(wall_centre - (y0 + y1) / 2) <= CENTRE_TOLERANCE,
                 f"memory wall centre {wall_centre - y0:.2f} is not the core centre {(y1 - y0) / 2:.2f}")
    for pair in range(len(wall) // 2):
        north, south = wall[2 * pair], wall[2 * pair + 1]
        north_box, south_box = boxes[2 * pair], boxes[2 * pair + 1]
        space = north_box[1] - south_box[3]
        check.expect(abs(space - channel) <= POSITION_TOLERANCE,
                     f"channel between {north} and {south} is {space:.2f} um, not {channel}")
        for name, side in ((north, "south"), (south, "north")):
            face = pins_face(masters[macros[name]["master"]], macros[name]["orient"])
            check.expect(face == side, f"{name} ({ORIENT_NAMES.get(macros[name]['orient'])}) has pins facing "
                                       f"{face}, not its channel to the {side}")
            box = halo_box(name, side)
            keepouts.append(box)
            check.expect(covered(blockages, box), f"{name} has no {halo} um halo on its pin edge")
        if 2 * pair + 2 < len(wall):
            below = boxes[2 * pair + 2]
            space = south_box[1] - below[3]
            check.expect(abs(space - gap) <= POSITION_TOLERANCE,
                         f"gap below {south} is {space:.2f} um, not {gap}")
            box = (south_box[0], below[3], south_box[2], south_box[1])
            keepouts.append(box)
            check.expect(covered(blockages, box), f"gap below {south} is not blocked")

    # command memory at the north edge, coefficients at the south edge of the array
    for master, side in ((settings["NORTH_MACRO"], "south"), (settings["SOUTH_MACRO"], "north")):
        names = [name for name, component in macros.items() if component["master"] == master]
        if not check.expect(len(names) == 1, f"expected one {master}, found {len(names)}"):
            continue
        name = names[0]
        box = box_of(macros[name], masters[master])
        check.expect(box[0] >= x0 + west + wall_width - POSITION_TOLERANCE,
                     f"{name} starts at x {box[0] - x0:.2f}, inside the memory wall")
        edge = box[3] if side == "south" else box[1]
        core_edge = y1 if side == "south" else y0
        check.expect(abs(edge - core_edge) <= POSITION_TOLERANCE, f"{name} is not at the core edge")
        face = pins_face(masters[master], macros[name]["orient"])
        check.expect(face == side, f"{name} has pins facing {face}, not {side} into the array")
        box = halo_box(name, side)
        keepouts.append(box)
        check.expect(covered(blockages, box), f"{name} has no {halo} um halo on its pin edge")

    # no cell in a halo or gap
    intruders = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["block"] or component["x"] is None:
            continue
        box = box_of(component, master)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders += 1
    check.expect(intruders == 0, f"{intruders} cells lie in halos or blocked gaps")
    print(f"  {len(macros)} macros, {len(keepouts)} keep-outs")


def check_pins(check, design, settings):
    print("pins and layers")
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    east = west = 0
    clock_y = None
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not check.expect(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["x"], pin["y"]
        distances = {"west": abs(x - die_x0), "east": abs(x - die_x1), "south": abs(y - die_y0), "north": abs(y - die_y1)}
        side = min(distances, key=distances.get)
        if distances[side] > 1.0:
            side = "inside"
        wanted = "east" if name.startswith("out_") else "west"
        check.expect(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
        check.expect(pin["layer"] == settings["PIN_LAYER"], f"pin {name} is on {pin['layer']}")
        east += side == "east"
        west += side == "west"
        if name == "clk":
            clock_y = pin["y"]
    print(f"  {west} pins west, {east} east")
    if check.expect(clock_y is not None, "no clk pin"):
        middle = (die_y0 + die_y1) / 2
        check.expect(abs(clock_y - middle) <= CLOCK_PIN_TOLERANCE,
                     f"clk at y {clock_y:.2f} is not at the middle of the west edge ({middle:.2f})")


def check_layers(check, design, settings, layers):
    top = layers.index("Metal5")
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = settings[key].split("-")
        check.expect(layers.index(high) <= top, f"{key} reaches {high}, above Metal5")
    used = sorted(design["wire_layers"] & set(layers), key=layers.index)
    above = [layer for layer in used if layers.index(layer) > top]
    check.expect(not above, f"signal wires on {above}")
    print(f"  signal layers {settings['SIGNAL_LAYERS']}, wires on {used or 'none yet'}")


def check_scan(check, design, masters, settings):
    print("scan chains")
    components = design["components"]
    scan_cell = settings["SCAN_CELL"]
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    port_nets = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[net].append(pin)
                continue
            pin_net[(instance, pin)] = net
            master = masters.get(components.get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    port_of = {pin["net"]: name for name, pin in design["pins"].items() if pin["net"]}

    def source(net):
        while net not in port_of or design["pins"][port_of[net]]["direction"] != "INPUT":
            if net not in driver:
                return None
            instance, _ = driver[net]
            if not re.match(r"sg13g2_(buf|inv)_\d+$", components[instance]["master"]):
                return None
            net = pin_net.get((instance, "A"))
        return port_of[net]

    def tied(net):
        while net in driver:
            instance, _ = driver[net]
            master = components[instance]["master"]
            if master.startswith("sg13g2_tie"):
                return True
            if not re.match(r"sg13g2_(buf|inv)_\d+$", master):
                return False
            net = pin_net.get((instance, "A"))
        return False

    def reach(net, inverted=False):
        """Scan inputs and ports that a net feeds, directly or through buffers and inverter pairs."""
        scan_inputs, ports = [], [] if inverted else list(port_nets.get(net, []))
        for instance, pin in loads[net]:
            master = components[instance]["master"]
            if pin == "SCD":
                scan_inputs.append(f"{instance} (inverted)" if inverted else instance)
            elif pin == "A" and re.match(r"sg13g2_(buf|inv)_\d+$", master):
                output = "Y" if "_inv_" in master else "X"
                more_inputs, more_ports = reach(pin_net.get((instance, output)), inverted ^ (output == "Y"))
                scan_inputs += more_inputs
                ports += more_ports
        return scan_inputs, ports

    flops = sorted(name for name, component in components.items() if component["master"] == scan_cell)
    other = sorted({component["master"] for component in components.values()
                    if re.match(r"sg13g2_.*df", component["master"]) and component["master"] != scan_cell})
    check.expect(not other, f"flops that are not {scan_cell}: {other}")
    reset = settings["RESET_PORT"]
    first_stages = {name for name in flops
                    if source(pin_net.get((name, "D"))) == reset
                    or (tied(pin_net.get((name, "D"))) and source(pin_net.get((name, "RESET_B"))) == reset)}
    print(f"  {len(flops)} scan flops, synchronizer first stages {sorted(first_stages)}")
    check.expect(bool(first_stages), "no synchronizer first stage found")

    # every SCE and clock gate SCE on scan_en
    gates = [name for name, component in components.items() if component["master"].startswith("sg13g2_slgcp")]
    wrong = [name for name in flops + gates if source(pin_net.get((name, "SCE"))) != "scan_en"]
    check.expect(not wrong, f"{len(wrong)} SCE pins not on scan_en, such as {wrong[:3]}")

    # trace each chain from scan_in to scan_out
    chains = int(settings["SCAN_CHAINS"])
    seen = set()
    lengths = []
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        order = []
        end = None
        while net is not None:
            nexts, ports = reach(net)
            if f"scan_out[{chain}]" in ports:
                end = "port"
                break
            if len(nexts) != 1:
                end = f"{len(nexts)} scan inputs on net {net}"
                break
            instance = nexts[0]
            if instance in seen:
                end = f"loop at {instance}"
                break
            seen.add(instance)
            order.append(instance)
            net = pin_net.get((instance, "Q"))
        if check.expect(end == "port", f"chain {chain} does not reach scan_out[{chain}]: {end}"):
            check.expect(bool(order) and order[-1] not in first_stages,
                         f"chain {chain} ends on the synchronizer first stage {order[-1] if order else ''}")
        lengths.append(len(order))
        print(f"  chain {chain}: {len(order)} flops")
    check.expect(max(lengths) - min(lengths) <= 1, f"chains differ by {max(lengths) - min(lengths)} flops")
    missing = set(flops) - seen
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed and stitched DEF")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings (Tcl), then a layout's own")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--pending", nargs="*", default=[], help="open-item lists")
    args = parser.parse_args()

    check = Check(read_pending(args.pending))
    print(f"reading {len(args.lef)} LEF files and {args.settings}")
    layers, masters = read_lefs(args.lef)
    settings = read_settings(args.settings)
    print(f"reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    print(f"reading {args.placed}")
    placed = read_def(args.placed)

    check_utilization(check, floorplan, masters, settings)
    check_macros(check, placed, masters, settings)
    check_pins(check, placed, settings)
    check_layers(check, placed, settings, layers)
    check_scan(check, placed, masters, settings)

    print(f"{check.passes} passed, {len(check.misses)} failed, {len(check.open)} open")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
