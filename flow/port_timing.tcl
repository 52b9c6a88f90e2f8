# Port timing

source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement

# Report the worst path from each input and to each output, one port a section
# The section head gives the constant on the port's net, 0 or 1 from ties and case analysis, else X.
set report [open $::env(REPORTS)/port_timing.json w]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        with_output_to_variable text {report_checks -from $port -path_delay max -format json}
    } else {
        with_output_to_variable text {report_checks -to $port -path_delay max -format json}
    }
    set value X
    set net [get_nets -quiet -of_objects $port]
    if {$net ne ""} {
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins]} {
            set value [sta::pin_sim_logic_value [lindex $pins 0]]
        }
    }
    puts $report "port [get_full_name $port] $direction $value"
    puts $report [string trim $text]
}
close $report
puts "port paths written to $::env(REPORTS)/port_timing.json"
