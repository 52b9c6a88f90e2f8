# Timing view and parasitics at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
set corner $::env(CORNER)

# Read the kit at this corner alone
# With both corners loaded, the fast view takes the slow corner's clock-to-output, which hides hold
# misses at the top, so every corner is written in a session of its own.
define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty -corner $corner $lib
}

# Read the layout and the mode with the tree as built
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Extract the routed wires and time on the written file
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF)/vpa_$corner.spef
read_spef -corner $corner $::env(HANDOFF)/vpa_$corner.spef
puts "parasitics written to $::env(HANDOFF)/vpa_$corner.spef"

# Write the block as one Liberty cell
write_timing_model -corner $corner -library_name vpa_$corner -cell_name vpa $::env(HANDOFF)/vpa_$corner.lib
puts "timing view written to $::env(HANDOFF)/vpa_$corner.lib"
