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
# Estimates take the extraction rules, because the platform's layer values price long clock wires
# 15 to 20% above extraction, so a tree balanced on them came out 0.15 ns early in the east once routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_extraction_rules_file $::env(RCX_RULES)
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# Keep the cell of every instance as the stage found it, for the stage's count of resized cells
set ::input_masters [dict create]
foreach inst [$block getInsts] {
    dict set ::input_masters [$inst getName] [[$inst getMaster] getName]
}

# Hold the freed test ports as the mode holds them, for setup, and free them again for hold. Freed,
# scan_en's paths into the clock gates' test enables came within the repair margin, and setup repair
# resized 1,816 cells at global route for a check that the functional mode never makes.
proc hold_test_ports {} {
    foreach port $::FREE_IN_FLOW {
        set_case_analysis 0 [get_ports $port]
    }
}

proc free_test_ports {} {
    foreach port $::FREE_IN_FLOW {
        unset_case_analysis [get_ports $port]
    }
}

proc repair_setup {args} {
    hold_test_ports
    repair_timing -setup {*}$args
    free_test_ports
}

proc functional_setup_slack {} {
    hold_test_ports
    set slack [sta::worst_slack -max]
    free_test_ports
    return $slack
}

# Repair hold with the delay cells freed for this step alone, because slew repair would otherwise
# take them for buffers, and the scan checks trace chains through buffers and inverters only
proc repair_hold {args} {
    unset_dont_use $::HOLD_CELLS
    keep_port_nets 1
    repair_timing -hold {*}$args
    keep_port_nets 0
    set_dont_use $::HOLD_CELLS
    pad_macro_inputs [lindex $args [expr {[lsearch -exact $args -hold_margin] + 1}]]
}

# Pad the SRAM inputs that still miss the hold margin with delay cells, one cell a pass, because hold
# repair leaves the paths that end at a macro pin (0.74 ns of library hold at the slow corner)
proc pad_macro_inputs {margin} {
    set block [ord::get_db_block]
    for {set pass 0} {$pass < 4} {incr pass} {
        set short {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [$term getNet] == "NULL"} continue
                set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
                if {$pin != "" && [get_property $pin slack_min] < $margin} {
                    lappend short $pin
                }
            }
        }
        if {![llength $short]} break
        unset_dont_use $::HOLD_CELLS
        foreach pin $short {
            puts [format "macro hold: %s at %.3f ns, padded" [get_full_name $pin] [get_property $pin slack_min]]
            insert_buffer -buffer_cell [lindex $::HOLD_CELLS 0] -load_pins $pin -buffer_name macro_hold -net_name macro_hold
        }
        set_dont_use $::HOLD_CELLS
        detailed_placement
    }
}
