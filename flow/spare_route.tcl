# Routing of the nets that a metal-only ECO changed

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $THREADS

# Read the patched layout from DEF, because the router's scratch session stops on the database
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

set changed [dict create]
set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
    dict set changed $name 1
}
close $list

# Hold every other net
source [file join [file dirname [info script]] hold_wires.tcl]
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr shapes [hold_net $net]
    incr held
}
puts "spare route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# Route the changed nets
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt
detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set violations [check_antennas -report_file $::env(REPORTS)/antenna.rpt]
puts "spare route: $violations antenna violations"

# Count the router's markers on the changed nets; the others lie between held shapes, which stand for the
# released wires only in this session, since a special wire is not merged with its neighbours
set markers [split [exec cat $::env(REPORTS)/drc.rpt] "\n"]
set own 0
set held_markers 0
foreach line $markers {
    if {![string match "*srcs:*" $line]} continue
    set mine 0
    foreach source [regexp -all -inline {net:\S+} $line] {
        if {[dict exists $changed [string range $source 4 end]]} {
            set mine 1
        }
    }
    if {$mine} {
        incr own
        puts "spare route: marker on a changed net: $line"
    } else {
        incr held_markers
    }
}
puts "spare route: $own router markers on the changed nets, $held_markers between held shapes"
if {$own || $violations} {
    error "the changed nets do not route clean"
}

# Give the length of each routed net
set report [open $::env(REPORTS)/routed_nets.rpt w]
puts $report "net\tlength_um"
set total 0
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    set total [expr {$total + $length}]
    puts $report [format "%s\t%.1f" $name $length]
}
close $report
puts [format "spare route: %.0f um of wire on the changed nets" $total]
write_def $::env(OUTPUT_DEF)
