#!/usr/bin/env python3
"""Standard-cell area by unit and class at the floorplan."""

import argparse
import csv
import re
import sys
import time
from collections import defaultdict

from check_floorplan import read_def, read_lefs
from utilization import PHYSICAL_CLASSES, PHYSICAL_ONLY, read_classes, sum_area

UNITS = ["u_west_port", "u_sequencer", "lanes", "motion units", "u_comparator", "u_east_port",
         "u_memory_test", "memory wrappers", "top level", "no load"]
CLASSES = ["scan flops", "clock gates", "tie cells", "buffers and inverters", "other logic"]
OWN_ROWS = ("u_west_port", "u_sequencer", "u_comparator", "u_east_port", "u_memory_test")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
GENERATED = re.compile(r"_\d+_")

UNIT_RULE = """\
registers and clock gates, by the first level of the instance name
  u_west_port, u_sequencer, u_comparator,
  u_east_port, u_memory_test                    own row
  lane_slice[k]                                 lanes
  motion_slice[k]                               motion units
  u_bank*, u_cur*, u_coef, u_cmd                memory wrappers
  any other name                                top level (capture, stall and issue registers)
other cells, by their fanout cone up to the first register, clock gate, macro pin or port
  cone ends in one unit                         that unit
  cone ends in several units                    split equally among them
  cone ends nowhere                             no load
  macro input pin                               memory wrappers, A_BIST_* pins u_memory_test
  output port                                   u_east_port, in_* u_west_port, scan_out* top level"""

COMPONENT_KEYS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO",
                  "EEQMASTER", "GENERATE", "MASKSHIFT", "PROPERTY"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET",
            "XTALK", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY"}
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ .*)?) ;")
NET = re.compile(r"- (\S+)((?: \( \S+ \S+ \))*)((?: \+ .*)?) ;")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
PORT_DIRECTION = re.compile(r"\+ DIRECTION (\w+)")


