#!/usr/bin/env python3
"""Input setup and clock-to-output arcs of a timing view by port group, against the port budgets at each grade."""

import argparse
import json
import re
import statistics
import sys

from check_views import read_view
from port_latency import read_ports

# Port groups of the west and east edges, with their outside delay in ns
GROUPS = [
    ("in_data", r"^in_data\[\d+\]$", 2.9),
    ("west handshakes", r"^(in_valid|in_last|in_ready)$", 2.9),
    ("out_data", r"^out_data\[\d+\]$", 3.6),
    ("east handshakes", r"^(out_valid|out_ready)$", 3.6),
]


def table_value(tables, name):
    """A table's value at its second index point in each variable, as the chip's timing reads a typical edge."""
    table = tables[name]
    point = {variable: index[min(1, len(index) - 1)] for variable, index in zip(table.variables, table.indices)}
    return table.lookup(point)


def arcs(view):
    """{port: (kind, ns)}: the later of the rise and fall arcs, setup for inputs and clock-to-output for outputs."""
    found = {}
    for port, pin in view.items():
        if pin["direction"] == "input":
            tables = pin["arcs"].get(("setup_rising", False))
            if tables:
                found[port] = ("setup", max(table_value(tables, name) for name in tables if name.endswith("_constraint")))
        elif pin["direction"] == "output":
            tables = pin["arcs"].get(("rising_edge", False))
            if tables:
                found[port] = ("output", max(table_value(tables, name) for name in tables if name.startswith("cell_")))
    return found


def cause(path):
    """Cells, wire and distance of a port's worst late path, as a short phrase."""
    if path is None:
        return "no path in the port report"
    steps = path["source_path"]
    first, last = steps[0], steps[-1]
    length = sum(abs(b["x"] - a["x"]) + abs(b["y"] - a["y"]) for a, b in zip(steps, steps[1:])) * 1e6
    cells = len({step["instance"] for step in steps if step.get("instance")})
    return f"{cells} cells, {length:.0f} um of Manhattan path from {first['pin']} to {last['pin']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="the functional timing view at the slow corner")
    parser.add_argument("--reference", help="an earlier release's view of the same corner, for the change of each arc")
    parser.add_argument("--ports", help="port timing report of make port-latency, for the cause of the widest arcs")
    parser.add_argument("--period", type=float, action="append", required=True, help="a grade's period in ns")
    parser.add_argument("--uncertainty", type=float, default=0.22, help="setup uncertainty in ns")
    parser.add_argument("--sdc", required=True, help="hand-off SDC of the view's corner, for the mean clock arrival")
    parser.add_argument("--out", help="write the report here as well")
    args = parser.parse_args()

    print(f"port arcs: reading {args.view}")
    arrival = re.search(r"^set clock_arrival ([\d.]+)$", open(args.sdc).read(), re.MULTILINE)
    if not arrival:
        raise SystemExit(f"{args.sdc}: no 'set clock_arrival' line")
    arrival = float(arrival.group(1))
    found = arcs(read_view(args.view))
    before = arcs(read_view(args.reference)) if args.reference else {}
    paths = {port: entry["path"] for port, entry in read_ports(args.ports)[0].items()} if args.ports else {}
    if not found:
        raise SystemExit(f"{args.view}: no setup or clock-to-output arc")

    lines = [f"Arcs of {args.view} at each table's second point (ns), from the clock pin; budgets count from the",
             f"mean clock arrival of {arrival:.3f} ns ({args.sdc}), so an input's margin is period - uncertainty",
             "- outside delay - arrival - setup arc, and an output's period - uncertainty - outside delay",
             "+ arrival - clock-to-output arc"]
    if args.reference:
        lines.append(f"change against {args.reference}")
    lines.append("")
    header = f"{'group':16} {'arc':7} {'ports':>5} {'min':>7} {'median':>7} {'max':>7}"
    header += "".join(f" {'margin ' + format(period, 'g'):>12}" for period in args.period)
    if args.reference:
        header += f" {'change min':>10} {'median':>7} {'max':>7}"
    lines.append(header)
    widest = []
    misses = 0
    for name, pattern, outside in GROUPS:
        members = {port: value for port, value in found.items() if re.match(pattern, port)}
        for kind in ("setup", "output"):
            values = {port: ns for port, (arc_kind, ns) in members.items() if arc_kind == kind}
            if not values:
                continue
            top = max(values, key=values.get)
            line = (f"{name:16} {kind:7} {len(values):>5} {min(values.values()):7.3f} "
                    f"{statistics.median(values.values()):7.3f} {values[top]:7.3f}")
            for period in args.period:
                margin = period - args.uncertainty - outside - values[top]
                margin += -arrival if kind == "setup" else arrival
                misses += margin < 0
                line += f" {margin:12.3f}"
            if args.reference:
                changes = [ns - before[port][1] for port, ns in values.items() if port in before]
                if changes:
                    line += f" {min(changes):10.3f} {statistics.median(changes):7.3f} {max(changes):7.3f}"
            lines.append(line)
            widest.append((name, kind, top, values[top]))
    lines += ["", "Widest arc of each group and its path"]
    for name, kind, port, ns in widest:
        reason = cause(paths[port]) if port in paths else "not in the port report"
        lines.append(f"{name:16} {kind:7} {port:14} {ns:7.3f}  {reason}")
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"port arcs: {'every group within its budget' if not misses else f'{misses} groups over their budget'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
