# vpa sign-off configuration, small-outline derivative
include = ["signoff/vpa_small.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_small_power.toml"]
design = "designs/vpa_small.json"
patience = 3

# The 137.5 MHz grade, the only one of the derivative
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload power at 137.5 MHz, the released block's goal
[[goal]]
figure = "power_mw"
max = 61.4

# Standard cells at most 3% over release 4.0's 673,422 um2, the bar of base revision 6.0 for both layouts
[[goal]]
figure = "cell_area_um2"
max = 693625

# Setup and hold margins of the derivative's targets
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.10

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.10

# The release's 1.5:1 outline, within 1%
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515

[files]
synth = "build/flow/synth/vpa.v"
def = "build/vpa_small/flow/final/vpa.def"
gds = "build/vpa_small/flow/final/vpa.gds"

# Release 7.0 views and scan-chain definition of the derivative, committed by make views LAYOUT=vpa_small
# from its hand-off; those of releases 5.0, 6.0 and 6.1 stay in views/5.0, views/6.0/vpa_small and
# views/6.1/vpa_small and are rebuilt from their tags
[[rebuilt]]
committed = "views/7.0/vpa_small/vpa.lef"
built = "build/vpa_small/handoff/vpa.lef"

[[rebuilt]]
committed = "views/7.0/vpa_small/*.lib"
built = "build/vpa_small/handoff/*.lib"

[[rebuilt]]
committed = "views/7.0/vpa_small/*.sdc"
built = "build/vpa_small/handoff/*.sdc"

[[rebuilt]]
committed = "views/7.0/vpa_small/port_latency.rpt"
built = "build/vpa_small/handoff/port_latency.rpt"

[[rebuilt]]
committed = "views/7.0/vpa_small/vpa_scan_chains.txt"
built = "build/vpa_small/handoff/vpa_scan_chains.txt"

# Abstract with two west pins swapped, seen by the comparison with release 4.0's pin order
[[fault]]
name = "abstract_order_swapped"
needs = ["build/vpa_small/handoff/vpa.lef"]
build = "python3 tests/faults/damage_view.py swap build/vpa_small/handoff/vpa.lef in_data[5] in_data[6]"
command = "make LAYOUT=vpa_small abstract-check"
says = "MISS order: west edge"

# Timing view with one setup arc moved by 50 ps, seen by the view check
[[fault]]
name = "small_view_arc_moved"
needs = ["build/vpa_small/flow/final/vpa.odb"]
build = "python3 tests/faults/damage_view.py arc build/vpa_small/handoff/vpa_func_slow.lib in_valid 0.05"
command = "make LAYOUT=vpa_small -o build/vpa_small/flow/final/vpa.odb view-check"
says = "MISS func slow: in_valid input setup rise"

# Supply points of sign-off with one point moved, seen by their check against the layout's straps
[[fault]]
name = "power_sources_moved"
needs = ["build/vpa_small/flow/floorplan/vpa.def"]
build = "sed -i '0,/80.4, 98.1/s//80.4, 248.1/' signoff/vpa_small_power.toml"
command = "make LAYOUT=vpa_small -o build/vpa_small/flow/floorplan/vpa.def power-sources-check"
says = "differs from the layout's straps"

# Spare gate input moved off its tie onto a logic net, seen by the spare report
[[fault]]
name = "small_spare_untied"
needs = ["build/vpa_small/flow/final/vpa.def"]
build = "python3 tests/faults/damage_spares.py untie build/vpa_small/flow/final/vpa.def spare_east_00_04 A"
command = "make LAYOUT=vpa_small -o build/vpa_small/flow/final/vpa.def spare-report"
says = "MISS spare_east_00_04 A:"

# SRAM input with 0.05 ns of hold at the fast corner, seen by the SRAM hold report
[[fault]]
name = "small_sram_hold_short"
needs = ["build/vpa_small/flow/final/vpa.odb"]
build = "make LAYOUT=vpa_small -o build/vpa_small/flow/final/vpa.odb build/vpa_small/reports/sram_hold_func_slow.tsv build/vpa_small/reports/sram_hold_func_fast.tsv build/vpa_small/reports/sram_hold_shift_slow.tsv build/vpa_small/reports/sram_hold_shift_fast.tsv && python3 tests/faults/damage_sram_hold.py build/vpa_small/reports/sram_hold_func_fast.tsv 0.05"
command = "make LAYOUT=vpa_small -o build/vpa_small/flow/final/vpa.odb sram-hold"
says = "SRAM HOLD FAIL"
