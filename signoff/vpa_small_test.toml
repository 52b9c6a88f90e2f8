# Power and IR drop of the memory self-test at 137.5 MHz, on the derivative's layout
# The workload is the test bench's run of one fault-free test; every other check is that of
# signoff/vpa_small.toml.
include = ["signoff/vpa_small.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_small_power.toml"]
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

[files]
synth = "build/flow/synth/vpa.v"
def = "build/vpa_small/flow/final/vpa.def"
gds = "build/vpa_small/flow/final/vpa.gds"
