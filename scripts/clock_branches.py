#!/usr/bin/env python3
"""Clock arrivals by unit and by branch of the tree, from the tables of clock_branches.tcl."""

import argparse
import collections
import csv
import math
import os
import statistics
import sys

# Units by instance name prefix, first match wins
UNITS = [
    ("spare_", "spares"),
    ("u_west_port.", "west port"),
    ("u_sequencer.", "sequencer"),
    ("bank_capture", "bank capture"),
    ("u_coef_gate.", "bank capture"),
    ("v1_coef", "bank capture"),
    ("lane_slice", "lanes"),
    ("motion_slice", "motion units"),
    ("u_comparator.", "comparator"),
    ("u_sinit_gate.", "search reset"),
    ("u_search_gate.", "search reset"),
    ("issue_sinit", "search reset"),
    ("m1_sinit", "search reset"),
    ("m2_sinit", "search reset"),
    ("m3_sinit", "search reset"),
    ("m1_busy", "search reset"),
    ("m2_busy", "search reset"),
    ("m3_busy", "search reset"),
    ("u_east_port.", "east port"),
    ("u_east_gate.", "east port"),
    ("issue_kind", "east port"),
    ("issue_tag", "east port"),
    ("issue_busy", "east port"),
]
ORDER = ["west port", "sequencer", "bank capture", "lanes", "motion units", "search reset", "comparator",
         "east port", "spares", "top"]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "top"


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"clock branches: no {path}")
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        raise SystemExit(f"clock branches: {path} is empty")
    return rows


class Tree:
    def __init__(self, label, folder, corner):
        print(f"clock branches: reading {label} from {folder}")
        self.label = label
        self.sinks = read_table(f"{folder}/clock_sinks_{corner}.tsv")
        self.nets = {row["net"]: row for row in read_table(f"{folder}/clock_nets_{corner}.tsv")}
        for row in self.sinks:
            for column in ("late_ns", "early_ns", "wire_um", "distance_um", "x_um", "y_um"):
                row[column] = float(row[column])
            row["depth"] = int(row["depth"])
            row["unit"] = unit_of(row["pin"])
        self.registers = [row for row in self.sinks if row["kind"] == "register"]
        if not self.registers:
            raise SystemExit(f"clock branches: no register in {folder}")
        self.mean = statistics.mean(row["late_ns"] for row in self.registers)
        self.gate_pins = {row["pin"].rsplit("/", 1)[0]: row for row in self.sinks if row["kind"] == "gate"}

        # Registers and wire under each net
        children = collections.defaultdict(list)
        for net in self.nets.values():
            children[net["parent"]].append(net["net"])
        direct = collections.defaultdict(list)
        for row in self.registers:
            direct[row["net"]].append(row)
        self.below = {}
        self.wire_below = {}
        def collect(name):
            rows = list(direct[name])
            wire = float(self.nets[name]["wire_um"])
            for child in children[name]:
                rows += collect(child)
                wire += self.wire_below[child]
            self.below[name] = rows
            self.wire_below[name] = wire
            return rows
        roots = [name for name, net in self.nets.items() if net["parent"] == "none"]
        if len(roots) != 1:
            raise SystemExit(f"clock branches: {len(roots)} root nets in {folder}")
        collect(roots[0])
        if len(self.below[roots[0]]) != len(self.registers):
            raise SystemExit(f"clock branches: {len(self.below[roots[0]])} of {len(self.registers)} registers "
                             f"found under the root in {folder}")

    def branches(self):
        """Every clock gate and every leaf driver, with its registers."""
        result = {}
        for net in self.nets.values():
            if net["master"].startswith("sg13g2_slgcp"):
                gate = net["driver"]
                pin = self.gate_pins[gate]
                feed = self.nets[pin["net"]]
                result[gate] = {"kind": "gate", "rows": self.below[net["net"]], "pin": pin,
                                "wire": float(feed["wire_um"]), "distance": pin["distance_um"],
                                "wire_below": self.wire_below[net["net"]], "unit": unit_of(gate)}
        leaves = collections.defaultdict(list)
        for row in self.registers:
            leaves[row["driver"]].append(row)
        for driver, rows in leaves.items():
            units = collections.Counter(row["unit"] for row in rows)
            result[driver] = {"kind": "leaf", "rows": rows, "pin": None, "wire": rows[0]["wire_um"],
                              "distance": max(row["distance_um"] for row in rows),
                              "wire_below": rows[0]["wire_um"], "unit": units.most_common(1)[0][0]}
        return result


def spread_line(tree):
    late = [row["late_ns"] for row in tree.registers]
    macros = [row["late_ns"] - tree.mean for row in tree.sinks if row["kind"] == "macro"]
    return (f"{tree.label:14} {len(late):5d} {tree.mean:7.3f} {min(late):7.3f} {max(late):7.3f} "
            f"{max(late) - min(late):7.3f} {max(row['late_ns'] for row in tree.sinks):7.3f} "
            f"{min(macros):+7.3f} {max(macros):+7.3f}")


