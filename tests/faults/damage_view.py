#!/usr/bin/env python3
# deliberate test bug: move one setup arc of a timing view or one pin of the abstract, or strip a pin's antenna data

import re
import sys

kind, path, name = sys.argv[1], sys.argv[2], sys.argv[3]
amount = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0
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
else:
    sys.exit("unknown damage %s" % kind)

with open(path, "w") as handle:
    handle.write(text)
if kind == "antenna":
    print("antenna data of %s removed in %s" % (name, path))
else:
    print("%s of %s moved by %g in %s" % (kind, name, amount, path))
