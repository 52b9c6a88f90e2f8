# Port timing for the view check

source [file join [file dirname [info script]] load_corner.tcl]

# Read the hand-off constraints, then extract the routed wires afresh and time on them
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
read_spef -corner $corner $::env(SPEF)
file delete $::env(SPEF)

# Free the ports that the view was written with free
foreach port $::env(FREE_PORTS) {
    unset_case_analysis [get_ports $port]
}

# Write the die in microns
set die [[ord::get_db_block] getDieArea]
set unit [expr {double([[ord::get_db_block] getDefUnits])}]
set report [open $::env(OUTPUT) w]
puts $report [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
    [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]

# Time the design once, so that its messages go to the log and not into the sections
report_worst_slack -max
report_worst_slack -min

# Write the worst path of each port at each data edge, late and early, one section a path
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    foreach delay {max min} {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                with_output_to_variable text {report_checks -${edge}_from $port -path_delay $delay -format json}
            } else {
                with_output_to_variable text {report_checks -${edge}_to $port -path_delay $delay -format json}
            }
            puts $report "port $name $direction $delay $edge"
            puts $report [string trim $text]
        }
    }
}
close $report
puts "port paths written to $::env(OUTPUT)"
