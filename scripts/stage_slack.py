#!/usr/bin/env python3
"""Setup slack by pipeline stage and path group, and the worst path of each split into its parts."""

import argparse
import csv
import re
import sys

from stage_balance import read_clock, stage_of

GROUPS = ["v1", "v2", "v3", "v4", "v5", "m1", "m2", "m3", "m4", "issue and sequencer", "port paths",
          "macro inputs", "clock gates", "resets", "other"]
MACRO_PIN = re.compile(r"^u_(bank[0-3]|cur[01]|coef|cmd)\.u_\w+/[A-Z]_")
ISSUE = re.compile(r"(?:^|[./])(issue_|u_sequencer\.|sinit|search_reset)")


def group_of(endpoint, startpoint):
    if "/" not in endpoint or "/" not in startpoint:
        return "port paths"
    if MACRO_PIN.match(endpoint):
        return "macro inputs"
    if endpoint.endswith("/GATE") or ".u_cell/" in endpoint:
        return "clock gates"
    if endpoint.endswith("/RESET_B"):
        return "resets"
    register = endpoint.rsplit("/", 1)[0]
    stage = stage_of(register, r"(?:^|[./])out_data\b")
    if stage:
        return stage
    if ISSUE.search(register):
        return "issue and sequencer"
    return "other"


def read_endpoints(path):
    print(f"stage slack: reading {path}")
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path}: no endpoint")
    for row in rows:
        for key in ("slack_ns", "arrival_ns", "required_ns"):
            row[key] = float(row[key])
        row["group"] = group_of(row["endpoint"], row["startpoint"])
    return rows


OUTPUT_PIN = re.compile(r"/(X|Y|Q|Q_N|GCLK|[AB]_DOUT\[\d+\])$")
ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def split_paths(path):
    """Launch clock, cells, wires and capture clock of each full path in a report_checks file.

    The launch clock ends at the starting register's or macro's clock pin, and an input port's start takes
    its input delay as launch. In the data part an output pin's delay is its cell's arc and an input pin's
    is the wire to it."""
    splits = {}
    text = open(path).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE)
        if not start or not end:
            continue
        start_name = start.group(1)
        launch = capture = cells = wires = crpr = 0.0
        setup = None
        part = "launch"
        for line in block.splitlines():
            if "data arrival time" in line:
                part = "capture"
                continue
            pessimism = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism", line)
            if pessimism:
                crpr = float(pessimism.group(1))
                continue
            library = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time", line)
            if library:
                setup = float(library.group(1))
                continue
            delay_only = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock|input external delay)", line)
            row = ROW.match(line)
            if part == "launch" and delay_only:
                launch += float(delay_only.group(1))
                continue
            if not row:
                continue
            delay, pin, kind = float(row.group(1)), row.group(3), row.group(4)
            if part == "launch":
                if pin.startswith(start_name + "/"):
                    launch += delay
                    part = "data"
                elif pin == start_name:
                    # An input port: its wire belongs to the data part
                    wires += delay
                    part = "data"
                else:
                    launch += delay
                continue
            if part == "data":
                if OUTPUT_PIN.search(pin):
                    cells += delay
                else:
                    wires += delay
                continue
            capture += delay
        splits[end.group(1)] = {"launch": launch, "cells": cells, "wires": wires, "capture": capture, "crpr": crpr,
                                "setup": setup if setup is not None else float("nan")}
    if not splits:
        raise SystemExit(f"{path}: no full path")
    return splits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoints.tsv of scripts/stage_paths.tcl")
    parser.add_argument("--sdc", required=True, help="the mode's SDC, for the period")
    parser.add_argument("--paths", help="paths.rpt of scripts/stage_paths.tcl, for the split of the worst paths")
    parser.add_argument("--worst-list", help="write the worst endpoint of each group here, for a second run")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()

    _, period, uncertainty = read_clock(args.sdc)
    rows = read_endpoints(args.endpoints)
    print(f"stage slack: {len(rows)} endpoints, period {period} ns")

    lines = [f"period {period} ns, setup uncertainty {uncertainty} ns", "",
             f"{'group':20} {'ends':>5} {'failing':>7} {'worst':>7} {'tns':>8}  worst endpoint"]
    worst = {}
    for group in GROUPS:
        members = [row for row in rows if row["group"] == group]
        if not members:
            lines.append(f"{group:20} {0:>5} {'-':>7} {'-':>7} {'-':>8}  none")
            continue
        low = min(members, key=lambda row: row["slack_ns"])
        worst[group] = low
        failing = [row for row in members if row["slack_ns"] < 0]
        total = sum(row["slack_ns"] for row in failing)
        lines.append(f"{group:20} {len(members):>5} {len(failing):>7} {low['slack_ns']:7.3f} {total:8.3f}  "
                     f"{low['endpoint']} from {low['startpoint']}")
    failing = [row for row in rows if row["slack_ns"] < 0]
    lines.append(f"{'all':20} {len(rows):>5} {len(failing):>7} {min(r['slack_ns'] for r in rows):7.3f} "
                 f"{sum(r['slack_ns'] for r in failing):8.3f}")

    if args.worst_list:
        with open(args.worst_list, "w") as handle:
            for group in GROUPS:
                if group in worst:
                    handle.write(worst[group]["endpoint"] + "\n")

    if args.paths:
        splits = split_paths(args.paths)
        lines += ["", f"{'group':20} {'slack':>7} {'launch':>7} {'cells':>7} {'wires':>7} {'capture':>8} {'crpr':>6} "
                  f"{'setup':>6}"]
        for group in GROUPS:
            if group not in worst:
                continue
            endpoint = worst[group]["endpoint"]
            split = splits.get(endpoint, splits.get(endpoint.rsplit("/", 1)[0]))
            if split is None:
                raise SystemExit(f"{args.paths}: no full path to {worst[group]['endpoint']}")
            lines.append(f"{group:20} {worst[group]['slack_ns']:7.3f} {split['launch']:7.3f} {split['cells']:7.3f} "
                         f"{split['wires']:7.3f} {split['capture']:8.3f} {split['crpr']:6.3f} {split['setup']:6.3f}")
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
