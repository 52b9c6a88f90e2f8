#!/usr/bin/env python3
"""Spare cell damage in a DEF"""

import re
import sys

USAGE = """usage: damage_spares.py untie FILE NAME PIN
       damage_spares.py remove FILE NAME
       damage_spares.py resize FILE NAME MASTER"""


def section(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section")
    return start.end(), end.start()


def connection(name, pin_pattern):
    return re.compile(r" *\( %s %s \)" % (re.escape(name), pin_pattern))


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("untie", "remove", "resize"):
        sys.exit(USAGE)
    kind, path, name = sys.argv[1:4]
    argument = sys.argv[4] if len(sys.argv) > 4 else None
    if kind in ("untie", "resize") and argument is None:
        sys.exit(USAGE)
    with open(path) as handle:
        text = handle.read()

    # Find the component
    start, end = section(text, "COMPONENTS")
    component = re.compile(r"^ *- %s (\S+)\b.*?;\n" % re.escape(name), re.M | re.S).search(text, start, end)
    if not component:
        sys.exit(f"no component {name} in {path}")

    if kind == "resize":
        # Swap the master and keep every connection
        if component.group(1) == argument:
            sys.exit(f"{name} is already {argument}")
        resized = component.group(0).replace(f"- {name} {component.group(1)}", f"- {name} {argument}", 1)
        text = text[:component.start()] + resized + text[component.end():]
        print(f"{name} resized from {component.group(1)} to {argument} in {path}")

    elif kind == "remove":
        # Drop the component, then its pins from every net
        text = text[:component.start()] + text[component.end():]
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", text, count=1, flags=re.M)
        start, end = section(text, "NETS")
        nets, dropped = connection(name, r"\S+").subn("", text[start:end])
        text = text[:start] + nets + text[end:]
        print(f"{name} ({component.group(1)}) removed with {dropped} pins in {path}")

    else:
        # Move the pin from its tie net to the first net that a logic cell drives
        start, end = section(text, "NETS")
        nets = text[start:end]
        pin = connection(name, re.escape(argument))
        found = pin.findall(nets)
        if len(found) != 1:
            sys.exit(f"{name} {argument} is on {len(found)} nets in {path}, not one")
        nets = pin.sub("", nets)
        logic = re.compile(r"^ *- (?!spare_)(\S+) ((?:[^+;]*?)\( (?!spare_)(?!PIN )\S+ [XY] \))", re.M).search(nets)
        if not logic:
            sys.exit(f"no logic net in {path}")
        head = f"- {logic.group(1)} "
        position = logic.start() + logic.group(0).index(head) + len(head)
        nets = nets[:position] + f"( {name} {argument} ) " + nets[position:]
        text = text[:start] + nets + text[end:]
        print(f"{name} {argument} moved to logic net {logic.group(1)} in {path}")

    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