class BadInput(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    first = re.split(r"(?<!\\)\.", name, maxsplit=1)[0]
    base = re.sub(r"\[\d+\]$", "", unescape(first))
    if base in OWN_ROWS:
        return base
    if base == "lane_slice":
        return "lanes"
    if base == "motion_slice":
        return "motion units"
    if re.fullmatch(r"u_(bank\d+|cur\d+|coef|cmd)", base):
        return "memory wrappers"
    return "top level"


def class_of(master):
    if master.startswith("sg13g2_sdfrbpq_"):
        return "scan flops"
    if master.startswith("sg13g2_slgcp_"):
        return "clock gates"
    if master in ("sg13g2_tielo", "sg13g2_tiehi"):
        return "tie cells"
    if re.match(r"sg13g2_(buf_|inv_|dlygate)", master):
        return "buffers and inverters"
    return "other logic"


def port_unit(port):
    if port.startswith("scan_out"):
        return "top level"
    if port.startswith("in_"):
        return "u_west_port"
    return "u_east_port"


def macro_pin_unit(pin):
    return "u_memory_test" if pin.startswith("A_BIST_") else "memory wrappers"


def memory_test_group(name):
    """Register path under u_memory_test without indices, such as macro_result.first_address."""
    path = unescape(name)[len("u_memory_test."):]
    return re.sub(r"\[\d+\]", "", path.split("$", 1)[0])


def read_statements(path, sections):
    """Statements of the named sections with their first line number, and each section's declared count."""
    statements = {section: [] for section in sections}
    declared = {}
    section = None
    pending = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if len(words) == 3 and words[0] in sections and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if not text:
                continue
            if not pending:
                if text == f"END {section}":
                    section = None
                    continue
                if not text.startswith("- "):
                    raise BadInput(f"{path}:{number}: cannot parse line in {section}: {text[:100]}")
                start = number
            pending.append(text)
            if text.endswith(";"):
                statements[section].append((start, " ".join(" ".join(pending).split())))
                pending = []
    if section is not None or pending:
        raise BadInput(f"{path}: section {section} does not end")
    for name in sections:
        if name not in declared:
            raise BadInput(f"{path}: no {name} section")
        if declared[name] != len(statements[name]):
            raise BadInput(f"{path}: {name} declares {declared[name]} entries but holds {len(statements[name])}")
    return statements


def check_properties(path, number, text, keys):
    for part in text.split(" + ")[1:]:
        if part.split()[0] not in keys:
            raise BadInput(f"{path}:{number}: cannot parse property '+ {part[:60]}'")


def read_netlist(path, masters):
    statements = read_statements(path, ("COMPONENTS", "PINS", "NETS"))

    # Read the components
    components = {}
    for number, text in statements["COMPONENTS"]:
        match = COMPONENT.fullmatch(text)
        if not match:
            raise BadInput(f"{path}:{number}: cannot parse component: {text[:100]}")
        check_properties(path, number, match.group(3), COMPONENT_KEYS)
        name, master = match.group(1), match.group(2)
        if master not in masters:
            raise BadInput(f"{path}:{number}: master {master} of {unescape(name)} is not in the LEF")
        components[name] = master

    # Read the port directions
    ports = {}
    for number, text in statements["PINS"]:
        direction = PORT_DIRECTION.search(text)
        if not direction:
            raise BadInput(f"{path}:{number}: port without a direction: {text[:100]}")
        ports[text.split()[1]] = direction.group(1)

    # Read the connections
    nets = []
    for number, text in statements["NETS"]:
        match = NET.fullmatch(text)
        if not match:
            raise BadInput(f"{path}:{number}: cannot parse net: {text[:100]}")
        check_properties(path, number, match.group(3), NET_KEYS)
        connections = CONNECTION.findall(match.group(2))
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in ports:
                    raise BadInput(f"{path}:{number}: net {match.group(1)} names port {pin}, which PINS lacks")
            elif instance not in components:
                raise BadInput(f"{path}:{number}: net {match.group(1)} names {instance}, which COMPONENTS lacks")
            elif pin not in masters[components[instance]]["pins"]:
                raise BadInput(f"{path}:{number}: {components[instance]} has no pin {pin}")
        nets.append(connections)
    return components, ports, nets


def trace_cones(components, ports, nets, masters, sequential):
    """Bit mask of the units that each combinational cell's fanout cone ends in."""
    bit = {unit: 1 << index for index, unit in enumerate(UNITS)}
    drivers = []
    inputs = defaultdict(list)
    ends = []
    for index, connections in enumerate(nets):
        net_drivers = []
        for instance, pin in connections:
            if instance == "PIN":
                if ports[pin] == "INPUT":
                    continue
                ends.append((index, bit[port_unit(pin)]))
                continue
            master = masters[components[instance]]
            direction = master["pins"][pin]
            if direction == "OUTPUT":
                net_drivers.append(instance)
                continue
            if master["block"]:
                ends.append((index, bit[macro_pin_unit(pin)]))
            elif instance in sequential:
                ends.append((index, bit[sequential[instance]]))
            else:
                inputs[instance].append(index)
        drivers.append([instance for instance in net_drivers
                        if instance not in sequential and not masters[components[instance]]["block"]])

    # Walk back from every end through the combinational drivers, carrying only the new unit bits
    masks = defaultdict(int)
    work = [(driver, mask) for index, mask in ends for driver in drivers[index]]
    while work:
        instance, mask = work.pop()
        new = mask & ~masks[instance]
        if not new:
            continue
        masks[instance] |= new
        for index in inputs[instance]:
            for driver in drivers[index]:
                work.append((driver, new))
    return masks


def tabulate(path, masters, classes):
    begin = time.time()
    print(f"reading {path}")
    components, ports, nets = read_netlist(path, masters)
    print(f"  {len(components)} components, {len(ports)} ports, {len(nets)} nets")

    # Name the unit of each register and clock gate
    sequential = {}
    for name, master in components.items():
        if SEQUENTIAL.match(master):
            if GENERATED.fullmatch(name):
                raise BadInput(f"{path}: {master} {name} has a generated name, so its unit is unknown")
            sequential[name] = unit_of(name)

    print(f"  tracing the fanout cones of {len(components) - len(sequential)} other components")
    masks = trace_cones(components, ports, nets, masters, sequential)

    # Share out the area
    area = defaultdict(float)
    groups = defaultdict(int)
    counts = defaultdict(int)
    macro_area = 0.0
    for name, master in components.items():
        size = masters[master]["width"] * masters[master]["height"]
        if masters[master]["block"]:
            counts["macros"] += 1
            macro_area += size
            continue
        if PHYSICAL_ONLY.search(master) or any(word in classes.get(master, []) for word in PHYSICAL_CLASSES):
            counts["left out"] += 1
            continue
        cell_class = class_of(master)
        counts[cell_class] += 1
        if name in sequential:
            unit = sequential[name]
            area[unit, cell_class] += size
            if unit == "u_memory_test" and master.startswith("sg13g2_sdf"):
                groups[memory_test_group(name)] += 1
            continue
        reached = [unit for index, unit in enumerate(UNITS) if masks.get(name, 0) >> index & 1]
        if not reached:
            counts["no load"] += 1
            area["no load", cell_class] += size
        else:
            counts["shared" if len(reached) > 1 else "one unit"] += 1
            for unit in reached:
                area[unit, cell_class] += size / len(reached)
    print(f"  {counts['one unit']} cells reach one unit, {counts['shared']} several, {counts['no load']} none")

    # Hold the total to the floorplan's cell area
    floorplan_counts, floorplan_area, floorplan_macros, missing = sum_area(read_def(path)["components"],
                                                                            masters, classes)
    if missing:
        raise BadInput(f"{path}: no LEF for masters {sorted(missing)}")
    total = sum(area.values())
    print(f"  table total {total:.2f} um2, floorplan cell area {floorplan_area:.2f} um2 "
          f"({floorplan_counts['cells']} cells, {floorplan_counts['scan flops']} scan flops)")
    if abs(total - floorplan_area) > 1.0:
        raise BadInput(f"{path}: table total {total:.2f} um2 differs from the floorplan cell area "
                       f"{floorplan_area:.2f} um2")
    print(f"  done in {time.time() - begin:.1f} s")
    return {"path": path, "area": area, "groups": groups, "counts": counts, "macro_area": macro_area}


def rows_of(table):
    by_unit = {unit: sum(table["area"][unit, cell_class] for cell_class in CLASSES) for unit in UNITS}
    by_class = {cell_class: sum(table["area"][unit, cell_class] for unit in UNITS) for cell_class in CLASSES}
    return by_unit, by_class


def report(current, base, csv_path):
    lines = []
    records = []
    compare = base is not None
    empty = {"area": defaultdict(float), "groups": {}}

    def number(value):
        return f"{value:,.0f}"

    def change(value):
        return f"{value:+,.0f}" if round(value) else "0"

    def add_table(title, names, current_values, base_values, unit_label, width):
        heading = ["current " + unit_label] if not compare else \
            ["base " + unit_label, "current " + unit_label, "difference " + unit_label]
        lines.append("")
        lines.append(f"{title:<{width}}" + "".join(f"{column:>18}" for column in heading))
        for name in names:
            now = current_values.get(name, 0)
            before = base_values.get(name, 0)
            cells = [number(now)] if not compare else [number(before), number(now), change(now - before)]
            lines.append(f"  {name:<{width - 2}}" + "".join(f"{cell:>18}" for cell in cells))
            records.append([title, name, "", unit_label, f"{before:.2f}" if compare else "", f"{now:.2f}",
                            f"{now - before:.2f}" if compare else ""])

    current_unit, current_class = rows_of(current)
    base_unit, base_class = rows_of(base or empty)
    for rows in (current_unit, current_class, base_unit, base_class):
        rows["total"] = sum(rows.values())

    lines.append("standard-cell area at the floorplan")
    if compare:
        lines.append(f"  base     {base['path']}")
    lines.append(f"  current  {current['path']}")
    lines.append("")
    lines.append("unit of a cell")
    lines.extend("  " + line for line in UNIT_RULE.splitlines())

    add_table("area by unit", UNITS + ["total"], current_unit, base_unit, "um2", 36)
    add_table("area by class", CLASSES + ["total"], current_class, base_class, "um2", 36)

    # Unit and class matrix
    matrix_title = "difference by unit and class, um2" if compare else "area by unit and class, um2"
    headers = ["scan flops", "clock gates", "tie cells", "buffers, inverters", "other logic", "total"]
    lines.append("")
    lines.append(f"{matrix_title:<36}" + "".join(f"{header:>19}" for header in headers))
    for unit in UNITS + ["total"]:
        values = []
        for cell_class in CLASSES:
            units = UNITS if unit == "total" else [unit]
            now = sum(current["area"][name, cell_class] for name in units)
            before = sum((base or empty)["area"][name, cell_class] for name in units)
            values.append(now - before if compare else now)
            records.append([matrix_title, unit, cell_class, "um2", f"{before:.2f}" if compare else "",
                            f"{now:.2f}", f"{now - before:.2f}" if compare else ""])
        values.append(sum(values))
        lines.append(f"  {unit:<34}" + "".join(f"{(change if compare else number)(value):>19}" for value in values))

    # Count the memory test flops by register
    names = sorted(set(current["groups"]) | set((base or empty)["groups"]))
    now = {name: current["groups"].get(name, 0) for name in names}
    before = {name: (base or empty)["groups"].get(name, 0) for name in names}
    now["total"] = sum(now.values())
    before["total"] = sum(before.values())
    add_table("u_memory_test flops by register", names + ["total"], now, before, "flops", 36)

    lines.append("")
    for table, label in ((base, "base"), (current, "current")):
        if table is None:
            continue
        counts = table["counts"]
        lines.append(f"{label}: {counts['scan flops']} scan flops, {counts['clock gates']} clock gates, "
                     f"{counts['macros']} macros of {number(table['macro_area'])} um2 not in the tables, "
                     f"{counts['left out']} fill, decap and tap cells left out")
    print("\n".join(lines))

    if csv_path:
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "unit", "base", "current", "difference"])
            writer.writerows(records)
        print(f"wrote {csv_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="floorplan DEF of the current tree")
    parser.add_argument("--base", help="floorplan DEF of the layout to compare against")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--csv", help="also write the tables to this CSV file")
    args = parser.parse_args()

    try:
        print(f"reading {len(args.lef)} LEF files")
        _, masters = read_lefs(args.lef)
        classes = read_classes(args.lef)
        print(f"  {len(masters)} masters")
        base = tabulate(args.base, masters, classes) if args.base else None
        current = tabulate(args.def_file, masters, classes)
    except (BadInput, OSError) as error:
        sys.stdout.flush()
        print(f"area-table: FAIL {error}", file=sys.stderr)
        return 1
    report(current, base, args.csv)
    return 0


if __name__ == "__main__":
    sys.exit(main())
