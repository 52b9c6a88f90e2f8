# Global route congestion map

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Drop the detailed wires of a routed database in memory, because the router keeps them and does not
# route again
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "detailed wires dropped: $dropped nets"

# Route the placed cells again on gcells with the flow's layer adjustments
foreach {layer share} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
}
set start [clock milliseconds]
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt
puts [format "global route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# List the signal layers that the router fills
set layers {}
lassign [split $SIGNAL_LAYERS -] bottom top
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
        lappend layers $layer
    }
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Write the die, the macros and each gcell's capacity and usage by layer
set map [open $::env(REPORTS)/congestion_map.tsv w]
set die [$block getDieArea]
puts $map "die\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]"
foreach layer $layers {
    puts $map "layer\t[$layer getName]\t[$layer getDirection]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && $layer in $layers && [$layer getName] ni $blocked} {
            lappend blocked [$layer getName]
        }
    }
    puts $map [join [list macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] {*}$blocked] \t]
}
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [$die xMax]
lappend ys [$die yMax]
puts $map "grid\t[expr {[llength $xs] - 1}]\t[expr {[llength $ys] - 1}]"
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set line [list gcell $i $j [microns [lindex $xs $i]] [microns [lindex $ys $j]] \
            [microns [lindex $xs [expr {$i + 1}]]] [microns [lindex $ys [expr {$j + 1}]]]]
        foreach layer $layers {
            lappend line [expr {round([$grid getCapacity $layer $i $j])}] [expr {round([$grid getUsage $layer $i $j])}]
        }
        puts $map [join $line \t]
    }
}
close $map
puts "wrote $::env(REPORTS)/congestion_map.tsv, [expr {[llength $xs] - 1}] x [expr {[llength $ys] - 1}] gcells"
