#!/usr/bin/env python3
"""Abstract against the released abstract"""

import argparse
import difflib
import re
import sys
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|[^\s;]+|;')
LIBRARY_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                 "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "FIXEDMASK", "SOURCE"}
PIN_WORDS = {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "SHAPE",
             "MUSTJOIN", "PROPERTY"}
PORT_WORDS = {"CLASS", "LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA"}
SHOWN_SHAPES = 2
EDGES = ("west", "east", "north", "south")
SUPPLY_USES = {"POWER", "GROUND"}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = []


def number(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise SystemExit(f"{where}: '{word}' is not a number")


def shape(statement, layer, where):
    """One port shape as its layer, kind, mask and coordinates, rectangles with ordered corners."""
    kind, words = statement[0], statement[1:]
    mask = None
    if words[:1] == ["MASK"]:
        mask, words = words[1], words[2:]
    if kind == "VIA":
        return (None, kind, mask, tuple(number(word, where) for word in words[:2]) + tuple(words[2:]))
    values = tuple(number(word, where) for word in words if word not in ("ITERATE", "DO", "BY", "STEP"))
    if kind == "RECT" and len(values) == 4:
        values = (min(values[0], values[2]), min(values[1], values[3]),
                  max(values[0], values[2]), max(values[1], values[3]))
    return (layer, kind, mask, values)


def read_lef(path):
    """Macros of a LEF file with their pins, OBS skipped."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    words = TOKEN.findall(text)
    position = 0
    macros = []
    unread = []

    def statement():
        nonlocal position
        try:
            end = words.index(";", position)
        except ValueError:
            end = len(words)
        found = words[position:end]
        position = end + 1
        return found

    def skip_block(name):
        nonlocal position
        while position < len(words) and not (words[position] == "END" and words[position + 1:position + 2] == [name]):
            position += 1
        position += 2

    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1:position + 2] == ["LIBRARY"]:
            break
        if word in LIBRARY_BLOCKS:
            skip_block(word)
        elif word in LIBRARY_WORDS:
            statement()
        elif word == "MACRO":
            macro = Macro(words[position + 1])
            position += 2
            macros.append(macro)
            while position < len(words) and words[position] != "END":
                word = words[position]
                if word == "PIN":
                    pin = Pin(words[position + 1])
                    position += 2
                    macro.pins.append(pin)
                    while position < len(words) and words[position] != "END":
                        word = words[position]
                        if word == "PORT":
                            position += 1
                            layer = None
                            while position < len(words) and words[position] != "END":
                                found = statement()
                                if found[0] == "LAYER":
                                    layer = found[1]
                                elif found[0] in ("RECT", "POLYGON", "PATH", "VIA"):
                                    pin.shapes.add(shape(found, layer, f"{path}: pin {pin.name}"))
                                elif found[0] not in PORT_WORDS:
                                    unread.append(f"pin {pin.name}: {' '.join(found)}")
                            position += 1
                        else:
                            found = statement()
                            if found[0] == "DIRECTION":
                                pin.direction = " ".join(found[1:])
                            elif found[0] == "USE":
                                pin.use = " ".join(found[1:])
                            elif found[0] not in PIN_WORDS and not found[0].startswith("ANTENNA"):
                                unread.append(f"pin {pin.name}: {' '.join(found)}")
                    if words[position + 1:position + 2] != [pin.name]:
                        unread.append(f"pin {pin.name} does not end with END {pin.name}")
                    position += 2
                elif word == "OBS":
                    while position < len(words) and words[position] != "END":
                        statement()
                    position += 1
                else:
                    found = statement()
                    if found[0] in MACRO_WORDS:
                        macro.fields.setdefault(found[0], " ".join(found[1:]))
                    else:
                        unread.append(f"macro {macro.name}: {' '.join(found)}")
            if words[position + 1:position + 2] != [macro.name]:
                unread.append(f"macro {macro.name} does not end with END {macro.name}")
            position += 2
        else:
            unread.append(" ".join(statement()))
    return macros, unread


def describe(shapes):
    shown = sorted(shapes, key=str)[:SHOWN_SHAPES]
    text = ", ".join(f"{layer or ''} {kind} {' '.join(str(value) for value in values)}".strip()
                     for layer, kind, _, values in shown)
    return text + (f" and {len(shapes) - SHOWN_SHAPES} more" if len(shapes) > SHOWN_SHAPES else "")


def values(field):
    """A field's words, with numbers compared by value."""
    if field is None:
        return None
    found = []
    for word in field.split():
        try:
            found.append(Decimal(word))
        except InvalidOperation:
            found.append(word)
    return found


def outline(size):
    match = re.fullmatch(r"(\S+) BY (\S+)", size or "")
    return (match.group(1), match.group(2)) if match else (size, "")


def length(value):
    return f"{value.normalize():f}"


def layers(pin):
    return sorted({layer or f"via {' '.join(coordinates[2:])}" for layer, _, _, coordinates in pin.shapes})


def place(macro, role):
    """Edge, centre along the edge, and shape width and depth of each signal pin."""
    placed, misses = {}, []
    size = re.fullmatch(r"(\S+) BY (\S+)", macro.fields.get("SIZE", ""))
    origin = values(macro.fields.get("ORIGIN", "0 0"))
    try:
        width, height = Decimal(size.group(1)), Decimal(size.group(2))
    except (AttributeError, InvalidOperation):
        return placed, [f"{role} abstract: SIZE {macro.fields.get('SIZE', 'absent')} is not an outline"]
    if len(origin) != 2 or not all(isinstance(value, Decimal) for value in origin):
        return placed, [f"{role} abstract: ORIGIN {macro.fields['ORIGIN']} is not a point"]

    # Pin geometry is relative to the origin, so the outline starts at minus the origin
    west, south = -origin[0], -origin[1]
    east, north = west + width, south + height
    for pin in macro.pins:
        if pin.use in SUPPLY_USES or not pin.shapes:
            continue
        corners = [shape[3] if shape[1] == "RECT" and len(shape[3]) == 4 else None for shape in pin.shapes]
        if None in corners:
            kinds = sorted({shape[1] for shape in pin.shapes})
            misses.append(f"{pin.name}: {role} abstract has a {' or '.join(kinds)} shape that is not a plain "
                          f"rectangle, so the pin cannot be placed on an edge")
            continue

        # Find the edges that the pin's shapes touch
        touched = set()
        for x0, y0, x1, y1 in corners:
            touched.update(edge for edge, touches in (("west", x0 == west), ("east", x1 == east),
                                                     ("south", y0 == south), ("north", y1 == north)) if touches)
        if len(touched) != 1:
            found = " and ".join(edge for edge in EDGES if edge in touched) or "no"
            misses.append(f"{pin.name}: {role} abstract pin touches {found} edge{'s' if len(touched) > 1 else ''}")
            continue
        edge = touched.pop()

        # Measure along the edge and into the macro
        if edge in ("west", "east"):
            centre = (min(corner[1] for corner in corners) + max(corner[3] for corner in corners)) / 2
            sizes = sorted((y1 - y0, x1 - x0) for x0, y0, x1, y1 in corners)
        else:
            centre = (min(corner[0] for corner in corners) + max(corner[2] for corner in corners)) / 2
            sizes = sorted((x1 - x0, y1 - y0) for x0, y0, x1, y1 in corners)
        placed[pin.name] = (edge, centre, sizes)
    return placed, misses


def check_order(args):
    """Pin names, edges, layers, order and shape sizes against the released abstract, positions aside."""
    misses = []

    # Read both abstracts
    views = {}
    for role, path in (("new", args.lef), ("released", args.released)):
        print(f"reading the {role} abstract {path}")
        try:
            macros, unread = read_lef(path)
        except (OSError, UnicodeDecodeError) as error:
            misses.append(f"{role} abstract: cannot read {path}: {error}")
            continue
        misses += [f"{role} abstract: cannot read {text}" for text in unread]
        if len(macros) != 1:
            misses.append(f"{role} abstract: {len(macros)} macros, not one")
            continue
        views[role] = macros[0]
        print(f"  macro {macros[0].name}, size {macros[0].fields.get('SIZE', 'absent')}, {len(macros[0].pins)} pins")
    if len(views) < 2:
        for text in misses:
            print(f"MISS order: {text}")
        print(f"ABSTRACT ORDER FAIL: {len(misses)} misses")
        return 1
    new, released = views["new"], views["released"]

    # Compare names, direction and use
    print(f"comparing the names, direction and use of {len(released.pins)} pins")
    pins = {}
    for role, macro in (("new", new), ("released", released)):
        names = [pin.name for pin in macro.pins]
        for name in sorted({name for name in names if names.count(name) > 1}):
            misses.append(f"{name}: {names.count(name)} times in the {role} abstract")
        for pin in macro.pins:
            if not pin.shapes:
                misses.append(f"{pin.name}: no shapes in the {role} abstract")
        pins[role] = {pin.name: pin for pin in macro.pins}
    for name in pins["released"]:
        if name not in pins["new"]:
            misses.append(f"{name}: missing from the new abstract")
    for name in pins["new"]:
        if name not in pins["released"]:
            misses.append(f"{name}: not in the released abstract")
    common = [pin for pin in released.pins if pin.name in pins["new"]]
    for pin in common:
        other = pins["new"][pin.name]
        fields = ("use",) if pin.use in SUPPLY_USES else ("direction", "use")
        for field in fields:
            if getattr(other, field) != getattr(pin, field):
                misses.append(f"{pin.name}: {field.upper()} {getattr(other, field) or 'absent'}, "
                              f"released {getattr(pin, field) or 'absent'}")

    # Compare the layers of every pin
    print("comparing the layers of every pin")
    for pin in common:
        other = pins["new"][pin.name]
        if other.shapes and pin.shapes and layers(other) != layers(pin):
            misses.append(f"{pin.name}: layer {', '.join(layers(other))}, released {', '.join(layers(pin))}")

    # Place the signal pins on the edges
    placed = {}
    for role, macro in (("new", new), ("released", released)):
        placed[role], found = place(macro, role)
        misses += found
        print(f"{role} abstract, {macro.fields.get('SIZE', 'no size')}:")
        for edge in EDGES:
            centres = sorted((centre, name) for name, (side, centre, _) in placed[role].items() if side == edge)
            if not centres:
                print(f"  {edge:5}: 0 pins")
                continue
            first, last = centres[0][0], centres[-1][0]
            line = (f"  {edge:5}: {len(centres)} pin{'s' if len(centres) > 1 else ''}, "
                    f"span {length(first)} to {length(last)} ({length(last - first)} um)")
            pitches = [after[0] - before[0] for before, after in zip(centres, centres[1:])]
            if pitches:
                mean = (last - first) / len(pitches)
                line += f", pitch {length(min(pitches))} smallest, {mean:.3f} mean, {length(max(pitches))} largest"
            print(line)
            for before, after in zip(centres, centres[1:]):
                if before[0] == after[0]:
                    misses.append(f"{role} abstract, {edge} edge: {before[1]} and {after[1]} share the centre "
                                  f"{length(before[0])}, so their order is not defined")

    # Compare edges and shape sizes
    print("comparing the edge and the shape sizes of every signal pin")
    for pin in common:
        if pin.use in SUPPLY_USES or pin.name not in placed["new"] or pin.name not in placed["released"]:
            continue
        new_edge, _, new_sizes = placed["new"][pin.name]
        released_edge, _, released_sizes = placed["released"][pin.name]
        if new_edge != released_edge:
            misses.append(f"{pin.name}: on the {new_edge} edge, released on the {released_edge} edge")
        if new_sizes != released_sizes:
            shown = lambda sizes: ", ".join(f"{length(width)} wide {length(depth)} deep" for width, depth in sizes)
            misses.append(f"{pin.name}: shape {shown(new_sizes)}, released {shown(released_sizes)}")

    # Compare the order along each edge, of the pins that both abstracts place on it
    print("comparing the pin order along each edge")
    for edge in EDGES:
        orders = {}
        for role in ("new", "released"):
            other = "released" if role == "new" else "new"
            on_edge = [(centre, name) for name, (side, centre, _) in placed[role].items()
                       if side == edge and placed[other].get(name, (None,))[0] == edge]
            orders[role] = [name for _, name in sorted(on_edge)]
        for position, (new_name, released_name) in enumerate(zip(orders["new"], orders["released"]), 1):
            if new_name != released_name:
                misses.append(f"{edge} edge: order parts at position {position} of {len(orders['new'])}, "
                              f"new {new_name}, released {released_name}")
                break

    # Report
    for text in misses:
        print(f"MISS order: {text}")
    if misses:
        print(f"ABSTRACT ORDER FAIL: {len(misses)} misses")
        return 1
    print(f"{len(common)} pins match, {len(placed['new'])} signal pins on the same edges in the same order")
    print("ABSTRACT ORDER PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="new abstract")
    parser.add_argument("--released", required=True, help="abstract of the released layout")
    parser.add_argument("--order-only", action="store_true",
                        help="compare pin names, edges, layers, order and shape sizes, not positions")
    args = parser.parse_args()
    if args.order_only:
        return check_order(args)
    differences = []

    # Read both abstracts
    views = {}
    for role, path in (("new", args.lef), ("released", args.released)):
        print(f"reading the {role} abstract {path}")
        macros, unread = read_lef(path)
        differences += [f"{role} abstract: cannot read {text}" for text in unread]
        if len(macros) != 1:
            differences.append(f"{role} abstract: {len(macros)} macros, not one")
            continue
        views[role] = macros[0]
        print(f"  macro {macros[0].name}, {len(macros[0].pins)} pins")
    if len(views) < 2:
        for text in differences:
            print(f"MISS abstract: {text}")
        print(f"ABSTRACT MISS: {len(differences)} differences")
        return 1
    new, released = views["new"], views["released"]

    # Compare the macro
    print("comparing name, class, origin and size")
    if new.name != released.name:
        differences.append(f"macro: {new.name}, released {released.name}")
    for field in ("CLASS", "ORIGIN", "SIZE"):
        if values(new.fields.get(field)) != values(released.fields.get(field)):
            differences.append(f"macro: {field} {new.fields.get(field, 'absent')}, "
                               f"released {released.fields.get(field, 'absent')}")

    # Compare the pin lists and their order
    print(f"comparing {len(released.pins)} pins")
    new_pins = {pin.name: pin for pin in new.pins}
    released_pins = {pin.name: pin for pin in released.pins}
    for pins, role in ((new.pins, "new"), (released.pins, "released")):
        names = [pin.name for pin in pins]
        for name in sorted({name for name in names if names.count(name) > 1}):
            differences.append(f"{name}: {names.count(name)} times in the {role} abstract")
    for pin in released.pins:
        if pin.name not in new_pins:
            differences.append(f"{pin.name}: missing from the new abstract")
    for pin in new.pins:
        if pin.name not in released_pins:
            differences.append(f"{pin.name}: not in the released abstract")
    new_order = [pin.name for pin in new.pins if pin.name in released_pins]
    released_order = [pin.name for pin in released.pins if pin.name in new_pins]
    kept = set()
    for block in difflib.SequenceMatcher(None, released_order, new_order, autojunk=False).get_matching_blocks():
        kept.update(released_order[block.a:block.a + block.size])
    for name in released_order:
        if name not in kept:
            differences.append(f"{name}: moved in the pin order, position {new_order.index(name) + 1} "
                               f"in the new abstract, {released_order.index(name) + 1} in the released one")

    # Compare each pin's direction, use and shapes
    for pin in released.pins:
        other = new_pins.get(pin.name)
        if other is None:
            continue
        for field in ("direction", "use"):
            if getattr(other, field) != getattr(pin, field):
                differences.append(f"{pin.name}: {field.upper()} {getattr(other, field) or 'absent'}, "
                                   f"released {getattr(pin, field) or 'absent'}")
        if not pin.shapes:
            differences.append(f"{pin.name}: no port shape in the released abstract")
        if other.shapes != pin.shapes:
            added, removed = other.shapes - pin.shapes, pin.shapes - other.shapes
            differences.append(f"{pin.name}: shapes differ, new {describe(added) or 'none'}; "
                               f"released {describe(removed) or 'none'}")

    # Report
    for text in differences:
        print(f"MISS abstract: {text}")
    if differences:
        print(f"ABSTRACT MISS: {len(differences)} differences")
        return 1
    width, height = outline(released.fields.get("SIZE"))
    print(f"ABSTRACT MATCH: {len(released.pins)} pins, outline {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
