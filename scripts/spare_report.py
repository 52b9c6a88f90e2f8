#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import math
import re
import sys
import time
from collections import defaultdict

from check_floorplan import read_lefs, read_settings

UNITS = ["west", "sequencer", "capture", "crossbar", "lane0", "lane1", "lane2", "lane3", "lane4", "lane5",
         "motion0", "motion1", "comparator", "east", "cover"]
SPARE_NAME = re.compile(r"spare_([a-z]+\d?)_(\d\d)_(?:(\d\d)|low(\d+)|(high))$")
REQUIRED_SETTINGS = ["SPARE_GROUP", "SPARE_COVER_GROUP", "SPARE_TIE_LOW", "SPARE_TIE_HIGH", "SPARE_TIE_FANOUT", "SPARE_KEEPOUT",
                     "SPARE_DISTANCE", "SPARE_FLOP_DISTANCE", "CLOCK_PORT"]
NOT_LOGIC = re.compile(r"sg13g2_(tie\w+|fill_\d+|decap_\d+|antennanp)$")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_ENABLE_PORT = "scan_en"
PERCENTILE = 0.95
SWAPPED = {"E", "W", "FE", "FW"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}


class Design:
    def __init__(self):
        self.components = {}
        self.ports = {}
        self.connections = {}
        self.net_use = {}
        self.unread = []


def read_def(path):
    design = Design()
    section = None
    statement = []
    scale = None
    net = None
    connecting = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Enter and leave sections
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = 1.0 / int(stripped.split()[3])
                word = stripped.split(None, 1)[0]
                if word in SECTIONS:
                    section = word
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section not in ("COMPONENTS", "PINS", "NETS"):
                continue

            # Read each net's pins up to its first option and skip the routing
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split(None, 2)
                    net = words[1]
                    design.connections[net] = []
                    connecting = True
                    stripped = words[2] if len(words) > 2 else ""
                elif net is None:
                    design.unread.append(f"{path}:{number}: {stripped[:60]}")
                    continue
                if connecting:
                    head, option, _ = stripped.partition("+")
                    design.connections[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.rstrip(";"))
                    connecting = not option
                if "+ USE " in stripped:
                    design.net_use[net] = re.search(r"\+ USE (\w+)", stripped).group(1)
                if stripped.endswith(";"):
                    net = None
                continue

            # Read components and ports
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"- (\S+)(?: (\S+))?", text)
            if not match or (section == "COMPONENTS" and match.group(2) in (None, "+")):
                design.unread.append(f"{path}:{number}: {text[:60]}")
                continue
            if section == "COMPONENTS" and scale is None:
                design.unread.append(f"{path}:{number}: component before UNITS DISTANCE MICRONS")
            elif section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                design.components[match.group(1)] = {
                    "master": match.group(2),
                    "x": int(placed.group(2)) * scale if placed else None,
                    "y": int(placed.group(3)) * scale if placed else None,
                    "orient": placed.group(4) if placed else None,
                }
            else:
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                design.ports[match.group(1)] = direction.group(1) if direction else "INPUT"
    if scale is None:
        design.unread.append(f"{path}: no UNITS DISTANCE MICRONS")
    if section is not None:
        design.unread.append(f"{path}: ends inside {section}")
    return design


