# Functional ECO on the routed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]
source $::env(ECO_PATCH)
set db [ord::get_db]

# Time the released layout on its extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "released layout: setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# Keep the fill cells' places, then take them out to free the rows
set fillers [open $::env(REPORTS)/fillers.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        puts $fillers "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
}
close $fillers
remove_fillers

# Hold every released cell where it stands until the layout is saved
set released {}
foreach inst [$block getInsts] {
    lappend released [list [$inst getName] [$inst getPlacementStatus]]
}
proc hold_released {{status ""}} {
    set block [ord::get_db_block]
    foreach entry $::released {
        lassign $entry name original
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus [expr {$status eq "" ? $original : $status}]
        }
    }
}
hold_released LOCKED
global_route -start_incremental

# Find or make the net that a reference names
proc reference_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind value
    switch $kind {
        net {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                error "net $value is not in the layout"
            }
            return $net
        }
        new {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $value]
            }
            return $net
        }
        nearest {
            lassign [lindex $value 0] name pin
            return [[[$block findInst $name] findITerm $pin] getNet]
        }
    }
    error "unknown reference $reference"
}

# Add the new cells, registers as scan flops, and wire them
set new_insts {}
set nearest {}
foreach entry $eco_cells {
    lassign $entry name master register pins
    if {$register} {
        set master $SCAN_CELL
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cell $name of $master could not be made"
    }
    lappend new_insts $inst
    foreach connection $pins {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
        if {[lindex $reference 0] eq "nearest"} {
            lappend nearest [list $inst $pin [lindex $reference 1]]
        }
    }
}
puts "eco: [llength $new_insts] cells added"

# Move the changed register inputs onto their new cones, and note the nets they leave
set left {}
set touched {}
foreach entry $eco_endpoints {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "endpoint $name is not in the layout"
    }
    set term [$inst findITerm $pin]
    lappend left [[$term getNet] getName]
    $term disconnect
    $term connect [reference_net $reference]
}
puts "eco: [llength $eco_endpoints] register inputs moved"

