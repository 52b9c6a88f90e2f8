# Port timing

source [file join [file dirname [info script]] setup.tcl]

# Time a routed layout on extracted wires with its clock tree, and a placed one on estimates
set reference ""
if {[[[ord::get_db_block] findNet $CLOCK_PORT] getWire] ne "NULL"} {
    # The timer takes the extraction only when it is made for timing (or written and read back), and the
    # mode is read after it, so that its budgets count from the register at the mean arrival on these wires
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    puts "port timing: routed layout, extracted wires"

    # Note the register whose clock the port budgets count from, with its late and early arrival
    set pin [lindex [at_mean_arrival [get_clocks $CLOCK_PORT]] 3]
    set reference [format "reference %s %.4f %.4f" [get_full_name $pin] \
        [sta::pin_property $pin arrival_max_rise] [sta::pin_property $pin arrival_min_rise]]
} else {
    estimate_parasitics -placement
    puts "port timing: placed layout, estimated wires"
}

# Report the worst path from each input and to each output, one port a section
# The section head gives the constant on the port's net, 0 or 1 from ties and case analysis, else X.
set report [open $::env(REPORTS)/port_timing.json w]
if {$reference ne ""} {
    puts $report $reference
}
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
