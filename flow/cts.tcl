# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Give each group of a clock gate's registers that lies more than CTS_GATE_SPLIT from the gate's other
# registers a copy of the gate, on the same enable, test enable and clock, placed at the group's centre.
# The builder moves a gate to the centre of all its registers, and in the derivative motion unit 1's
# stage gate came to lie in channel B, between its difference registers south of the wall and its
# control registers 650 um north in the array; its branches then ran over the macros and along the
# wall's east face and came up to 0.21 ns late once routed.
proc register_groups {points reach} {
    set unvisited {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend unvisited $index
    }
    set groups {}
    while {[llength $unvisited]} {
        set queue [list [lindex $unvisited 0]]
        set unvisited [lrange $unvisited 1 end]
        set members {}
        while {[llength $queue]} {
            set index [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend members $index
            lassign [lindex $points $index] x y
            set rest {}
            foreach other $unvisited {
                lassign [lindex $points $other] u v
                if {abs($x - $u) + abs($y - $v) <= $reach} {
                    lappend queue $other
                } else {
                    lappend rest $other
                }
            }
            set unvisited $rest
        }
        lappend groups $members
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}
proc place_at_centre {inst points members} {
    set x 0
    set y 0
    foreach index $members {
        lassign [lindex $points $index] u v
        set x [expr {$x + $u}]
        set y [expr {$y + $v}]
    }
    set box [$inst getBBox]
    set count [llength $members]
    $inst setLocation [expr {round($x / $count - ([$box xMax] - [$box xMin]) / 2)}] \
        [expr {round($y / $count - ([$box yMax] - [$box yMin]) / 2)}]
    $inst setPlacementStatus PLACED
}
if {$CTS_GATE_SPLIT > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set loads {}
        set points {}
        foreach term [$output getITerms] {
            if {![$term isInputSignal]} continue
            set box [[$term getInst] getBBox]
            lappend loads $term
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set groups [register_groups $points [expr {$CTS_GATE_SPLIT * $dbu}]]
        if {[llength $groups] < 2} continue
        place_at_centre $gate $points [lindex $groups 0]
        set number 0
        foreach members [lrange $groups 1 end] {
            incr number
            set name "[$gate getName]_copy$number"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach term [$gate getITerms] {
                if {[[$term getMTerm] getName] eq "GCLK" || [$term getNet] eq "NULL"} continue
                [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
            }
            set net [odb::dbNet_create $block "${name}_clock"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach index $members {
                set term [lindex $loads $index]
                $term disconnect
                $term connect $net
            }
            place_at_centre $copy $points $members
            incr copies
        }
        puts "clock gates: [$gate getName] split into [llength $groups] groups of [lmap members $groups {llength $members}] registers"
    }
    puts "clock gates: $copies copies"
    detailed_placement
}

set dbu [$block getDbUnitsPerMicron]

# Build the tree from the west pin, eight sinks at most per leaf for the cells' fanout limit, with the
# strongest buffer at the root to carry the pin's wire across the memory wall
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW
report_clock_skew -digits 3 > $::env(REPORTS)/skew.rpt

# Find the rows of the memory wall, the gaps between the macros stacked in it
set wall {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < ($WEST_COLUMN + $WALL_WIDTH) * $dbu} {
        lappend wall [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set wall [lsort -integer -index 0 $wall]
set ::wall_west [tcl::mathfunc::min {*}[lmap macro $wall {lindex $macro 2}]]
set ::wall_east [tcl::mathfunc::max {*}[lmap macro $wall {lindex $macro 3}]]
set ::wall_rows {}
for {set index 1} {$index < [llength $wall]} {incr index} {
    lappend ::wall_rows [list [lindex $wall [expr {$index - 1}] 1] [lindex $wall $index 0]]
}

proc wall_row {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $::wall_west || $x > $::wall_east} {
        return ""
    }
    set index 0
    foreach row $::wall_rows {
        if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
            return $index
        }
        incr index
    }
    return ""
}

# Give each trunk load inside a wall row a copy of its trunk buffer, placed beside it and fed from the
# same net. The macros block Metal1 to Metal4, so a trunk net with loads in two rows was routed out of the
# wall and back (3,117 um against 1,814 um estimated), and the 1,206 registers behind it came 0.07 to
# 0.09 ns late, which the tree's placement estimate cannot see.
# The trunk is two levels of buffers below the pin; a clock gate or register there ends its branch.
proc buffer_output {term} {
    if {![$term isInputSignal]} {
        return ""
    }
    set output [[$term getInst] findITerm X]
    if {$output eq "NULL"} {
        return ""
    }
    return [$output getNet]
}
set trunk {}
foreach term [[$block findNet $CLOCK_PORT] getITerms] {
    set net [buffer_output $term]
    if {$net ne ""} {
        lappend trunk $net
    }
}
foreach net $trunk {
    foreach term [$net getITerms] {
        set next [buffer_output $term]
        if {$next ne ""} {
            lappend trunk $next
        }
    }
}
# Spread of the registers' shifts from the builder's arrivals, which a uniform shift leaves at zero, and the
# worst slew at the loads of the given cells
proc balance_error {cells} {
    estimate_parasitics -placement
    set sum 0.0
    set squares 0.0
    dict for {pin built} $::built_arrival {
        set shift [expr {[sta::pin_property [get_pins $pin] arrival_max_rise] - $built}]
        set sum [expr {$sum + $shift}]
        set squares [expr {$squares + $shift * $shift}]
    }
    set count [dict size $::built_arrival]
    set slew 0.0
    foreach cell $cells {
        foreach term [[[$cell findITerm X] getNet] getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                set slew [expr {max($slew, [sta::pin_property $pin slew_max])}]
            }
        }
    }
    return [list [expr {sqrt(max(0.0, $squares / $count - ($sum / $count) ** 2))}] $slew]
}

# Keep the builder's arrival at every register, against which each copy is balanced
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::built_arrival [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp_* [$master getName]]} {
        dict set ::built_arrival "[$inst getName]/CLK" [sta::pin_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
}

set db [ord::get_db]
set copies {}
set kept {}
foreach net $trunk {
    set driver ""
    set rows [dict create]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            continue
        }
        set row [wall_row [$term getInst]]
        if {$row ne ""} {
            dict lappend rows $row "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
    }
    if {$driver eq "" || ![dict size $rows] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set feed [[$driver findITerm A] getNet]
    set box [$driver getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    dict for {row pins} $rows {
        set copy [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins $pins] \
            -location $location -buffer_name clock_row -net_name clock_row]
        set copy [$block findInst [$copy getName]]
        set input [$copy findITerm A]
        $input disconnect
        $input connect $feed
        lappend copies [list $copy $feed $location]
        puts "clock trunk: [$copy getName] drives [llength $pins] loads of [$net getName] in wall row $row"
    }

    # Remove the trunk buffer once every load of its net has gone to a copy
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        lappend kept $driver
    } else {
        set name [$driver getName]
        set net_name [$net getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        puts "clock trunk: $name removed, since every load of $net_name went to a copy"
    }
}
if {![llength $copies]} {
    puts "clock trunk: no trunk load lies in a wall row"
}

# Balance each copy against the rest of the tree. A copy drives a short net with a few of the trunk's
# loads, so its registers came up to 0.13 ns before the others on the estimate. Each tree buffer is tried
# for the copy, alone and behind a delay buffer of each tree size, and the one that keeps the builder's
# arrivals best is kept, within the slew limit or the copy's own slew where that is higher, as on long
# trunk nets.
set sized $kept
foreach item [expr {$CTS_COPY_BALANCE ? $copies : {}}] {
    lassign $item copy feed location
    set input [$copy findITerm A]
    set original [[$copy getMaster] getName]
    set best ""
    foreach master [concat $original [lsearch -all -inline -exact -not $CTS_BUFFERS $original]] {
        $copy swapMaster [$db findMaster $master]
        lassign [balance_error [list $copy]] error slew
        if {$best eq ""} {
            set slew_limit [expr {max($CTS_MAX_SLEW, $slew)}]
            set best [list none $master $error]
        } elseif {$slew <= $slew_limit && $error < [lindex $best 2] - 0.001} {
            set best [list none $master $error]
        }
    }
    set delay [insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins [$copy getName]/A] \
        -location $location -buffer_name clock_row_delay -net_name clock_row_delay]
    set delay [$block findInst [$delay getName]]
    foreach delay_master $CTS_BUFFERS {
        $delay swapMaster [$db findMaster $delay_master]
        foreach master $CTS_BUFFERS {
            $copy swapMaster [$db findMaster $master]
            lassign [balance_error [list $copy $delay]] error slew
            if {$slew <= $slew_limit && $error < [lindex $best 2] - 0.001} {
                set best [list $delay_master $master $error]
            }
        }
    }
    lassign $best delay_master master error
    $copy swapMaster [$db findMaster $master]
    lappend sized $copy
    if {$delay_master eq "none"} {
        set between [$input getNet]
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $between
    } else {
        $delay swapMaster [$db findMaster $delay_master]
        lappend sized $delay
    }
    puts [format "clock trunk: %s as %s behind %s, registers %.3f ns (deviation) from the built tree" \
        [$copy getName] $master $delay_master $error]
}

# Size the copies, their delay buffers and the trunk buffers that kept loads again, each against the
# others, since each copy moved the registers of those balanced before it
for {set round 0} {$round < 3 && [llength $copies] && $CTS_COPY_BALANCE} {incr round} {
    set resized 0
    foreach cell $sized {
        set original [[$cell getMaster] getName]
        lassign [balance_error [list $cell]] error slew
        set slew_limit [expr {max($CTS_MAX_SLEW, $slew)}]
        set best [list $original $error]
        foreach master [lsearch -all -inline -exact -not $CTS_BUFFERS $original] {
            $cell swapMaster [$db findMaster $master]
            lassign [balance_error [list $cell]] error slew
            if {$slew <= $slew_limit && $error < [lindex $best 1] - 0.001} {
                set best [list $master $error]
            }
        }
        $cell swapMaster [$db findMaster [lindex $best 0]]
        if {[lindex $best 0] ne $original} {
            incr resized
        }
    }
    puts [format "clock trunk: round %d sized %d cells again, registers %.3f ns (deviation) from the built tree" \
        $round $resized [lindex [balance_error {}] 0]]
    if {!$resized} break
}

# Read the mode again so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Free the test ports that the mode holds, so that the shift paths into the scan inputs get hold repair
foreach port $FREE_IN_FLOW {
    unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement

# Late arrival at a clock pin
proc late_arrival {pin} {
    sta::pin_property [get_pins $pin] arrival_max_rise
}

# Hang each BIST gate that the builder put on another branch beside the leaf that drives its macro's
# A_CLK, where A_BIST_CLK comes more than the lift threshold from A_CLK and that net has room
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set apart [expr {[late_arrival $name/A_BIST_CLK] - [late_arrival $name/A_CLK]}]
    if {abs($apart) <= $CLOCK_LIFT} continue
    set feed [[[clock_driver [[$inst findITerm A_CLK] getNet]] findITerm A] getNet]
    set gate [[bist_clock_gate $inst] findITerm CLK]
    if {[$gate getNet] eq $feed} continue
    set loads 0
    foreach term [$feed getITerms] {
        if {[$term isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= $CTS_CLUSTER_SIZE} {
        puts [format "clock tree: %s A_BIST_CLK %+.3f ns from A_CLK, gate left, %s has no room" $name $apart \
            [$feed getName]]
        continue
    }
    $gate disconnect
    $gate connect $feed
    puts [format "clock tree: %s A_BIST_CLK %+.3f ns from A_CLK, gate hung on %s beside the leaf" $name $apart [$feed getName]]
}
estimate_parasitics -placement

# Delay each macro whose A_CLK comes more than the lift threshold before the register mean on the
# placement estimate, by a buffer on the branch that feeds its A_CLK leaf and its BIST gate. The builder
# gives each macro pin a leaf of its own and left them up to 0.29 ns before the mean once routed, beyond
# the macros' budget of 0.15 ns.
if {$CTS_MACRO_PASSES} {
    set macro_report [open $::env(REPORTS)/macro_delay.rpt w]
    for {set pass 0} {$pass < $CTS_MACRO_PASSES} {incr pass} {
        set registers {}
        set macros {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend macros $inst
            } elseif {[$master isSequential] && ![string match sg13g2_slgcp_* [$master getName]]} {
                lappend registers [late_arrival [$inst getName]/CLK]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        puts $macro_report [format "pass %d, before: register mean %.3f ns, spread %.3f ns" $pass $mean \
            [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
        set delayed 0
        foreach macro $macros {
            set clock [late_arrival [$macro getName]/A_CLK]
            set test_clock [late_arrival [$macro getName]/A_BIST_CLK]
            if {$clock < $mean - $CLOCK_LIFT} {
                delay_macro_clock $macro $CLOCK_DELAY_CELL clock_macro
                puts $macro_report [format "%-45s A_CLK %+.3f ns, A_BIST_CLK %+.3f ns, delayed with its BIST gate" \
                    [$macro getName] [expr {$clock - $mean}] [expr {$test_clock - $mean}]]
                incr delayed
            }
        }
        puts $macro_report "pass $pass: $delayed macros delayed"
        estimate_parasitics -placement
        if {!$delayed} break
    }
    close $macro_report
    puts [exec grep -E {^pass} $::env(REPORTS)/macro_delay.rpt]
}

# Delay the early leaves of the ungated tree
# The ungated registers stand alone among gated registers, and the builder left their leaves up to 0.12 ns
# before the register mean on the estimate, which the routed clock ECO then delayed by a whole buffer.
# Each such leaf that drives registers alone takes the tree buffer no larger than its own, alone or behind
# such a delay buffer, that brings its registers nearest the mean within the slew limit. No cell grows,
# so the nets above keep their load.
proc ungated_leaf {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
            return 1
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
proc register_leaf {inst} {
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} {
            return 0
        }
    }
    return 1
}
proc leaf_offset {leaf target} {
    set sum 0.0
    set count 0
    set slew 0.0
    foreach term [[[$leaf findITerm X] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set sum [expr {$sum + [sta::pin_property $pin arrival_max_rise]}]
        set slew [expr {max($slew, [sta::pin_property $pin slew_max])}]
        incr count
    }
    return [list [expr {$sum / $count - $target}] $slew]
}
set registers {}
set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} continue
    lappend registers [late_arrival [$inst getName]/CLK]
    set leaf [clock_driver [[$inst findITerm CLK] getNet]]
    if {$leaf ne "" && [string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        dict set leaves [$leaf getName] $leaf
    }
}
set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set balanced 0
dict for {name leaf} [expr {$CTS_LEAF_BALANCE ? $leaves : {}}] {
    if {![register_leaf $leaf] || ![ungated_leaf $leaf]} continue
    set original [[$leaf getMaster] getName]
    lassign [leaf_offset $leaf $target] offset slew
    if {$offset >= -$CLOCK_LIFT / 2} continue
    set sizes [lrange $CTS_BUFFERS 0 [lsearch -exact $CTS_BUFFERS $original]]
    set best [list none $original $offset]
    foreach master $sizes {
        $leaf swapMaster [$db findMaster $master]
        lassign [leaf_offset $leaf $target] offset slew
        if {$slew <= $CTS_MAX_SLEW && abs($offset) < abs([lindex $best 2]) - 0.001} {
            set best [list none $master $offset]
        }
    }
    set input [$leaf findITerm A]
    set feed [$input getNet]
    set box [$leaf getBBox]
    set delay [insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins $name/A] -buffer_name clock_leaf_delay \
        -net_name clock_leaf_delay -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
    set delay [$block findInst [$delay getName]]
    estimate_parasitics -placement
    foreach delay_master $sizes {
        $delay swapMaster [$db findMaster $delay_master]
        foreach master $sizes {
            $leaf swapMaster [$db findMaster $master]
            lassign [leaf_offset $leaf $target] offset slew
            if {$slew <= $CTS_MAX_SLEW && abs($offset) < abs([lindex $best 2]) - 0.001} {
                set best [list $delay_master $master $offset]
            }
        }
    }
    lassign $best delay_master master offset
    $leaf swapMaster [$db findMaster $master]
    if {$delay_master eq "none"} {
        set between [$input getNet]
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $between
        estimate_parasitics -placement
    } else {
        $delay swapMaster [$db findMaster $delay_master]
    }
    if {$delay_master ne "none" || $master ne $original} {
        incr balanced
    }
}
puts "clock tree: $balanced early leaves of the ungated tree delayed"
estimate_parasitics -placement

puts [format "after the tree: setup %.3f hold %.3f" [functional_setup_slack] [sta::worst_slack -min]]

# Keep the spare flops from repair once the tree holds them, since the tree builder stops on a flop
# that is kept before it
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Repair limits, setup and then hold at both corners
repair_design
repair_setup -skip_pin_swap
repair_hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_LIMIT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_clock_skew -digits 3 >> $::env(REPORTS)/skew.rpt
report_stage cts
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
