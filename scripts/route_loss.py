#!/usr/bin/env python3
"""Crossbar stage loss from global-route estimates to extracted wires, path by path and net by net"""

import argparse
import csv
import heapq
import re
import statistics
import sys

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
REGIONS = ("west", "macro", "channel", "array")
LONG_NET = 150.0


def fail(message):
    sys.exit(f"route loss: {message}")


def read_table(path, columns):
    print(f"route loss: reading {path}")
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        fail(f"{path} holds no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return rows


def read_paths(folder, name):
    paths = {}
    for row in read_table(f"{folder}/{name}_paths.tsv", ("rank", "slack", "launch", "capture", "pins")):
        for column in ("slack", "launch", "capture", "crpr", "setup", "arrival", "cells", "wires"):
            row[column] = float(row[column])
        paths[int(row["rank"])] = row
    points = {}
    for row in read_table(f"{folder}/{name}_points.tsv", ("rank", "pin", "kind", "net", "delay")):
        for column in ("delay", "arrival", "slew", "wire_cap", "pin_cap"):
            row[column] = float(row[column])
        points.setdefault(int(row["rank"]), []).append(row)
    for rank, path in paths.items():
        if [point["pin"] for point in points.get(rank, [])] != path["pins"].split(" "):
            fail(f"{folder}: points of path {rank} do not match its pins")
    return paths, points


def read_lengths(path):
    """Lengths by layer from report_wire_length -verbose -file"""
    print(f"route loss: reading {path}")
    lines = open(path).read().splitlines()
    header = lines[0].split()
    columns = {layer: header.index(f"{layer}_wl") for layer in LAYERS}
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header) or fields[0] not in ("grt:", "drt:"):
            fail(f"{path}: unread line: {line}")
        lengths[fields[header.index("net")].replace("\\", "")] = {
            "total": float(fields[header.index("total_wl")]),
            "vias": int(fields[header.index("#vias")]),
            **{layer: float(fields[column]) for layer, column in columns.items()},
        }
    if not lengths:
        fail(f"{path} holds no net")
    return lengths


def read_spef(path, wanted):
    """Wire capacitance and resistance from the driver to each load of the wanted nets"""
    print(f"route loss: reading {path}")
    names = {}
    nets = {}
    section = None
    net = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*NAME_MAP":
            section = "map"
        elif key == "*D_NET":
            name = names.get(fields[1], fields[1])
            net = {"cap": float(fields[2]) * 1e3, "nodes": {}, "edges": [], "driver": None, "loads": []} \
                if name in wanted else None
            if net is not None:
                nets[name] = net
            section = "net"
        elif net is None or section == "map":
            if section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1].replace("\\", "")
        elif key == "*CONN":
            section = "conn"
        elif key == "*CAP":
            section = "cap"
        elif key == "*RES":
            section = "res"
        elif key == "*END":
            net = None
        elif section == "conn" and key in ("*I", "*P"):
            node = fields[1]
            if fields[2] == "O":
                net["driver"] = node
            else:
                net["loads"].append(node)
        elif section == "cap" and len(fields) == 3:
            net["nodes"][fields[1]] = net["nodes"].get(fields[1], 0.0) + float(fields[2]) * 1e3
        elif section == "cap" and len(fields) == 4:
            net["nodes"][fields[1]] = net["nodes"].get(fields[1], 0.0) + float(fields[3]) * 1e3
        elif section == "res" and len(fields) == 4:
            net["edges"].append((fields[1], fields[2], float(fields[3])))
    for name in wanted:
        if name not in nets:
            fail(f"{path} lacks net {name}")

    # Walk each wire from its driver along the least resistance to every load
    for name, net in nets.items():
        if net["driver"] is None:
            fail(f"{path}: net {name} has no driver")
        graph = {}
        for a, b, ohms in net["edges"]:
            graph.setdefault(a, []).append((b, ohms))
            graph.setdefault(b, []).append((a, ohms))
        resistance = {net["driver"]: 0.0}
        queue = [(0.0, net["driver"])]
        while queue:
            ohms, node = heapq.heappop(queue)
            if ohms > resistance[node]:
                continue
            for other, step in graph.get(node, []):
                if ohms + step < resistance.get(other, float("inf")):
                    resistance[other] = ohms + step
                    heapq.heappush(queue, (ohms + step, other))
        net["pins"] = {}
        for load in net["loads"]:
            pin = "/".join(names.get(part, part) for part in load.split(":"))
            if load not in resistance:
                fail(f"{path}: load {pin} of net {name} has no wire to its driver")
            net["pins"][pin] = resistance[load]
    return nets


