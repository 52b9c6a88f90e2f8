#!/usr/bin/env python3
# Routed nets of an ECO spliced into the patched DEF

import argparse
import re


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name"""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if re.match(r"\s*NETS\s+\d+\s*;", line):
            inside = True
            continue
        if inside and re.match(r"\s*END\s+NETS", line):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match and name is None:
            name = match.group(1)
            start = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            name = None
    if not inside:
        raise SystemExit("splice_def: no NETS section")
    if name is not None:
        raise SystemExit("splice_def: net %s has no end" % name)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="patched DEF, whose changed nets have no wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = open(arguments.base).read().split("\n")
    routed = open(arguments.routed).read().split("\n")
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    # Take each changed net's whole entry, connections and wires, from the routing session
    replacements = {}
    for name in names:
        if name not in base_entries:
            raise SystemExit("splice_def: net %s is not in %s" % (name, arguments.base))
        if name not in routed_entries:
            raise SystemExit("splice_def: net %s is not routed in %s" % (name, arguments.routed))
        start, end = routed_entries[name]
        replacements[base_entries[name][0]] = (base_entries[name][1], routed[start:end + 1])

    out = []
    number = 0
    while number < len(base):
        if number in replacements:
            end, lines = replacements[number]
            out.extend(lines)
            number = end + 1
            continue
        out.append(base[number])
        number += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print("splice: %d nets taken from the routing session into %s" % (len(replacements), arguments.out))


if __name__ == "__main__":
    main()