class Netlist:
    """Drivers and loads of every net, with ports as instance PIN."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.strangers = set()
        for net, connections in design.connections.items():
            for instance, pin in connections:
                if instance != "PIN" and instance not in design.components:
                    self.strangers.add(instance)
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.design.ports.get(pin) == "INPUT" else "INPUT"
        master = self.masters.get(self.design.components.get(instance, {}).get("master"))
        return master["pins"].get(pin) if master else None

    def master(self, instance):
        return self.design.components.get(instance, {}).get("master", "")

    def source(self, net, through):
        """The driver of a net, back through the cells whose master matches; the parity counts inverters."""
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, net, inverted
            instance, _ = driver
            master = self.master(instance)
            if instance == "PIN" or not through.match(master):
                return driver, net, inverted
            inverted ^= "_inv_" in master
            net = self.pin_net.get((instance, "A"))
        return None, net, inverted

    def on_clock_tree(self, net, clock_port):
        """Whether a net is a clock net, or reaches the clock port back through repeaters and clock gates."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if self.design.net_use.get(net) == "CLOCK" or driver == ("PIN", clock_port):
                return True
            if driver is None or driver[0] == "PIN":
                return False
            master = self.master(driver[0])
            if REPEATER.match(master):
                net = self.pin_net.get((driver[0], "A"))
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((driver[0], "CLK"))
            else:
                return False
        return False

    def sinks(self, net):
        """The loads of a net, forward through repeaters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if instance != "PIN" and REPEATER.match(self.master(instance)) and pin == "A":
                    output = "Y" if "_inv_" in self.master(instance) else "X"
                    following = self.pin_net.get((instance, output))
                    if following is not None:
                        stack.append(following)
                        continue
                found.append((instance, pin))
        return found


class Buckets:
    """Points in square buckets, for the nearest point to a query."""

    def __init__(self, points, size):
        self.size = size
        self.cells = defaultdict(list)
        for point in points:
            self.cells[(int(point[0] // size), int(point[1] // size))].append(point)
        columns = [key[0] for key in self.cells]
        rows = [key[1] for key in self.cells]
        self.span = (min(columns), max(columns), min(rows), max(rows))

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        low_column, high_column, low_row, high_row = self.span
        last = max(column - low_column, high_column - column, row - low_row, high_row - row)
        best = None
        ring = 0
        while ring <= last:
            for key in ring_keys(column, row, ring):
                for point in self.cells.get(key, ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, point)

            # Stop once no bucket further out can hold a nearer point
            if best is not None and best[0] <= ring * self.size:
                break
            ring += 1
        return best


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = [(column + offset, row - ring) for offset in range(-ring, ring + 1)]
    keys += [(column + offset, row + ring) for offset in range(-ring, ring + 1)]
    keys += [(column - ring, row + offset) for offset in range(-ring + 1, ring)]
    keys += [(column + ring, row + offset) for offset in range(-ring + 1, ring)]
    return keys


def centre(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in SWAPPED:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in SWAPPED:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def read_used(path):
    """Spares named by an ECO's mapping report, with what each now does, and the lines that could not be read."""
    used = {}
    unread = []
    number_field = re.compile(r"-?\d+(\.\d+)?$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if not line.strip() or fields[0] == "item":
                continue

            # Read a mapped cell or register
            if len(fields) == 8 and fields[0] not in ("buffer", "reset"):
                item, kind, spare = fields[:3]
                if not spare.startswith("spare_") or not all(number_field.match(field) for field in fields[3:]):
                    unread.append(f"{where}: {line.strip()[:60]}")
                    continue
                entry = {"kind": kind, "item": item, "where": where}

            # Read a buffer ahead of a new load
            elif fields[0] == "buffer" and len(fields) in (4, 6) and fields[1].startswith("spare_") and "/" in fields[3]:
                spare = fields[1]
                entry = {"kind": None, "item": None, "net": fields[2], "load": fields[3], "where": where}

            # Read the reset net of a register
            elif fields[0] == "reset" and len(fields) == 4 and fields[2] == "RESET_B":
                if fields[1] not in used:
                    unread.append(f"{where}: reset of {fields[1]}, which no line above maps")
                elif "reset" in used[fields[1]]:
                    unread.append(f"{where}: second reset of {fields[1]}")
                else:
                    used[fields[1]]["reset"] = fields[3]
                continue
            else:
                unread.append(f"{where}: {line.strip()[:60]}")
                continue

            if spare in used:
                unread.append(f"{where}: {spare} is named again, after {used[spare]['where']}")
                continue
            used[spare] = entry
    if not used and not unread:
        unread.append(f"{path}: names no spare")
    return used, unread


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def short(master):
    return master.replace("sg13g2_", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings (Tcl), then a layout's own")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--used", help="an ECO's spare mapping report; its spares are checked as logic and left out "
                                       "of the distances")
    args = parser.parse_args()
    begin = time.time()
    misses = []
    past_aims = []

    def miss(text):
        misses.append(text)

    def finish(summary):
        lines.append("")
        lines.extend(f"PAST AIM {text}" for text in past_aims)
        lines.extend(f"MISS {text}" for text in misses)
        last = f"SPARE FAIL: {len(misses)} misses" if misses else f"SPARE PASS: {summary}"
        lines.append(last)
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for text in past_aims:
            print(f"PAST AIM {text}")
        for text in misses:
            print(f"MISS {text}")
        print(f"spare report: {args.out}, {time.time() - begin:.1f} s")
        print(last)
        return 1 if misses else 0

    # Read the settings, with no default for a missing one
    lines = [f"Spare cells of {args.def_file}", ""]
    used = {}
    if args.used:
        print(f"reading {args.used}")
        used, unread = read_used(args.used)
        for text in unread:
            miss(f"used spares: cannot read {text}")
        if misses:
            return finish("")
        lines[1:1] = [f"The {len(used)} spares that {args.used} names are checked as used by the ECO, and the "
                      f"distances are to the free spares alone"]
    free_word = "free spare" if used else "spare"
    print(f"reading {args.settings}")
    settings = read_settings(args.settings)
    for name in REQUIRED_SETTINGS:
        if name not in settings:
            miss(f"settings: {name} is not set in {args.settings}")
    if misses:
        return finish("")
    group_masters = settings["SPARE_GROUP"]
    cover_masters = settings["SPARE_COVER_GROUP"]

    def members_of(unit):
        return cover_masters if unit == "cover" else group_masters
    tie_low = settings["SPARE_TIE_LOW"]
    tie_high = settings["SPARE_TIE_HIGH"]
    clock_port = settings["CLOCK_PORT"]
    try:
        tie_fanout = int(settings["SPARE_TIE_FANOUT"])
        distance_limit = float(settings["SPARE_DISTANCE"])
        flop_limit = float(settings["SPARE_FLOP_DISTANCE"])
        if not isinstance(settings["SPARE_KEEPOUT"], list):
            raise ValueError("SPARE_KEEPOUT is not a list")
        keepout_values = [float(value) for value in settings["SPARE_KEEPOUT"]]
    except ValueError as error:
        miss(f"settings: cannot read a spare setting ({error})")
        return finish("")
    if not isinstance(group_masters, list) or not group_masters:
        miss("settings: SPARE_GROUP lists no masters")
    if len(keepout_values) % 4:
        miss("settings: SPARE_KEEPOUT does not hold x0 y0 x1 y1 for each box")
    if misses:
        return finish("")
    keepouts = [tuple(keepout_values[index:index + 4]) for index in range(0, len(keepout_values), 4)]
    kinds = list(dict.fromkeys(group_masters + cover_masters))
    lines.append(f"Group of {len(group_masters)} cells: {' '.join(short(master) for master in group_masters)}")
    lines.append(f"Covering group of {len(cover_masters)} cells: {' '.join(short(master) for master in cover_masters)}")
    lines.append(f"Ties {tie_low} and {tie_high}, at most {tie_fanout} pins each; keep-out "
                 f"{', '.join(' '.join(f'{value:g}' for value in keepout) for keepout in keepouts) or 'none'} um; "
                 f"distance aim {distance_limit:g} um, {flop_limit:g} um for flops")

    # Read the views and the layout
    print(f"reading {len(args.lef)} LEF files")
    _, masters = read_lefs(args.lef)
    for master in group_masters + cover_masters + [tie_low, tie_high]:
        if master not in masters:
            miss(f"settings: no LEF for {master}")
    if misses:
        return finish("")
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    for text in design.unread:
        miss(f"DEF: cannot read {text}")
    components = design.components
    netlist = Netlist(design, masters)
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        miss(f"DEF: no LEF for masters {', '.join(unknown[:5])}")
    if netlist.strangers:
        miss(f"DEF: nets connect {len(netlist.strangers)} instances that are not components, such as "
             f"{sorted(netlist.strangers)[0]}")
    print(f"  {len(components)} components, {len(design.connections)} nets, {time.time() - begin:.1f} s")

    # Sort the spares into groups
    groups = defaultdict(dict)
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in UNITS:
            miss(f"{name}: name does not follow spare_<unit>_<NN>_<index>, _low<k> or _high")
            continue
        unit, number, index, low, high = match.groups()
        if index is not None and int(index) >= len(members_of(unit)):
            miss(f"{name}: index {index} is past the {len(members_of(unit))} cells of its group")
            continue
        groups[(unit, number)][name] = "member" if index is not None else "low" if low is not None else "high"
        if component["x"] is None:
            miss(f"{name}: not placed")
    if not groups:
        miss(f"DEF: no spare cells in {args.def_file}")
        return finish("")
    print(f"  {len(groups)} spare groups in {len({unit for unit, _ in groups})} regions")
    spare_names = {name for names in groups.values() for name, role in names.items() if role == "member"}
    for name in sorted(set(used) - spare_names):
        miss(f"{name}: named as used in {used[name]['where']}, but no spare of the layout")

    # Check the group numbers of each region run from 00 without a gap
    for unit in UNITS:
        numbers = sorted(int(number) for region, number in groups if region == unit)
        for missing in sorted(set(range(len(numbers))) - set(numbers)):
            miss(f"spare_{unit}_{missing:02d}: no such group, though the groups of {unit} run to {numbers[-1]:02d}")

    # Count spares and ties by region and kind
    counts = defaultdict(lambda: defaultdict(int))
    found_kinds = list(kinds)
    for (unit, _), members in groups.items():
        counts[unit]["groups"] += 1
        for name, role in members.items():
            master = components[name]["master"]
            counts[unit][master] += 1
            if master not in found_kinds and role == "member":
                found_kinds.append(master)
    columns = ["groups"] + found_kinds + [tie_low, tie_high]
    width = max(len(short(column)) for column in columns) + 1
    lines += ["", "Spares by region and kind", f"{'region':<11}" + "".join(f"{short(column):>{width}}"
                                                                        for column in columns)]
    for unit in UNITS:
        if unit in counts:
            lines.append(f"{unit:<11}" + "".join(f"{counts[unit][column]:>{width}}" for column in columns))
    lines.append(f"{'total':<11}" + "".join(f"{sum(counts[unit][column] for unit in counts):>{width}}"
                                            for column in columns))

    # Check each group
    print("checking groups")
    ties_checked = 0
    used_rows = []
    for (unit, number), members in sorted(groups.items(), key=lambda item: (UNITS.index(item[0][0]), item[0][1])):
        prefix = f"spare_{unit}_{number}"
        lows = {name for name, role in members.items() if role == "low"}
        highs = {name for name, role in members.items() if role == "high"}
        if not lows:
            miss(f"{prefix}: no low tie")
        flops = [master for master in members_of(unit) if master in masters and "CLK" in masters[master]["pins"]]
        if flops and not highs:
            miss(f"{prefix}: no high tie")
        if highs and not flops:
            miss(f"{prefix}: a high tie in a group without a flop")

        for name in sorted(lows | highs):
            ties_checked += 1
            wanted, output = (tie_low, "L_LO") if name in lows else (tie_high, "L_HI")
            master = components[name]["master"]
            if master != wanted:
                miss(f"{name}: is {master}, not {wanted}")
                continue
            net = netlist.pin_net.get((name, output))
            loads = netlist.loads[net] if net else []
            if len(loads) > tie_fanout:
                miss(f"{name}: drives {len(loads)} pins, more than {tie_fanout}")
            outside = [f"{instance} {pin}" for instance, pin in loads if not instance.startswith(prefix + "_")]
            if outside:
                miss(f"{name}: drives {len(outside)} pins outside its group, such as {outside[0]}")

        def tied(name, pin, ties):
            net = netlist.pin_net.get((name, pin))
            driver = netlist.driver.get(net)
            if net is None:
                miss(f"{name} {pin}: not connected")
            elif driver is None or driver[0] not in ties:
                source = f"driven by {driver[0]} {driver[1]}" if driver else "without a driver"
                miss(f"{name} {pin}: on net {net} {source}, not on a {'low' if ties is lows else 'high'} "
                     f"tie of {prefix}")

        def lifted(name, pin):
            net = netlist.pin_net.get((name, pin))
            driver = netlist.driver.get(net)
            if net is None:
                miss(f"{name} {pin}: not connected, though the ECO uses it")
            elif driver is None:
                miss(f"{name} {pin}: on net {net} without a driver, though the ECO uses it")
            elif netlist.master(driver[0]) in (tie_low, tie_high):
                miss(f"{name} {pin}: still on net {net} of tie {driver[0]}, though the ECO uses it")

        for index, wanted in enumerate(members_of(unit)):
            name = f"{prefix}_{index:02d}"
            if name not in components:
                miss(f"{name}: missing ({wanted})")
                continue
            master = components[name]["master"]
            if master != wanted:
                miss(f"{name}: is {master}, not {wanted}")
            if master not in masters:
                continue
            pins = masters[master]["pins"]
            flop = "CLK" in pins
            use = used.get(name)
            if use and use["kind"] not in (None, master):
                miss(f"{name}: is {master}, but {use['where']} maps a {use['kind']} onto it")
            if use:
                used_rows.append((name, master, unit, number, use))

            # Check the tied inputs, or the lifted ones of a used spare
            for pin, direction in sorted(pins.items()):
                if direction != "INPUT":
                    continue
                if flop and pin in ("CLK", "SCE", "SCD"):
                    continue
                if use:
                    lifted(name, pin)
                else:
                    tied(name, pin, highs if flop and pin == "RESET_B" else lows)

            # Check the open outputs, or the loads of a used spare
            if not flop:
                for pin, direction in sorted(pins.items()):
                    net = netlist.pin_net.get((name, pin))
                    if direction != "OUTPUT":
                        continue
                    if use and (net is None or not netlist.loads[net]):
                        miss(f"{name} {pin}: drives no load, though the ECO uses it")
                    elif not use and net is not None and netlist.loads[net]:
                        load = netlist.loads[net][0]
                        miss(f"{name} {pin}: drives {len(netlist.loads[net])} pins on net {net}, such as "
                             f"{load[0]} {load[1]}")

                # Check a buffer against its line in the mapping report
                if use and use["item"] is None:
                    output = next((pin for pin, direction in pins.items() if direction == "OUTPUT"), None)
                    net = netlist.pin_net.get((name, output))
                    loads = [f"{instance}/{pin}".replace(chr(92), "") for instance, pin in netlist.loads[net]] \
                        if net else []
                    if netlist.pin_net.get((name, "A")) != use["net"]:
                        miss(f"{name} A: on net {netlist.pin_net.get((name, 'A'))}, not on {use['net']} as "
                             f"{use['where']} has it")
                    if use["load"].replace(chr(92), "") not in loads:
                        miss(f"{name} {output}: does not drive {use['load']} as {use['where']} has it")
                continue

            # Check the clock
            net = netlist.pin_net.get((name, "CLK"))
            if not netlist.on_clock_tree(net, clock_port):
                miss(f"{name} CLK: on net {net}, not on the clock tree")

            # Check the scan enable
            driver, net, inverted = netlist.source(netlist.pin_net.get((name, "SCE")), REPEATER)
            if driver != ("PIN", SCAN_ENABLE_PORT) or inverted:
                miss(f"{name} SCE: not on {SCAN_ENABLE_PORT}{' (inverted)' if inverted else ''}")

            # Check the scan input
            driver, net, _ = netlist.source(netlist.pin_net.get((name, "SCD")), REPEATER)
            chained = driver is not None and (
                (driver[0] == "PIN" and driver[1].startswith("scan_in"))
                or (driver[0] not in ("PIN", name) and driver[1] == "Q"
                    and "CLK" in masters.get(netlist.master(driver[0]), {}).get("pins", {})))
            if not chained:
                source = f"{driver[0]} {driver[1]}" if driver else "no driver"
                miss(f"{name} SCD: from {source}, not from a scan flop or scan input")

            # Check the output chain
            net = netlist.pin_net.get((name, "Q"))
            sinks = netlist.sinks(net) if net else []
            chain = [sink for sink in sinks if (sink[0] == "PIN" and sink[1].startswith("scan_out"))
                     or (sink[0] not in ("PIN", name) and sink[1] == "SCD")]
            others = [sink for sink in sinks if sink not in chain]
            if not chain:
                miss(f"{name} Q: reaches no scan flop and no scan output")
            if others and not use:
                miss(f"{name} Q: drives {len(others)} pins outside the chain, such as {others[0][0]} {others[0][1]}")
            if use and not others:
                miss(f"{name} Q: drives no pin outside the chain, though the ECO uses it")

            # Check the reset net of a used flop against the mapping report
            if use and "reset" in use and netlist.pin_net.get((name, "RESET_B")) != use["reset"]:
                miss(f"{name} RESET_B: on net {netlist.pin_net.get((name, 'RESET_B'))}, not on {use['reset']} as "
                     f"the mapping report has it")

    # Check the keep-out
    for (unit, number), members in groups.items():
        for name in members:
            component = components[name]
            master = masters.get(component["master"])
            if component["x"] is None or master is None:
                continue
            x0, y0, x1, y1 = box(component, master)
            for keepout in keepouts:
                if x0 < keepout[2] and keepout[0] < x1 and y0 < keepout[3] and keepout[1] < y1:
                    miss(f"{name}: at ({x0:.2f}, {y0:.2f}) inside the keep-out "
                         f"{' '.join(f'{value:g}' for value in keepout)}")
    print(f"  {len(groups)} groups, {ties_checked} ties checked, {len(misses)} misses so far, "
          f"{time.time() - begin:.1f} s")

    # Tabulate the used spares and what each now does
    if used:
        rows = [("spare", "kind", "group", "use", "pins and nets")]
        for name, master, unit, number, use in used_rows:
            pins = masters[master]["pins"]
            connections = []
            for pin in sorted(pins, key=lambda pin: (pins[pin] == "OUTPUT", pin)):
                if pins[pin] not in ("INPUT", "OUTPUT") or "CLK" in pins and pin in ("CLK", "SCE", "SCD"):
                    continue
                net = netlist.pin_net.get((name, pin))
                connection = f"{pin} {net or '-'}".replace(chr(92), "")
                if pins[pin] == "OUTPUT" and net is not None:
                    sinks = netlist.sinks(net) if "CLK" in pins else netlist.loads[net]
                    logic_sinks = [sink for sink in sinks if not ("CLK" in pins and sink[1] == "SCD")]
                    chained = " and the chain" if len(logic_sinks) < len(sinks) else ""
                    connection += f" ({len(logic_sinks)} load{'' if len(logic_sinks) == 1 else 's'}{chained})"
                connections.append(connection)
            if use["item"] is None:
                role = f"buffer for {use['load']}"
            elif "CLK" in pins:
                role = f"register {use['item']}"
            else:
                role = f"cell {use['item']}"
            rows.append((name, short(master), f"{unit} {number}", role.replace(chr(92), ""), ", ".join(connections)))
        sizes = [max(len(row[column]) for row in rows) for column in range(4)]
        lines += ["", f"Spares used by the ECO ({len(used_rows)} of {len(used)} named in {args.used})"]
        lines += ["  ".join(f"{value:<{size}}" for value, size in zip(row, sizes)) + "  " + row[4] for row in rows]
        print(f"  {len(used_rows)} spares used by the ECO, {len(misses)} misses so far")

        # Count the free spares by region and kind
        free = defaultdict(lambda: defaultdict(int))
        for (unit, _), members in groups.items():
            for name, role in members.items():
                if role == "member" and name not in used:
                    free[unit][components[name]["master"]] += 1
        lines += ["", "Free spares by region and kind", f"{'region':<11}" + "".join(f"{short(kind):>{width}}"
                                                                            for kind in found_kinds)]
        for unit in UNITS:
            if unit in counts:
                lines.append(f"{unit:<11}" + "".join(f"{free[unit][kind]:>{width}}" for kind in found_kinds))
        lines.append(f"{'total':<11}" + "".join(f"{sum(free[unit][kind] for unit in free):>{width}}"
                                                for kind in found_kinds))

    # Find the logic cells
    logic = []
    unplaced = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if name.startswith("spare_") or master is None or master["block"] or NOT_LOGIC.match(component["master"]):
            continue
        if component["x"] is None:
            unplaced.append(name)
            continue
        logic.append((name, centre(component, master)))
    if unplaced:
        miss(f"DEF: {len(unplaced)} logic cells are not placed, such as {unplaced[0]}")
    if not logic:
        miss(f"DEF: no logic cells in {args.def_file}")
        return finish("")
    print(f"measuring distances from {len(logic)} logic cells")
    logic_area = ((max(x for _, (x, _) in logic) - min(x for _, (x, _) in logic))
                  * (max(y for _, (_, y) in logic) - min(y for _, (_, y) in logic)))

    # Measure each kind's distance from every logic cell to its nearest spare
    distance_rows = []
    worst = (0.0, "")
    for kind in kinds:
        points = []
        for (unit, _), members in groups.items():
            for name in members:
                component = components[name]
                if component["master"] == kind and members[name] == "member" and component["x"] is not None \
                        and name not in used:
                    x, y = centre(component, masters[kind])
                    points.append((x, y, unit))
        if not points:
            miss(f"{kind}: no {free_word} of this kind")
            continue
        buckets = Buckets(points, max(math.sqrt(logic_area / len(points)), 1.0))
        by_unit = defaultdict(list)
        farthest = (0.0, "")
        for name, (x, y) in logic:
            distance, point = buckets.nearest(x, y)
            by_unit[point[2]].append(distance)
            if distance > farthest[0]:
                farthest = (distance, name)
        every = [distance for values in by_unit.values() for distance in values]
        row = {"kind": kind, "all": (max(every), percentile(every, PERCENTILE)), "farthest": farthest[1]}
        for unit, values in by_unit.items():
            row[unit] = (max(values), percentile(values, PERCENTILE))
        distance_rows.append(row)
        print(f"  {short(kind):<10} {len(points):4d} {free_word}s, largest {farthest[0]:7.1f} um "
              f"({farthest[1].replace(chr(92), '')}), 95% {row['all'][1]:6.1f} um")
        limit = flop_limit if "CLK" in masters[kind]["pins"] else distance_limit
        if farthest[0] > limit:
            beyond = sum(1 for distance in every if distance > limit)
            finding = (f"{kind}: {farthest[0]:.1f} um from {farthest[1].replace(chr(92), '')} to the nearest "
                       f"{free_word}, and {beyond} logic cells farther than {limit:g} um")

            # Report a free spare past its aim on an ECO layout without failing, because a metal-only ECO
            # cannot add spares and the aims hold for the released placement.
            if used:
                past_aims.append(finding)
            else:
                miss(finding)
        if farthest[0] > worst[0]:
            worst = (farthest[0], kind)

    # Tabulate the distances by region of the nearest spare
    regions = ["all"] + [unit for unit in UNITS if unit in counts]
    for title, position in (("Largest distance", 0), ("95th percentile distance (nearest rank)", 1)):
        lines += ["", f"{title} from a logic cell to the nearest {free_word}, um, by region of that spare "
                      f"({len(logic)} logic cells)",
                  f"{'region':<11}" + "".join(f"{short(row['kind']):>{width}}" for row in distance_rows)]
        for region in regions:
            cells = [f"{row[region][position]:{width}.1f}" if region in row else f"{'-':>{width}}"
                     for row in distance_rows]
            lines.append(f"{region:<11}" + "".join(cells))
    lines += ["", "Farthest logic cell of each kind"]
    lines += [f"  {short(row['kind']):<10} {row['farthest'].replace(chr(92), '')}" for row in distance_rows]

    spare_count = sum(1 for members in groups.values() for role in members.values() if role == "member")
    if used:
        aims = f"{distance_limit:g} um for gates and {flop_limit:g} um for flops"
        reach = f"{len(past_aims)} kinds past the aims of {aims}" if past_aims else f"within {aims}"
        return finish(f"{len(groups)} groups, {spare_count - len(used_rows)} free spares and {ties_checked} ties, all "
                      f"tied, {len(used_rows)} spares used by the ECO, all connected, largest distance to a free "
                      f"spare {worst[0]:.1f} um ({short(worst[1])}), {reach}")
    return finish(f"{len(groups)} groups, {spare_count} spares and {ties_checked} ties, all tied, "
                  f"largest distance {worst[0]:.1f} um ({short(worst[1])}), within {distance_limit:g} um "
                  f"for gates and {flop_limit:g} um for flops")


if __name__ == "__main__":
    sys.exit(main())
