#!/usr/bin/env python3
# deliberate test bug: cut one scan input in the netlist that the scan flush reads

import re
import sys

netlist = sys.argv[1]
with open(netlist) as handle:
    text = handle.read()

# Leave the scan data pin of the middle scan flop open
flops = list(re.finditer(r"\n sg13g2_sdf\w+ (\S+)\s+\((.*?)\);", text, re.S))
if not flops:
    sys.exit("no scan flop in %s" % netlist)
flop = flops[len(flops) // 2]
cut = re.sub(r"\.SCD\([^)]*\)", ".SCD()", flop.group(0))
if cut == flop.group(0):
    sys.exit("no SCD connection on %s" % flop.group(1))
with open(netlist, "w") as handle:
    handle.write(text.replace(flop.group(0), cut, 1))
print("scan input of %s cut in %s" % (flop.group(1), netlist))
