#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist as written by the layout tool")
    parser.add_argument("output", help="copy to write")
    parser.add_argument("--top", required=True, help="module whose ports change")
    parser.add_argument("--port", nargs="+", required=True, help="output ports to remove")
    args = parser.parse_args()

    print(f"reading {args.netlist}")
    text = open(args.netlist).read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"ports {missing} are not ports of {args.top}")

    # Drop the names from the port list
    kept = [port for port in ports if port not in args.port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each removed output as a wire
    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)};", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
        print(f"  {port}: output made a wire")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
