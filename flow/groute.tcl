# Global route and repair

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Leave room on the lower layers for the pins and the detailed router
foreach {layer share} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
}

# Route on gcells and stop on overflow
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
puts [format "after global route: setup %.3f hold %.3f" [functional_setup_slack] [sta::worst_slack -min]]

# Repair on the routed estimates and route the changed nets again, with margins for sign-off's
# extraction, which reads 12% more wire capacitance at the slow corner than the flow's
global_route -start_incremental
repair_design -slew_margin $RC_MARGIN -cap_margin $RC_MARGIN
repair_setup -setup_margin $GROUTE_SETUP_MARGIN -skip_pin_swap

# Give the slack above the recovery margin back for area and power, by downsizing and removing buffers,
# with scan_en held as the mode holds it. The cells between the ports and their registers are kept as
# they are, so that the hand-off's port timing is not spent for area.
set port_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] != $CLOCK_PORT} {
        lappend port_inputs $port
    }
}
set port_cells {}
foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] \
                  [get_fanout -from $port_inputs -flat -only_cells]] {
    if {[get_name $cell] != ""} {
        lappend port_cells $cell
    }
}
puts "recovery: [llength $port_cells] cells between ports and registers kept"
set_dont_touch $port_cells
hold_test_ports
repair_timing -recover_power 100 -setup_margin $RECOVER_SETUP_MARGIN
free_test_ports
unset_dont_touch $port_cells
repair_hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_LIMIT
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# Report and save
report_stage groute
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_guides $::env(OUTPUT_GUIDES)
