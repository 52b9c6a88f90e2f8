#!/usr/bin/env python3
# deliberate test bug: swap the scan data nets of the last flops of two chains in a copy of a routed DEF

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: swap_scan_nets.py DEF COPY CHAIN_REPORT CHAIN CHAIN")
source, copy, report, first_chain, second_chain = sys.argv[1:]

# Take the two flops from the stitch report
last = {}
with open(report) as handle:
    for line in handle:
        match = re.match(r"chain (\d+) length \d+ first \S+ last (\S+)$", line.strip())
        if match:
            last[match.group(1)] = match.group(2)
flops = [last.get(first_chain), last.get(second_chain)]
if None in flops or flops[0] == flops[1]:
    sys.exit("%s names no last flops of chains %s and %s" % (report, first_chain, second_chain))

# Exchange the two SCD connections, once each
with open(source) as handle:
    text = handle.read()
connections = ["( %s SCD )" % flop for flop in flops]
for connection in connections:
    if text.count(connection) != 1:
        sys.exit("%s holds %d connections %s" % (source, text.count(connection), connection))
marker = "( SWAPPED_SCAN_FLOP SCD )"
text = text.replace(connections[0], marker).replace(connections[1], connections[0]).replace(marker, connections[1])
with open(copy, "w") as handle:
    handle.write(text)
print("scan data nets of %s and %s swapped in %s" % (flops[0], flops[1], copy))
