#!/usr/bin/env python3
"""Hand-off views against the routed layout: Liberty arcs against flat port timing, LEF pins against the die."""

import argparse
import bisect
import fnmatch
import json
import re
import sys

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')
NANOSECONDS = 1e9
LEF_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
             "SYMMETRY", "SITE", "SIZE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS", "END"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1][0] if values else default


def tokens(text, path):
    """Words, quoted strings and punctuation of a Liberty file, without comments and line joins."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise SystemExit(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
            break
        quoted, mark, word = match.groups()
        if quoted is not None:
            found.append(("text", quoted[1:-1]))
        elif mark is not None:
            found.append((mark, mark))
        elif word is not None:
            found.append(("text", word))
        position = match.end()
    return found


def parse_liberty(path):
    """The library group of a Liberty file; every statement must end in ';' or a group."""
    items = tokens(open(path).read(), path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(items) or items[position][0] != kind:
            got = items[position][1] if position < len(items) else "the end"
            raise SystemExit(f"{path}: expected '{kind}' and found '{got}' at token {position}")
        position += 1
        return items[position - 1][1]

    def arguments():
        nonlocal position
        values = []
        expect("(")
        while items[position][0] != ")":
            values.append(expect("text"))
            if items[position][0] == ",":
                position += 1
        expect(")")
        return values

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        expect("{")
        while items[position][0] != "}":
            name = expect("text")
            if items[position][0] == ":":
                position += 1
                node.attributes.setdefault(name, []).append([expect("text")])
                expect(";")
            elif items[position][0] == "(":
                values = arguments()
                if items[position][0] == "{":
                    node.groups.append(group(name, values))
                else:
                    expect(";")
                    node.attributes.setdefault(name, []).append(values)
            else:
                raise SystemExit(f"{path}: statement '{name}' is neither an attribute nor a group")
        expect("}")
        return node

    name = expect("text")
    if name != "library":
        raise SystemExit(f"{path}: starts with '{name}', not 'library'")
    library = group(name, arguments())
    if position != len(items):
        raise SystemExit(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.split(",")]


class Table:
    """A lookup table with its template's variables and indices, in ns and pF."""

    def __init__(self, node, templates, path):
        template = node.args[0] if node.args else "scalar"
        rows = [numbers(row) for values in node.attributes.get("values", []) for row in values]
        if not rows:
            raise SystemExit(f"{path}: table {node.kind} without values")
        if template == "scalar":
            self.variables, self.indices = [], []
        else:
            if template not in templates:
                raise SystemExit(f"{path}: unknown template {template}")
            base = templates[template]
            self.variables = [base.value(f"variable_{n}") for n in (1, 2) if base.value(f"variable_{n}")]
            self.indices = []
            for n in range(1, len(self.variables) + 1):
                index = node.value(f"index_{n}") or base.value(f"index_{n}")
                self.indices.append(numbers(index))
        self.rows = rows
        shape = [len(index) for index in self.indices]
        if len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise SystemExit(f"{path}: table {node.kind} is not {shape[0]} by {shape[1]}")
        if len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0]):
            raise SystemExit(f"{path}: table {node.kind} does not have {shape[0]} values")

    def lookup(self, point):
        """Value at {variable: value}, interpolated and extrapolated linearly in each index."""
        if not self.variables:
            return self.rows[0][0]
        for variable in self.variables:
            if variable not in point:
                raise SystemExit(f"no value given for the table variable {variable}")
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        first, second = self.indices
        column = [interpolate(second, row, point[self.variables[1]]) for row in self.rows]
        return interpolate(first, column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_view(path):
    """Arcs of the cell's pins: {pin: {"direction", "arcs": {(type, early): {table kind: Table}}}}."""
    library = parse_liberty(path)
    if library.value("time_unit") != "1ns" or library.attributes.get("capacitive_load_unit") != [["1", "pF"]]:
        raise SystemExit(f"{path}: units other than 1ns and 1pF")
    templates = {node.args[0]: node for node in library.groups if node.kind == "lu_table_template"}
    cells = [node for node in library.groups if node.kind == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    nodes = [node for node in cells[0].groups if node.kind == "pin"]
    nodes += [pin for bus in cells[0].groups if bus.kind == "bus" for pin in bus.groups if pin.kind == "pin"]
    for node in nodes:
        arcs = {}
        for timing in (group for group in node.groups if group.kind == "timing"):
            # Early delays stand in the groups with an sdf_cond
            key = (timing.value("timing_type", "combinational"), "sdf_cond" in timing.attributes)
            if key in arcs:
                raise SystemExit(f"{path}: pin {node.args[0]} has two {key[0]} groups of one kind")
            if timing.value("related_pin") not in (None, "clk"):
                raise SystemExit(f"{path}: pin {node.args[0]} has an arc from {timing.value('related_pin')}")
            arcs[key] = {table.kind: Table(table, templates, path) for table in timing.groups}
        capacitance = float(node.value("capacitance", 0.0))
        load = {edge: float(node.value(f"{edge}_capacitance", capacitance)) for edge in ("rise", "fall")}
        pins[node.args[0]] = {"direction": node.value("direction"), "arcs": arcs, "capacitance": load}
    return pins


def read_sdc(path):
    """Period, setup and hold uncertainty and output load of the hand-off SDC."""
    text = open(path).read()
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text)
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([\d.]+)", text)
    load = re.search(r"set_load\s+([\d.]+)\s+\[all_outputs\]", text)
    early = re.search(r"set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay", text)
    late = re.search(r"set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay", text)
    if not (period and setup and hold and load and early and late):
        raise SystemExit(f"{path}: no period, setup or hold uncertainty, output load or cell derates")
    return {"period": float(period.group(1)), "setup": float(setup.group(1)), "hold": float(hold.group(1)),
            "load": float(load.group(1)), "early": float(early.group(1)), "late": float(late.group(1))}


def read_timing(path):
    """The die and each port's worst path at each data edge: {(port, max|min, rise|fall): (direction, path)}."""
    lines = open(path).read().split("\n", 1)
    die = re.match(r"^die ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", lines[0])
    if not die:
        raise SystemExit(f"{path}: first line is not 'die X0 Y0 X1 Y1'")
    sections = re.split(r"^port (\S+) (input|output) (max|min) (rise|fall)\n", lines[1], flags=re.M)
    if sections[0].strip():
        raise SystemExit(f"{path}: text before the first port section")
    paths = {}
    for port, direction, delay, edge, body in zip(*(sections[n::5] for n in range(1, 6))):
        try:
            checks = json.loads(body)["checks"]
        except (ValueError, KeyError):
            raise SystemExit(f"{path}: the section of {port} {delay} {edge} is not a JSON report")
        paths[(port, delay, edge)] = (direction, checks[0] if checks else None)
    if not paths:
        raise SystemExit(f"{path}: no port sections")
    return tuple(float(value) for value in die.groups()), paths


def compare_view(mode, corner, view_path, sdc_path, timing_path, tolerance, max_delay):
    """Misses and the worst differences of one view, with a line of progress for each kind of check."""
    print(f"{mode} mode, {corner} corner: {view_path} against {timing_path}")
    pins = read_view(view_path)
    sdc = read_sdc(sdc_path)
    die, paths = read_timing(timing_path)
    misses = []
    worst = {}
    counts = {}
    ports = {port for port, _, _ in paths}
    for port in sorted(ports - set(pins)):
        misses.append(f"{port}: in the layout, not in the view")
    for port in sorted(set(pins) - ports):
        misses.append(f"{port}: in the view, not in the layout")
    for port in sorted(ports):
        if sum(key[0] == port for key in paths) != 4:
            misses.append(f"{port}: not every late and early edge was timed in the layout")

    for (port, delay, edge), (direction, path) in sorted(paths.items()):
        if port not in pins:
            continue
        if pins[port]["direction"] != direction:
            misses.append(f"{port}: {direction} in the layout, {pins[port]['direction']} in the view")
            continue
        arcs = pins[port]["arcs"]
        if direction == "input":
            kind = "setup_rising" if delay == "max" else "hold_rising"
            tables = arcs.get((kind, False))
            name = f"{edge}_constraint"
        else:
            kind = "rising_edge"
            tables = arcs.get((kind, delay == "min"))
            name = f"cell_{edge}"

        # A port without a path needs a view without the arc, and the reverse
        if path is None:
            if tables is not None and name in tables and not (port in max_delay and kind == "hold_rising"):
                misses.append(f"{port} {kind} {edge}: an arc in the view, no path in the layout")
            continue
        if tables is None or name not in tables:
            misses.append(f"{port} {kind} {edge}: a path in the layout, no {name} in the view")
            continue
        if port in max_delay:
            if path["type"] != "path_delay":
                misses.append(f"{port}: expected a set_max_delay path, found a {path['type']} path")
            else:
                print(f"  {port} ({edge}): set_max_delay path with {path['slack'] * NANOSECONDS:.3f} ns of slack, "
                      f"and a {kind} arc in the view, not compared")
            continue

        # Slack in the layout, rebuilt from the path's small times because the report keeps four digits
        late = delay == "max"
        capture = path.get("target_clock_path") or []
        latency = capture[-1]["arrival"] * NANOSECONDS if capture else 0.0
        margin = path["margin"] * NANOSECONDS
        crpr = path["crpr"] * NANOSECONDS
        if late:
            required = sdc["period"] + latency + crpr - sdc["setup"] - margin
            slack = required - path["data_arrival_time"] * NANOSECONDS
        else:
            required = latency - crpr + sdc["hold"] - margin
            slack = path["data_arrival_time"] * NANOSECONDS - required
        reported = path["slack"] * NANOSECONDS
        if abs(slack - reported) > 0.002 + 0.0005 * abs(reported):
            misses.append(f"{port} {kind} {edge}: slack rebuilt as {slack:.4f} ns, reported {reported:.4f} ns")
            continue

        # Slack in the view at the layout's slews and load
        table = tables[name]
        if direction == "input":
            data = path["source_path"][0]
            clock = capture[0] if capture else {}
            if data["pin"] != port or clock.get("pin") != "clk":
                misses.append(f"{port} {kind} {edge}: the path does not run from {port} against clk")
                continue
            arrival = data["arrival"] * NANOSECONDS
            point = {"related_pin_transition": clock["slew"] * NANOSECONDS,
                     "constrained_pin_transition": data["slew"] * NANOSECONDS}
            if late:
                edge_time = sdc["period"] + clock["arrival"] * NANOSECONDS
                modelled = edge_time - sdc["setup"] - table.lookup(point) - arrival
            else:
                edge_time = clock["arrival"] * NANOSECONDS
                modelled = arrival - edge_time - sdc["hold"] - table.lookup(point)
        else:
            clock = (path.get("source_clock_path") or [{}])[0]
            if path["source_path"][-1]["pin"] != port or clock.get("pin") != "clk":
                misses.append(f"{port} {kind} {edge}: the path does not run from clk to {port}")
                continue

            # The view's delays carry no derate, so they take the mode's cell derate as any cell's do. The
            # timing tools add an output pin's own capacitance (its net inside the block) to the load outside.
            load = sdc["load"] + pins[port]["capacitance"][edge]
            point = {"input_net_transition": clock["slew"] * NANOSECONDS, "total_output_net_capacitance": load}
            derate = sdc["late"] if late else sdc["early"]
            arrival = clock["arrival"] * NANOSECONDS + derate * table.lookup(point)
            modelled = required - arrival if late else arrival - required
        difference = modelled - slack
        check = f"{direction} {'setup' if late else 'hold'}" if direction == "input" else \
            f"output {'late' if late else 'early'}"
        counts[check] = counts.get(check, 0) + 1
        if check not in worst or abs(difference) > abs(worst[check][0]):
            worst[check] = (difference, port, edge, slack, modelled)
        if abs(difference) > tolerance:
            misses.append(f"{port} {check} {edge}: view slack {modelled:.4f} ns, layout {slack:.4f} ns, "
                          f"difference {difference:+.4f} ns")

    for check, (difference, port, edge, slack, modelled) in sorted(worst.items()):
        print(f"  {check:<13} {counts[check]:3} arcs, worst difference {difference:+.4f} ns at {port} ({edge}): "
              f"view {modelled:.4f} ns, layout {slack:.4f} ns")
    if not worst:
        misses.append("no port was compared")
    return die, misses, worst


def read_lef(path):
    """SIZE, pins with their direction, antenna areas, layers and rectangles, and the layers of every shape."""
    size = None
    pins = {}
    layers = set()
    macros = []
    pin = None
    layer = None
    section = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in LEF_WORDS and not words[0].startswith("ANTENNA"):
            raise SystemExit(f"{path}:{number}: '{words[0]}' is not read by this check")
        if words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "direction": None, "shapes": [], "antenna": {}}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and pin:
            try:
                area = float(words[1])
            except (IndexError, ValueError):
                raise SystemExit(f"{path}:{number}: no area in '{line.strip()}'")
            pins[pin]["antenna"][words[0]] = pins[pin]["antenna"].get(words[0], 0.0) + area
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] in ("PORT", "OBS"):
            section = words[0]
        elif words[0] == "END" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
            layers.add(layer)
        elif words[0] == "RECT" and section:
            box = [float(word) for word in words[1:5]] if words[1] != "MASK" else [float(w) for w in words[3:7]]
            if section == "PORT" and pin:
                pins[pin]["shapes"].append((layer, box))
    if size is None or macros != ["vpa"]:
        raise SystemExit(f"{path}: expected the one macro vpa with a SIZE, found {macros}")
    return size, pins, layers


