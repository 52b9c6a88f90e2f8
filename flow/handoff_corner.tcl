# Parasitics at one corner

source [file join [file dirname [info script]] load_corner.tcl]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
puts "parasitics written to $::env(SPEF)"
