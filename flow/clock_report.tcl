# Clock arrival report

source [file join [file dirname [info script]] load.tcl]

# Time the tree as built
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Write the arrival at every register, clock gate and macro clock pin
set report [open $::env(REPORTS)/clock_arrival.tsv w]
puts $report "pin\tmaster\tlate_slow_ns\tearly_fast_ns"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] != "CLOCK" && [$mterm getName] != "A_CLK"} continue
        set name "[$inst getName]/[$mterm getName]"
        set pin [get_pins -quiet $name]
        if {$pin == ""} continue
        set late [sta::pin_property $pin arrival_max_rise]
        set early [sta::pin_property $pin arrival_min_rise]
        puts $report [format "%s\t%s\t%s\t%s" $name $master $late $early]
    }
}
close $report
