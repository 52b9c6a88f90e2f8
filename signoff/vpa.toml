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
