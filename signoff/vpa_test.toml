# Power and IR drop of the memory self-test at 137.5 MHz, on the released layout
# The workload is the test bench's run of one fault-free test; every other check is that of
# signoff/vpa.toml.
include = ["signoff/vpa.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_block.toml"]
design = "designs/vpa_memory_test.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=power"

# The block's power budget holds during a test too
[[goal]]
figure = "power_mw"
max = 61.4
