# vpa sign-off configuration
include = ["signoff/vpa.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_block.toml"]
design = "design.json"
patience = 3

# The 137.5 MHz grade, timed on the layout that closes at 150 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "7.27" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload power at 137.5 MHz: 10% under release 2.1's 68.30 mW
[[goal]]
figure = "power_mw"
max = 61.4

