# vpa sign-off configuration
include = ["signoff/vpa.limits.toml", "signoff/vpa_block.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/vpa.v"
def = "build/flow/final/vpa.def"
gds = "build/flow/final/vpa.gds"

# Lane flag cases under random back-pressure, and the scan cut and search idle cases
[[extra_bench]]
top = "vpa_flags_tb"
files = ["tb/vpa_flags_tb.sv"]
plusargs = [
    "+test=accum +seed=21 +min_late_flags=4",
    "+test=reset +seed=22",
    "+test=reset +mode=test +seed=23",
    "+test=lane_flags +seed=24 +min_late_flags=8",
    "+test=lane_flags +valid=gaps +seed=25 +min_late_flags=8",
    "+test=scan_cut +mode=test +seed=26",
    "+test=motion_idle +seed=27",
]

# Release 3.0 views, committed by make views from the hand-off of the routed layout; the views of
# releases 1.0 to 2.1 stay in views/ and views/RELEASE and are rebuilt from their tags
[[rebuilt]]
committed = "views/3.0/vpa.lef"
built = "build/handoff/vpa.lef"

[[rebuilt]]
committed = "views/3.0/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/3.0/port_latency.rpt"
built = "build/handoff/port_latency.rpt"

# Workload power of base revision 3.0: 10% under release 2.1's 68.30 mW
[[goal]]
figure = "power_mw"
max = 61.4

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

# SAD reading all four window banks, seen by the macro enable counts
[[fault]]
name = "sad_all_banks"
patch = "tests/faults/sad_all_banks.patch"
command = "make enable-counts"
says = "ENABLE COUNTS FAIL"
