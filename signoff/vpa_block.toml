# vpa sign-off settings of the released layout, shared by both grades and its ECOs

# Workload power and IR drop, fed only where the chip's TopMetal2 straps (east-west, 150 um pitch)
# are assumed to cross the block's TopMetal1 straps: VDD straps at x = 80.4 + 75.6 k, VSS straps at
# x = 42.6 + 75.6 k, crossings at y = 87.36 + 150 j, centred on the die's height
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 80.4, 87.36], ["TopMetal1", 156.0, 87.36], ["TopMetal1", 231.6, 87.36], ["TopMetal1", 307.2, 87.36], ["TopMetal1", 382.8, 87.36], ["TopMetal1", 458.4, 87.36], ["TopMetal1", 534.0, 87.36], ["TopMetal1", 609.6, 87.36], ["TopMetal1", 685.2, 87.36], ["TopMetal1", 760.8, 87.36], ["TopMetal1", 836.4, 87.36], ["TopMetal1", 912.0, 87.36], ["TopMetal1", 987.6, 87.36], ["TopMetal1", 1063.2, 87.36], ["TopMetal1", 1138.8, 87.36], ["TopMetal1", 1214.4, 87.36], ["TopMetal1", 1290.0, 87.36], ["TopMetal1", 1365.6, 87.36], ["TopMetal1", 1441.2, 87.36], ["TopMetal1", 1516.8, 87.36], ["TopMetal1", 1592.4, 87.36], ["TopMetal1", 1668.0, 87.36], ["TopMetal1", 1743.6, 87.36], ["TopMetal1", 1819.2, 87.36],
    ["TopMetal1", 80.4, 237.36], ["TopMetal1", 156.0, 237.36], ["TopMetal1", 231.6, 237.36], ["TopMetal1", 307.2, 237.36], ["TopMetal1", 382.8, 237.36], ["TopMetal1", 458.4, 237.36], ["TopMetal1", 534.0, 237.36], ["TopMetal1", 609.6, 237.36], ["TopMetal1", 685.2, 237.36], ["TopMetal1", 760.8, 237.36], ["TopMetal1", 836.4, 237.36], ["TopMetal1", 912.0, 237.36], ["TopMetal1", 987.6, 237.36], ["TopMetal1", 1063.2, 237.36], ["TopMetal1", 1138.8, 237.36], ["TopMetal1", 1214.4, 237.36], ["TopMetal1", 1290.0, 237.36], ["TopMetal1", 1365.6, 237.36], ["TopMetal1", 1441.2, 237.36], ["TopMetal1", 1516.8, 237.36], ["TopMetal1", 1592.4, 237.36], ["TopMetal1", 1668.0, 237.36], ["TopMetal1", 1743.6, 237.36], ["TopMetal1", 1819.2, 237.36],
    ["TopMetal1", 80.4, 387.36], ["TopMetal1", 156.0, 387.36], ["TopMetal1", 231.6, 387.36], ["TopMetal1", 307.2, 387.36], ["TopMetal1", 382.8, 387.36], ["TopMetal1", 458.4, 387.36], ["TopMetal1", 534.0, 387.36], ["TopMetal1", 609.6, 387.36], ["TopMetal1", 685.2, 387.36], ["TopMetal1", 760.8, 387.36], ["TopMetal1", 836.4, 387.36], ["TopMetal1", 912.0, 387.36], ["TopMetal1", 987.6, 387.36], ["TopMetal1", 1063.2, 387.36], ["TopMetal1", 1138.8, 387.36], ["TopMetal1", 1214.4, 387.36], ["TopMetal1", 1290.0, 387.36], ["TopMetal1", 1365.6, 387.36], ["TopMetal1", 1441.2, 387.36], ["TopMetal1", 1516.8, 387.36], ["TopMetal1", 1592.4, 387.36], ["TopMetal1", 1668.0, 387.36], ["TopMetal1", 1743.6, 387.36], ["TopMetal1", 1819.2, 387.36],
    ["TopMetal1", 80.4, 537.36], ["TopMetal1", 156.0, 537.36], ["TopMetal1", 231.6, 537.36], ["TopMetal1", 307.2, 537.36], ["TopMetal1", 382.8, 537.36], ["TopMetal1", 458.4, 537.36], ["TopMetal1", 534.0, 537.36], ["TopMetal1", 609.6, 537.36], ["TopMetal1", 685.2, 537.36], ["TopMetal1", 760.8, 537.36], ["TopMetal1", 836.4, 537.36], ["TopMetal1", 912.0, 537.36], ["TopMetal1", 987.6, 537.36], ["TopMetal1", 1063.2, 537.36], ["TopMetal1", 1138.8, 537.36], ["TopMetal1", 1214.4, 537.36], ["TopMetal1", 1290.0, 537.36], ["TopMetal1", 1365.6, 537.36], ["TopMetal1", 1441.2, 537.36], ["TopMetal1", 1516.8, 537.36], ["TopMetal1", 1592.4, 537.36], ["TopMetal1", 1668.0, 537.36], ["TopMetal1", 1743.6, 537.36], ["TopMetal1", 1819.2, 537.36],
    ["TopMetal1", 80.4, 687.36], ["TopMetal1", 156.0, 687.36], ["TopMetal1", 231.6, 687.36], ["TopMetal1", 307.2, 687.36], ["TopMetal1", 382.8, 687.36], ["TopMetal1", 458.4, 687.36], ["TopMetal1", 534.0, 687.36], ["TopMetal1", 609.6, 687.36], ["TopMetal1", 685.2, 687.36], ["TopMetal1", 760.8, 687.36], ["TopMetal1", 836.4, 687.36], ["TopMetal1", 912.0, 687.36], ["TopMetal1", 987.6, 687.36], ["TopMetal1", 1063.2, 687.36], ["TopMetal1", 1138.8, 687.36], ["TopMetal1", 1214.4, 687.36], ["TopMetal1", 1290.0, 687.36], ["TopMetal1", 1365.6, 687.36], ["TopMetal1", 1441.2, 687.36], ["TopMetal1", 1516.8, 687.36], ["TopMetal1", 1592.4, 687.36], ["TopMetal1", 1668.0, 687.36], ["TopMetal1", 1743.6, 687.36], ["TopMetal1", 1819.2, 687.36],
    ["TopMetal1", 80.4, 837.36], ["TopMetal1", 156.0, 837.36], ["TopMetal1", 231.6, 837.36], ["TopMetal1", 307.2, 837.36], ["TopMetal1", 382.8, 837.36], ["TopMetal1", 458.4, 837.36], ["TopMetal1", 534.0, 837.36], ["TopMetal1", 609.6, 837.36], ["TopMetal1", 685.2, 837.36], ["TopMetal1", 760.8, 837.36], ["TopMetal1", 836.4, 837.36], ["TopMetal1", 912.0, 837.36], ["TopMetal1", 987.6, 837.36], ["TopMetal1", 1063.2, 837.36], ["TopMetal1", 1138.8, 837.36], ["TopMetal1", 1214.4, 837.36], ["TopMetal1", 1290.0, 837.36], ["TopMetal1", 1365.6, 837.36], ["TopMetal1", 1441.2, 837.36], ["TopMetal1", 1516.8, 837.36], ["TopMetal1", 1592.4, 837.36], ["TopMetal1", 1668.0, 837.36], ["TopMetal1", 1743.6, 837.36], ["TopMetal1", 1819.2, 837.36],
    ["TopMetal1", 80.4, 987.36], ["TopMetal1", 156.0, 987.36], ["TopMetal1", 231.6, 987.36], ["TopMetal1", 307.2, 987.36], ["TopMetal1", 382.8, 987.36], ["TopMetal1", 458.4, 987.36], ["TopMetal1", 534.0, 987.36], ["TopMetal1", 609.6, 987.36], ["TopMetal1", 685.2, 987.36], ["TopMetal1", 760.8, 987.36], ["TopMetal1", 836.4, 987.36], ["TopMetal1", 912.0, 987.36], ["TopMetal1", 987.6, 987.36], ["TopMetal1", 1063.2, 987.36], ["TopMetal1", 1138.8, 987.36], ["TopMetal1", 1214.4, 987.36], ["TopMetal1", 1290.0, 987.36], ["TopMetal1", 1365.6, 987.36], ["TopMetal1", 1441.2, 987.36], ["TopMetal1", 1516.8, 987.36], ["TopMetal1", 1592.4, 987.36], ["TopMetal1", 1668.0, 987.36], ["TopMetal1", 1743.6, 987.36], ["TopMetal1", 1819.2, 987.36],
    ["TopMetal1", 80.4, 1137.36], ["TopMetal1", 156.0, 1137.36], ["TopMetal1", 231.6, 1137.36], ["TopMetal1", 307.2, 1137.36], ["TopMetal1", 382.8, 1137.36], ["TopMetal1", 458.4, 1137.36], ["TopMetal1", 534.0, 1137.36], ["TopMetal1", 609.6, 1137.36], ["TopMetal1", 685.2, 1137.36], ["TopMetal1", 760.8, 1137.36], ["TopMetal1", 836.4, 1137.36], ["TopMetal1", 912.0, 1137.36], ["TopMetal1", 987.6, 1137.36], ["TopMetal1", 1063.2, 1137.36], ["TopMetal1", 1138.8, 1137.36], ["TopMetal1", 1214.4, 1137.36], ["TopMetal1", 1290.0, 1137.36], ["TopMetal1", 1365.6, 1137.36], ["TopMetal1", 1441.2, 1137.36], ["TopMetal1", 1516.8, 1137.36], ["TopMetal1", 1592.4, 1137.36], ["TopMetal1", 1668.0, 1137.36], ["TopMetal1", 1743.6, 1137.36], ["TopMetal1", 1819.2, 1137.36],
]
sources.VSS = [
    ["TopMetal1", 42.6, 87.36], ["TopMetal1", 118.2, 87.36], ["TopMetal1", 193.8, 87.36], ["TopMetal1", 269.4, 87.36], ["TopMetal1", 345.0, 87.36], ["TopMetal1", 420.6, 87.36], ["TopMetal1", 496.2, 87.36], ["TopMetal1", 571.8, 87.36], ["TopMetal1", 647.4, 87.36], ["TopMetal1", 723.0, 87.36], ["TopMetal1", 798.6, 87.36], ["TopMetal1", 874.2, 87.36], ["TopMetal1", 949.8, 87.36], ["TopMetal1", 1025.4, 87.36], ["TopMetal1", 1101.0, 87.36], ["TopMetal1", 1176.6, 87.36], ["TopMetal1", 1252.2, 87.36], ["TopMetal1", 1327.8, 87.36], ["TopMetal1", 1403.4, 87.36], ["TopMetal1", 1479.0, 87.36], ["TopMetal1", 1554.6, 87.36], ["TopMetal1", 1630.2, 87.36], ["TopMetal1", 1705.8, 87.36], ["TopMetal1", 1781.4, 87.36],
    ["TopMetal1", 42.6, 237.36], ["TopMetal1", 118.2, 237.36], ["TopMetal1", 193.8, 237.36], ["TopMetal1", 269.4, 237.36], ["TopMetal1", 345.0, 237.36], ["TopMetal1", 420.6, 237.36], ["TopMetal1", 496.2, 237.36], ["TopMetal1", 571.8, 237.36], ["TopMetal1", 647.4, 237.36], ["TopMetal1", 723.0, 237.36], ["TopMetal1", 798.6, 237.36], ["TopMetal1", 874.2, 237.36], ["TopMetal1", 949.8, 237.36], ["TopMetal1", 1025.4, 237.36], ["TopMetal1", 1101.0, 237.36], ["TopMetal1", 1176.6, 237.36], ["TopMetal1", 1252.2, 237.36], ["TopMetal1", 1327.8, 237.36], ["TopMetal1", 1403.4, 237.36], ["TopMetal1", 1479.0, 237.36], ["TopMetal1", 1554.6, 237.36], ["TopMetal1", 1630.2, 237.36], ["TopMetal1", 1705.8, 237.36], ["TopMetal1", 1781.4, 237.36],
    ["TopMetal1", 42.6, 387.36], ["TopMetal1", 118.2, 387.36], ["TopMetal1", 193.8, 387.36], ["TopMetal1", 269.4, 387.36], ["TopMetal1", 345.0, 387.36], ["TopMetal1", 420.6, 387.36], ["TopMetal1", 496.2, 387.36], ["TopMetal1", 571.8, 387.36], ["TopMetal1", 647.4, 387.36], ["TopMetal1", 723.0, 387.36], ["TopMetal1", 798.6, 387.36], ["TopMetal1", 874.2, 387.36], ["TopMetal1", 949.8, 387.36], ["TopMetal1", 1025.4, 387.36], ["TopMetal1", 1101.0, 387.36], ["TopMetal1", 1176.6, 387.36], ["TopMetal1", 1252.2, 387.36], ["TopMetal1", 1327.8, 387.36], ["TopMetal1", 1403.4, 387.36], ["TopMetal1", 1479.0, 387.36], ["TopMetal1", 1554.6, 387.36], ["TopMetal1", 1630.2, 387.36], ["TopMetal1", 1705.8, 387.36], ["TopMetal1", 1781.4, 387.36],
    ["TopMetal1", 42.6, 537.36], ["TopMetal1", 118.2, 537.36], ["TopMetal1", 193.8, 537.36], ["TopMetal1", 269.4, 537.36], ["TopMetal1", 345.0, 537.36], ["TopMetal1", 420.6, 537.36], ["TopMetal1", 496.2, 537.36], ["TopMetal1", 571.8, 537.36], ["TopMetal1", 647.4, 537.36], ["TopMetal1", 723.0, 537.36], ["TopMetal1", 798.6, 537.36], ["TopMetal1", 874.2, 537.36], ["TopMetal1", 949.8, 537.36], ["TopMetal1", 1025.4, 537.36], ["TopMetal1", 1101.0, 537.36], ["TopMetal1", 1176.6, 537.36], ["TopMetal1", 1252.2, 537.36], ["TopMetal1", 1327.8, 537.36], ["TopMetal1", 1403.4, 537.36], ["TopMetal1", 1479.0, 537.36], ["TopMetal1", 1554.6, 537.36], ["TopMetal1", 1630.2, 537.36], ["TopMetal1", 1705.8, 537.36], ["TopMetal1", 1781.4, 537.36],
    ["TopMetal1", 42.6, 687.36], ["TopMetal1", 118.2, 687.36], ["TopMetal1", 193.8, 687.36], ["TopMetal1", 269.4, 687.36], ["TopMetal1", 345.0, 687.36], ["TopMetal1", 420.6, 687.36], ["TopMetal1", 496.2, 687.36], ["TopMetal1", 571.8, 687.36], ["TopMetal1", 647.4, 687.36], ["TopMetal1", 723.0, 687.36], ["TopMetal1", 798.6, 687.36], ["TopMetal1", 874.2, 687.36], ["TopMetal1", 949.8, 687.36], ["TopMetal1", 1025.4, 687.36], ["TopMetal1", 1101.0, 687.36], ["TopMetal1", 1176.6, 687.36], ["TopMetal1", 1252.2, 687.36], ["TopMetal1", 1327.8, 687.36], ["TopMetal1", 1403.4, 687.36], ["TopMetal1", 1479.0, 687.36], ["TopMetal1", 1554.6, 687.36], ["TopMetal1", 1630.2, 687.36], ["TopMetal1", 1705.8, 687.36], ["TopMetal1", 1781.4, 687.36],
    ["TopMetal1", 42.6, 837.36], ["TopMetal1", 118.2, 837.36], ["TopMetal1", 193.8, 837.36], ["TopMetal1", 269.4, 837.36], ["TopMetal1", 345.0, 837.36], ["TopMetal1", 420.6, 837.36], ["TopMetal1", 496.2, 837.36], ["TopMetal1", 571.8, 837.36], ["TopMetal1", 647.4, 837.36], ["TopMetal1", 723.0, 837.36], ["TopMetal1", 798.6, 837.36], ["TopMetal1", 874.2, 837.36], ["TopMetal1", 949.8, 837.36], ["TopMetal1", 1025.4, 837.36], ["TopMetal1", 1101.0, 837.36], ["TopMetal1", 1176.6, 837.36], ["TopMetal1", 1252.2, 837.36], ["TopMetal1", 1327.8, 837.36], ["TopMetal1", 1403.4, 837.36], ["TopMetal1", 1479.0, 837.36], ["TopMetal1", 1554.6, 837.36], ["TopMetal1", 1630.2, 837.36], ["TopMetal1", 1705.8, 837.36], ["TopMetal1", 1781.4, 837.36],
    ["TopMetal1", 42.6, 987.36], ["TopMetal1", 118.2, 987.36], ["TopMetal1", 193.8, 987.36], ["TopMetal1", 269.4, 987.36], ["TopMetal1", 345.0, 987.36], ["TopMetal1", 420.6, 987.36], ["TopMetal1", 496.2, 987.36], ["TopMetal1", 571.8, 987.36], ["TopMetal1", 647.4, 987.36], ["TopMetal1", 723.0, 987.36], ["TopMetal1", 798.6, 987.36], ["TopMetal1", 874.2, 987.36], ["TopMetal1", 949.8, 987.36], ["TopMetal1", 1025.4, 987.36], ["TopMetal1", 1101.0, 987.36], ["TopMetal1", 1176.6, 987.36], ["TopMetal1", 1252.2, 987.36], ["TopMetal1", 1327.8, 987.36], ["TopMetal1", 1403.4, 987.36], ["TopMetal1", 1479.0, 987.36], ["TopMetal1", 1554.6, 987.36], ["TopMetal1", 1630.2, 987.36], ["TopMetal1", 1705.8, 987.36], ["TopMetal1", 1781.4, 987.36],
    ["TopMetal1", 42.6, 1137.36], ["TopMetal1", 118.2, 1137.36], ["TopMetal1", 193.8, 1137.36], ["TopMetal1", 269.4, 1137.36], ["TopMetal1", 345.0, 1137.36], ["TopMetal1", 420.6, 1137.36], ["TopMetal1", 496.2, 1137.36], ["TopMetal1", 571.8, 1137.36], ["TopMetal1", 647.4, 1137.36], ["TopMetal1", 723.0, 1137.36], ["TopMetal1", 798.6, 1137.36], ["TopMetal1", 874.2, 1137.36], ["TopMetal1", 949.8, 1137.36], ["TopMetal1", 1025.4, 1137.36], ["TopMetal1", 1101.0, 1137.36], ["TopMetal1", 1176.6, 1137.36], ["TopMetal1", 1252.2, 1137.36], ["TopMetal1", 1327.8, 1137.36], ["TopMetal1", 1403.4, 1137.36], ["TopMetal1", 1479.0, 1137.36], ["TopMetal1", 1554.6, 1137.36], ["TopMetal1", 1630.2, 1137.36], ["TopMetal1", 1705.8, 1137.36], ["TopMetal1", 1781.4, 1137.36],
]

