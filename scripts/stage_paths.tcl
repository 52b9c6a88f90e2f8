# Setup of every endpoint and the worst path of each stage

source [file join [file dirname [info script]] .. flow load_corner.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_extraction_rules_file $::env(RCX_RULES)

# Time routed wires as extracted, and earlier stages on the estimate that the stage used
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
    default { error "PARASITICS is placement, global or extracted" }
}
puts "stage paths: $corner corner, $::env(PARASITICS) wires, worst setup [format %.3f [sta::worst_slack -max]] ns"

# Write each endpoint's worst setup path with its start
set out [open $::env(OUTPUT)/endpoints.tsv w]
puts $out "endpoint\tstartpoint\tslack_ns\tarrival_ns\trequired_ns"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s\t%s\t%.4f\t%.4f\t%.4f" $end $start [get_property $path slack] \
        [get_property $path arrival] [get_property $path required]]
    incr count
}
close $out
if {$count == 0} {
    error "no setup path found"
}
puts "stage paths: $count endpoints written"

# Write the full path, clock network included, of each endpoint that the caller names
if {[info exists ::env(PATHS)] && [file exists $::env(PATHS)]} {
    set names [split [string trim [read [open $::env(PATHS)]]] "\n"]
    set report $::env(OUTPUT)/paths.rpt
    file delete $report
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin == ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin == ""} {
            error "no pin or port $name"
        }
        puts "stage paths: full path to $name"
        report_checks -path_delay max -to $pin -format full_clock_expanded -fields {input_pins} -digits 4 >> $report
    }
}
