# Spare cells

# Plan the groups from the spread cells
set spare_def $::env(REPORTS)/spread.def
set spare_plan $::env(REPORTS)/spare_plan.tsv
set spare_settings [list [file join [file dirname [info script]] settings.tcl]]
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    lappend spare_settings $::env(LAYOUT_SETTINGS)
}
write_def $spare_def
exec python3 [file join [file dirname [info script]] spare_plan.py] $spare_def \
    --lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) \
    --settings {*}$spare_settings --out $spare_plan >@ stdout
file delete $spare_def

set dbu [$block getDbUnitsPerMicron]
set spare_db [ord::get_db]

# Find the group's two rows of cells: the gates in one, the flop and the ties in the other
set gate_masters [lmap name $SPARE_GROUP {$spare_db findMaster $name}]
set cover_masters [lmap name $SPARE_COVER_GROUP {$spare_db findMaster $name}]
set tie_low_master [$spare_db findMaster $SPARE_TIE_LOW]
set tie_high_master [$spare_db findMaster $SPARE_TIE_HIGH]
set gate_width 0
set flop_width 0
set tie_count 0
foreach master $gate_masters {
    if {[$master isSequential]} {
        incr flop_width [$master getWidth]
    } else {
        incr gate_width [$master getWidth]
    }
}

# Count the tied inputs, the flop's D included, and the low ties that carry them
set low_inputs 0
foreach master $gate_masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {[$master isSequential] && [$mterm getName] ne "D"} continue
        incr low_inputs
    }
}
set low_ties [expr {($low_inputs + $SPARE_TIE_FANOUT - 1) / $SPARE_TIE_FANOUT}]
set tie_width [expr {($low_ties + 1) * [$tie_low_master getWidth]}]
set group_width [expr {max($gate_width, $flop_width + $tie_width)}]
puts [format "spare group: %d cells, %d tied inputs on %d low ties and one high tie, %.2f um wide" \
    [llength $SPARE_GROUP] $low_inputs $low_ties [expr {double($group_width) / $dbu}]]

# Keep the groups off the macros and their halos, the blockages and each other
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round(($PIN_HALO + $MACRO_SIDE_HALO) * $dbu)}]
        lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {keep_x0 keep_y0 keep_x1 keep_y1} [lmap value $SPARE_KEEPOUT {expr {round($value * $dbu)}}] {
    lappend occupied [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Pair each row segment with the segments of the row above that it overlaps
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] $row]
}
set bottoms [lsort -integer [dict keys $levels]]
set pairs {}
for {set level 0} {$level < [llength $bottoms] - 1} {incr level} {
    set bottom [lindex $bottoms $level]
    foreach lower [dict get $levels $bottom] {
        lassign $lower x0 x1 top row
        if {![dict exists $levels $top]} continue
        foreach upper [dict get $levels $top] {
            lassign $upper u0 u1 ceiling top_row
            if {max($x0, $u0) < min($x1, $u1)} {
                lappend pairs [list $bottom [expr {max($x0, $u0)}] [expr {min($x1, $u1)}] $ceiling $row $top_row]
            }
        }
    }
}
set site_width [[[lindex $pairs 0 4] getSite] getWidth]