# Remove the logic that no longer drives anything
set removed {}
while {[llength $left]} {
    set net [$block findNet [lindex $left 0]]
    set left [lrange $left 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        lappend touched [$net getName]
        continue
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} continue
    foreach term [$driver getITerms] {
        set input [$term getNet]
        if {[$term isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
            lappend left [$input getName]
        }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
set report [open $::env(REPORTS)/removed.txt w]
puts $report [join $removed "\n"]
close $report
puts "eco: [llength $removed] cells removed"

# Start each new cell at the middle of the released pins it joins, and of its new neighbours
proc pin_center {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set joined_later {}
foreach entry $nearest {
    lassign $entry inst pin
    dict set joined_later "$inst $pin" 1
}
set fixed {}
foreach inst $new_insts {
    set points {}
    foreach term [$inst getITerms] {
        if {[dict exists $joined_later "$inst [[$term getMTerm] getName]"]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set wide [expr {[llength [$net getITerms]] > 24}]
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [lsearch -exact $new_insts $owner] >= 0} continue
            if {$wide && ![$other isOutputSignal]} continue
            lappend points [pin_center $other]
        }
    }
    dict set fixed $inst $points
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $new_insts {
    dict set place $inst $center
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set points [dict get $fixed $inst]
        foreach term [$inst getITerms] {
            if {[dict exists $joined_later "$inst [[$term getMTerm] getName]"]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {$owner ne $inst && [dict exists $place $owner]} {
                    lappend points [dict get $place $owner]
                }
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set place $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $place $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells around the held ones
detailed_placement

# Clock each new flop from the nearest leaf of its own gate that has room under the tree's fanout
# limit, or else from a new branch of copies of the buffers above that leaf, hung where the tree has
# room, so that the new flop sits as deep in the tree as its neighbours
proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            incr count
        }
    }
    return $count
}
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
proc distance_to {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}
set clock_reach [expr {$CTS_CLUSTER_DIAMETER * [$block getDbUnitsPerMicron]}]
set clock_buffers {}
set new_leaves {}
set remaining {}
foreach entry $nearest {
    lassign $entry inst pin candidates
    if {$pin ne "CLK"} {
        lappend remaining $entry
        continue
    }
    lassign [pin_center [$inst findITerm CLK]] x y
    set group [lindex $candidates 0 0]
    set leaves {}
    foreach candidate $candidates {
        set sink [$block findInst [lindex $candidate 0]]
        if {$sink eq "NULL" || [[$sink getMaster] getName] ne $SCAN_CELL} continue
        set leaf [[$sink findITerm CLK] getNet]
        set distance [distance_to $sink $x $y]
        if {![dict exists $leaves $leaf] || $distance < [dict get $leaves $leaf]} {
            dict set leaves $leaf $distance
        }
    }
    if {[dict exists $new_leaves $group]} {
        foreach leaf [dict get $new_leaves $group] {
            dict set leaves $leaf [distance_to [net_driver $leaf] $x $y]
        }
    }
    set order [lsort -real -stride 2 -index 1 $leaves]

    # Take a leaf with room within the cluster diameter
    set chosen ""
    foreach {leaf distance} $order {
        if {$distance > $clock_reach} break
        if {[load_count $leaf] < $CTS_CLUSTER_SIZE} {
            set chosen $leaf
            break
        }
    }

    # Else copy the buffers from the lowest net with room down to a new leaf
    if {$chosen eq ""} {
        set best ""
        foreach {leaf distance} [lrange $order 0 19] {
            set path {}
            set net $leaf
            for {set level 0} {$level < 4} {incr level} {
                set driver [net_driver $net]
                if {$driver eq "" || [[$driver getMaster] isSequential]} break
                lappend path $driver
                set net [[$driver findITerm A] getNet]
                if {[load_count $net] < $CTS_CLUSTER_SIZE} {
                    if {$best eq "" || [llength $path] < [llength [lindex $best 0]]} {
                        set best [list $path $net]
                    }
                    break
                }
            }
        }
        if {$best eq ""} {
            error "no clock net with room above the leaves near [$inst getName]"
        }
        lassign $best path net
        foreach driver [lreverse $path] {
            set name "$::env(ECO_PREFIX)clkbuf_[llength $clock_buffers]"
            set buffer [odb::dbInst_create $block [$driver getMaster] $name]
            [$buffer findITerm A] connect $net
            lappend touched [$net getName]
            set net [odb::dbNet_create $block "$::env(ECO_PREFIX)clknet_[llength $clock_buffers]"]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            lappend clock_buffers $buffer
            lappend new_insts $buffer
            puts "clock: $name copies [$driver getName] ([[$driver getMaster] getName]) for [$inst getName]"
        }
        set chosen $net
        dict lappend new_leaves $group $chosen
    }
    set term [$inst findITerm CLK]
    $term disconnect
    $term connect $chosen
    lappend touched [$chosen getName]
}
set nearest $remaining

# Centre each new clock buffer on the sinks of its net and legalize it
foreach buffer $clock_buffers {
    set net [[$buffer findITerm X] getNet]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [pin_center $term] sink_x sink_y
        set sum_x [expr {$sum_x + $sink_x}]
        set sum_y [expr {$sum_y + $sink_y}]
        incr count
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement

# Join each high-fanout input at the nearest released load of its signal: clock, reset, scan enable
proc nearest_term {inst candidates} {
    set block [ord::get_db_block]
    lassign [pin_center [lindex [$inst getITerms] 0]] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate name pin
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        set box [$other getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$other findITerm $pin]
            set best_distance $distance
        }
    }
    return $best
}
foreach entry $nearest {
    lassign $entry inst pin candidates
    set source [nearest_term $inst $candidates]
    if {$source eq ""} continue
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect [$source getNet]
    lappend touched [[$source getNet] getName]
}

# Trace the scan chains from their inputs, through the buffers and inverters of repair
proc next_scan_input {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::SCAN_CELL && [[$term getMTerm] getName] eq "SCD"} {
                return $term
            }
            if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $::SCAN_CHAINS} {incr chain} {
        set flops {}
        set term [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {$term ne ""} {
            set inst [$term getInst]
            lappend flops $inst
            set term [next_scan_input [[$inst findITerm Q] getNet]]
        }
        lappend chains $flops
    }
    return $chains
}
set chains [trace_chains]
puts "scan: chains of [lmap flops $chains {llength $flops}] flops before the ECO"

# Give each chain room up to the balanced length, then place the new flops nearest first: each goes
# after the nearest flop of a chain with room that is not the chain's last
set new_flops [lmap inst $new_insts {expr {[[$inst getMaster] getName] eq $SCAN_CELL ? $inst : [continue]}}]
set total [expr {[tcl::mathop::+ {*}[lmap flops $chains {llength $flops}]] + [llength $new_flops]}]
set balanced [expr {$total / $SCAN_CHAINS}]
set extra [expr {$total % $SCAN_CHAINS}]
set room {}
foreach flops $chains {
    lappend room [expr {$balanced - [llength $flops]}]
}
set options {}
foreach inst $new_flops {
    lassign [pin_center [$inst findITerm Q]] x y
    for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
        set best ""
        foreach flop [lrange [lindex $chains $chain] 0 end-1] {
            lassign [pin_center [$flop findITerm Q]] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $flop]
            }
        }
        lappend options [list [lindex $best 0] $inst $chain [lindex $best 1]]
    }
}
set placed {}
foreach option [lsort -real -index 0 $options] {
    lassign $option distance inst chain before
    if {[dict exists $placed $inst]} continue
    if {[lindex $room $chain] <= 0} {
        if {$extra <= 0} continue
        incr extra -1
    } else {
        lset room $chain [expr {[lindex $room $chain] - 1}]
    }
    dict set placed $inst 1

    # Splice the flop in after the chosen one
    set flops [lindex $chains $chain]
    set index [lsearch -exact $flops $before]
    set after [[lindex $flops [expr {$index + 1}]] findITerm SCD]
    set scan_net [$after getNet]
    $after disconnect
    $after connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_net
    set enable [[$before findITerm SCE] getNet]
    [$inst findITerm SCE] connect $enable
    lappend touched [$scan_net getName] [$enable getName] [[[$inst findITerm Q] getNet] getName]
    lset chains $chain [linsert $flops [expr {$index + 1}] $inst]
    puts [format "scan: %s into chain %d after %s, %.1f um away" [$inst getName] $chain [$before getName] \
        [expr {$distance / 1000.0}]]
}