def read_guides(path, wanted, grid, region, units):
    """Guide length by layer and region, centre to centre of the end gcells"""
    print(f"route loss: reading {path}")
    lengths = {}
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                name = fields[0] if fields[0] in wanted else None
            elif name and len(fields) == 5:
                x1, y1, x2, y2 = (int(value) / units for value in fields[:4])
                width, height = x2 - x1, y2 - y1
                if max(width, height) <= grid + 0.01:
                    continue
                if width > height:
                    segment = ((x1 + grid / 2, (y1 + y2) / 2), (x2 - grid / 2, (y1 + y2) / 2))
                else:
                    segment = (((x1 + x2) / 2, y1 + grid / 2), ((x1 + x2) / 2, y2 - grid / 2))
                add_segment(lengths.setdefault(name, {}), fields[4], segment, region)
    return lengths


def read_routes(path, wanted):
    """Routed wire segments of the wanted nets from the DEF, by layer"""
    print(f"route loss: reading {path}")
    segments = {}
    macros = []
    units = None
    name = None
    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[0] == "COMPONENTS":
                section = "components"
            elif fields[0] == "NETS":
                section = "nets"
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and fields[0] == "-" and fields[2].startswith("RM_"):
                where = point.search(line)
                macros.append((fields[2], float(where.group(1)) / units, float(where.group(2)) / units))
            elif section == "nets" and fields[0] == "-":
                name = fields[1] if fields[1] in wanted else None
            elif section == "nets" and name and fields[0] in ("+", "NEW"):
                words = line.replace("+ ROUTED", "NEW").replace("+ FIXED", "NEW").split()
                if words[0] != "NEW" or "RECT" in words:
                    continue
                layer = words[1]
                corners = point.findall(line)
                for start, end in zip(corners, corners[1:]):
                    x1, y1 = float(start[0]) / units, float(start[1]) / units
                    x2 = x1 if end[0] == "*" else float(end[0]) / units
                    y2 = y1 if end[1] == "*" else float(end[1]) / units
                    segments.setdefault(name, []).append((layer, (x1, y1), (x2, y2)))
    if not units or not macros:
        fail(f"{path} gives no units or places no macro")
    return segments, macros, units


