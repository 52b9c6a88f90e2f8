#!/usr/bin/env python3
"""Hand-off SDC of one mode at one corner, with the mean clock arrival written in as a number."""

import argparse
import re
import sys

SIGNOFF_SOURCE = re.compile(r"^source\s+\S*/sdc\.tcl\s*$")
OUTSIDE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+([\d.]+)\s+(.+)$")
TREE_CONDITION = re.compile(r"^if\s+\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s+\{\s*$")
PERIOD_LINE = re.compile(r"^set\s+period\s+\[expr\s+\{\[info exists ::env\(PERIOD\)\] \? \$::env\(PERIOD\) : ([\d.]+)\}\]\s*$")
SIGNOFF_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff|clock_tree_built")


def read_arrival(path):
    """The mean arrival in ns from a file that holds that number alone."""
    words = open(path).read().split()
    if len(words) != 1:
        raise SystemExit(f"{path}: expected one number, found {len(words)} words")
    try:
        return float(words[0])
    except ValueError:
        raise SystemExit(f"{path}: '{words[0]}' is not a number")


def convert(lines, source, period=None):
    """The body of the hand-off SDC, or an error for any line that needs the sign-off installation."""
    body = []
    variables = {}
    clock_period = None
    index = 0
    while index < len(lines):
        line = lines[index].rstrip("\n")
        number = index + 1
        index += 1

        # Drop the sign-off procedures
        if SIGNOFF_SOURCE.match(line):
            continue

        # Write the grade's period in place of the choice by PERIOD, with the comment that explains it
        match = PERIOD_LINE.match(line)
        if match:
            clock_period = period if period is not None else match.group(1)
            while body and body[-1].startswith("#") and "PERIOD" in body[-1]:
                body.pop()
            continue
        if "$period" in line:
            if clock_period is None:
                raise SystemExit(f"{source}:{number}: $period is used before the period line")
            line = line.replace("$period", clock_period)

        # Propagate the clock unconditionally, because the layout is routed
        if TREE_CONDITION.match(line):
            inner = []
            while index < len(lines) and lines[index].strip() != "}":
                inner.append(lines[index].strip())
                index += 1
            if index == len(lines) or inner != ["set_propagated_clock [all_clocks]"]:
                raise SystemExit(f"{source}:{number}: unexpected block under the clock-tree condition")
            index += 1
            body.append("set_propagated_clock [all_clocks]")
            continue

        # Replace the reference to the mean arrival by the clock alone
        match = OUTSIDE.match(line)
        if match:
            variables[match.group(1)] = match.group(2)
            continue

        # Count port delays from the clock port, plus the arrival for inputs and minus it for outputs
        match = PORT_DELAY.match(line)
        if match:
            command, variable, side, budget, ports = match.groups()
            if variable not in variables:
                raise SystemExit(f"{source}:{number}: ${variable} is not set from at_mean_arrival")
            sign = "+" if command == "set_input_delay" else "-"
            delay = f"[expr {{{budget} {sign} $clock_arrival}}]"
            body.append(f"{command} -clock {variables[variable]} {side} {delay} {ports}")
            continue

        # Refuse anything else that reads those procedures or their result
        if SIGNOFF_WORDS.search(line) or any(re.search(rf"\${name}\b", line) for name in variables):
            raise SystemExit(f"{source}:{number}: the line needs the sign-off installation: {line.strip()}")
        body.append(line)
    if not variables:
        raise SystemExit(f"{source}: no 'set NAME [at_mean_arrival CLOCK]' line")
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's SDC, which sources the sign-off installation's sdc.tcl")
    parser.add_argument("--mode", required=True, help="mode name, for the header")
    parser.add_argument("--corner", required=True, help="corner name, for the header")
    parser.add_argument("--arrival", required=True, help="file with the mean clock arrival at this corner, in ns")
    parser.add_argument("--layout", required=True, help="the layout that was measured, for the header")
    parser.add_argument("--period", help="clock period of the grade in ns, in place of the SDC's default")
    parser.add_argument("--out", required=True, help="hand-off SDC to write")
    args = parser.parse_args()

    arrival = read_arrival(args.arrival)
    print(f"{args.mode}, {args.corner} corner: mean clock arrival {arrival:.4f} ns")
    lines = open(args.sdc).readlines()
    body = convert(lines, args.sdc, args.period)

    # Drop the source file's title, which the header replaces
    if body and body[0].startswith("#"):
        body.pop(0)
    while body and not body[0].strip():
        body.pop(0)

    header = [
        f"# vpa hand-off constraints, {args.mode} mode, {args.corner} corner"
        + (f", {args.period} ns clock" if args.period else ""),
        f"# Generated by scripts/handoff_sdc.py (make handoff) from {args.sdc} and the mean clock arrival",
        f"# at the registers of {args.layout}, measured with that SDC at this corner.",
        "# Port budgets count from that arrival: an input delay is the budget plus the arrival, an output",
        "# delay the budget less it. The file needs no sign-off installation.",
        "",
        "# Mean clock arrival at the registers (ns)",
        f"set clock_arrival {arrival:.4f}",
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    print(f"written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
