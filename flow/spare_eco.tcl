# Metal-only ECO: a patch cone on the spare cells of the routed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $::env(SPARE_PATCH)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# The fanout limit of the library, which the ECO must not break on the nets that it taps
set fanout_limit 8

# Find the free spares: named as the spare plan names them, inputs on a tie, outputs open
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[$term getInst] getMaster] in [list $::tie_low $::tie_high]} {
            return 1
        }
    }
    return 0
}
set tie_low [$db findMaster $SPARE_TIE_LOW]
set SCAN_CELL_MASTER [$db findMaster $SCAN_CELL]
set tie_high [$db findMaster $SPARE_TIE_HIGH]

set free [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master ni $SPARE_GROUP} continue
    set unused 1
    if {$master eq $SCAN_CELL} {
        # A spare flop is in a chain and on the tree, so only its D and RESET_B are tied
        foreach pin {D RESET_B} {
            if {![tie_net [[$inst findITerm $pin] getNet]]} {
                set unused 0
            }
        }
    } else {
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && ![tie_net [$term getNet]]} {
                set unused 0
            }
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set unused 0
            }
        }
    }
    if {$unused} {
        dict lappend free $master $inst
    }
}
# Drop the spares with a pin that the held wires cover, since the router can reach a pin only by a Via1
# with Metal2 room around it, and may not move other nets' wires to make that room. A pin's own tie wire
# does not count, because it is taken off with the tie.
set pin_boxes [dict create]
set pin_nets [dict create]
set bins [dict create]
set bin_size [expr {10 * $dbu}]
dict for {master insts} $free {
    set pins [expr {$master eq $SCAN_CELL ? {D RESET_B} : {}}]
    foreach inst $insts {
        set transform [$inst getTransform]
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {[llength $pins] ? $pin ni $pins : !([$term isInputSignal] || [$term isOutputSignal])} continue
            set key "[$inst getName] $pin"
            dict set pin_nets $key [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
            foreach mpin [[$term getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] ne "Metal1"} continue
                    set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    $transform apply $rect
                    dict lappend pin_boxes $key [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                    for {set bx [expr {([$rect xMin] - $dbu) / $bin_size}]} {$bx <= ([$rect xMax] + $dbu) / $bin_size} {incr bx} {
                        for {set by [expr {([$rect yMin] - $dbu) / $bin_size}]} {$by <= ([$rect yMax] + $dbu) / $bin_size} {incr by} {
                            dict lappend bins "$bx $by" $key
                        }
                    }
                }
            }
        }
    }
}
set covers [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            if {![string match Via1* $name] && ![string match Via2* $name]} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
            continue
        }
        set box [$shape getBox]
        set near {}
        for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
            for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
                if {[dict exists $bins "$bx $by"]} {
                    lappend near {*}[dict get $bins "$bx $by"]
                }
            }
        }
        foreach key [lsort -unique $near] {
            if {[dict get $pin_nets $key] ne [$net getName]} {
                dict lappend covers $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# A Via1 fits where its 0.29 um Metal2 landing keeps 0.21 um from every held Metal2 shape and via
set keep [expr {round(0.355 * $dbu)}]
set step [expr {round(0.05 * $dbu)}]
set edge [expr {round(0.145 * $dbu)}]
proc pin_reachable {key} {
    foreach box [dict get $::pin_boxes $key] {
        lassign $box x1 y1 x2 y2
        set xs [expr {($x2 - $x1) >= 2 * $::edge ? [list] : [list [expr {($x1 + $x2) / 2}]]}]
        for {set x [expr {$x1 + $::edge}]} {$x <= $x2 - $::edge} {incr x $::step} {
            lappend xs $x
        }
        set ys [expr {($y2 - $y1) >= 2 * $::edge ? [list] : [list [expr {($y1 + $y2) / 2}]]}]
        for {set y [expr {$y1 + $::edge}]} {$y <= $y2 - $::edge} {incr y $::step} {
            lappend ys $y
        }
        foreach x $xs {
            foreach y $ys {
                set clear 1
                if {[dict exists $::covers $key]} {
                    foreach cover [dict get $::covers $key] {
                        lassign $cover cx1 cy1 cx2 cy2
                        if {$cx1 < $x + $::keep && $cx2 > $x - $::keep && $cy1 < $y + $::keep && $cy2 > $y - $::keep} {
                            set clear 0
                            break
                        }
                    }
                }
                if {$clear} {
                    return 1
                }
            }
        }
    }
    return 0
}
set shut 0
dict for {master insts} $free {
    set open {}
    foreach inst $insts {
        set covered {}
        dict for {key boxes} $pin_boxes {
            if {[lindex $key 0] eq [$inst getName] && ![pin_reachable $key]} {
                lappend covered [lindex $key 1]
            }
        }
        if {[llength $covered]} {
            puts "spare eco: [$inst getName] ($master) left out, held wires cover its pins [join $covered {, }]"
            incr shut
        } else {
            lappend open $inst
        }
    }
    dict set free $master $open
}
puts "spare eco: $shut spares left out for their covered pins"

foreach master [lsort [dict keys $free]] {
    puts [format "spare eco: %3d free %s" [llength [dict get $free $master]] $master]
}

# Places in microns
proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc net_driver_point {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [inst_point [$term getInst]]
        }
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]]
    }
    error "net [$net getName] has no driver"
}
proc load_count {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# Items to map: the cone's cells, then the new registers on spare flops
set items {}
set kind [dict create]
set links [dict create]
foreach entry $spare_cells {
    lassign $entry name master pins
    lappend items $name
    dict set kind $name $master
    dict set links $name $pins
}
foreach entry $spare_registers {
    lassign $entry name pins
    lappend items $name
    dict set kind $name $SCAN_CELL
    dict set links $name {}
}
set inputs [dict create {*}[concat {*}$spare_inputs]]

# Put a spare buffer ahead of the cone's loads on a net that would pass the fanout limit with them
set buffer_master sg13g2_buf_2
set planned [dict create]
foreach entry $spare_cells {
    foreach connection [lindex $entry 2] {
        set target [lindex $connection 1]
        if {[lindex $target 0] eq "input"} {
            dict incr planned [lindex $target 1]
        }
    }
}
dict for {port count} $planned {
    set reference [dict get $inputs $port]
    if {[lindex $reference 0] ne "net"} continue
    set net [$block findNet [lindex $reference 1]]
    if {[load_count $net] + $count <= $fanout_limit} continue
    puts "spare eco: [$net getName] drives [load_count $net] pins, so its $count new loads go behind a spare buffer"
    set buffer buffer_$port
    set cells {}
    foreach entry $spare_cells {
        lassign $entry name master pins
        set pins [lmap connection $pins {
            expr {[lindex $connection 1] eq [list input $port] ? [list [lindex $connection 0] [list new $buffer]] : $connection}
        }]
        lappend cells [list $name $master $pins]
    }
    lappend cells [list $buffer $buffer_master [list [list A [list input $port]] [list X [list new $buffer]]]]
    set spare_cells $cells
    lappend items $buffer
    dict set kind $buffer $buffer_master
}
foreach entry $spare_cells {
    dict set links [lindex $entry 0] [lindex $entry 2]
}

# Register pins that the cone reads (Q) or drives (D)
set register_q [dict create]
dict for {port reference} $inputs {
    if {[lindex $reference 0] eq "register"} {
        dict set register_q $port [lindex $reference 1]
    }
}
set endpoints [dict create]
foreach entry $spare_outputs {
    lassign $entry port loads
    dict set endpoints $port $loads
}

# Find what each cone net meets: the cells that drive or read it
set net_items [dict create]
foreach name $items {
    foreach connection [dict get $links $name] {
        lassign $connection pin target
        dict lappend net_items $target $name
    }
}

# Give each item the points it connects to: fixed pins of the layout, and the current places of the
# other items
proc item_points {name} {
    set points {}
    if {[dict exists $::links $name] && [llength [dict get $::links $name]]} {
        foreach connection [dict get $::links $name] {
            lassign $connection pin target
            lassign $target kind value
            if {$kind eq "input"} {
                set reference [dict get $::inputs $value]
                switch [lindex $reference 0] {
                    net {
                        lappend points [net_driver_point [$::block findNet [lindex $reference 1]]]
                    }
                    register {
                        set register [lindex $reference 1]
                        if {[dict exists $::choice $register]} {
                            lappend points [inst_point [dict get $::choice $register]]
                        }
                    }
                }
            } else {
                foreach other [dict get $::net_items $target] {
                    if {$other ne $name && [dict exists $::choice $other]} {
                        lappend points [inst_point [dict get $::choice $other]]
                    }
                }
                if {[dict exists $::endpoints $value]} {
                    foreach load [dict get $::endpoints $value] {
                        lassign $load inst_name pin
                        set inst [$::block findInst $inst_name]
                        if {$inst ne "NULL"} {
                            lappend points [inst_point $inst]
                        } elseif {[dict exists $::choice $inst_name]} {
                            lappend points [inst_point [dict get $::choice $inst_name]]
                        }
                    }
                }
            }
        }
    } else {
        # A register: the cells that read its Q and the cell that drives its D
        dict for {port register} $::register_q {
            if {$register ne $name} continue
            foreach other [dict get $::net_items [list input $port]] {
                if {[dict exists $::choice $other]} {
                    lappend points [inst_point [dict get $::choice $other]]
                }
            }
        }
        dict for {port loads} $::endpoints {
            if {[lsearch -exact -index 0 $loads $name] < 0} continue
            foreach other [dict get $::net_items [list new $port]] {
                if {[dict exists $::choice $other]} {
                    lappend points [inst_point [dict get $::choice $other]]
                }
            }
        }
    }
    return $points
}

# Map each item onto the free spare of its kind nearest to the centre of what it connects to, and
# repeat until no choice changes, since a cell's place moves the centres of its neighbours
set choice [dict create]
set target [dict create]
for {set pass 1} {$pass <= 6} {incr pass} {
    set changed 0
    foreach name $items {
        set points [item_points $name]
        if {![llength $points]} continue
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set centre [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        set master [dict get $kind $name]
        set candidates [dict get $free $master]
        if {[dict exists $choice $name]} {
            lappend candidates [dict get $choice $name]
        }
        set best ""
        foreach inst $candidates {
            set gap [distance $centre [inst_point $inst]]
            if {$best eq "" || $gap < $best_gap - 1e-6} {
                set best $inst
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            error "no free spare $master is left for $name"
        }
        if {![dict exists $choice $name] || [dict get $choice $name] ne $best} {
            incr changed
            if {[dict exists $choice $name]} {
                dict lappend free $master [dict get $choice $name]
            }
            dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
            dict set choice $name $best
        }
        dict set target $name $centre
    }
    puts "spare eco: pass $pass, $changed choices changed"
    if {!$changed} break
}
foreach name $items {
    if {![dict exists $choice $name]} {
        error "item $name connects to nothing placed"
    }
}

# Find the net of the nearest candidate pin that has room for one more load
set added_loads [dict create]
proc nearest_net {inst candidates} {
    set here [inst_point $inst]
    set best ""
    foreach candidate $candidates {
        lassign $candidate name pin
        set other [$::block findInst $name]
        if {$other eq "NULL"} continue
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set extra [expr {[dict exists $::added_loads [$net getName]] ? [dict get $::added_loads [$net getName]] : 0}]
        if {[load_count $net] + $extra >= $::fanout_limit} continue
        set gap [distance $here [inst_point $other]]
        if {$best eq "" || $gap < $best_gap - 1e-6} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        return [buffered_net $inst $candidates]
    }
    dict incr ::added_loads [$best getName]
    return $best
}

# Where every net of the signal is full, put a free spare buffer between the nearest of them and its
# nearest load, so that the buffer's output has room for the new loads
proc buffered_net {inst candidates} {
    set here [inst_point $inst]
    set best ""
    foreach candidate $candidates {
        lassign $candidate name pin
        set other [$::block findInst $name]
        if {$other eq "NULL"} continue
        set gap [distance $here [inst_point $other]]
        if {$best eq "" || $gap < $best_gap - 1e-6} {
            set best $candidate
            set best_gap $gap
        }
    }
    lassign $best name pin
    set load [[$::block findInst $name] findITerm $pin]
    set source [$load getNet]
    set buffer ""
    foreach spare [dict get $::free $::buffer_master] {
        set gap [distance $here [inst_point $spare]]
        if {$buffer eq "" || $gap < $buffer_gap - 1e-6} {
            set buffer $spare
            set buffer_gap $gap
        }
    }
    if {$buffer eq ""} {
        error "no free spare buffer is left near [$inst getName]"
    }
    dict set ::free $::buffer_master [lsearch -all -inline -not -exact [dict get $::free $::buffer_master] $buffer]
    set net [odb::dbNet_create $::block "$::prefix[$buffer getName]"]
    rewire $buffer A $source
    rewire $buffer X $net
    set kept [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    touch $source
    $load disconnect
    $load connect $net
    [$load getInst] setDoNotTouch $kept
    puts [format "spare eco: %s buffers %s for %s and %s, %.1f um away" [$buffer getName] [$source getName] \
        "$name/$pin" [$inst getName] $buffer_gap]
    dict set ::extra_buffers [$buffer getName] [list [$source getName] "$name/$pin"]
    dict incr ::added_loads [$net getName] 2
    return $net
}
set extra_buffers [dict create]

# Find or make the layout net of a cone connection
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}
proc cone_net {inst target} {
    lassign $target kind value
    if {$kind eq "input"} {
        set reference [dict get $::inputs $value]
        switch [lindex $reference 0] {
            net {
                set net [$::block findNet [lindex $reference 1]]
                if {$net eq "NULL"} {
                    error "net [lindex $reference 1] is not in the layout"
                }
                dict incr ::added_loads [$net getName]
                return $net
            }
            nearest {
                return [nearest_net $inst [lindex $reference 1]]
            }
            register {
                return [register_net [lindex $reference 1]]
            }
        }
        error "unknown reference $reference"
    }
    set name $::prefix$value
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

# A new register's output is its spare flop's Q net, which already carries the scan chain on
proc register_net {register} {
    set net [[[dict get $::choice $register] findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "spare flop [[dict get $::choice $register] getName] has no Q net"
    }
    dict incr ::added_loads [$net getName]
    return $net
}

# Lift a spare pin off its tie and connect it; the spares and their tie nets are kept from repair, so
# the hold is taken off for the move and put back after it
proc rewire {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend ::kept_nets $other
        }
    }
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    $term connect $net
    touch $net
    $inst setDoNotTouch $kept
}
set kept_nets {}

# Wire the cone's cells
set report [open $::env(REPORTS)/spare_eco.rpt w]
puts $report "item\tkind\tspare\ttarget_x_um\ttarget_y_um\tspare_x_um\tspare_y_um\tdistance_um"
foreach name $items {
    set inst [dict get $choice $name]
    lassign [dict get $target $name] tx ty
    lassign [inst_point $inst] sx sy
    set line [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name [dict get $kind $name] [$inst getName] \
        $tx $ty $sx $sy [distance [list $tx $ty] [list $sx $sy]]]
    puts $report $line
    puts "spare eco: [string map {\t { }} $line]"
}
close $report
foreach entry $spare_cells {
    lassign $entry name master pins
    set inst [dict get $choice $name]
    foreach connection $pins {
        lassign $connection pin target
        rewire $inst $pin [cone_net $inst $target]
    }
}

# Put the new registers on their spare flops: the cone into D, the block reset into RESET_B, and Q out
foreach entry $spare_registers {
    lassign $entry name pins
    set inst [dict get $choice $name]
    foreach connection $pins {
        lassign $connection pin reference
        if {$pin eq "RESET_B"} {
            set reset [nearest_net $inst [lindex $reference 1]]
            rewire $inst RESET_B $reset
            puts "spare eco: [$inst getName] takes the block reset from [$reset getName], which now drives\
                [load_count $reset] pins"
            dict set extra_buffers "reset [$inst getName]" [list [$reset getName] ""]
        }
    }
}

# Move the changed register inputs onto the cone's outputs
set moved 0
foreach entry $spare_outputs {
    lassign $entry port loads
    set net [$block findNet $prefix$port]
    foreach load $loads {
        lassign $load name pin
        if {[dict exists $choice $name]} {
            set inst [dict get $choice $name]
        } else {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "endpoint $name is not in the layout"
            }
        }
        rewire $inst $pin $net
        incr moved
    }
}
puts "spare eco: [llength $spare_cells] gates and [llength $spare_registers] flops used, $moved register inputs moved"

# Add the buffers and resets that the mapping took to the report
set report [open $::env(REPORTS)/spare_eco.rpt a]
dict for {name entry} $extra_buffers {
    lassign $entry source load
    if {[string match "reset *" $name]} {
        puts $report "reset\t[lindex $name 1]\tRESET_B\t$source"
    } else {
        set inst [$block findInst $name]
        lassign [inst_point $inst] sx sy
        puts $report [format "buffer\t%s\t%s\t%s\t%.1f\t%.1f" $name $source $load $sx $sy]
    }
}
close $report

foreach net [lsort -unique $kept_nets] {
    $net setDoNotTouch 1
}

# Check the fanout of every net that the ECO touched
set over 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[load_count $net] > $fanout_limit} {
        puts "spare eco: net $name drives [load_count $net] pins, over the limit of $fanout_limit"
        incr over
    }
}
if {$over} {
    error "$over nets over the fanout limit"
}

# Take the wires off the touched nets, to be routed again, and list them
set list [open $::env(REPORTS)/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $list $name
}
close $list
puts "spare eco: [dict size $touched] nets to route"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
