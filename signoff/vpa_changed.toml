# vpa mutants of the modules that base revision 3.0 changes
include = ["signoff/vpa.limits.toml", "signoff/vpa_block.toml"]
design = "design.json"
patience = 3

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

# Modules unchanged since commit ee85eb3, release 2.1's RTL; the top module cannot be kept
[[mutants.keep]]
module = "vpa_clock_gate"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_reset_sync"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_256x64"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_64x64"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_256x32"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_256x48"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_west_port"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_address_generator"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_crossbar"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_multiplier"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_motion_unit"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_comparator"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_east_port"
reason = "unchanged since release 2.1; its mutants are drawn by the main configuration"
