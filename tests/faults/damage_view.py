#!/usr/bin/env python3
# deliberate test bug: move one setup arc of a timing view or one pin of the abstract, strip a pin's antenna data,
# or swap the shapes of two pins

import re
import sys

kind, path, name = sys.argv[1], sys.argv[2], sys.argv[3]
other = sys.argv[4] if kind == "swap" and len(sys.argv) > 4 else None
amount = float(sys.argv[4]) if len(sys.argv) > 4 and kind != "swap" else 0.0
with open(path) as handle:
    text = handle.read()

if kind == "arc":
    # Add the amount in ns to every entry of the pin's setup rise_constraint
    pin = re.search(r'\n    pin\("%s"\) \{.*?\n    \}' % re.escape(name), text, re.S)
    if not pin:
        sys.exit("no pin %s in %s" % (name, path))
    setup = re.search(r"timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\((.*?)\);", pin.group(0), re.S)
    if not setup:
        sys.exit("no setup rise_constraint on %s" % name)
    moved = re.sub(r"-?\d+\.\d+", lambda number: "%.5f" % (float(number.group(0)) + amount), setup.group(1))
    damaged = pin.group(0).replace(setup.group(1), moved, 1)
    text = text.replace(pin.group(0), damaged, 1)
elif kind == "pin":
    # Move the pin's rectangles along x by the amount in um
    pin = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
    if not pin:
        sys.exit("no pin %s in %s" % (name, path))
    def shift(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return "RECT  %g %g %g %g ;" % (x0 + amount, y0, x1 + amount, y1)
    damaged = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", shift, pin.group(0))
    text = text.replace(pin.group(0), damaged, 1)
elif kind == "antenna":
    # Drop the pin's antenna lines, as an abstract writer without antenna data would
    pin = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
    if not pin:
        sys.exit("no pin %s in %s" % (name, path))
    damaged = re.sub(r"\n *ANTENNA[^\n]*", "", pin.group(0))
    if damaged == pin.group(0):
        sys.exit("pin %s has no antenna data in %s" % (name, path))
    text = text.replace(pin.group(0), damaged, 1)
elif kind == "swap":
    # Exchange the PORT blocks of two pins, so that each keeps its name and antenna data at the other's place
    if other is None or other == name:
        sys.exit("swap needs two different pin names")
    pins = []
    for each in (name, other):
        pin = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(each), re.escape(each)), text, re.S)
        if not pin:
            sys.exit("no pin %s in %s" % (each, path))
        start, end = pin.group(0).find("\n    PORT\n"), pin.group(0).rfind("\n    END\n")
        if start < 0 or end < start:
            sys.exit("pin %s has no PORT in %s" % (each, path))
        pins.append((pin.group(0), start, end + len("\n    END")))
    (first, first_start, first_end), (second, second_start, second_end) = pins
    first_ports, second_ports = first[first_start:first_end], second[second_start:second_end]
    text = text.replace(first, first[:first_start] + second_ports + first[first_end:], 1)
    text = text.replace(second, second[:second_start] + first_ports + second[second_end:], 1)
else:
    sys.exit("unknown damage %s" % kind)

with open(path, "w") as handle:
    handle.write(text)
if kind == "antenna":
    print("antenna data of %s removed in %s" % (name, path))
elif kind == "swap":
    print("shapes of %s and %s swapped in %s" % (name, other, path))
else:
    print("%s of %s moved by %g in %s" % (kind, name, amount, path))
