# Routed layout at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS
set corner $::env(CORNER)

# Read the kit at this corner alone
# With both corners loaded, the fast corner takes the slow corner's clock-to-output, which hides hold
# misses at the top, so every corner is timed in a session of its own.
define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty -corner $corner $lib
}

# Read the layout
read_db $::env(INPUT_DB)

# Give the cut layers the kit's resistance
set_cut_resistance
