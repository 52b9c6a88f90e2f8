# Timing view of one mode at one corner

source [file join [file dirname [info script]] load_corner.tcl]

# Read the hand-off constraints without port drivers, then the hand-off parasitics
read_sdc $::env(SDC)
read_spef -corner $corner $::env(SPEF)

# Free the ports that the mode holds but whose timing the chip needs from this view
foreach port $::env(FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}

# Write the block as one Liberty cell
write_timing_model -corner $corner -library_name vpa_$::env(MODE)_$corner -cell_name vpa $::env(LIBERTY)
puts "timing view written to $::env(LIBERTY)"
