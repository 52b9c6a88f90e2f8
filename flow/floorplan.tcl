# Floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# Sum the cell area with every flop at its scan cell's area, since the swap follows the floorplan
set scan_master [$db findMaster $SCAN_CELL]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $SCAN_SWAP} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the starting utilization at the set aspect ratio, then keep release 1.0's outline,
# so that chip integration takes every release in the same slot
foreach lib [$db getLibs] {
    set site [$lib findSite $SITE]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_area [expr {($cell_area + $macro_area) / $CORE_UTILIZATION}]
set core_height [snap [expr {sqrt($core_area / $CORE_ASPECT)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]
if {$CORE_WIDTH ne "" && $CORE_HEIGHT ne ""} {
    puts [format "core for %.2f utilization: %.2f x %.2f um, kept at %.2f x %.2f um" \
        $CORE_UTILIZATION $core_width $core_height $CORE_WIDTH $CORE_HEIGHT]

    # Snap the kept size as the derived one was, since a core height that differs in its last bit moved
    # one east pin by a track
    set core_width [snap $CORE_WIDTH $site_width]
    set core_height [snap $CORE_HEIGHT $row_height]
} else {
    # Round a derived outline down to whole rows and sites, so that the utilization reaches its target
    set core_height [expr {floor(sqrt($core_area / $CORE_ASPECT) / $row_height) * $row_height}]
    set core_width [expr {floor($core_area / $core_height / $site_width) * $site_width}]
    puts [format "core for %.2f utilization: %.2f x %.2f um, derived" $CORE_UTILIZATION $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $CORE_MARGIN_X}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN_Y}]
set core_x0 $CORE_MARGIN_X
set core_y0 $CORE_MARGIN_Y
initialize_floorplan -site $SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
set core [$block getCoreArea]
if {[microns [$core xMin]] != $core_x0 || [microns [$core yMin]] != $core_y0 ||
    abs([microns [$core dx]] - $core_width) > 1e-6 || abs([microns [$core dy]] - $core_height) > 1e-6} {
    error "the core was moved off the site grid: [microns [$core xMin]] [microns [$core yMin]]"
}

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $TRACK_PITCH_X -y_offset 0 -y_pitch $TRACK_PITCH_Y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS

# Find the edge that holds a macro's signal pins
proc pin_edge {master} {
    set top 0
    set bottom 0
    set height [$master getHeight]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box yMin] == 0} {
            incr bottom
        } elseif {[$box yMax] == $height} {
            incr top
        } else {
            error "pin [$mterm getName] of [$master getName] lies on neither long edge"
        }
    }
    if {$top && $bottom} {
        error "[$master getName] has signal pins on both long edges"
    }
    return [expr {$bottom ? "bottom" : "top"}]
}

# Turn a macro so that its pins face north or south
proc orient_facing {master side} {
    set edge [pin_edge $master]
    if {($side eq "south") == ($edge eq "bottom")} {
        return R0
    }
    return MX
}

# List the macros of one master in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# Place one macro, block its pin edge for a halo and note the rows beyond it for its capture registers
proc place_facing {name x y side} {
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set orient [orient_facing $master $side]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set rows [expr {$::CHANNEL - 2 * $::PIN_HALO}]
    if {$side eq "south"} {
        block_box $x [expr {$y - $::PIN_HALO}] [expr {$x + $width}] $y
        set capture [list $x [expr {$y - $::PIN_HALO - $rows}] [expr {$x + $width}] [expr {$y - $::PIN_HALO}]]
    } else {
        block_box $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height + $::PIN_HALO}]
        set capture [list $x [expr {$y + $height + $::PIN_HALO}] [expr {$x + $width}] \
            [expr {$y + $height + $::PIN_HALO + $rows}]]
    }
    dict set ::capture_boxes $name $capture
    puts [format "placed %s (%s) at %.3f %.3f %s, pins face %s" $name [$master getName] $x $y $orient $side]
}

proc block_box {x0 y0 x1 y1 {density 0}} {
    set d $::dbu
    set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $d)}] [expr {round($y0 * $d)}] \
        [expr {round($x1 * $d)}] [expr {round($y1 * $d)}]]
    if {$density > 0} {
        $blockage setMaxDensity $density
    }
}

