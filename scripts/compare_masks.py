#!/usr/bin/env python3
"""Mask layers changed by a metal-only ECO"""

import argparse
import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech")
HEADER = ("layer", "GDS", "ECO", "old", "new", "added", "removed", "XOR um2", "result")

# Filled before the workers fork, so that each inherits both layouts without reading them again
layouts = {}


def fail(message):
    print(f"MASKS FAIL: {message}")
    sys.exit(1)


def layer_names(path):
    """GDS layer/datatype to name, from the kit's layer properties."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def metal_stack(path):
    """GDS layer numbers of the routing layers and cuts, which carry nets or vias in the kit's stream map."""
    numbers = set()
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and words[2].isdigit():
            if {"NET", "VIA"} & set(words[1].split(",")):
                numbers.add(int(words[2]))
    return numbers


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"no GDS at {path}")
    begin = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None:
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells ({' '.join(tops[:5])}), name one with --top")
        top_name = tops[0]
    if not layout.has_cell(top_name):
        fail(f"{path} has no cell {top_name}")
    print(f"masks: read {path}, {layout.cells()} cells, top {top_name}, {time.time() - begin:.1f} s", flush=True)
    return layout, top_name


def flat_layer(key, layer):
    """Flat polygons and texts of one layer under the top cell, both empty where the file lacks the layer."""
    layout, top_name = layouts[key]
    index = layout.find_layer(db.LayerInfo(*layer))
    if index is None:
        return db.Region(), collections.Counter()
    top = layout.cell(top_name)
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = False
    texts = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        texts[(text.string, text.trans.rot, text.trans.is_mirror(), text.trans.disp.x, text.trans.disp.y)] += 1
    return region, texts


def compare_layer(layer):
    """Shape counts of both files and the difference for one layer."""
    begin = time.time()
    old_region, old_texts = flat_layer("old", layer)
    new_region, new_texts = flat_layer("new", layer)

    # Find the polygons that one file lacks entirely
    old_only = old_region.not_in(new_region)
    new_only = new_region.not_in(old_region)
    removed = added = xor_area = 0

    # Count shapes and the mask XOR around those polygons only, since elsewhere both files hold the same polygons
    if not (old_only.is_empty() and new_only.is_empty()):
        window = (old_only + new_only).extents()
        old_near = old_region.interacting(window)
        new_near = new_region.interacting(window)
        old_shapes = collections.Counter(str(polygon) for polygon in old_near.each())
        new_shapes = collections.Counter(str(polygon) for polygon in new_near.each())
        removed = sum((old_shapes - new_shapes).values())
        added = sum((new_shapes - old_shapes).values())
        old_near.merged_semantics = True
        new_near.merged_semantics = True
        xor_area = (old_near ^ new_near).area()

    # Count a polygon that is repeated more or less often elsewhere as added or removed, as it leaves no XOR
    repeats = new_region.count() - old_region.count() - (added - removed)
    added += max(repeats, 0)
    removed += max(-repeats, 0)

    removed += sum((old_texts - new_texts).values())
    added += sum((new_texts - old_texts).values())
    return {
        "layer": layer,
        "old": old_region.count() + sum(old_texts.values()),
        "new": new_region.count() + sum(new_texts.values()),
        "added": added,
        "removed": removed,
        "xor": xor_area,
        "seconds": time.time() - begin,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS after the ECO")
    parser.add_argument("--top", help="top cell, by default the only top cell of each file")
    parser.add_argument("--layer-names", default=os.path.join(KIT_TECH, "sg13g2.lyp"))
    parser.add_argument("--stream-map", default=os.path.join(KIT_TECH, "sg13g2.map"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    begin = time.time()

    # Read the kit's layer names and its metal stack
    for path in (args.layer_names, args.stream_map):
        if not os.path.isfile(path):
            fail(f"no layer map at {path}")
    names = layer_names(args.layer_names)
    metals = metal_stack(args.stream_map)
    if not names or not metals:
        fail(f"no layers read from {args.layer_names} or {args.stream_map}")
    print(f"masks: {len(names)} layer names from {args.layer_names}", flush=True)
    print(f"masks: metal stack GDS layers {' '.join(map(str, sorted(metals)))} from {args.stream_map}", flush=True)

    # Read both files
    layouts["old"] = read_gds(args.old, args.top)
    layouts["new"] = read_gds(args.new, args.top)
    old_layout, old_top = layouts["old"]
    new_layout, new_top = layouts["new"]
    if old_top != new_top:
        fail(f"top cells differ: {old_top} in the old file, {new_top} in the new")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    dbu = old_layout.dbu
    layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    print(f"masks: {len(layers)} layers in either file, comparing with {args.threads} processes", flush=True)

    # Compare the layers in parallel
    results = {}
    context = multiprocessing.get_context("fork")
    with context.Pool(min(args.threads, len(layers))) as pool:
        for result in pool.imap_unordered(compare_layer, layers):
            layer = result["layer"]
            results[layer] = result
            name = names.get(layer, "unnamed")
            state = "changed" if result["added"] or result["removed"] else "same"
            print(f"masks: {len(results)} of {len(layers)}, {name} {layer[0]}/{layer[1]} {state}, "
                  f"{result['seconds']:.1f} s", flush=True)

    # Table of every layer
    rows = []
    misses = []
    changed_masks = []
    for layer in layers:
        result = results[layer]
        name = names.get(layer, "unnamed")
        metal = layer[0] in metals
        changed = result["added"] or result["removed"] or result["xor"]
        if not changed:
            verdict = "same"
        elif metal:
            verdict = "changed"
            changed_masks.append(f"{name} (+{result['added']} -{result['removed']})")
        else:
            verdict = "CHANGED"
            misses.append(f"{name} {layer[0]}/{layer[1]}")
        rows.append((name, f"{layer[0]}/{layer[1]}", "metal" if metal else "fixed", str(result["old"]),
                     str(result["new"]), str(result["added"]), str(result["removed"]),
                     f"{result['xor'] * dbu * dbu:.3f}", verdict))
    widths = [max(len(row[column]) for row in rows + [HEADER]) for column in range(len(HEADER))]
    lines = [
        f"old: {os.path.abspath(args.old)}",
        f"new: {os.path.abspath(args.new)}",
        f"top cell: {old_top}, database unit {dbu} um",
        f"layer names: {args.layer_names}",
        f"metal stack: {args.stream_map}",
        "",
        "Shapes are counted flat under the top cell: polygons, boxes and paths, with the texts of the layer.",
        "A metal layer may change in a metal-only ECO; a fixed layer is outside the metal stack and must not.",
        "",
    ]
    for row in [HEADER] + rows:
        lines.append("  ".join(value.ljust(width) if column < 3 else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append("")
    lines.append(f"changed metal layers: {len(changed_masks)}" + (f", {', '.join(changed_masks)}" if changed_masks else ""))
    lines.append(f"changed fixed layers: {len(misses)}" + (f", {', '.join(misses)}" if misses else ""))
    lines.append(f"time: {time.time() - begin:.1f} s")
    if misses:
        lines.append(f"MASKS FAIL: {len(misses)} layers outside the metal stack differ: {', '.join(misses)}")
    else:
        lines.append(f"MASKS PASS: {len(layers)} layers compared, {len(changed_masks)} metal layers changed, "
                     "every layer outside the metal stack is the same")

    report = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(report)
        print(f"masks: report {args.out}")
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"MASKS FAIL: the comparison stopped, {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