# Report the chains as the scan flush reads them
set chains [trace_chains]
set report [open $::env(REPORTS)/scan_chains.rpt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set flops [lindex $chains $chain]
    puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report
puts "scan: chains of [lmap flops $chains {llength $flops}] flops after the ECO"

# Drop the wires of every net whose pins changed, so that the router draws them anew
foreach inst $new_insts {
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend touched [[$term getNet] getName]
        }
    }
}
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

# Repair the new paths on estimated wires, with the released cells and every released net that the
# patch did not touch held as they are, because the estimates of the untouched routed nets differ from
# their extraction and would call for repairs that the routed layout does not need
set touched_names [dict create]
foreach name $touched {
    dict set touched_names $name 1
}
foreach entry $released {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_names [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco: [llength $held_nets] untouched nets held for repair"
estimate_parasitics -global_routing
puts [format "new cells placed: setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

global_route -start_incremental
repair_design -slew_margin $RC_MARGIN -cap_margin $RC_MARGIN
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_pin_swap
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
set_dont_use $HOLD_CELLS
detailed_placement
foreach entry $released {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "after repair: setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]

# Route the new and changed nets
detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
if {[check_antennas -report_file $::env(REPORTS)/antenna.rpt] > 0} {
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    detailed_placement
    detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    check_antennas -report_file $::env(REPORTS)/antenna.rpt
}

# Save before extraction, which drops the router's patches
hold_released
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage functional_eco
