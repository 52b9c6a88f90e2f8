#!/usr/bin/env python3
"""Clock insertion delay and skew at the registers, clock gates and macros."""

import argparse
import csv
import statistics
import sys

CORNERS = [("late_slow_ns", "slow, late"), ("early_fast_ns", "fast, early")]


def kind(row):
    master = row["master"]
    if master.startswith("RM_"):
        return "macro" if row["pin"].endswith("/A_CLK") else None
    if "slgcp" in master:
        return "gate"
    return "register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="clock_arrival.tsv from flow/clock_report.tcl")
    parser.add_argument("--max-insertion", type=float, required=True, help="largest insertion delay at the slow corner, ns")
    parser.add_argument("--max-skew", type=float, required=True, help="largest spread of register arrivals, ns")
    parser.add_argument("--macro-offset", type=float, required=True, help="largest macro distance from the register mean, ns")
    parser.add_argument("--out", help="report to write")
    args = parser.parse_args()

    print(f"clock report: reading {args.arrivals}")
    rows = [row for row in csv.DictReader(open(args.arrivals), delimiter="\t") if kind(row)]
    if not rows:
        print("clock report: MISS no clock pins in the file")
        return 1

    lines = ["Clock arrivals (ns)", "", "corner        kind      pins     min    mean     max  spread"]
    misses = []
    for column, title in CORNERS:
        values = {}
        for row in rows:
            text = row[column]
            if text in ("", "None", "nan"):
                misses.append(f"{row['pin']} has no arrival at {title}")
                continue
            values.setdefault(kind(row), []).append((float(text), row["pin"]))
        for group in ("register", "gate", "macro"):
            figures = sorted(values.get(group, []))
            if not figures:
                misses.append(f"no {group} clock pin timed at {title}")
                continue
            numbers = [value for value, _ in figures]
            lines.append(f"{title:12}  {group:8} {len(numbers):5d} {numbers[0]:7.3f} {statistics.mean(numbers):7.3f} "
                         f"{numbers[-1]:7.3f} {numbers[-1] - numbers[0]:7.3f}")
        registers = [value for value, _ in values.get("register", [])]
        if not registers:
            continue
        spread = max(registers) - min(registers)
        if spread > args.max_skew:
            misses.append(f"register skew {spread:.3f} ns at {title}, limit {args.max_skew}")
        mean = statistics.mean(registers)
        for value, pin in values.get("macro", []):
            if abs(value - mean) > args.macro_offset:
                misses.append(f"{pin} is {value - mean:+.3f} ns from the register mean at {title}, "
                              f"limit {args.macro_offset}")
        if column == "late_slow_ns":
            insertion = max(value for group in values.values() for value, _ in group)
            if insertion > args.max_insertion:
                misses.append(f"insertion delay {insertion:.3f} ns at {title}, limit {args.max_insertion}")

    lines.append("")
    lines.append(f"limits: insertion {args.max_insertion} ns at the slow corner, register skew {args.max_skew} ns, "
                 f"macros within {args.macro_offset} ns of the register mean")
    lines.extend(f"MISS {miss}" for miss in misses)
    lines.append("PASS" if not misses else f"FAIL: {len(misses)} misses")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
