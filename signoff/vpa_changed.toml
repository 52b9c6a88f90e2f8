# vpa mutants of the modules that base revision 6.0 changes
include = ["signoff/vpa.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_block.toml"]
design = "design.json"
patience = 3

# The flag bench, with flush_read, and the memory test bench come from signoff/vpa_common.toml

# Modules unchanged since release 5.0 (tag v5.0); the top, the ports, the sequencer, the four SRAM
# wrappers, vpa_memory_test and vpa_memory_compare are drawn. vpa_crossbar and vpa_multiplier stand
# only inside vpa_lane, so keeping it keeps them, and an entry of their own would match no instance.
[[mutants.keep]]
module = "vpa_clock_gate"
reason = "unchanged since release 5.0; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_reset_sync"
reason = "unchanged since release 5.0; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_address_generator"
reason = "unchanged since release 5.0; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_lane"
reason = "unchanged since release 5.0, with the crossbar and multiplier that only it instantiates, which are unchanged too; their mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_motion_unit"
reason = "unchanged since release 5.0; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_comparator"
reason = "unchanged since release 5.0; its mutants are drawn by the main configuration"
