# Mean clock arrival of one mode at one corner

source [file join [file dirname [info script]] load_corner.tcl]

# Read the mode with the tree as built, then the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner $corner $::env(SPEF)

# Write the mean arrival at the registers, which the mode's port budgets count from
set arrival [mean_clock_arrival clk]
set output [open $::env(OUTPUT) w]
puts $output [format %.6f $arrival]
close $output
puts "mean clock arrival [format %.4f $arrival] ns written to $::env(OUTPUT)"
