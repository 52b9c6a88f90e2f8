#!/usr/bin/env python3
"""Layout settings of a design file"""

import argparse
import json
import re
import sys


def read_base(path):
    names = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", open(path).read(), re.M):
        names[match.group(1)] = match.group(2)
    return names


def tcl_value(value):
    if isinstance(value, list):
        return "{" + " ".join(str(item) for item in value) + "}"
    if value is None or value == "":
        return "{}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file; its flow.settings replace values of the settings file")
    parser.add_argument("--base", default="flow/settings.tcl", help="the flow's settings")
    parser.add_argument("--out", help="Tcl file of the replaced values to write")
    parser.add_argument("--get", help="print one setting's value as the layout sees it")
    args = parser.parse_args()

    base = read_base(args.base)
    design = json.load(open(args.design))
    settings = (design.get("flow") or {}).get("settings") or {}

    # Accept only names that the flow already sets
    unknown = sorted(name for name in settings if name not in base)
    if unknown:
        sys.exit(f"{args.design}: flow.settings names {', '.join(unknown)}, which {args.base} does not set")

    if args.out:
        lines = [f"# Layout settings of {args.design}, written by scripts/design_settings.py; do not edit"]
        lines += [f"set {name} {tcl_value(value)}" for name, value in settings.items()]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"{args.out}: {len(settings)} settings of {args.design}")
    if args.get:
        if args.get not in base:
            sys.exit(f"{args.base} does not set {args.get}")
        value = tcl_value(settings[args.get]) if args.get in settings else base[args.get]
        print(value.strip("{}"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
