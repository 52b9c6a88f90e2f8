# Placement

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# Keep cells and fill off each macro's short sides, over its pin halo too, because a row's N-well that
# abuts a macro's corner leaves less P-well than rule NW.b1 asks between N-wells of different nets
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set side [expr {round($MACRO_SIDE_HALO * $dbu)}]
set reach [expr {round($PIN_HALO * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y0 [expr {max([$box yMin] - $reach, [$core yMin])}]
    set y1 [expr {min([$box yMax] + $reach, [$core yMax])}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $side}] $y0 [$box xMin] $y1
    odb::dbBlockage_create $block [$box xMax] $y0 [expr {[$box xMax] + $side}] $y1
}

# Cap the density of the rows north and south of the memory wall, because the placer filled them with
# lane 0's multiplier and motion unit 0's adder tree, 100 to 800 um west of their operands
set wall_west [expr {round(($CORE_MARGIN_X + $WEST_COLUMN) * $dbu)}]
set wall_east [expr {round(($CORE_MARGIN_X + $WEST_COLUMN + $WALL_WIDTH) * $dbu)}]
set wall_bottom [$core yMax]
set wall_top [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMax] <= $wall_east} {
        set wall_bottom [expr {min($wall_bottom, [$box yMin])}]
        set wall_top [expr {max($wall_top, [$box yMax])}]
    }
}
foreach {bottom top} [list [$core yMin] $wall_bottom $wall_top [$core yMax]] {
    set strip [odb::dbBlockage_create $block $wall_west $bottom $wall_east $top]
    $strip setMaxDensity $STRIP_DENSITY
}

# Cap the west column for the west port where a smaller core would fill it with the array's units
if {$WEST_COLUMN_DENSITY > 0} {
    set column [odb::dbBlockage_create $block [$core xMin] [$core yMin] $wall_west [$core yMax]]
    $column setMaxDensity $WEST_COLUMN_DENSITY
}

# Spread the cells once to give the scan stitch its locations
global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Fix the spare groups among the spread cells, ahead of the stitch so that it takes the spare flops
source [file join [file dirname [info script]] spares.tcl]

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again for timing at the slow corner
global_placement -timing_driven -skip_initial_place -density $PLACE_DENSITY -random_seed $PLACE_SEED

# Buffer the ports and repair slew, load and setup before legalizing
estimate_parasitics -placement
puts "worst slack after global placement: [format %.3f [sta::worst_slack -max]]"
buffer_ports

# Buffer the test ports by hand, because their case analysis keeps buffer_ports off them
foreach port $TEST_PORTS {
    insert_buffer -net $port -buffer_cell $PORT_BUFFER -buffer_name ${port}_port -net_name ${port}_port
}
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_cell_moves
puts "worst slack after repair: [format %.3f [sta::worst_slack -max]]"

# Free the channels from the guides of global placement, because legalization would treat them as fences
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "worst slack after detailed placement: [format %.3f [sta::worst_slack -max]]"

# Report timing and save
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $::env(REPORTS)/timing.rpt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $::env(REPORTS)/endpoints.rpt
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# Stop on a macro that is loose, outside the core, off the manufacturing grid or turned against its symmetry
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set turns [dict create R0 1 MX [$master getSymmetryX] MY [$master getSymmetryY] \
        R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
              [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] reaches outside the core"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "[$inst getName] at [$box xMin] [$box yMin] is off the manufacturing grid"
    } elseif {![dict exists $turns $orient] || ![dict get $turns $orient]} {
        lappend illegal "[$inst getName] is turned $orient"
    }
}
if {[llength $illegal]} {
    error "[llength $illegal] macros are placed illegally: [join $illegal {; }]"
}

# Stop on a supply pin that no supply net reaches
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "[llength $open_supplies] supply pins are open, such as [lrange $open_supplies 0 4]"
}

# Stop on an unclocked register, a loop, a lost clock or an open supply
set gaps $::env(REPORTS)/check_setup.rpt
check_setup -verbose -no_clock -loops -generated_clocks > $gaps
if {[file size $gaps] > 0} {
    error "constraints leave gaps: [exec head -20 $gaps]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Stop on an untimed endpoint, but for those that only a set_max_delay bounds
check_setup -verbose -unconstrained_endpoints > $gaps
set untimed {}
foreach line [split [exec cat $gaps] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    report_checks -to $endpoint -format end > $gaps.pin
    if {![regexp {\((MET|VIOLATED)\)} [exec cat $gaps.pin]]} {
        lappend untimed $name
    }
}
file delete $gaps.pin
if {[llength $untimed]} {
    error "[llength $untimed] endpoints are not timed, such as [lrange $untimed 0 4]"
}

set summary [open $::env(REPORTS)/summary.rpt w]
puts $summary "worst slack [format %.3f [sta::worst_slack -max]]"
puts $summary "tns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "instances [llength [$block getInsts]]"
close $summary
