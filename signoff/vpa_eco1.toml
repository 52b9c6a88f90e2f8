# vpa sign-off configuration of functional ECO 1 (release 1.1) on the routed release 1.0 layout
include = ["signoff/vpa.limits.toml", "signoff/vpa_block.toml"]
design = "eco/vpa_eco1.json"
patience = 3

[files]
synth = "build/eco1/synth/vpa.v"
def = "build/eco1/final/vpa.def"
gds = "build/eco1/final/vpa.gds"

# Release 1.0 as routed: new cells go into free sites and no released cell moves
[frozen]
start = "build/flow/final/vpa.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_36215_", "_36217_", "_36219_", "_36220_", "_36221_", "_36222_", "_36223_", "_36225_", "_36226_", "_36227_",
    "_36228_", "_36229_", "_32065_", "_32070_", "_32077_", "_32083_", "load_slew12207", "_32093_", "_32101_", "_32109_",
    "_32116_", "_32121_", "_32126_", "_32131_", "_32136_", "_32141_", "_32146_", "_32151_", "load_slew13912", "_32064_",
    "_32076_", "_32082_", "_32088_", "_32092_", "_32100_", "_32108_", "_32115_", "_32120_", "_32125_", "_32130_",
    "_32135_", "_32140_", "_32145_", "_32150_", "_32061_", "_32075_", "remap10738", "_32091_", "_32099_", "_32107_",
    "_32114_", "_32119_", "_32134_", "_32139_", "_32149_", "rebuffer1230",
]
reason = "these gates formed the release 1.0 cone of the beat register bits 48 to 63 (out_data and the FIFO entries); the patched cone replaces it, so they drive nothing and are removed"

# Cells added: at most twice the estimate derived in the ECO 1 record
[[goal]]
figure = "cells_added"
max = 512

# No released cell moved
[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1 views, committed by make views-eco1 from the hand-off of the ECO layout
[[rebuilt]]
committed = "views/1.1/vpa.lef"
built = "build/eco1/handoff/vpa.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco1/handoff/*.lib"

[[rebuilt]]
committed = "views/1.1/port_latency.rpt"
built = "build/eco1/handoff/port_latency.rpt"
