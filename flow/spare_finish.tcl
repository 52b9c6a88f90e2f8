# Final database of a metal-only ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Check the cells and the routing of the whole layout
check_placement -verbose
detailed_route -check_only -output_drc $::env(REPORTS)/drc.rpt
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Save for the GDS merge and sign-off
write_def $::env(OUTPUT_DEF)

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage spare_eco_final