[files]
synth = "build/flow/synth/vpa.v"
def = "build/flow/final/vpa.def"
gds = "build/flow/final/vpa.gds"

# Release 7.0 views, hand-off constraints and scan-chain definition, committed by make views from the
# hand-off of the routed layout; the views of releases 1.0 to 6.0 stay in views/ and views/RELEASE and are
# rebuilt from their tags
[[rebuilt]]
committed = "views/7.0/vpa.lef"
built = "build/handoff/vpa.lef"

[[rebuilt]]
committed = "views/7.0/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/7.0/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "views/7.0/port_latency.rpt"
built = "build/handoff/port_latency.rpt"

[[rebuilt]]
committed = "views/7.0/vpa_scan_chains.txt"
built = "build/handoff/vpa_scan_chains.txt"

# Stall raised late by the east FIFO
[[fault]]
patch = "tests/faults/stall_two_beats.patch"
fails = "bench:run/test=backpressure,ready=dips,seed=1"

# Register without its reset, seen by the four-state check
[[fault]]
name = "skid_count_reset"
patch = "tests/faults/skid_count_reset.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

# Open scan input, seen by the scan flush of the placed netlist
[[fault]]
name = "cut_scan_input"
needs = ["build/flow/place/vpa.def", "build/flow/place/scan_chains.rpt"]
build = "make -o build/flow/place/vpa.def build/verif/scan/place/vpa.v && python3 tests/faults/cut_scan_input.py build/verif/scan/place/vpa.v"
command = "make -o build/flow/place/vpa.def scan-check"
says = "7 passed, 1 failed"

