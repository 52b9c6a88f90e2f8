# Fill and final database of a functional ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
set db [ord::get_db]

# Put back each released fill cell that no new cell overlaps
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach box $blocked {
    dict lappend rows [lindex $box 1] $box
}
set restored 0
set dropped 0
set fillers [open $::env(FILLERS)]
while {[gets $fillers line] >= 0} {
    lassign $line name master x y orient
    set cell [$db findMaster $master]
    set right [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
        foreach box [dict get $rows $y] {
            if {[lindex $box 0] < $right && [lindex $box 2] > $x} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        incr dropped
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $fillers
puts "fill: $restored released fill cells put back, $dropped dropped under new cells"

# Fill the gaps that the new cells left
filler_placement -prefix $::env(ECO_PREFIX)FILLER_ $FILL_CELLS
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
report_stage functional_eco_final
