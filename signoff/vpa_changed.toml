# vpa mutants of the modules that base revision 3.0 changes
include = ["signoff/vpa.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_block.toml"]
design = "design.json"
patience = 3

# The flag bench, with flush_read, comes from signoff/vpa_block.toml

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
