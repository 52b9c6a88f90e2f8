#!/usr/bin/env python3
"""Scan chain definition of a routed layout"""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

from check_floorplan import read_def, read_lefs, read_settings

FORMAT = "scan-chains 1"
SCAN_ENABLE_PORT = "scan_en"
TEST_MODE_PORT = "test_mode"
MODE_PORTS = [SCAN_ENABLE_PORT, TEST_MODE_PORT]
# Release the active-low reset for the shift
RESET_LEVEL_IN_SHIFT = 1
REPEATERS = [
    (re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$"), "buffer", "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "inverter", "A", "Y", True),
    (re.compile(r"sg13g2_dl[hl]\w*_\d+$"), "latch", "D", "Q", False),
]
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
REPORT_LINE = re.compile(r"chain (\d+) length (\d+) first (\S+) last (\S+)$")
DEPTH = 64

HEADER = """\
# Scan chains of {design}, layout {layout}
#
# This file defines the scan chains of the routed layout named on the source line, for writing
# the scan setup of a test pattern generator (ATPG) and the tester's shift sequence. It is plain
# text, one record a line, with fields separated by spaces. A '#' starts a comment line.
#
# Records of the block:
#   format NAME VERSION       this format, "scan-chains 1"
#   design TOP                the top cell
#   layout NAME               the layout: vpa for the released block, or a derivative's name
#   source DEF MD5            the routed DEF that the chains were traced on, and its MD5 sum
#   report FILE               the scan stitch report that the traced chains agree with
#   clock PORT period NS rise NS fall NS
#                             the shift clock: every scan flop shifts on the rising edge at PORT
#   mode NAME PORT LEVEL ...  levels held at the ports in a mode: shift (scan_en and test_mode
#                             from the shift constraints, rst_n inactive) and func (normal
#                             operation, from the functional constraints)
#   chains COUNT flops COUNT  the number of chains and of scan flops on them
#
# Records of each chain, in order from its scan input to its scan output, those between the chain
# and end lines indented by two spaces:
#   chain INDEX IN OUT length FLOPS
#   input PORT                the scan input port
#   buffer INSTANCE MASTER INPUT OUTPUT
#   inverter INSTANCE MASTER INPUT OUTPUT
#   latch INSTANCE MASTER INPUT OUTPUT
#                             a repeater or lockup latch that the path passes through
#   flop POSITION INSTANCE MASTER SCAN_IN SCAN_OUT PHASE
#                             a scan flop, POSITION 1 nearest the scan input, with the scan data
#                             pin that it loads from and the output that it shifts out of; PHASE
#                             is "true" when the flop holds the bit as applied at the scan input,
#                             "inverted" when an odd number of inverters lies between them
#   output PORT PHASE         the scan output port, PHASE as for a flop
#   end chain INDEX
#
# Instance names are written as in the DEF, with its escapes (such as \\[ and \\]).
#
# Shift with the levels of mode shift. A bit applied at the scan input before the rising edge
# of shift clock t (t = 1 to FLOPS) ends in the flop at position FLOPS - t + 1, and the flop at
# position k shows at the scan output after FLOPS - k rising edges. scan_en selects the scan data
# pin of every flop and turns every clock gate on. test_mode must stay high through a whole
# test, because it bypasses the reset synchronizer and rst_n then drives the block reset
# directly, so rst_n must be held high while the chains shift. Capture uses scan_en low with
# test_mode high, a mode that the block's constraints do not time. The port timing of the shift
# is given by the shift constraints of the hand-off (vpa_shift_slow.sdc, vpa_shift_fast.sdc).
#
# Checked when this file was written: each chain traced net by net on the DEF, the chain lengths
# and end flops against the stitch report, every scan flop on one chain, every scan enable pin
# on scan_en, and every scan flop's clock from the clock port through buffers, inverters and
# clock gates, with an even number of inversions and each clock gate's test enable on scan_en.
# The reset paths are not traced. The shift itself is simulated on the routed layout by the
# scan check of make signoff.
"""


class Layout:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.pins = design["pins"]
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = defaultdict(list)
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.ports[net].append(pin)
                    continue
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance]["master"]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin)

    def input_port(self, net):
        for port in self.ports.get(net, []):
            if self.pins[port]["direction"] == "INPUT":
                return port
        return None


