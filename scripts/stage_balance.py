#!/usr/bin/env python3
"""Worst path of each pipeline stage against the balance floor and the period."""

import argparse
import os
import re
import sys

STAGES = ["v1", "v2", "v3", "v4", "v5", "m1", "m2", "m3", "m4"]
FLOOR_SHARE = 0.55

ENDPOINT = re.compile(r"^(\S+)/(\w+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
PERIOD_DEFAULT = r"^set\s+period\s+\[expr\s+\{\[info exists ::env\(PERIOD\)\] \? \$::env\(PERIOD\) : ([\d.]+)\}\]\s*$"
GROUP = re.compile(r"^max_delay/setup group (\S+)")


def read_clock(sdc):
    """Period and setup uncertainty of the SDC's clock."""
    text = open(sdc).read()
    clock = re.search(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\$period|[\d.]+)", text)
    uncertainty = re.search(r"set_clock_uncertainty\s+-setup\s+([\d.]+)", text)
    if not clock or not uncertainty:
        raise SystemExit(f"{sdc}: no create_clock -name -period or set_clock_uncertainty -setup")
    period = clock.group(2)

    # Take a period set by variable from PERIOD, as sign-off passes it, or else from the SDC's default
    if period == "$period":
        default = re.search(PERIOD_DEFAULT, text, re.MULTILINE)
        if not default:
            raise SystemExit(f"{sdc}: the clock's period is $period, but no 'set period' line gives its default")
        period = os.environ.get("PERIOD", default.group(1))
    return clock.group(1), float(period), float(uncertainty.group(1))


def stage_of(register, last_stage_pattern):
    found = re.findall(r"(?:^|[./])(v[1-5]|m[1-4])_", register)
    if found:
        return found[-1]
    if re.search(last_stage_pattern, register):
        return "v5"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="endpoint report: report_checks -format end, setup, all endpoints")
    parser.add_argument("--sdc", required=True, help="the mode's SDC, for the period and uncertainty")
    parser.add_argument("--last-stage", default=r"(?:^|[./])out_data\b",
                        help="pattern of the register that ends stage V5 (default: out_data)")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    clock, period, uncertainty = read_clock(args.sdc)
    floor = FLOOR_SHARE * period
    print(f"clock {clock}: period {period} ns, setup uncertainty {uncertainty} ns, floor {floor:.3f} ns")
    print(f"reading {args.report}")

    worst = {}
    counts = dict.fromkeys(STAGES, 0)
    group = None
    lines = 0
    with open(args.report) as handle:
        for line in handle:
            heading = GROUP.match(line)
            if heading:
                group = heading.group(1)
                continue
            match = ENDPOINT.match(line.strip())
            if not match:
                continue
            lines += 1
            register, pin, cell, required, arrival, slack = match.groups()[:6]
            if group != clock or pin != "D":
                continue
            stage = stage_of(register, args.last_stage)
            if stage is None:
                continue
            required, arrival, slack = float(required), float(arrival), float(slack)
            # path from the launching edge to the capture, setup of the capturing flop included
            path = arrival + (period - uncertainty - required)
            counts[stage] += 1
            if stage not in worst or path > worst[stage][0]:
                worst[stage] = (path, arrival, slack, f"{register}/{pin}")
    print(f"{lines} endpoints read")
    if lines == 0:
        print("no endpoint lines in the report")
        return 1

    misses = 0
    table = [f"{'stage':6} {'ends':>5} {'path':>7} {'slack':>7}  {'floor':>6} {'period':>6}  verdict  worst endpoint"]
    for stage in STAGES:
        if stage not in worst:
            table.append(f"{stage.upper():6} {0:>5} {'-':>7} {'-':>7}  {floor:6.3f} {period:6.3f}  MISS     no endpoint found")
            misses += 1
            continue
        path, arrival, slack, endpoint = worst[stage]
        verdict = "PASS" if path >= floor and slack >= 0 else "MISS"
        misses += verdict == "MISS"
        table.append(f"{stage.upper():6} {counts[stage]:>5} {path:7.3f} {slack:7.3f}  {floor:6.3f} {period:6.3f}  "
                     f"{verdict:7}  {endpoint}")
    for line in table:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(table) + "\n")
    print(f"{len(STAGES) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
