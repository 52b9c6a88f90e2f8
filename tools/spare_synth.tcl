# Synthesis of a patch cone onto the spare cell kinds, for gatesyn

set_thread_count 1
read_liberty $::env(SPARE_LIB)

# Allow the kinds that the layout holds as spares, and nothing else
set_dont_use *
unset_dont_use $::env(SPARE_KINDS)

read_rtl -top eco_cone $::env(CONE_RTL)
synthesize
report_cell_usage -flat
write_netlist $::env(CONE_NETLIST)
