# Detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Route on the tracks from the saved guides, with scan_en held as the functional mode holds it. The
# router spends its better layers on the worst paths, and with scan_en free it took the 1,469 untimed
# paths into the scan enables, at -1.5 ns, for the worst and put the bank-to-lane buses on Metal3.
read_guides $::env(INPUT_GUIDES)
hold_test_ports
detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Repair what antennas the router left and route again
if {[check_antennas -report_file $::env(REPORTS)/antenna.rpt] > 0} {
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    detailed_placement
    detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    check_antennas -report_file $::env(REPORTS)/antenna.rpt
}
free_test_ports

# Save before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Time on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage route
