# Endpoint report of a routed layout

source [file join [file dirname [info script]] load.tcl]

# Time the tree as built, on extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Write every endpoint's worst setup path
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $::env(REPORTS)/endpoints.rpt
