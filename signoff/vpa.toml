# vpa sign-off configuration
include = "signoff/vpa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/vpa.v"
def = "build/flow/final/vpa.def"
gds = "build/flow/final/vpa.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# functional reset input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin, sampled by the two-flop reset synchronizer"

# test reset bypass
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives the block reset directly through the bypass mux"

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
build = "make -o build/flow/place/vpa.def build/verif/scan/vpa.v && python3 tests/faults/cut_scan_input.py build/verif/scan/vpa.v"
command = "make -o build/flow/place/vpa.def scan-check"
says = "7 passed, 1 failed"
