#!/usr/bin/env python3
"""Workload power by unit, kind and macro"""

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import unit_image  # noqa: E402

UNITS = [
    ("west", "West port"),
    ("sequencer", "Sequencer"),
    ("capture", "Macro pins (capture, hold buffers, ties)"),
    ("crossbar", "Crossbar and window alignment"),
    ("row0", "Lane row 0 (lanes 0 to 2)"),
    ("row1", "Lane row 1 (lanes 3 to 5)"),
    ("motion0", "Motion unit 0"),
    ("motion1", "Motion unit 1"),
    ("comparator", "Comparator"),
    ("east", "East port"),
    ("clock", "Clock tree and clock gates"),
    ("spares", "Spare cells"),
    ("global", "Reset and scan enable"),
    ("top", "Top-level registers"),
    ("unknown", "Not assigned"),
    ("macros", "SRAM macros"),
]
ROW_OF_LANE = {"lane0": "row0", "lane1": "row0", "lane2": "row0", "lane3": "row1", "lane4": "row1", "lane5": "row1"}
KINDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF that the power run read")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json, for the group figures")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--activity", help="sign-off's activity/activity.tcl, for clock gate and macro enables")
    parser.add_argument("--period", type=float, default=7.27, help="clock period in ns")
    parser.add_argument("--run", required=True, help="name of the run, printed in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout and give every cell its unit
    print(f"power breakdown: reading {args.def_file}")
    masters = unit_image.read_lefs(args.lef)
    _, components, nets = unit_image.read_def(args.def_file)
    units = {}
    for name, unit in unit_image.classify(components, nets, masters).items():
        plain = name.replace("\\", "")
        if plain.startswith("spare_"):
            unit = "spares"
        units[plain] = ROW_OF_LANE.get(unit, unit)

    # Sum the power of each instance into its unit
    totals = collections.defaultdict(lambda: [0.0] * len(KINDS))
    macros = {}
    seen = 0
    with open(args.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            name = row["instance"].replace("\\", "")
            values = [float(row[kind]) for kind in KINDS]
            master = masters.get(row["cell"])
            if master and master["block"]:
                unit = "macros"
                macros[name] = (row["cell"], values)
            elif name in units:
                unit = units[name]
            elif values[-1] == 0.0:
                continue
            else:
                sys.exit(f"power breakdown: {name} ({row['cell']}) draws power but is not a placed cell")
            seen += 1
            for index, value in enumerate(values):
                totals[unit][index] += value
    if not seen:
        sys.exit("power breakdown: no instance read")
    whole = [sum(values[index] for values in totals.values()) for index in range(len(KINDS))]

    # Write the tables in mW
    lines = [f"Workload power of run {args.run}, typical corner, func mode, in mW", ""]
    lines.append(f"{'kind':<40} {'mW':>9}")
    for index, kind in enumerate(("internal", "switching", "leakage", "total")):
        lines.append(f"{kind:<40} {whole[index] * 1e3:>9.3f}")
    if args.report:
        figures = json.load(open(args.report)).get("figures", {})
        lines += ["", f"{'group (sign-off figure)':<40} {'mW':>9}"]
        for group in ("clock", "sequential", "combinational", "macro", "pad"):
            key = f"{group}_power_mw"
            if key not in figures:
                sys.exit(f"power breakdown: {key} is not in {args.report}")
            lines.append(f"{group:<40} {float(figures[key]):>9.3f}")
        lines.append(f"{'power_mw':<40} {float(figures['power_mw']):>9.3f}")
    lines += ["", f"{'unit':<40} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}"]
    for key, label in UNITS:
        values = totals.get(key, [0.0] * len(KINDS))
        share = 100.0 * values[-1] / whole[-1]
        lines.append(f"{label:<40} " + " ".join(f"{value * 1e3:>9.3f}" for value in values) + f" {share:>5.1f}%")
    lines += ["", f"{'macro instance':<40} {'master':<32} {'total':>9}"]
    for name in sorted(macros):
        master, values = macros[name]
        lines.append(f"{name:<40} {master:<32} {values[-1] * 1e3:>9.3f}")
    if args.activity:
        lines += activity_tables(args.activity, args.report, args.period)
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power breakdown: {seen} instances, {whole[-1] * 1e3:.3f} mW, report in {args.out}")


def activity_tables(path, report_path, period):
    """Duty of each clock gate's enable and of each macro's enables over the power window."""
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    duty = {}
    for line in open(path):
        match = pattern.match(line)
        if match:
            duty[match.group(1).replace("\\", "")] = float(match.group(3))
    if not duty:
        sys.exit(f"power breakdown: no activity read from {path}")
    cycles = None
    if report_path:
        figures = json.load(open(report_path)).get("figures", {})
        if "workload_ns" not in figures:
            sys.exit(f"power breakdown: workload_ns is not in {report_path}")
        cycles = float(figures["workload_ns"]) / period
    lines = ["", f"{'macro enable (share of the window)':<40} {'A_MEN':>7} {'A_REN':>7} {'A_WEN':>7} {'reads':>8}"]
    macros = sorted({name.rsplit(".", 1)[0] for name in duty if re.search(r"\.u_macro\.A_MEN$", name)})
    if not macros:
        sys.exit("power breakdown: no macro enable in the activity")
    for macro in macros:
        values = [duty.get(f"{macro}.A_{pin}") for pin in ("MEN", "REN", "WEN")]
        if None in values:
            sys.exit(f"power breakdown: {macro} lacks an enable's activity")
        reads = f"{values[1] * cycles:>8.0f}" if cycles else f"{'':>8}"
        lines.append(f"{macro:<40} " + " ".join(f"{value:>7.4f}" for value in values) + " " + reads)
    lines += ["", f"{'clock gate enable (share of the window)':<60} {'GATE':>7}"]
    gates = sorted(name for name in duty if name.endswith(".GATE"))
    if not gates:
        sys.exit("power breakdown: no clock gate enable in the activity")
    for gate in gates:
        lines.append(f"{gate[:-5]:<60} {duty[gate]:>7.4f}")
    if cycles:
        lines += ["", f"power window: {cycles:.0f} cycles of {period} ns"]
    return lines


if __name__ == "__main__":
    main()