def macro_boxes(macros, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    boxes = []
    for master, x, y in macros:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        boxes.append((x, y, x + width, y + height))
    return boxes


def add_segment(lengths, layer, segment, region):
    (x1, y1), (x2, y2) = segment
    steps = max(1, int(max(abs(x2 - x1), abs(y2 - y1)) / 2.0))
    piece = (abs(x2 - x1) + abs(y2 - y1)) / steps
    for step in range(steps):
        x = x1 + (x2 - x1) * (step + 0.5) / steps
        y = y1 + (y2 - y1) * (step + 0.5) / steps
        key = (layer, region(x, y))
        lengths[key] = lengths.get(key, 0.0) + piece


def region_finder(boxes):
    west = min(box[0] for box in boxes)
    east = max(box[2] for box in boxes if box[0] - west < 1.0)

    def region(x, y):
        if x < west:
            return "west"
        if x > east:
            return "array"
        for x1, y1, x2, y2 in boxes:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return "macro"
        return "channel"

    return region


def resistance(wires, net, pin, side):
    if pin not in wires[net]["pins"]:
        fail(f"the {side} gives net {net} no wire to {pin}")
    return wires[net]["pins"][pin]


def driver_strength(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="route_loss.tcl folder of the global-route database")
    parser.add_argument("--extracted", required=True, help="route_loss.tcl folder of the routed database")
    parser.add_argument("--guides", required=True, help="guide file of the global-route stage")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for the macro outlines")
    parser.add_argument("--cells-before", help="stage_timing.tcl table of the clock tree stage, for resized drivers")
    parser.add_argument("--routed-table", default="worst",
                        help="tables of the routed folder: worst, or same for paths timed again on another route")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--detail", type=int, default=1, help="paths listed net by net")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both sides: the routed worst paths, and the same pins timed on the estimate
    routed, routed_points = read_paths(args.extracted, args.routed_table)
    estimated, estimated_points = read_paths(args.estimate, "same")
    own, _ = read_paths(args.estimate, "worst")
    if any(estimated.get(rank, {}).get("pins") != path["pins"] for rank, path in routed.items()):
        fail("the estimate folder did not time the routed paths through their pins")
    ends_routed = {row["pin"]: float(row["slack"]) for row in read_table(f"{args.extracted}/endpoints.tsv", ("pin",))}
    ends_estimated = {row["pin"]: float(row["slack"]) for row in read_table(f"{args.estimate}/endpoints.tsv", ("pin",))}
    if sorted(ends_routed) != sorted(ends_estimated):
        fail("the two folders hold other crossbar endpoints")

    nets = sorted({point["net"] for points in routed_points.values() for point in points})
    guides_reported = read_lengths(f"{args.estimate}/guides.txt")
    routes_reported = read_lengths(f"{args.extracted}/routes.txt")
    wires_estimated = read_spef(f"{args.estimate}/wires.spef", set(nets))
    wires_extracted = read_spef(f"{args.extracted}/wires.spef", set(nets))
    segments, macros, units = read_routes(args.def_file, set(nets))
    region = region_finder(macro_boxes(macros, args.lef))
    guide_regions = read_guides(args.guides, set(nets), args.gcell, region, units)
    route_regions = {}
    for name, pieces in segments.items():
        for layer, start, end in pieces:
            add_segment(route_regions.setdefault(name, {}), layer, (start, end), region)
    for name in nets:
        if name not in guides_reported or name not in routes_reported:
            fail(f"net {name} lacks its guide or routed length")
    before = {}
    if args.cells_before:
        for row in open(args.cells_before):
            fields = row.rstrip("\n").split("\t")
            if fields[0] == "cell":
                before[fields[1]] = fields[2]
        if not before:
            fail(f"{args.cells_before} holds no cell")

    out = [f"# {args.title}", ""]

    # Endpoints
    losses = [ends_estimated[pin] - ends_routed[pin] for pin in ends_routed]
    worst_estimated = min(ends_estimated.values())
    worst_routed = min(ends_routed.values())
    out += ["Crossbar endpoints (ns)", "",
            "| endpoints | worst, estimate | worst, extracted | loss mean | loss median | loss min | loss max |"
            " within 0.1 ns of worst, estimate / extracted |",
            "|---:|---:|---:|---:|---:|---:|---:|---:|",
            f"| {len(losses)} | {worst_estimated:.3f} | {worst_routed:.3f} | {statistics.mean(losses):.3f} | "
            f"{statistics.median(losses):.3f} | {min(losses):.3f} | {max(losses):.3f} | "
            f"{sum(value < worst_estimated + 0.1 for value in ends_estimated.values())} / "
            f"{sum(value < worst_routed + 0.1 for value in ends_routed.values())} |", ""]
    shared = len({path["end"] for path in own.values()} & {path["end"] for path in routed.values()})
    out += [f"The estimate's own 20 worst endpoints share {shared} with the routed 20; its worst path ends at "
            f"`{own[1]['end']}` ({own[1]['slack']:.3f} ns).", ""]

    # Paths
    keys = ("launch", "capture", "cells", "wires", "setup")
    out += ["Worst routed paths, each timed through the same pins on both wires, estimate / extracted (ns)", "",
            "| # | endpoint | startpoint | slack | loss | launch | capture | cells | wires | setup |",
            "|---:|---|---|---:|---:|---:|---:|---:|---:|---:|"]
    totals = {key: [] for key in ("loss", "launch", "capture", "cells", "wires", "setup", "crpr")}
    sums = {key: [0.0, 0.0] for key in keys + ("slack",)}
    for rank in sorted(routed):
        after, was = routed[rank], estimated[rank]
        for key in ("launch", "capture", "cells", "wires", "setup", "crpr"):
            totals[key].append(after[key] - was[key])
        totals["loss"].append(was["slack"] - after["slack"])
        for key in sums:
            sums[key][0] += was[key]
            sums[key][1] += after[key]
        pairs = " | ".join(f"{was[key]:.3f} / {after[key]:.3f}" for key in keys)
        out.append(f"| {rank} | `{after['end'].replace('$_DFF_PP0_/D', '')}` | "
                   f"`{after['start'].replace('$_DFF_PP0_/Q', '')}` | {was['slack']:.3f} / {after['slack']:.3f} | "
                   f"{was['slack'] - after['slack']:.3f} | {pairs} |")
    count = len(routed)
    pairs = " | ".join(f"{sums[key][0] / count:.3f} / {sums[key][1] / count:.3f}" for key in keys)
    out += [f"| | mean | | {sums['slack'][0] / count:.3f} / {sums['slack'][1] / count:.3f} | "
            f"{statistics.mean(totals['loss']):.3f} | {pairs} |", ""]

    # Stages: each driver's cell delay and the wire to the next pin, charged to the net it drives
    stage_rows = []
    for rank in sorted(routed):
        after, was = routed_points[rank], estimated_points[rank]
        for index in range(0, len(after) - 1, 2):
            driver, load = after[index], after[index + 1]
            driver_was, load_was = was[index], was[index + 1]
            if driver["kind"] != "cell" or load["kind"] != "wire" or driver["net"] != load["net"]:
                fail(f"path {rank} does not alternate cells and wires at {driver['pin']}")
            name = driver["net"]
            instance = driver["pin"].rsplit("/", 1)[0]
            stage_rows.append({
                "rank": rank, "net": name, "driver": driver["cell"], "instance": instance,
                "load": load["pin"], "fanout": driver["fanout"],
                "cell_est": driver_was["delay"], "cell_ext": driver["delay"],
                "wire_est": load_was["delay"], "wire_ext": load["delay"],
                "slew_est": load_was["slew"], "slew_ext": load["slew"],
                "r_est": resistance(wires_estimated, name, load["pin"], "estimate"),
                "r_ext": resistance(wires_extracted, name, load["pin"], "extraction"),
                "c_est": wires_estimated[name]["cap"], "c_ext": wires_extracted[name]["cap"],
                "guide": guides_reported[name], "route": routes_reported[name],
            })
    for row in stage_rows:
        row["change"] = row["cell_ext"] + row["wire_ext"] - row["cell_est"] - row["wire_est"]
        row["long"] = row["guide"]["total"] >= LONG_NET

    def layers(lengths):
        return " ".join(f"{lengths[layer]:.0f}" for layer in LAYERS)

    for rank in range(1, args.detail + 1):
        out += [f"Path {rank}, stage by stage: the driver's cell delay plus the wire to the next pin "
                f"(ns; R to that pin in ohm; wire C in fF; um on Metal2 to Metal5)", "",
                "| net | driver | fo | stage est | stage ext | change | wire est | wire ext | R est | R ext |"
                " C est | C ext | guide M2-M5 | routed M2-M5 |",
                "|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|---|"]
        for row in (row for row in stage_rows if row["rank"] == rank):
            out.append(f"| `{row['net']}` | {row['driver'].replace('sg13g2_', '')} | {row['fanout']} | "
                       f"{row['cell_est'] + row['wire_est']:.3f} | {row['cell_ext'] + row['wire_ext']:.3f} | "
                       f"{row['change']:+.3f} | {row['wire_est']:.4f} | {row['wire_ext']:.4f} | "
                       f"{row['r_est']:.0f} | {row['r_ext']:.0f} | {row['c_est']:.1f} | {row['c_ext']:.1f} | "
                       f"{layers(row['guide'])} | {layers(row['route'])} |")
        out.append("")

    # Where the loss lies over all paths: long and short nets, by driver strength
    out += ["Stage delay change over all paths, by kind of net (ns summed over the paths; fF and um per net)", "",
            "| nets | stages | change | share | C est | C ext | C ext / est | guide M5 | routed M5 | routed M3 |"
            " guide | routed | R est | R ext |",
            "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|"]
    whole = sum(row["change"] for row in stage_rows)
    for label, test in (("long (guide 150 um or more)", lambda row: row["long"]),
                        ("short", lambda row: not row["long"])):
        rows = [row for row in stage_rows if test(row)]
        unique = {row["net"]: row for row in rows}.values()
        if not rows:
            continue
        change = sum(row["change"] for row in rows)
        c_est = statistics.mean(row["c_est"] for row in unique)
        c_ext = statistics.mean(row["c_ext"] for row in unique)
        out.append(f"| {label} | {len(rows)} | {change:+.3f} | {change / whole:.0%} | {c_est:.1f} | {c_ext:.1f} | "
                   f"{c_ext / c_est:.3f} | {statistics.mean(row['guide']['Metal5'] for row in unique):.0f} | "
                   f"{statistics.mean(row['route']['Metal5'] for row in unique):.0f} | "
                   f"{statistics.mean(row['route']['Metal3'] for row in unique):.0f} | "
                   f"{statistics.mean(row['guide']['total'] for row in unique):.0f} | "
                   f"{statistics.mean(row['route']['total'] for row in unique):.0f} | "
                   f"{statistics.mean(row['r_est'] for row in rows):.0f} | "
                   f"{statistics.mean(row['r_ext'] for row in rows):.0f} |")
    clock = sum(totals["launch"]) - sum(totals["capture"])
    out += ["", f"Over the {len(routed)} paths the stages change by {whole:+.3f} ns in all, the clock (launch less "
            f"capture) by {clock:+.3f} ns and the setup times by {sum(totals['setup']):+.3f} ns.", ""]

    # Long nets: layers by region, guides against routes
    long_nets = sorted({row["net"] for row in stage_rows if row["long"]})
    out += ["Long path nets by layer and region, guides against routed wires (um, summed over "
            f"{len(long_nets)} nets)", "",
            "| region | " + " | ".join(f"{layer} guide | {layer} routed" for layer in LAYERS) + " |",
            "|---|" + "---:|" * (2 * len(LAYERS))]
    for region in REGIONS:
        cells = []
        for layer in LAYERS:
            guide = sum(guide_regions.get(name, {}).get((layer, region), 0.0) for name in long_nets)
            route = sum(route_regions.get(name, {}).get((layer, region), 0.0) for name in long_nets)
            cells += [f"{guide:.0f}", f"{route:.0f}"]
        out.append(f"| {region} | " + " | ".join(cells) + " |")
    out.append("")

    # Drivers of the long nets
    strengths = {}
    for name in long_nets:
        row = next(row for row in stage_rows if row["net"] == name)
        strengths.setdefault(driver_strength(row["driver"]), []).append(row)
    out += ["Drivers of the long path nets", "",
            "| drive | nets | mean change per stage (ns) | mean C ext (fF) | downsized since the clock tree stage |",
            "|---:|---:|---:|---:|---:|"]
    for strength in sorted(strengths):
        rows = strengths[strength]
        changes = [row["change"] for row in stage_rows if row["net"] in {item["net"] for item in rows}]
        downsized = "-"
        if before:
            known = [row for row in rows if row["instance"] in before]
            smaller = sum(driver_strength(before[row["instance"]]) > strength for row in known)
            downsized = f"{smaller} of {len(known)} kept names"
        out.append(f"| {strength} | {len(rows)} | {statistics.mean(changes):+.3f} | "
                   f"{statistics.mean(row['c_ext'] for row in rows):.1f} | {downsized} |")
    out.append("")

    text = "\n".join(out) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"route loss: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