def unit_lines(tree, extreme):
    ordered = sorted(tree.registers, key=lambda row: row["late_ns"])
    count = max(1, round(len(ordered) * extreme))
    earliest = collections.Counter(row["unit"] for row in ordered[:count])
    latest = collections.Counter(row["unit"] for row in ordered[-count:])
    lines = [f"{tree.label}: mean {tree.mean:.3f} ns; earliest {ordered[0]['pin']} ({ordered[0]['unit']}, "
             f"{ordered[0]['late_ns'] - tree.mean:+.3f}), latest {ordered[-1]['pin']} ({ordered[-1]['unit']}, "
             f"{ordered[-1]['late_ns'] - tree.mean:+.3f})", "",
             f"{'unit':14} {'regs':>5} {'mean':>7} {'min':>7} {'max':>7} {'depth':>6} {'early':>6} {'late':>6}"]
    groups = collections.defaultdict(list)
    for row in tree.registers:
        groups[row["unit"]].append(row)
    for unit in ORDER:
        rows = groups.get(unit)
        if not rows:
            continue
        values = [row["late_ns"] - tree.mean for row in rows]
        depths = sorted({row["depth"] for row in rows})
        depth = f"{depths[0]}" if len(depths) == 1 else f"{depths[0]}-{depths[-1]}"
        lines.append(f"{unit:14} {len(rows):5d} {statistics.mean(values):+7.3f} {min(values):+7.3f} "
                     f"{max(values):+7.3f} {depth:>6} {earliest[unit]:6d} {latest[unit]:6d}")
    lines.append(f"(early and late: registers among the {count} earliest and latest)")
    return lines


def branch_lines(tree, against, top):
    branches = tree.branches()
    base = against.branches() if against else {}
    header = (f"{'branch':46} {'kind':4} {'unit':12} {'regs':>4} {'mean':>7} {'min':>7} {'max':>7} {'depth':>5} "
              f"{'clk_ns':>6} {'wire':>6} {'dist':>5} {'below':>6}")
    if against:
        header += f" {'moved':>6} {'clk_mv':>6}"
    lines = [header]
    rows = []
    for name, branch in branches.items():
        values = [row["late_ns"] - tree.mean for row in branch["rows"]]
        if not values:
            continue
        depths = sorted({row["depth"] for row in branch["rows"]})
        depth = f"{depths[0]}" if len(depths) == 1 else f"{depths[0]}-{depths[-1]}"
        clock = f"{branch['pin']['late_ns']:6.3f}" if branch["pin"] else f"{'-':>6}"
        line = (f"{name[:46]:46} {branch['kind']:4} {branch['unit'][:12]:12} {len(values):4d} "
                f"{statistics.mean(values):+7.3f} {min(values):+7.3f} {max(values):+7.3f} {depth:>5} {clock} "
                f"{branch['wire']:6.0f} {branch['distance']:5.0f} {branch['wire_below']:6.0f}")
        if against:
            old = base.get(name)
            if old and old["rows"]:
                moved = statistics.mean(values) - statistics.mean(row["late_ns"] - against.mean for row in old["rows"])
                line += f" {moved:+6.3f}"
                line += f" {branch['pin']['late_ns'] - old['pin']['late_ns']:+6.3f}" if branch["pin"] and old["pin"] \
                    else f" {'-':>6}"
            else:
                line += f" {'new':>6} {'-':>6}"
        rows.append((statistics.mean(values), branch["kind"], line))
    rows.sort(key=lambda item: -item[0])
    gates = [item for item in rows if item[1] == "gate"]
    leaves = [item for item in rows if item[1] == "leaf"]
    if top:
        lines += [item[2] for item in gates[:top]] + ["..."] + [item[2] for item in gates[-top:]]
        lines += [item[2] for item in leaves[:top]] + ["..."] + [item[2] for item in leaves[-top:]]
    else:
        lines += [item[2] for item in gates] + [item[2] for item in leaves]
    return lines


