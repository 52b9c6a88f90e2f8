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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="new abstract")
    parser.add_argument("--released", required=True, help="abstract of the released layout")
    args = parser.parse_args()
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
