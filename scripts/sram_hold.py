#!/usr/bin/env python3
"""Hold at the SRAM inputs"""

import argparse
import re
import sys


# Input pins of the macros that their Liberty gives no hold check, by base name
def unchecked_pins(paths):
    unchecked = None
    for path in paths:
        text = open(path).read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")", 1)[0].strip().strip('"')
            if not name.startswith("RM_"):
                continue
            inputs = set()
            checked = set()
            for match in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z_0-9]+)[^)]*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)",
                                     cell, re.S):
                base, body = match.group(1), match.group(2)
                if re.search(r"direction\s*:\s*\"?input", body):
                    inputs.add(base)
                if re.search(r"timing_type\s*:\s*\"?hold_(rising|falling)", body):
                    checked.add(base)
            if not inputs:
                sys.exit(f"{path}: no input pin read for {name}")
            pins = inputs - checked
            unchecked = pins if unchecked is None else unchecked & pins
    if unchecked is None:
        sys.exit("no macro cell in the Liberty files given")
    return unchecked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables of flow/sram_hold.tcl, one a mode and corner")
    parser.add_argument("--aim", type=float, required=True, help="least hold slack in ns at the aim's corner")
    parser.add_argument("--aim-corner", required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="modes that must each have both corners")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--untimed-modes", nargs="*", default=[],
                        help="modes whose case analysis may leave SRAM inputs untimed")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="the macros' Liberty views, whose pins without a hold check may stay untimed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    free = unchecked_pins(args.liberty)
    print(f"sram hold: macro inputs without a hold check in their Liberty: {' '.join(sorted(free)) or 'none'}")

    misses = []
    lines = []
    seen = set()

    # Read each table and find its worst pin
    for path in args.tables:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
        if not rows or rows[0] != ["mode", "corner", "pin", "slack_ns", "driver", "driver_cell"]:
            sys.exit(f"{path}: not a table of SRAM input hold")
        timed = []
        constant = []
        untimed = []
        unchecked = []
        for number, row in enumerate(rows[1:], 2):
            if len(row) != 6:
                sys.exit(f"{path}:{number}: cannot read '{chr(9).join(row)}'")
            mode, corner, pin, slack, driver, driver_cell = row
            seen.add((mode, corner))
            if slack == "untimed":
                if driver_cell.startswith("sg13g2_tie"):
                    constant.append(pin)
                elif pin.rsplit("/", 1)[-1].split("[")[0] in free:
                    unchecked.append(pin)
                elif mode in args.untimed_modes:
                    untimed.append(pin)
                else:
                    misses.append(f"{mode} {corner}: {pin} is untimed and driven by {driver} ({driver_cell}), not a tie")
                continue
            timed.append((float(slack), pin, driver))
        if not timed:
            misses.append(f"{path}: no timed SRAM input")
            continue
        timed.sort()
        least = 0.0 if corner != args.aim_corner else args.aim
        short = [item for item in timed if item[0] < least]
        worst = timed[0]
        lines.append(f"{mode:6} {corner:5} worst {worst[0]:+.3f} ns at {worst[1]} (from {worst[2]}), "
                     f"{len(timed)} timed pins, {len(constant)} on ties, {len(unchecked)} without a hold check, "
                     f"{len(untimed)} untimed by the mode, "
                     f"{len(short)} under {least:.2f} ns")
        print(f"sram hold: {lines[-1]}")
        for slack, pin, driver in short:
            misses.append(f"{mode} {corner}: {pin} hold slack {slack:+.3f} ns under {least:.2f} ns")

    # Ask for every mode at every corner
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in seen:
                misses.append(f"{mode} {corner}: no table")

    with open(args.out, "w") as report:
        report.write(f"Hold slack at the SRAM inputs, aim {args.aim:.2f} ns at the {args.aim_corner} corner\n")
        for line in lines:
            report.write(line + "\n")
        for miss in misses:
            report.write(f"MISS {miss}\n")
    for miss in misses:
        print(f"  MISS {miss}")
    if misses:
        print(f"SRAM HOLD FAIL: {len(misses)} misses")
        sys.exit(1)
    print(f"SRAM HOLD PASS: every SRAM input at least {args.aim:.2f} ns at the {args.aim_corner} corner")


if __name__ == "__main__":
    main()