def repeater(master):
    for pattern, kind, input_pin, output_pin, inverting in REPEATERS:
        if pattern.match(master):
            return kind, input_pin, output_pin, inverting
    return None


def read_sdc(path):
    """Clock period and waveform, and the levels that set_case_analysis holds at ports."""
    text = open(path).read()
    clock = None
    for match in re.finditer(r"^\s*create_clock\s+(.*)$", text, re.M):
        period = re.search(r"-period\s+([\d.]+)\s", match.group(1) + " ")
        port = re.search(r"\[get_ports\s+(\w+)\]", match.group(1))
        waveform = re.search(r"-waveform\s+\{\s*([\d.]+)\s+([\d.]+)\s*\}", match.group(1))
        if period and port:
            rise, fall = (float(waveform.group(1)), float(waveform.group(2))) if waveform \
                else (0.0, float(period.group(1)) / 2)
            clock = (port.group(1), float(period.group(1)), rise, fall)
    levels = {}
    for match in re.finditer(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\w+)\]", text, re.M):
        levels[match.group(2)] = match.group(1)
    return clock, levels


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = REPORT_LINE.match(line.strip())
            if not match:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
    return chains


def reach(layout, net, scan_flops, output_ports):
    """Scan data pins and scan output ports that a net reaches through repeaters, with the path."""
    found = []
    stack = [(net, [], False)]
    visited = set()
    while stack:
        net, path, inverted = stack.pop()
        if net in visited or len(path) > DEPTH:
            continue
        visited.add(net)
        for port in layout.ports.get(net, []):
            if port in output_ports:
                found.append(("port", port, path, inverted))
        for instance, pin in layout.loads.get(net, []):
            if instance in scan_flops and pin == scan_flops[instance][0]:
                found.append(("flop", instance, path, inverted))
                continue
            cell = repeater(layout.master(instance))
            if cell is None or pin != cell[1]:
                continue
            output = layout.pin_net.get((instance, cell[2]))
            if output is not None:
                step = (cell[0], instance, layout.master(instance), cell[1], cell[2])
                stack.append((output, path + [step], inverted ^ cell[3]))
    return found


