#!/usr/bin/env python3
"""Logical fan-out of the registers that feed more than one lane or motion unit."""

import argparse
import re
import sys
from collections import defaultdict, deque

from check_floorplan import read_def, read_lefs

REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
FLOP = re.compile(r"sg13g2_s?df")
UNIT = re.compile(r"^((?:lane|motion)_slice\\?\[(\d+)\\?\])\.")

# Clock, reset and scan pins are not followed: the tree, the reset and the chains reach every unit.
SKIPPED_PINS = {"CLK", "RESET_B", "SCD", "SCE"}


def unit_of(instance):
    match = UNIT.match(instance)
    if not match:
        return None
    return match.group(1).replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--limit", type=int, default=32, help="most sinks that a broadcast register may drive")
    parser.add_argument("--worst", type=int, default=10, help="registers to list")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    print(f"reading {len(args.lef)} LEF files")
    _, masters = read_lefs(args.lef)
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    components = design["components"]

    # Index drivers and loads of every net
    direction = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            sys.exit(f"no LEF for {component['master']}")
        direction[name] = master["pins"]
    driver = {}
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                loads[net].append((instance, pin))
                continue
            if direction[instance].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
                inputs[instance].append((pin, net))

    # Find the units and the registers behind each, back through logic up to registers and macros
    units = sorted({unit_of(name) for name in components} - {None})
    if not units:
        sys.exit("no lane_slice or motion_slice instances in the DEF")
    print(f"  {len(units)} units: {', '.join(units)}")
    reached = defaultdict(set)
    for unit in units:
        seen_nets = set()
        queue = deque(net for name in components if unit_of(name) == unit
                      for pin, net in inputs[name] if pin not in SKIPPED_PINS)
        while queue:
            net = queue.popleft()
            if net in seen_nets or net not in driver:
                continue
            seen_nets.add(net)
            instance, _ = driver[net]
            master = components[instance]["master"]
            if FLOP.match(master):
                reached[instance].add(unit)
            elif not masters[master]["block"]:
                queue.extend(net for pin, net in inputs[instance] if pin not in SKIPPED_PINS)
    broadcast = sorted(name for name, found in reached.items() if len(found) > 1)
    print(f"  {len(broadcast)} registers reach more than one unit")
    if not broadcast:
        sys.exit("no broadcast register found, so the units were not traced")

    # Count each broadcast register's sinks through buffers and inverters
    def sinks(net):
        count = 0
        for instance, pin in loads[net]:
            if instance != "PIN" and REPEATER.match(components[instance]["master"]):
                for output_pin, kind in direction[instance].items():
                    if kind == "OUTPUT":
                        count += sum(sinks(next_net) for next_net in nets_of[(instance, output_pin)])
            else:
                count += 1
        return count

    nets_of = defaultdict(list)
    for net, (instance, pin) in driver.items():
        nets_of[(instance, pin)].append(net)
    rows = []
    for name in broadcast:
        outputs = [pin for pin, kind in direction[name].items() if kind == "OUTPUT"]
        total = sum(sinks(net) for pin in outputs for net in nets_of[(name, pin)])
        rows.append((total, name, len(reached[name])))
    rows.sort(key=lambda row: (-row[0], row[1]))

    # Report the worst and the misses
    lines = [f"broadcast registers of {args.def_file}: {len(rows)}, limit {args.limit} sinks",
             f"{'sinks':>6} {'units':>5}  register"]
    lines += [f"{total:6d} {count:5d}  {name.replace(chr(92), '')}" for total, name, count in rows[:args.worst]]
    over = [row for row in rows if row[0] > args.limit]
    lines.append(f"{len(over)} registers over {args.limit} sinks, worst {rows[0][0]}")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("MISS" if over else "PASS")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
