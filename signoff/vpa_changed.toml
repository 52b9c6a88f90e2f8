# vpa mutants of the modules that base revision 7.0 changes
include = ["signoff/vpa.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_block.toml"]
design = "design.json"
patience = 3

# The flag bench, with flush_read, and the memory test bench come from signoff/vpa_common.toml

# Modules unchanged since release 6.1 (tag v6.1); the top and vpa_memory_test are drawn. vpa_crossbar and
# vpa_multiplier stand only inside vpa_lane, and vpa_address_generator only inside vpa_sequencer, so keeping
# those keeps them, and an entry of their own would match no instance.
[[mutants.keep]]
module = "vpa_clock_gate"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_reset_sync"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_256x64"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_64x64"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_256x32"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sram_256x48"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_west_port"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_sequencer"
reason = "unchanged since release 6.1, with the address generators that only it instantiates, which are unchanged too; their mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_lane"
reason = "unchanged since release 6.1, with the crossbar and multiplier that only it instantiates, which are unchanged too; their mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_motion_unit"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_comparator"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_east_port"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"

[[mutants.keep]]
module = "vpa_memory_compare"
reason = "unchanged since release 6.1; its mutants are drawn by the main configuration"