# Timing view with one setup arc moved by 50 ps, seen by the view check
[[fault]]
name = "view_arc_moved"
needs = ["build/flow/final/vpa.odb"]
build = "python3 tests/faults/damage_view.py arc build/handoff/vpa_func_slow.lib in_valid 0.05"
command = "make -o build/flow/final/vpa.odb view-check"
says = "MISS func slow: in_valid input setup rise"

# Abstract with one pin moved 20 um off the west edge, seen by the view check
[[fault]]
name = "abstract_pin_moved"
needs = ["build/flow/final/vpa.odb"]
build = "python3 tests/faults/damage_view.py pin build/handoff/vpa.lef in_valid 20"
command = "make -o build/flow/final/vpa.odb view-check"
says = "MISS abstract: in_valid: shape on Metal3"

# Abstract without the antenna data of one input, seen by the view check
[[fault]]
name = "abstract_antenna_removed"
needs = ["build/flow/final/vpa.odb"]
build = "python3 tests/faults/damage_view.py antenna build/handoff/vpa.lef in_valid"
command = "make -o build/flow/final/vpa.odb view-check"
says = "MISS abstract: in_valid: input pin without ANTENNAGATEAREA"

# Spare gate input moved off its tie onto a logic net, seen by the spare report
[[fault]]
name = "spare_untied"
needs = ["build/flow/final/vpa.def"]
build = "python3 tests/faults/damage_spares.py untie build/flow/final/vpa.def spare_east_00_04 A"
command = "make -o build/flow/final/vpa.def spare-report"
says = "MISS spare_east_00_04 A:"

