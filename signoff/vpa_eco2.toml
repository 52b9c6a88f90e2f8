# vpa sign-off configuration of functional ECO 2 (release 2.1), made in the metal layers on the routed
# release 2.0 layout
include = ["signoff/vpa.limits.toml", "signoff/vpa_block.toml"]
design = "eco/vpa_eco2.json"
patience = 3

[files]
synth = "build/eco/eco2/synth/vpa.v"
def = "build/eco/eco2/final/vpa.def"
gds = "build/eco/eco2/final/vpa.gds"

# Release 2.0 as routed: the same cells in the same places, fill included, so that only wires and vias
# change; the pins, the outline and the clock tree stay as released
[frozen]
start = "build/flow/final/vpa.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 2.1 views, committed by make eco-views ECO_NAME=eco2 from the hand-off of the ECO layout
[[rebuilt]]
committed = "views/2.1/vpa.lef"
built = "build/eco/eco2/handoff/vpa.lef"

[[rebuilt]]
committed = "views/2.1/*.lib"
built = "build/eco/eco2/handoff/*.lib"

[[rebuilt]]
committed = "views/2.1/port_latency.rpt"
built = "build/eco/eco2/handoff/port_latency.rpt"

# Mutants of the module that ECO 2 changes; the top module cannot be kept, and the modules below the kept
# ones are kept with them
[[mutants.keep]]
module = "vpa_clock_gate"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_reset_sync"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_sram_256x64"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_sram_64x64"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_sram_256x32"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_sram_256x48"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_west_port"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_sequencer"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_lane"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_motion_unit"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

[[mutants.keep]]
module = "vpa_comparator"
reason = "unchanged by ECO 2; its mutants are drawn by the release 2.0 configuration"

# One standard cell moved by 3 um in the ECO's GDS, seen by the mask report
[[fault]]
name = "eco_cell_moved"
needs = ["build/eco/eco2/final/vpa.gds", "build/eco/eco2/final/vpa.def", "build/flow/final/vpa.gds"]
build = "$PYTHON_EXE tests/faults/move_cell_gds.py build/eco/eco2/final/vpa.gds build/eco/eco2/final/moved.gds --instance spare_capture_00_00 --def build/eco/eco2/final/vpa.def --dx 3 && mv build/eco/eco2/final/moved.gds build/eco/eco2/final/vpa.gds"
command = "make -o build/flow/final/vpa.gds -o build/eco/eco2/final/vpa.gds mask-report ECO_NAME=eco2 MASK_REPORT=build/eco/eco2/final/masks.rpt"
says = "MASKS FAIL"

# Free spare gate input moved off its tie onto a logic net in the ECO layout, seen by the spare report
[[fault]]
name = "eco_spare_untied"
needs = ["build/eco/eco2/final/vpa.def", "build/eco/eco2/layout/spare_eco.rpt"]
build = "python3 tests/faults/damage_spares.py untie build/eco/eco2/final/vpa.def spare_east_00_04 A"
command = "make -o build/eco/eco2/final/vpa.def spare-report SPARE_DEF=build/eco/eco2/final/vpa.def SPARE_USED=build/eco/eco2/layout/spare_eco.rpt"
says = "MISS spare_east_00_04 A:"