def check_lef(path, die, edges, pin_layer, supply_layer, chip_layer, ports):
    """Misses of the abstract against the die, the pin edges and layers."""
    print(f"abstract {path}")
    size, pins, layers = read_lef(path)
    misses = []
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"  SIZE {size[0]} by {size[1]} um, die {width:.3f} by {height:.3f} um")
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        misses.append(f"SIZE {size[0]} by {size[1]} is not the die, {width:.3f} by {height:.3f}")
    if chip_layer in layers:
        misses.append(f"a shape on {chip_layer}, which belongs to the chip")
    print(f"  layers with shapes: {' '.join(sorted(layers))}")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        misses.append(f"{name}: a port of the layout without a pin in the abstract")
    for name in sorted(set(signals) - set(ports)):
        misses.append(f"{name}: a pin of the abstract that the layout does not have")
    counts = dict.fromkeys(edges, 0)
    for name, pin in sorted(signals.items()):
        side = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(side) != 1:
            misses.append(f"{name}: matches {len(side)} edges in the stated list")
            continue
        side = side[0]
        if not pin["shapes"]:
            misses.append(f"{name}: no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            at_edge = {"west": x0 <= 0.001, "east": x1 >= size[0] - 0.001,
                       "south": y0 <= 0.001, "north": y1 >= size[1] - 0.001}[side]
            if layer != pin_layer or not at_edge:
                misses.append(f"{name}: shape on {layer} at ({x0}, {y0}) to ({x1}, {y1}), "
                              f"expected {pin_layer} on the {side} edge")
        counts[side] += 1

    # Gate area behind each input and driver diffusion at each output, for the chip's antenna check
    needed = {"INPUT": ["ANTENNAGATEAREA"], "OUTPUT": ["ANTENNADIFFAREA"],
              "INOUT": ["ANTENNAGATEAREA", "ANTENNADIFFAREA"]}
    carried = 0
    for name, pin in sorted(signals.items()):
        if pin["direction"] not in needed:
            misses.append(f"{name}: direction {pin['direction']}, so its antenna data cannot be judged")
            continue
        missing = [word for word in needed[pin["direction"]] if pin["antenna"].get(word, 0.0) <= 0.0]
        for word in missing:
            misses.append(f"{name}: {pin['direction'].lower()} pin without {word}")
        carried += not missing
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            wrong = {layer for layer, _ in pin["shapes"]} - {supply_layer}
            if not pin["shapes"] or wrong:
                misses.append(f"{name}: supply shapes on {' '.join(sorted(wrong)) or 'no layer'}, "
                              f"expected {supply_layer}")
    print("  signal pins: " + ", ".join(f"{count} on the {edge} edge" for edge, count in counts.items()))
    print(f"  antenna data: {carried} of {len(signals)} signal pins carry their gate or diffusion area")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs="+", required=True, metavar="MODE:CORNER:LIB:SDC:TIMING",
                        help="a timing view, its hand-off SDC and the flat port timing of the same mode and corner")
    parser.add_argument("--tolerance", type=float, required=True, help="largest slack difference, ns")
    parser.add_argument("--max-delay", nargs="*", default=["rst_n"],
                        help="inputs bounded by set_max_delay alone, whose arcs are only checked to exist")
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--edge", nargs="+", action="extend", required=True, metavar="EDGE=PATTERNS",
                        help="edge (west, east, south, north) and the names of its pins")
    parser.add_argument("--pin-layer", required=True, help="layer of every signal pin")
    parser.add_argument("--supply-layer", required=True, help="layer of the supply pins")
    parser.add_argument("--chip-layer", required=True, help="layer that the abstract must leave empty")
    args = parser.parse_args()

    edges = {}
    for item in args.edge:
        edge, _, patterns = item.partition("=")
        if edge not in ("west", "east", "south", "north") or not patterns.split():
            raise SystemExit(f"--edge {item}: expected EDGE=PATTERNS")
        edges[edge] = patterns.split()

    misses = []
    dies = set()
    ports = None
    summary = []
    for item in args.view:
        fields = item.split(":")
        if len(fields) != 5:
            raise SystemExit(f"--view {item}: expected MODE:CORNER:LIB:SDC:TIMING")
        mode, corner, view, sdc, timing = fields
        try:
            die, found, worst = compare_view(mode, corner, view, sdc, timing, args.tolerance, args.max_delay)
        except OSError as error:
            die, found, worst = None, [f"cannot read {error.filename}"], {}
        except SystemExit as error:
            die, found, worst = None, [str(error)], {}
        misses += [f"{mode} {corner}: {miss}" for miss in found]
        summary.append((mode, corner, worst))
        if die:
            dies.add(die)
            ports = ports or {port for port, _, _ in read_timing(timing)[1]}
    if not dies:
        misses.append("abstract: not checked, because no timing run gave the die")
    elif len(dies) > 1:
        misses.append(f"the timing runs give {len(dies)} different dies")
    else:
        try:
            misses += [f"abstract: {miss}" for miss in check_lef(args.lef, dies.pop(), edges, args.pin_layer,
                                                                  args.supply_layer, args.chip_layer, ports)]
        except OSError as error:
            misses.append(f"cannot read {error.filename}")
        except SystemExit as error:
            misses.append(str(error))

    print(f"largest slack difference, view against layout (tolerance {args.tolerance:.3f} ns):")
    for mode, corner, worst in summary:
        largest = max((abs(value[0]) for value in worst.values()), default=None)
        print(f"  {mode:<6}{corner:<5} " + (f"{largest:.4f} ns" if largest is not None else "nothing compared"))
    for miss in misses:
        print(f"MISS {miss}")
    print(f"VIEW CHECK {'PASS' if not misses else 'FAIL'}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
