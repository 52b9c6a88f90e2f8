#!/usr/bin/env python3
# deliberate test bug: set the hold slack of the first timed SRAM input in a table of flow/sram_hold.tcl

import sys

path, slack = sys.argv[1], float(sys.argv[2])
lines = open(path).read().splitlines()
for index, line in enumerate(lines[1:], 1):
    fields = line.split("\t")
    if fields[3] != "untimed":
        print(f"{fields[2]}: hold slack {fields[3]} set to {slack}")
        fields[3] = f"{slack:.4f}"
        lines[index] = "\t".join(fields)
        break
else:
    sys.exit(f"no timed pin in {path}")
open(path, "w").write("\n".join(lines) + "\n")
