#!/usr/bin/env python3
"""Worst setup slack of each pipeline stage and path group after each layout stage, one column a stage."""

import argparse
import os
import sys

from stage_slack import GROUPS, read_endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("columns", nargs="+", help="LABEL=FOLDER, each folder with the endpoints.tsv of a stage")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    columns = []
    for column in args.columns:
        label, _, folder = column.partition("=")
        if not folder:
            raise SystemExit(f"{column}: expected LABEL=FOLDER")
        rows = read_endpoints(os.path.join(folder, "endpoints.tsv"))
        worst = {}
        for row in rows:
            group = row["group"]
            worst[group] = min(worst.get(group, row["slack_ns"]), row["slack_ns"])
        worst["all"] = min(row["slack_ns"] for row in rows)
        worst["failing"] = sum(row["slack_ns"] < 0 for row in rows)
        columns.append((label, worst))

    width = max(9, max(len(label) for label, _ in columns) + 1)
    lines = [f"{'group':20}" + "".join(f"{label:>{width}}" for label, _ in columns)]
    for group in GROUPS + ["all"]:
        cells = []
        for _, worst in columns:
            cells.append(f"{worst[group]:{width}.3f}" if group in worst else f"{'-':>{width}}")
        lines.append(f"{group:20}" + "".join(cells))
    lines.append(f"{'failing endpoints':20}" + "".join(f"{worst['failing']:{width}d}" for _, worst in columns))
    for line in lines:
        print(line)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
