# Timing ECO on the routed design

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Time the routed design on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set setup_before [functional_setup_slack]
set hold_before [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f hold %.3f" $setup_before $hold_before]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/limits_before.rpt
hold_test_ports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $::env(REPORTS)/setup_before.rpt
free_test_ports

# Repair in place only where a check fails, keeping the routed cells where they stand
set limits_broken [expr {[file size $::env(REPORTS)/limits_before.rpt] > 0}]
if {$setup_before < $ECO_SETUP_MARGIN || $hold_before < $ECO_HOLD_MARGIN || $limits_broken} {
    global_route -start_incremental
    repair_design -slew_margin $RC_MARGIN -cap_margin $RC_MARGIN
    repair_setup -setup_margin $ECO_SETUP_MARGIN -skip_pin_swap -skip_cell_moves
    repair_hold -hold_margin $ECO_HOLD_MARGIN -skip_cell_moves
    detailed_placement
    global_route -end_incremental
    hold_test_ports
    detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    free_test_ports
    check_antennas -report_file $::env(REPORTS)/antenna.rpt
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    puts "the routed design meets the ECO margins, so it is kept as it is"
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
}

# Report
report_stage eco
