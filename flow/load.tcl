# Design load at both corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

# Read the kit at the slow and fast corners
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Read the design and the mode
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
read_sdc $::env(SDC)

# Free the test ports that the mode holds, so that the shift paths into the scan inputs get hold repair
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach port $FREE_IN_FLOW {
        unset_case_analysis [get_ports $port]
    }
}

# Cap the slew of data nets below the library's 2.5 ns, because long routed nets behind small gates
# lost over a nanosecond each in sign-off's timing
set_max_transition $DATA_MAX_SLEW [current_design]

# Set wire values and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# Repair hold with the delay cells freed for this step alone, because slew repair would otherwise
# take them for buffers, and the scan checks trace chains through buffers and inverters only
proc repair_hold {args} {
    unset_dont_use $::HOLD_CELLS
    repair_timing -hold {*}$args
    set_dont_use $::HOLD_CELLS
}