# Abstract with one pin moved 20 um off the west edge, seen by the comparison with release 1.0's abstract
[[fault]]
name = "abstract_pin_moved_from_release"
needs = ["build/handoff/vpa.lef"]
build = "python3 tests/faults/damage_view.py pin build/handoff/vpa.lef in_valid 20"
command = "make abstract-check"
says = "MISS abstract: in_valid: shapes differ"

# SRAM input with 0.05 ns of hold at the fast corner, seen by the SRAM hold report
[[fault]]
name = "sram_hold_short"
needs = ["build/flow/final/vpa.odb"]
build = "make -o build/flow/final/vpa.odb build/reports/sram_hold_func_slow.tsv build/reports/sram_hold_func_fast.tsv build/reports/sram_hold_shift_slow.tsv build/reports/sram_hold_shift_fast.tsv && python3 tests/faults/damage_sram_hold.py build/reports/sram_hold_func_fast.tsv 0.05"
command = "make -o build/flow/final/vpa.odb sram-hold"
says = "SRAM HOLD FAIL"

# Port timing without the routed wires, seen by the port-latency report's hold on the mean clock arrival
[[fault]]
name = "port_timing_no_wires"
patch = "tests/faults/port_timing_no_wires.patch"
needs = ["build/flow/final/vpa.odb", "build/flow/synth/vpa.v", "build/reports/port_latency.rpt"]
build = "rm -rf build/ci/bench build/ci/bench.log"
command = "make -o build/flow/final/vpa.odb -o build/flow/synth/vpa.v port-latency"
says = "the port timing is not on the layout's wires"

# SAD reading all four window banks, seen by the macro enable counts
[[fault]]
name = "sad_all_banks"
patch = "tests/faults/sad_all_banks.patch"
command = "make enable-counts"
says = "ENABLE COUNTS FAIL"

# Lane 1's issue register loading on every cycle, seen by the clock gate counts
[[fault]]
name = "issue_enable_stuck"
patch = "tests/faults/issue_enable_stuck.patch"
command = "make gate-counts"
says = "GATE COUNTS FAIL"
