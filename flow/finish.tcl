# Fill and final database

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Fill the rows with plain fill cells, because decap cells break Metal1 spacing (M1.b) beside the rails
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Check the routing once more with the fill in place
detailed_route -check_only -output_drc $::env(REPORTS)/drc.rpt
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# Save for the GDS merge and sign-off
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

# Report on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage final
