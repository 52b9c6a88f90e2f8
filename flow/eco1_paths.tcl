# Saturation count paths of the ECO 1 layout on extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] status_paths.tcl]

# Time the routed layout and report
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_status_paths $::env(REPORTS)/status_paths.rpt
