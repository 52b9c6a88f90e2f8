# Final database of a metal-only ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Give the changed nets their routed wires; every other net keeps the released ones
source $::env(WIRES)

# Check the cells and the routing of the whole layout
check_placement -verbose
detailed_route -check_only -output_drc $::env(REPORTS)/drc.rpt
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Save for the GDS merge and sign-off
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage spare_eco_final