def macro_lines(folder, mean, period, target, fast_share):
    """Each macro's clock against its registers, and the early offset that evens its read stage and inputs."""
    tables = {}
    for corner in ("slow", "fast"):
        rows = read_table(f"{folder}/macro_clock_{corner}.tsv")
        tables[corner] = {(row["macro"], row["group"]): row for row in rows}
    lines = [f"Macro clock pins at the slow corner against the register mean {mean:.3f} ns, and their paths "
             f"(setup at the slow corner, hold at the fast corner, ns)", "",
             f"{'macro':16} {'clock':>6} {'launch mean':>12} {'launch range':>14} {'capture mean':>13} "
             f"{'read':>6} {'input':>6} {'in':>4} {'in hold':>7} {'cap hold':>8}"]
    offsets = []
    for macro in sorted({key[0] for key in tables["slow"]}):
        slow = {group: tables["slow"][(macro, group)] for group in ("address", "data", "enable", "output")}
        fast = {group: tables["fast"][(macro, group)] for group in ("address", "data", "enable", "output")}
        clock = float(slow["output"]["clock_ns"]) - mean
        launch = [slow[group] for group in ("address", "data", "enable")]
        launch_mean = statistics.mean(float(row["mean_ns"]) for row in launch) - mean
        launch_low = min(float(row["min_ns"]) for row in launch) - mean
        launch_high = max(float(row["max_ns"]) for row in launch) - mean
        capture_mean = float(slow["output"]["mean_ns"]) - mean
        read = float(slow["output"]["setup_ns"])
        worst_input = min(("address", "data", "enable"), key=lambda group: float(slow[group]["setup_ns"]))
        input_setup = float(slow[worst_input]["setup_ns"])
        input_hold = min(float(fast[group]["hold_ns"]) for group in ("address", "data", "enable"))
        capture_hold = float(fast["output"]["hold_ns"])
        lines.append(f"{macro:16} {clock:+6.3f} {launch_mean:+12.3f} {launch_low:+7.3f}/{launch_high:+6.3f} "
                     f"{capture_mean:+13.3f} {read:6.3f} {input_setup:6.3f} {worst_input[:4]:>4} {input_hold:7.3f} "
                     f"{capture_hold:8.3f}")
        offsets.append((macro, read, input_setup, input_hold, capture_hold))
    loss = period - target
    lines += ["", f"Early macro clock by d at the slow corner ({fast_share:.2f} d at the fast corner), at the "
              f"{target} ns period: read = read - {loss:.2f} + d, input = input - {loss:.2f} - d, in hold + "
              f"{fast_share:.2f} d, capture hold - {fast_share:.2f} d", "",
              f"{'macro':16} {'read':>7} {'input':>7} {'even d':>7} {'both':>7} {'in hold':>8} {'cap hold':>8}"]
    for macro, read, input_setup, input_hold, capture_hold in offsets:
        even = (input_setup - read) / 2
        both = (input_setup + read) / 2 - loss
        lines.append(f"{macro:16} {read - loss:+7.3f} {input_setup - loss:+7.3f} {even:+7.3f} {both:+7.3f} "
                     f"{input_hold + fast_share * even:8.3f} {capture_hold - fast_share * even:8.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trees", nargs="+", help="LABEL=FOLDER with clock_sinks_CORNER.tsv and clock_nets_CORNER.tsv")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--against", help="LABEL=FOLDER whose branch means the last tree is compared with")
    parser.add_argument("--extreme", type=float, default=0.01, help="share of registers counted as earliest and latest")
    parser.add_argument("--top", type=int, default=0, help="latest and earliest branches of each kind to list; 0 lists all")
    parser.add_argument("--macros", help="folder with macro_clock_slow.tsv and macro_clock_fast.tsv of the last tree")
    parser.add_argument("--period", type=float, default=7.27, help="period the macro tables were timed at, ns")
    parser.add_argument("--target", type=float, default=6.66, help="period to project the macro paths to, ns")
    parser.add_argument("--fast-share", type=float, default=0.5,
                        help="share of a slow-corner clock offset that the fast corner sees")
    parser.add_argument("--out", help="report to write")
    args = parser.parse_args()

    def tree(text):
        if "=" not in text:
            raise SystemExit(f"clock branches: {text} is not LABEL=FOLDER")
        label, folder = text.split("=", 1)
        return Tree(label, folder, args.corner)

    trees = [tree(text) for text in args.trees]
    against = tree(args.against) if args.against else None

    lines = [f"Register arrivals at the {args.corner} corner (ns)", "",
             f"{'tree':14} {'regs':>5} {'mean':>7} {'min':>7} {'max':>7} {'spread':>7} {'insert':>7} "
             f"{'macro-':>7} {'macro+':>7}"]
    lines += [spread_line(item) for item in trees]
    for item in trees:
        lines += ["", "Units of " + item.label + " (ns from the register mean)", ""] + unit_lines(item, args.extreme)
    last = trees[-1]
    lines += ["", f"Branches of {last.label} (ns from the register mean; wire and distance in um, for a gate its "
              f"input net and the way from its driver, for a leaf its net and farthest register)", ""]
    lines += branch_lines(last, against, args.top)

    if args.macros:
        lines += [""] + macro_lines(args.macros, last.mean, args.period, args.target, args.fast_share)

    for item in trees:
        for row in item.sinks:
            if math.isnan(row["late_ns"]):
                raise SystemExit(f"clock branches: {row['pin']} has no arrival in {item.label}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
