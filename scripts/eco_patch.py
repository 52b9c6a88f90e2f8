#!/usr/bin/env python3
# Functional patch of a routed layout from two synthesized netlists

import argparse
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

FUNCTION_TEXT = {}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "SUM", "COUT", "CO", "S"}
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-FxX]+)|(\d+)|(\S)")


def read_directions(libraries):
    """Pin directions, output functions and sequential cells from Liberty"""
    directions = {}
    functions = {}
    sequential = set()
    for path in libraries:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
                    FUNCTION_TEXT[(cell, pin)] = text
                    continue
                if cell and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                if cell and "sram" in path.lower():
                    sequential.add(cell)
    return directions, functions, sequential


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, plain, constant, number, symbol = match.groups()
        if number is not None:
            yield "number", number
        elif escaped is not None:
            yield "name", escaped
        elif plain is not None:
            yield "name", plain
        elif constant is not None:
            yield "const", constant
        else:
            yield "symbol", symbol


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            items = list(tokens(statement + " "))
            if not items:
                continue
            first = items[0][1]
            if first in ("input", "output", "inout", "wire"):
                self.declare(first, items[1:])
                continue
            if first == "assign":
                raise SystemExit("eco_patch: assign statements are not handled: %s" % statement.strip()[:80])
            if len(items) < 3 or items[2] != ("symbol", "("):
                raise SystemExit("eco_patch: unparsed statement: %s" % statement.strip()[:80])
            cell, name = items[0][1], items[1][1]
            pins = {}
            index = 3
            while index < len(items):
                kind, value = items[index]
                if (kind, value) == ("symbol", ".") and items[index + 3] == ("symbol", "{"):
                    pin = items[index + 1][1]
                    bits = []
                    index += 4
                    while items[index] != ("symbol", "}"):
                        if items[index][0] in ("name", "const"):
                            bits.append(items[index][1])
                        index += 1
                    for bit, net in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, bit)] = net
                    index += 1
                elif (kind, value) == ("symbol", "."):
                    pin = items[index + 1][1]
                    net = None
                    if items[index + 3][0] in ("name", "const"):
                        net = items[index + 3][1]
                    pins[pin] = net
                    index += 4
                else:
                    index += 1
            self.cells[name] = cell
            self.pins[name] = pins

    def declare(self, kind, items):
        width = None
        names = []
        index = 0
        while index < len(items):
            kind_token, value = items[index]
            if value == "[":
                width = (int(items[index + 1][1]), int(items[index + 3][1]))
                index += 5
                continue
            if kind_token == "name":
                names.append(value)
            index += 1
        for name in names:
            bits = [name] if width is None else ["%s[%d]" % (name, bit)
                                                 for bit in range(min(width), max(width) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)


class Graph:
    """Nets with their drivers and loads, and their values over random states of the registers and ports"""

    def __init__(self, netlist, directions, functions, sequential, vectors):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.sequential = sequential
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.fresh = {}
        for name, pins in netlist.pins.items():
            cell = netlist.cells[name]
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, cell, pin):
        direction = self.directions.get(cell, {}).get(pin)
        if direction is None:
            bus = re.sub(r"\[\d+\]$", "", pin)
            direction = self.directions.get(cell, {}).get(bus)
        if direction is None:
            return pin in OUTPUT_PINS
        return direction == "output"

    def is_sequential(self, name):
        return self.netlist.cells[name] in self.sequential

    def random(self, key):
        # Draw a quarter of the states uniformly, a quarter with each bus near one shared value, and a
        # quarter each mostly 0 and mostly 1. Uniform states alone almost never reach conditions such as
        # a 32-bit value within the 16-bit range, and nets then look equal that are not.
        generator = random.Random(key)
        shared = random.Random("bus " + re.sub(r"\[\d+\]|\$\S*", "", key))
        quarter = self.vectors // 4

        def rare():
            return generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)

        uniform = generator.getrandbits(quarter)
        near_bus = shared.getrandbits(quarter) ^ rare()
        sparse = rare()
        dense = ~rare() & ((1 << quarter) - 1)
        return uniform | near_bus << quarter | sparse << 2 * quarter | dense << 3 * quarter

    def value(self, net, new_registers=()):
        """Value over the random states, and whether a new register reaches the net"""
        if net in self.values:
            return self.values[net], self.fresh[net]
        fresh = False
        if net is None:
            value = 0
        elif re.match(r"\d+'b0", net):
            value = 0
        elif re.match(r"\d+'b1", net):
            value = self.mask
        elif net in self.netlist.inputs:
            value = self.random("port " + net)
        elif net not in self.driver:
            raise SystemExit("eco_patch: net %s has no driver" % net)
        else:
            name, pin = self.driver[net]
            cell = self.netlist.cells[name]
            if self.is_sequential(name):
                value = self.random("register %s %s" % (name, pin))
                fresh = name in new_registers
            else:
                function = self.functions.get(cell, {}).get(pin)
                if function is None:
                    raise SystemExit("eco_patch: no function for %s/%s" % (cell, pin))
                inputs = {}
                for input_pin, input_net in self.netlist.pins[name].items():
                    if not self.is_output(cell, input_pin):
                        inputs[input_pin], input_fresh = self.value(input_net, new_registers)
                        fresh = fresh or input_fresh
                value = eval(function, {}, inputs) & self.mask
        self.values[net] = value
        self.fresh[net] = fresh
        return value, fresh

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and output ports"""
        for name, pins in self.netlist.pins.items():
            if not self.is_sequential(name):
                continue
            cell = self.netlist.cells[name]
            for pin, net in pins.items():
                if not self.is_output(cell, pin):
                    yield (name, pin), net
        for port in self.netlist.outputs:
            yield ("port", port), port


def write_cone(arguments, new, new_graph, new_cells, references, changed, new_registers, tcl):
    """The combinational part of the patch as a module whose ports are layout nets and register pins"""
    inputs = {}
    outputs = {}
    lines = []

    def wire(net):
        return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    def source(reference_value):
        kind, value = reference_value
        if kind == "new":
            return wire(value)
        if kind == "inverted":
            return "(~%s)" % source(value)
        key = tcl(reference_value)
        if key not in inputs:
            inputs[key] = "in%d" % len(inputs)
        return inputs[key]

    def expression(net):
        return source(references[net])

    for name in sorted(new_cells):
        cell = new.cells[name]
        if new_graph.is_sequential(name):
            for pin, net in sorted(new.pins[name].items()):
                if net is None:
                    continue
                if new_graph.is_output(cell, pin):
                    key = "{register {%s} %s}" % (new_cells[name], pin)
                    inputs[key] = "in%d" % len(inputs)
                    lines.append("  assign %s = %s;" % (wire(arguments.prefix + "net_" + net), inputs[key]))
                elif pin == "D":
                    port = "out%d" % len(outputs)
                    outputs[port] = ["{%s} D" % new_cells[name]]
                    lines.append("  assign %s = %s;" % (port, expression(net)))
            continue
        for pin, net in sorted(new.pins[name].items()):
            if net is None or not new_graph.is_output(cell, pin):
                continue
            text = FUNCTION_TEXT[(cell, pin)]
            operands = {input_pin: expression(input_net) for input_pin, input_net in new.pins[name].items()
                        if input_net is not None and not new_graph.is_output(cell, input_pin)}
            text = re.sub(r"\b[A-Z][A-Z0-9_]*\b", lambda match: operands[match.group(0)], text)
            lines.append("  assign %s = %s;  // %s" % (wire(arguments.prefix + "net_" + net), text, cell))
    by_net = defaultdict(list)
    for (name, pin), net in changed:
        if name != "port" and name not in new_registers:
            by_net[net].append("{%s} %s" % (name, pin))
    for net in sorted(by_net):
        port = "out%d" % len(outputs)
        outputs[port] = by_net[net]
        lines.append("  assign %s = %s;" % (port, expression(net)))

    wires = sorted(set(re.findall(r"assign (w_\S+) =", "\n".join(lines))))
    with open(arguments.cone, "w") as out:
        out.write("// Generated by scripts/eco_patch.py: the changed cones between layout nets. Do not edit.\n")
        ports = sorted(inputs.values(), key=lambda port: int(port[2:])) + sorted(outputs, key=lambda port: int(port[3:]))
        out.write("module eco_cone (%s);\n" % ", ".join(ports))
        for port in sorted(inputs.values(), key=lambda port: int(port[2:])):
            out.write("  input %s;\n" % port)
        for port in sorted(outputs, key=lambda port: int(port[3:])):
            out.write("  output %s;\n" % port)
        for name in wires:
            out.write("  wire %s;\n" % name)
        out.write("\n".join(lines) + "\nendmodule\n")
    with open(arguments.cone_ports, "w") as out:
        json.dump({"inputs": {port: key for key, port in inputs.items()}, "outputs": outputs,
                   "registers": {new_cells[name]: {pin: tcl(references[net]) for pin, net in new.pins[name].items()
                                                  if net is not None and not new_graph.is_output(new.cells[name], pin)
                                                  and pin != "D"}
                                 for name in new_registers}}, out, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed frozen layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new gates and nets")
    parser.add_argument("--vectors", type=int, default=16384, help="random states simulated")
    parser.add_argument("--fanout", type=int, default=16, help="loads above which a net is joined at its nearest load")
    parser.add_argument("--complements", action="store_true",
                        help="also stop at a layout net that carries the complement, for a cone mapped anew")
    parser.add_argument("--out", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--cone", help="the changed cones as a Verilog module, for mapping onto spare cells")
    parser.add_argument("--cone-ports", help="what each port of that module connects to in the layout (JSON)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions, functions, sequential = read_directions(arguments.liberty)
    print("eco patch: reading netlists")
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    layout = Netlist(arguments.layout)
    old_graph = Graph(old, directions, functions, sequential, arguments.vectors)
    new_graph = Graph(new, directions, functions, sequential, arguments.vectors)
    layout_graph = Graph(layout, directions, functions, sequential, arguments.vectors)
    new_registers = sorted(name for name in new.cells if new_graph.is_sequential(name) and name not in old.cells)
    removed_registers = sorted(name for name in old.cells if old_graph.is_sequential(name) and name not in new.cells)
    if removed_registers:
        raise SystemExit("eco_patch: registers removed by the patch are not handled: %s" % removed_registers[:5])

    # Simulate both netlists from the same random register states and port values
    print("eco patch: simulating %d random states" % arguments.vectors)
    old_by_value = defaultdict(list)
    for net in sorted(old_graph.driver) + sorted(old.inputs):
        value, _ = old_graph.value(net)
        ones = bin(value).count("1")
        # Only nets that take both values often enough stand for a match, because a net that is rarely 1
        # looks like every other such net
        if arguments.vectors // 16 <= ones <= arguments.vectors - arguments.vectors // 16:
            old_by_value[value].append(net)

    # Find the endpoints whose function changed, or that a new register reaches
    old_endpoints = dict(old_graph.endpoints())
    changed = []
    for endpoint, net in sorted(new_graph.endpoints(), key=lambda item: str(item[0])):
        value, fresh = new_graph.value(net, new_registers)
        if endpoint in old_endpoints and not fresh and old_graph.value(old_endpoints[endpoint])[0] == value:
            continue
        changed.append((endpoint, net))
    print("eco patch: %d changed endpoints, %d new registers" % (len(changed), len(new_registers)))

    # Find the layout net that carries an old net: its driver's output, or its loads where it fans out
    def layout_pin_net(name, pin):
        if name not in layout.pins:
            return None
        return layout.pins[name].get(pin)

    def follow_port_buffer(net):
        loads = layout_graph.loads.get(net, [])
        if len(loads) == 1 and re.match(r"sg13g2_buf_", layout.cells[loads[0][0]]):
            return layout.pins[loads[0][0]].get("X") or net
        return net

    # Repair may have swapped like pins or put buffers and inverter pairs before a load, so a load's
    # net stands for the signal only where it leads back to the driver's net with even inversion
    def carries(net, source):
        inverted = False
        for _ in range(64):
            if net == source:
                return not inverted
            driver = layout_graph.driver.get(net)
            if driver is None:
                return False
            cell = layout.cells[driver[0]]
            if re.match(r"sg13g2_inv_", cell):
                inverted = not inverted
            elif not re.match(r"sg13g2_(buf|dlygate4sd[123])_", cell):
                return False
            net = layout.pins[driver[0]].get("A")
        return False

    def layout_reference(old_nets, value=None):
        # A layout net stands for the signal only where the layout computes the same value, since repair
        # may have rebuilt the logic behind an instance that kept its synthesized name
        def same(net):
            return value is None or layout_graph.value(net)[0] == value

        loads = []
        fanout = 0
        for old_net in old_nets:
            fanout += len(old_graph.loads.get(old_net, []))
            if old_net in old.inputs:
                source = old_net
            else:
                source = layout_pin_net(*old_graph.driver[old_net])
            if source is None:
                continue
            loads += [(name, pin) for name, pin in old_graph.loads.get(old_net, [])
                      if layout_pin_net(name, pin) and carries(layout_pin_net(name, pin), source)
                      and same(layout_pin_net(name, pin))]
        if fanout > arguments.fanout and loads:
            return ("nearest", loads)
        for old_net in old_nets:
            if old_net in old.inputs:
                net = follow_port_buffer(old_net)
                if same(net):
                    return ("net", net)
                continue
            name, pin = old_graph.driver[old_net]
            net = layout_pin_net(name, pin)
            if net and same(net):
                return ("net", net)
        if loads:
            return ("nearest", loads)
        return None

    # Copy the changed cones from the new netlist, stopping at nets that the layout already has
    new_cells = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net is None:
            result = None
        elif re.match(r"\d+'", net):
            raise SystemExit("eco_patch: constant %s on a patched pin is not handled" % net)
        elif net in new.inputs:
            result = layout_reference([net])
        else:
            driver = new_graph.driver.get(net)
            if driver is None:
                raise SystemExit("eco_patch: net %s has no driver in the new netlist" % net)
            name, pin = driver
            if new_graph.is_sequential(name):
                if name in new_registers:
                    result = ("new", arguments.prefix + "net_" + net)
                    add_cell(name)
                else:
                    old_net = old.pins.get(name, {}).get(pin)
                    result = layout_reference([old_net]) if old_net else None
                    if result is None:
                        raise SystemExit("eco_patch: register %s/%s is not in the layout" % (name, pin))
            else:
                value, fresh = new_graph.value(net, new_registers)
                old_nets = [] if fresh else old_by_value.get(value, [])
                result = layout_reference(old_nets, value if arguments.complements else None) if old_nets else None
                if result is None and arguments.complements and not fresh:
                    old_nets = old_by_value.get(value ^ new_graph.mask, [])
                    inner = layout_reference(old_nets, value ^ new_graph.mask) if old_nets else None
                    result = ("inverted", inner) if inner else None
                if result is None:
                    result = ("new", arguments.prefix + "net_" + net)
                    add_cell(name)
        references[net] = result
        return result

    def add_cell(name):
        if name in new_cells:
            return
        instance = name if new_graph.is_sequential(name) else arguments.prefix + name
        new_cells[name] = instance
        cell = new.cells[name]
        for pin, net in new.pins[name].items():
            if not new_graph.is_output(cell, pin):
                reference(net)

    for endpoint, net in changed:
        reference(net)
    for name in new_registers:
        add_cell(name)

    # Write the lists for the layout script
    # Name new cells and nets as the database writes bus bits inside a name
    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    def tcl(reference_value):
        if reference_value is None:
            return "{open}"
        kind, value = reference_value
        if kind == "inverted":
            return "{inverted %s}" % tcl(value)
        if kind == "nearest":
            return "{nearest {%s}}" % " ".join("{%s %s}" % (name, pin) for name, pin in value)
        if kind == "new":
            return "{new {%s}}" % escape(value)
        return "{%s {%s}}" % (kind, value)

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from %s and %s. Do not edit.\n" % (arguments.old, arguments.new))
        out.write("set eco_cells {\n")
        for name in sorted(new_cells):
            cell = new.cells[name]
            pins = []
            for pin, net in sorted(new.pins[name].items()):
                if net is None:
                    continue
                if new_graph.is_output(cell, pin):
                    pins.append("{%s {new {%s}}}" % (pin, escape(arguments.prefix + "net_" + net)))
                else:
                    pins.append("{%s %s}" % (pin, tcl(references[net])))
            register = 1 if new_graph.is_sequential(name) else 0
            out.write("  {{%s} %s %d {%s}}\n" % (escape(new_cells[name]), cell, register, " ".join(pins)))
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for (name, pin), net in changed:
            if name == "port":
                raise SystemExit("eco_patch: output port %s changed, which is not handled" % pin)
            if name in new_registers:
                continue
            out.write("  {{%s} %s %s}\n" % (name, pin, tcl(references[net])))
        out.write("}\n")

    if arguments.cone:
        write_cone(arguments, new, new_graph, new_cells, references, changed, new_registers, tcl)

    # Report what the patch holds
    counts = defaultdict(int)
    for name in new_cells:
        counts[new.cells[name]] += 1
    with open(arguments.report, "w") as report:
        report.write("changed endpoints %d\n" % len([1 for (name, _), _ in changed if name not in new_registers]))
        report.write("new registers %d\n" % len(new_registers))
        report.write("new cells %d\n" % len(new_cells))
        for cell in sorted(counts):
            report.write("  %-28s %d\n" % (cell, counts[cell]))
        report.write("endpoints\n")
        for (name, pin), net in changed:
            if name not in new_registers:
                report.write("  %s/%s\n" % (name, pin))
        report.write("new registers\n")
        for name in new_registers:
            report.write("  %s\n" % name)
    print(open(arguments.report).read().split("endpoints\n")[0].rstrip())


if __name__ == "__main__":
    main()