# Stack the memory wall from the north, each pair facing its channel
set capture_boxes [dict create]
set wall_height [expr {([llength $WALL_PAIRS] - 1) * $PAIR_GAP}]
foreach master_name $WALL_PAIRS {
    set height [microns [[$db findMaster $master_name] getHeight]]
    set wall_height [expr {$wall_height + 2 * $height + $CHANNEL}]
}
set y [snap [expr {$core_y0 + ($core_height + $wall_height) / 2}] $TRACK_PITCH_Y]
set taken [dict create]
set pair_index 0
foreach master_name $WALL_PAIRS {
    set master [$db findMaster $master_name]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x [snap [expr {$core_x0 + $WEST_COLUMN + ($WALL_WIDTH - $width) / 2}] $TRACK_PITCH_X]
    set first [expr {[dict exists $taken $master_name] ? [dict get $taken $master_name] : 0}]
    lassign [lrange [macros_of $master_name] $first [expr {$first + 1}]] north south
    if {$south eq ""} {
        error "the memory wall needs another pair of $master_name"
    }
    dict set taken $master_name [expr {$first + 2}]
    set y [expr {$y - $height}]
    place_facing $north $x $y south
    set y [expr {$y - $CHANNEL - $height}]
    place_facing $south $x $y north

    # Cap the channel's density for global placement, so that the array's logic stays east of the wall
    block_box $x [expr {$y + $height + $PIN_HALO}] [expr {$x + $width}] \
        [expr {$y + $height + $CHANNEL - $PIN_HALO}] $CHANNEL_DENSITY
    incr pair_index
    if {$pair_index < [llength $WALL_PAIRS]} {
        block_box $x [expr {$y - $PAIR_GAP}] [expr {$x + $width}] $y
        set y [expr {$y - $PAIR_GAP}]
    }
}

# Place the command memory at the north edge and the coefficients at the south edge of the array
set array_x [snap [expr {$core_x0 + $WEST_COLUMN + $WALL_WIDTH + $ARRAY_MACRO_GAP}] $TRACK_PITCH_X]
set north_names [macros_of $NORTH_MACRO]
set south_names [macros_of $SOUTH_MACRO]
if {[llength $north_names] != 1 || [llength $south_names] != 1} {
    error "expected one $NORTH_MACRO and one $SOUTH_MACRO"
}
set north_height [microns [[$db findMaster $NORTH_MACRO] getHeight]]
place_facing [lindex $north_names 0] $array_x [expr {$core_y0 + $core_height - $north_height}] south
place_facing [lindex $south_names 0] $array_x $core_y0 north

# Check that no macro was left out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] has no place in the floorplan"
    }
}
cut_rows

# Spread the west pins over the edge with clk at its middle
proc bus_bits {name first last} {
    set bits {}
    set step [expr {$first > $last ? -1 : 1}]
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set west_north {}
set west_south {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set high [expr {127 - 16 * $chain}]
    set bits [list "scan_in\[$chain\]" "scan_out\[$chain\]" {*}[bus_bits in_data $high [expr {$high - 15}]]]
    if {$chain < $SCAN_CHAINS / 2} {
        lappend west_north {*}$bits
    } else {
        lappend west_south {*}$bits
    }
}
set west_pins [list {*}$west_north in_valid in_last in_ready clk rst_n test_mode scan_en {*}$west_south]
set east_pins [list {*}[bus_bits out_data 127 64] out_valid out_ready {*}[bus_bits out_data 63 0]]

proc place_edge {pins x} {
    set count [llength $pins]
    set pitch [expr {$::core_height / $count}]
    set index 0
    foreach pin $pins {
        if {[$::block findBTerm $pin] eq "NULL"} {
            error "port $pin is missing from the netlist"
        }
        set y [expr {$::core_y0 + $::core_height - ($index + 0.5) * $pitch}]
        set y [snap $y $::TRACK_PITCH_Y]
        place_pin -pin_name $pin -layer $::PIN_LAYER -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
place_edge $west_pins 0
place_edge $east_pins $die_width

# Check that every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Keep each macro's capture registers in the rows that its pins face
set regions [dict create]
dict for {name box} $capture_boxes {
    set key [join $box ,]
    if {![dict exists $regions $key]} {
        set region [odb::dbRegion_create $block "capture_[dict size $regions]"]
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
        $region setRegionType INCLUSIVE
        dict set regions $key [odb::dbGroup_create $region "capture_[dict size $regions]"]
    }
    set group [dict get $regions $key]
    set count 0
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $SCAN_CELL && [[$load getMTerm] getName] eq "D"} {
                $group addInst [$load getInst]
                incr count
            }
        }
    }
    puts "$count capture registers of $name kept by its pins"
}

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Report and save
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "core_width_um %.3f" $core_width]
puts $report [format "core_height_um %.3f" $core_height]
puts $report [format "die_width_um %.3f" $die_width]
puts $report [format "die_height_um %.3f" $die_height]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "scan_flops $flop_count"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report
puts [exec cat $::env(REPORTS)/floorplan.rpt]
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
