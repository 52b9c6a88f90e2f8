#!/usr/bin/env python3
"""Port-latency report: pipeline latencies from the testbench runs and port timing from static timing."""

import argparse
import glob
import json
import os
import re
import sys

from stage_balance import read_clock

SUMMARY = re.compile(r"^summary: (\d+) absolute and (\d+) relative latency checks")
MOTION = re.compile(r"^motion latency (\d+) cycles", re.I)


def read_constant(path, name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise SystemExit(f"{path}: no localparam {name}")
    return int(match.group(1))


def read_runs(folder):
    """Pass, absolute and relative latency checks and motion figures of each bench run log."""
    runs = {}
    for path in sorted(glob.glob(os.path.join(folder, "run.*.log"))):
        text = open(path).read().splitlines()
        name = os.path.basename(path)[4:-4]
        summary = [SUMMARY.match(line) for line in text]
        summary = [match for match in summary if match]
        runs[name] = {
            "passed": "BENCH PASS" in text and "BENCH FAIL" not in text,
            "absolute": int(summary[-1].group(1)) if summary else None,
            "relative": int(summary[-1].group(2)) if summary else None,
            "motion": [int(match.group(1)) for match in map(MOTION.match, text) if match],
        }
    return runs


OFFSET_TOLERANCE = 0.01


def read_arrival(path):
    """The mean register clock arrival in ns, the one number of a hand-off arrival file."""
    text = open(path).read().split()
    if len(text) != 1:
        raise SystemExit(f"{path}: not one number")
    try:
        return float(text[0])
    except ValueError:
        raise SystemExit(f"{path}: '{text[0]}' is not a number")


def read_ports(path):
    """The worst path of each port from the sections 'port NAME DIRECTION VALUE' followed by JSON."""
    ports = {}
    text = open(path).read()
    reference = None
    head = re.match(r"reference (\S+) (\S+) (\S+)\n", text)
    if head:
        reference = (head.group(1), float(head.group(2)), float(head.group(3)))
        text = text[head.end():]
    sections = re.split(r"^port (\S+) (\S+) (\S+)\n", text, flags=re.M)
    if sections[0].strip():
        raise SystemExit(f"{path}: text before the first port section")
    for name, direction, value, body in zip(sections[1::4], sections[2::4], sections[3::4], sections[4::4]):
        if direction not in ("input", "output"):
            continue
        checks = json.loads(body)["checks"]
        ports[name] = {"direction": direction, "constant": value in ("0", "1"), "path": checks[0] if checks else None}
    if not ports:
        raise SystemExit(f"{path}: no port sections")
    return ports, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="folder of the testbench run logs (run.NAME.log)")
    parser.add_argument("--testbench", required=True, help="testbench source, for its latency constants")
    parser.add_argument("--vector", type=int, required=True, help="specified vector latency in cycles")
    parser.add_argument("--motion", type=int, required=True, help="specified motion latency in cycles")
    parser.add_argument("--depth", help="pipeline depth report with a 'motion latency N cycles' line")
    parser.add_argument("--timing", required=True, help="port timing sections from the layout tool")
    parser.add_argument("--sdc", required=True, help="functional SDC, for the period and uncertainty")
    parser.add_argument("--budget", nargs="+", required=True, metavar="GROUP=PATTERN=NS",
                        help="port group, name pattern and delay budget, first match wins")
    parser.add_argument("--max-delay", nargs="*", default=[], help="ports bounded by set_max_delay alone")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports besides constants that may have no timed path")
    parser.add_argument("--mean-arrival", help="mean register clock arrival of the routed layout at the slow corner, "
                        "measured in a session of its own on the written and read-back extraction")
    parser.add_argument("--arrival-tolerance", type=float, default=0.01,
                        help="largest difference in ns between the reference register's arrival, midway between "
                        "early and late, and that mean")
    parser.add_argument("--stage", required=True, help="the layout that was timed, for the report")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    misses = []
    lines = ["Port latency", ""]

    # Pipeline latencies from the bench
    print(f"reading the bench runs in {args.bench}")
    runs = read_runs(args.bench)
    if not runs:
        raise SystemExit(f"no run logs in {args.bench}")
    failed = [name for name, run in runs.items() if not run["passed"]]
    unread = [name for name, run in runs.items() if run["absolute"] is None]
    absolute = sum(run["absolute"] or 0 for run in runs.values())
    relative = sum(run["relative"] or 0 for run in runs.values())
    checked = read_constant(args.testbench, "VECTOR_LATENCY")
    first_issue = read_constant(args.testbench, "FIRST_ISSUE")
    lines.append(f"Testbench runs read: {len(runs)} ({args.bench})")
    if failed:
        misses.append(f"bench runs failed: {failed}")
    if unread:
        misses.append(f"bench runs without a latency summary: {unread}")
    if checked != args.vector:
        misses.append(f"the testbench checks a vector latency of {checked}, not {args.vector}")
    if absolute == 0:
        misses.append("no beat had its arrival checked against the START edge")
    lines.append(f"vector  {checked} cycles, issue edge to out_data, specified {args.vector}: "
                 f"{absolute} beats arrived exactly at START + {first_issue} + slot + {checked}, "
                 f"{relative} more kept their spacing")
    motion = sorted({figure for run in runs.values() for figure in run["motion"]})
    source = "bench runs"
    if not motion and args.depth:
        print(f"reading {args.depth}")
        motion = [int(match.group(1)) for match in map(MOTION.match, open(args.depth).read().splitlines()) if match]
        source = "register depth of the netlist"
    if not motion:
        misses.append("no bench run or depth report gives the motion latency")
        lines.append(f"motion  not measured, specified {args.motion}")
    else:
        if motion != [args.motion]:
            misses.append(f"motion latency {motion} cycles, specified {args.motion}")
        lines.append(f"motion  {','.join(map(str, motion))} cycles, last SAD issue to comparator, "
                     f"specified {args.motion}, from the {source}")

    # Port timing by group
    print(f"reading {args.timing}")
    ports, reference = read_ports(args.timing)
    _, period, uncertainty = read_clock(args.sdc)
    groups = []
    for entry in args.budget:
        group, pattern, budget = entry.split("=")
        groups.append((group, re.compile(pattern), float(budget)))
    lines += ["", f"Port timing of {args.stage} (slow corner, period {period} ns, setup uncertainty {uncertainty} ns)",
              "Delay is the port's budget as applied, inside the time spent within the block.", "",
              f"{'group':<12} {'ports':>5} {'budget':>7} {'delay':>7} {'inside':>7} {'slack':>7}  worst port, path"]
    worst = {}
    untimed = []
    constants = []
    offsets = {}
    for name, port in sorted(ports.items()):
        path = port["path"]
        if path is None:
            if port["constant"]:
                constants.append(name)
                continue
            if not any(re.fullmatch(pattern, name) for pattern in args.untimed):
                misses.append(f"port {name} has no timed path")
            untimed.append(name)
            continue
        if name in args.max_delay:
            lines_max = f"{name}: set_max_delay path to {path['endpoint']}, slack {path['slack'] * 1e9:.3f} ns"
            worst.setdefault("max_delay", []).append(lines_max)
            continue
        group, budget = next(((group, budget) for group, pattern, budget in groups if pattern.fullmatch(name)),
                             (None, None))
        if group is None:
            misses.append(f"port {name} is in no group")
            continue
        arrival = path["data_arrival_time"] * 1e9
        slack = path["slack"] * 1e9
        if port["direction"] == "input":
            delay = path["source_path"][0]["arrival"] * 1e9
            inside = arrival - delay
            key = f"{group} in"
        else:
            delay = period - uncertainty - path["required_time"] * 1e9
            inside = arrival - path["source_path"][0]["arrival"] * 1e9
            key = f"{group} out"
        if reference is None and abs(delay - budget) > 0.01:
            misses.append(f"port {name} has a delay of {delay:.3f} ns, not its budget of {budget} ns")
        offsets.setdefault(port["direction"], []).append((delay - budget, name))
        if slack < 0:
            misses.append(f"port {name} misses by {-slack:.3f} ns")
        entry = worst.setdefault(key, {"ports": 0, "row": None})
        entry["ports"] += 1
        if entry["row"] is None or slack < entry["row"][3]:
            entry["row"] = (budget, delay, inside, slack, name, path["startpoint"], path["endpoint"])
    for key in sorted(worst):
        if key == "max_delay":
            continue
        budget, delay, inside, slack, name, start, end = worst[key]["row"]
        lines.append(f"{key:<12} {worst[key]['ports']:>5} {budget:7.3f} {delay:7.3f} {inside:7.3f} {slack:7.3f}"
                     f"  {name}, {start} to {end}")
    for text in worst.get("max_delay", []):
        lines.append(f"not budgeted, {text}")
    # On a routed layout the budgets count from the reference register's clock, so every input must sit
    # at one offset from its budget. Outputs are reported only, because each output path's required
    # time also takes the clock reconvergence credit that its register shares with the reference (0.05 ns
    # apart on release 2.0).
    if reference is not None:
        pin, late, early = reference
        lines.append(f"budgets count from the clock of {pin}, late {late:.3f} ns, early {early:.3f} ns")
        # The reference register is the one whose arrival, midway between early and late, lies nearest
        # the registers' mean, so that midway arrival must equal the mean that the hand-off measures on the
        # same layout's extraction; a timer without the wires times the tree early, and every port with it.
        if args.mean_arrival is None:
            misses.append("a routed layout was timed, but no mean register arrival was given to hold it to")
        else:
            mean = read_arrival(args.mean_arrival)
            middle = (late + early) / 2
            lines.append(f"mean register arrival on the written extraction {mean:.3f} ns, reference midway "
                         f"{middle:.3f} ns, difference {middle - mean:+.3f} ns (tolerance {args.arrival_tolerance:.3f} ns)")
            if abs(middle - mean) > args.arrival_tolerance:
                misses.append(f"the reference clock arrives at {middle:.3f} ns midway between early and late, the "
                              f"layout's mean register arrival is {mean:.3f} ns: the port timing is not on the "
                              f"layout's wires")
        for direction, values in sorted(offsets.items()):
            low, high = min(values), max(values)
            lines.append(f"{direction} ports: delay less budget {low[0]:+.3f} to {high[0]:+.3f} ns")
            if direction == "input" and high[0] - low[0] > OFFSET_TOLERANCE:
                misses.append(f"{direction} ports differ in how their budget is applied: {low[1]} "
                              f"{low[0]:+.3f} ns, {high[1]} {high[0]:+.3f} ns")
    lines.append(f"constant in this mode, so not timed: {' '.join(constants) if constants else 'none'}")
    lines.append(f"no timed path, and none expected: {' '.join(untimed) if untimed else 'none'}")

    # Write the report
    lines += [""] + [f"MISS {miss}" for miss in misses]
    lines.append(f"{'MISS' if misses else 'PASS'}: {len(misses)} misses")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {args.out}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