def source(layout, net, through_gates, cache):
    """Input port behind a net through repeaters (and clock gates), its inversions and the gates."""
    start = net
    inversions = 0
    gates = []
    nets = []
    while True:
        if net in cache:
            port, more, more_gates, problem = cache[net]
            inversions += more
            gates += more_gates
            break
        nets.append((net, inversions, len(gates)))
        port = layout.input_port(net)
        if port is not None:
            problem = None
            break
        if net not in layout.driver:
            port, problem = None, f"net {net} has no driver"
            break
        instance, _ = layout.driver[net]
        master = layout.master(instance)
        cell = repeater(master)
        if cell is not None and cell[0] != "latch":
            inversions += cell[3]
            net = layout.pin_net.get((instance, cell[1]))
        elif through_gates and CLOCK_GATE.match(master):
            gates.append(instance)
            net = layout.pin_net.get((instance, "CLK"))
        else:
            port, problem = None, f"net {net} is driven by {instance} ({master})"
            break
        if net is None or len(nets) > DEPTH:
            port, problem = None, f"the path from {start} ends at {instance} ({master})"
            break

    # Remember the answer for every net on the way
    for seen, before, gate_count in nets:
        cache[seen] = (port, inversions - before, gates[gate_count:], problem)
    return port, inversions, gates, problem


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain on a routed DEF and write the chains "
                                     "as a plain text definition for test pattern generation.")
    parser.add_argument("--def", dest="routed", required=True, help="routed DEF")
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--settings", nargs="+", required=True, help="flow settings (Tcl), then a layout's own")
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift mode")
    parser.add_argument("--func-sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--layout", default="vpa", help="name of the layout for the file's header")
    parser.add_argument("--out", required=True, help="definition file to write")
    args = parser.parse_args()

    problems = []

    def fail(text):
        problems.append(text)
        print(f"  FAIL {text}")

    # Remove an older definition, so that a failed run leaves none
    if os.path.exists(args.out):
        os.remove(args.out)

    # Read the settings, constraints and stitch report
    settings = read_settings(args.settings)
    chain_count = int(settings["SCAN_CHAINS"])
    reset_port = settings["RESET_PORT"]
    clock_port = settings["CLOCK_PORT"]
    print(f"scan definition: {chain_count} chains, clock {clock_port}, reset {reset_port}")
    shift_clock, shift_levels = read_sdc(args.shift_sdc)
    _, func_levels = read_sdc(args.func_sdc)
    if shift_clock is None or shift_clock[0] != clock_port:
        raise SystemExit(f"scan definition: FAIL, {args.shift_sdc} creates no clock on port {clock_port}")
    for name, levels, path in (("shift", shift_levels, args.shift_sdc), ("func", func_levels, args.func_sdc)):
        missing = [port for port in MODE_PORTS if port not in levels]
        if missing:
            raise SystemExit(f"scan definition: FAIL, {path} holds no level on {' and '.join(missing)}")
        print(f"scan definition: {name} mode from {path}: "
              + ", ".join(f"{port} {levels[port]}" for port in MODE_PORTS))
    print(f"scan definition: shift clock {shift_clock[1]} ns")
    try:
        report = read_report(args.chains)
    except (OSError, ValueError) as error:
        raise SystemExit(f"scan definition: FAIL, {error}")
    if sorted(report) != list(range(chain_count)):
        raise SystemExit(f"scan definition: FAIL, {args.chains} lists chains {sorted(report)}, "
                         f"not 0 to {chain_count - 1}")

    # Read the layout
    print(f"scan definition: reading {len(args.lef)} LEF files")
    _, masters = read_lefs(args.lef)
    print(f"scan definition: reading {args.routed}")
    design = read_def(args.routed)
    top = re.search(r"^DESIGN (\S+) ;", open(args.routed).read(1 << 16), re.M)
    if top is None:
        raise SystemExit(f"scan definition: FAIL, {args.routed} names no design")
    top = top.group(1)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise SystemExit(f"scan definition: FAIL, masters without LEF: {unknown[:5]}")
    layout = Layout(design, masters)
    print(f"scan definition: {len(layout.components)} instances, {len(design['nets'])} nets, "
          f"{len(layout.pins)} ports")
    for port in [f"scan_in[{chain}]" for chain in range(chain_count)] + \
            [f"scan_out[{chain}]" for chain in range(chain_count)] + MODE_PORTS + [clock_port, reset_port]:
        if port not in layout.pins or layout.pins[port]["net"] is None:
            fail(f"port {port} is missing or unconnected in {args.routed}")

    # Find the scan flops: a master with a scan data pin SCD and an output Q
    scan_flops = {}
    for instance, component in layout.components.items():
        pins = masters[component["master"]]["pins"]
        if "SCD" in pins and pins.get("Q") == "OUTPUT":
            scan_flops[instance] = ("SCD", "Q")
    print(f"scan definition: {len(scan_flops)} scan flops of "
          f"{sorted({layout.master(flop) for flop in scan_flops})}")

    # Trace each chain from its scan input
    output_ports = {f"scan_out[{chain}]" for chain in range(chain_count)}
    owner = {}
    chains = []
    for chain in range(chain_count):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        records = [("input", scan_in)]
        order = []
        net = layout.pins.get(scan_in, {}).get("net")
        inverted = False
        last = scan_in
        while net is not None:
            found = reach(layout, net, scan_flops, output_ports)
            if not found:
                fail(f"chain {chain} is broken after {last}: net {net} reaches no scan data pin and no scan output")
                break
            if len(found) > 1:
                targets = ", ".join(target for _, target, _, _ in found[:4])
                fail(f"chain {chain} branches after {last}: net {net} reaches {len(found)} scan pins ({targets})")
                break
            kind, target, path, path_inverted = found[0]
            records += path
            inverted ^= path_inverted
            phase = "inverted" if inverted else "true"
            if kind == "port":
                if target != scan_out:
                    fail(f"chain {chain} ends at {target}, not at {scan_out}, after {last}")
                records.append(("output", target, phase))
                break
            if target in owner:
                where = "twice" if owner[target] == chain else f"after chain {owner[target]} did"
                fail(f"chain {chain} visits {target} {where}, after {last}")
                break
            owner[target] = chain
            order.append(target)
            data_pin, output_pin = scan_flops[target]
            records.append(("flop", len(order), target, layout.master(target), data_pin, output_pin, phase))
            last = target
            net = layout.pin_net.get((target, output_pin))
            if net is None:
                fail(f"chain {chain} is broken at {target}: its {output_pin} is unconnected")
        repeaters = sum(1 for record in records if record[0] in ("buffer", "inverter", "latch"))
        print(f"  chain {chain}: {len(order)} flops, {repeaters} repeaters and latches, "
              f"{order[0] if order else '-'} to {order[-1] if order else '-'}")

        # Hold the chain to the stitch report
        length, first, final = report[chain]
        if len(order) != length:
            fail(f"chain {chain} holds {len(order)} flops, the scan report {length}")
        elif order and (order[0] != first or order[-1] != final):
            fail(f"chain {chain} runs from {order[0]} to {order[-1]}, the scan report from {first} to {final}")
        chains.append((chain, scan_in, scan_out, order, records))

    # Find the scan flops on no chain
    unchained = sorted(set(scan_flops) - set(owner))
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {', '.join(unchained[:3])}")

    # Trace the scan enables and clocks back to their ports
    print("scan definition: scan enables and clock paths")
    cache = {}
    clock_cache = {}
    wrong_enable = []
    wrong_clock = []
    gates = set()
    for flop in sorted(scan_flops):
        net = layout.pin_net.get((flop, "SCE"))
        port, inversions, _, problem = source(layout, net, False, cache) if net else (None, 0, [], "SCE open")
        if port != SCAN_ENABLE_PORT or inversions % 2:
            wrong_enable.append(f"{flop} ({problem or f'from {port}, {inversions} inversions'})")
        net = layout.pin_net.get((flop, "CLK"))
        port, inversions, path_gates, problem = source(layout, net, True, clock_cache) if net \
            else (None, 0, [], "CLK open")
        if port != clock_port or inversions % 2:
            wrong_clock.append(f"{flop} ({problem or f'from {port}, {inversions} inversions'})")
        gates.update(path_gates)
    for gate in sorted(gates):
        net = layout.pin_net.get((gate, "SCE"))
        port, inversions, _, problem = source(layout, net, False, cache) if net else (None, 0, [], "no SCE")
        if port != SCAN_ENABLE_PORT or inversions % 2:
            wrong_enable.append(f"clock gate {gate} ({problem or f'from {port}, {inversions} inversions'})")
    print(f"  {len(scan_flops)} scan flops behind {len(gates)} clock gates")
    if wrong_enable:
        fail(f"{len(wrong_enable)} scan enable pins are not on {SCAN_ENABLE_PORT}, such as "
             f"{', '.join(wrong_enable[:2])}")
    if wrong_clock:
        fail(f"{len(wrong_clock)} scan flops are not clocked on the rising edge of {clock_port}, "
             f"such as {', '.join(wrong_clock[:2])}")

    if problems:
        print(f"scan definition: FAIL, {len(problems)} problems; no definition written")
        return 1

    # Write the definition
    md5 = hashlib.md5()
    with open(args.routed, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            md5.update(block)
    lines = [HEADER.format(design=top, layout=args.layout)]
    lines.append(f"format {FORMAT}")
    lines.append(f"design {top}")
    lines.append(f"layout {args.layout}")
    lines.append(f"source {args.routed} {md5.hexdigest()}")
    lines.append(f"report {args.chains}")
    port, period, rise, fall = shift_clock
    lines.append(f"clock {port} period {period:g} rise {rise:g} fall {fall:g}")
    lines.append("mode shift " + " ".join(f"{port} {shift_levels[port]}" for port in MODE_PORTS)
                 + f" {reset_port} {RESET_LEVEL_IN_SHIFT}")
    lines.append("mode func " + " ".join(f"{port} {func_levels[port]}" for port in MODE_PORTS))
    lines.append(f"chains {chain_count} flops {len(owner)}")
    for chain, scan_in, scan_out, order, records in chains:
        lines.append("")
        lines.append(f"chain {chain} {scan_in} {scan_out} length {len(order)}")
        for record in records:
            lines.append("  " + " ".join(str(field) for field in record))
        lines.append(f"end chain {chain}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    lengths = "/".join(str(len(order)) for _, _, _, order, _ in chains)
    print(f"scan definition: {chain_count} chains of {lengths} flops, {len(owner)} in all, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
