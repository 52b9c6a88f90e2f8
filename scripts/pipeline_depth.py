#!/usr/bin/env python3
"""Register depth of the vector and motion pipelines in a gate netlist."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "A_DOUT", "L_HI", "L_LO"}
DATA_PINS = {"D", "SCD"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,\s*\.|\s*$)", re.S)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [name.strip() for name in text.split(",") if name.strip()]


def read_netlist(path):
    body = open(path).read()
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        connections = {pin: split_nets(nets) for pin, nets in CONNECTION.findall(pins.strip())}
        instances.append((cell, name.strip(), connections))
    return instances


def is_flop(cell):
    return "dfrbp" in cell or "dfbbp" in cell


def depth(instances, source_cells, target_prefixes, excluded_prefixes=()):
    # Nets and the instances that read them
    readers = collections.defaultdict(list)
    for index, (cell, name, connections) in enumerate(instances):
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                readers[net].append((index, pin))

    # Breadth first by register count, from the macros' outputs
    best = {}
    queue = collections.deque()
    for cell, name, connections in instances:
        if cell in source_cells:
            for net in connections.get("A_DOUT", []):
                best.setdefault(net, 0)
                queue.append(net)
    found = {}
    while queue:
        net = queue.popleft()
        level = best[net]
        for index, pin in readers.get(net, []):
            cell, name, connections = instances[index]
            if cell.startswith("RM_") or "slgcp" in cell:
                continue
            if is_flop(cell):
                if pin not in DATA_PINS:
                    continue
                if any(name.lstrip("\\").startswith(prefix) for prefix in excluded_prefixes):
                    continue
                registers = level + 1
                if any(name.lstrip("\\").startswith(prefix) for prefix in target_prefixes):
                    found[name] = min(found.get(name, registers), registers)
                    continue
                step = 1
            else:
                registers = level
                step = 0
            for out_pin in OUTPUT_PINS:
                for out_net in connections.get(out_pin, []):
                    if out_net not in best or best[out_net] > level + step:
                        best[out_net] = level + step
                        if step:
                            queue.append(out_net)
                        else:
                            queue.appendleft(out_net)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist")
    parser.add_argument("--vector", type=int, required=True, help="specified vector latency in cycles")
    parser.add_argument("--motion", type=int, required=True, help="specified motion latency in cycles")
    parser.add_argument("--exclude", nargs="*", default=[],
                        help="prefixes of registers that hold no operation, such as the memory test's results")
    parser.add_argument("--out", help="file for the figures")
    args = parser.parse_args()

    print(f"pipeline depth: reading {args.netlist}")
    instances = read_netlist(args.netlist)
    print(f"pipeline depth: {len(instances)} instances")
    window = {"RM_IHPSG13_1P_256x64_c2_bm_bist"}
    current = {"RM_IHPSG13_1P_64x64_c2_bm_bist"}

    checks = [
        ("vector", window, ["u_east_port.v5_out["], args.vector),
        ("motion", window | current, ["u_comparator.m4_"], args.motion),
    ]
    lines = []
    misses = 0
    for label, sources, targets, specified in checks:
        found = depth(instances, sources, targets, args.exclude)
        if not found:
            print(f"pipeline depth: MISS {label}: no path from the memories reaches {targets[0]}*")
            misses += 1
            continue
        figures = sorted(set(found.values()))
        shortest = figures[0]
        verdict = "PASS" if shortest == specified else "MISS"
        if verdict == "MISS":
            misses += 1
        print(f"pipeline depth: {verdict} {label}: {len(found)} endpoints, shortest path through "
              f"{shortest} registers (specified {specified}), depths seen {figures}")
        lines.append(f"{label} latency {shortest} cycles")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{2 - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