# Choose the free place nearest the planned centre, searching the row pairs outwards and each from the
# centre to both sides, on the rows' site grid
proc find_place {x y} {
    global pairs site_width group_width occupied dbu SPARE_SEARCH
    set reach [expr {round($SPARE_SEARCH * $dbu)}]
    set step [expr {$site_width * 5}]
    set order {}
    for {set index 0} {$index < [llength $pairs]} {incr index} {
        lappend order [list [expr {abs([lindex $pairs $index 0] - $y)}] $index]
    }
    set best {}
    foreach item [lsort -integer -index 0 $order] {
        lassign $item rise index
        if {$rise > $reach || ($best ne {} && $rise >= [lindex $best 0])} break
        lassign [lindex $pairs $index] bottom low high ceiling row top_row
        set origin [[$row getBBox] xMin]
        set high [expr {$high - $group_width}]
        set middle [expr {$origin + (($x - $group_width / 2 - $origin) / $site_width) * $site_width}]
        for {set offset 0} {$offset <= $reach} {incr offset $step} {
            if {$best ne {} && hypot($offset, $rise) >= [lindex $best 0]} break
            foreach left [list [expr {$middle + $offset}] [expr {$middle - $offset}]] {
                if {$left < $low || $left > $high} continue
                set box [list $left $bottom [expr {$left + $group_width}] $ceiling]
                if {[overlaps $box $occupied]} continue
                set distance [expr {hypot($left + $group_width / 2 - $x, ($bottom + $ceiling) / 2 - $y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $left $row $top_row]
                }
            }
        }
    }
    return $best
}

# Put one cell at x in a row, facing as the row does, with its supply pins joined; only the new cells
# are joined, so that the check of open supply pins still sees every other cell as the floorplan left it
proc place_cell {name master row x} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    foreach term [$inst getITerms] {
        switch [[$term getMTerm] getSigType] {
            POWER {$term connect [$block findNet VDD]}
            GROUND {$term connect [$block findNet VSS]}
        }
    }
    return $inst
}

set clock_net [[$block findBTerm $CLOCK_PORT] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_report [open $::env(REPORTS)/spares.rpt w]
puts $spare_report "group\tx_um\ty_um\tplanned_x_um\tplanned_y_um\tshift_um"
set created 0

# Build each group: gates, ties and the flop, with every input on a tie; a net never takes a cell's name,
# because the Verilog netlist holds both in one name space
set plan [open $spare_plan]
gets $plan
while {[gets $plan line] >= 0} {
    lassign [split $line "\t"] region group planned_x planned_y
    set prefix spare_${region}_$group
    set x [expr {round($planned_x * $dbu)}]
    set y [expr {round($planned_y * $dbu)}]
    set place [find_place $x $y]
    if {$place eq {}} {
        error "no free place for $prefix within $SPARE_SEARCH um of $planned_x $planned_y"
    }
    lassign $place distance left gate_row flop_row
    lappend occupied [list $left [[$gate_row getBBox] yMin] [expr {$left + $group_width}] [[$flop_row getBBox] yMax]]

    set ties {}
    set kept {}
    set cursor $left
    for {set tie 0} {$tie < $low_ties} {incr tie} {
        set inst [place_cell ${prefix}_low$tie $tie_low_master $flop_row $cursor]
        set net [odb::dbNet_create $block ${prefix}_tie_low$tie]
        [$inst findITerm L_LO] connect $net
        lappend ties $net
        lappend kept $inst $net
        incr cursor [$tie_low_master getWidth]
    }

    # Give the flop of a unit's group its high tie; a covering group has no flop
    set members [expr {$region eq "cover" ? $cover_masters : $gate_masters}]
    if {$region ne "cover"} {
        set high [place_cell ${prefix}_high $tie_high_master $flop_row $cursor]
        set high_net [odb::dbNet_create $block ${prefix}_tie_high]
        [$high findITerm L_HI] connect $high_net
        lappend kept $high $high_net
        incr cursor [$tie_high_master getWidth]
    }

    set gate_cursor $left
    set load 0
    set position 0
    foreach master $members {
        set name [format %s_%02d $prefix $position]
        incr position
        if {[$master isSequential]} {
            set inst [place_cell $name $master $flop_row $cursor]
            incr cursor [$master getWidth]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm RESET_B] connect $high_net
            set inputs {D}
        } else {
            set inst [place_cell $name $master $gate_row $gate_cursor]
            incr gate_cursor [$master getWidth]
            lappend kept $inst
            set inputs {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$mterm getName]
                }
            }
        }
        foreach pin $inputs {
            [$inst findITerm $pin] connect [lindex $ties [expr {$load / $SPARE_TIE_FANOUT}]]
            incr load
        }
        incr created
    }

    # Keep the gates, the ties and their nets from repair, once they are connected
    foreach object $kept {
        $object setDoNotTouch 1
    }
    puts $spare_report [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.1f" $prefix [expr {double($left) / $dbu}] \
        [expr {double([[$gate_row getBBox] yMin]) / $dbu}] $planned_x $planned_y [expr {$distance / $dbu}]]
}
close $plan
close $spare_report
