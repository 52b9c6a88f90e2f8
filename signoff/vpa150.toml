# vpa sign-off configuration, 150 MHz grade
include = ["signoff/vpa150.limits.toml", "signoff/vpa_common.toml", "signoff/vpa_block.toml"]
design = "designs/vpa150.json"
patience = 3

# The grade that the layout closes at
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PERIOD = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload power at 150 MHz, within release 3.0's budget at 137.5 MHz
[[goal]]
figure = "power_mw"
max = 61.4
