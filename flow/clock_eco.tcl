# Clock gate lift on the routed layout

# Time the routed tree at the slow corner alone. The gated branches west of the array (west port, bank
# capture, sequencer) came 0.12 to 0.17 ns after the register mean once routed, though the tree's
# placement estimate had them within 0.05 ns, because their registers run along the west column and the
# channels, where the routes detour. Each such gate moves one level up the tree, to the input net of the
# buffer that drives it, which saves that buffer's delay; only the two nets that change are routed again.
source [file join [file dirname [info script]] load_corner.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
foreach {layer share} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
}

proc extract_corner {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORTS)/slow.spef
    read_spef -corner $::corner $::env(REPORTS)/slow.spef
    file delete $::env(REPORTS)/slow.spef
}

# Collect the register arrivals under each clock gate, and over all registers
proc gate_arrivals {} {
    set gates [dict create]
    set all {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} continue
        set arrival [sta::pin_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        lappend all $arrival
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 12} {incr depth} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} break
            if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
                dict lappend gates [$driver getName] $arrival
                break
            }
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
    return [list $gates $all]
}

proc spread_line {title all} {
    format "%s: register mean %.3f ns, spread %.3f ns" $title [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}
proc arrival {pin} {
    sta::pin_property [get_pins $pin] arrival_max_rise
}
set report [open $::env(REPORTS)/clock_eco.rpt w]
for {set pass 0} {$pass < $CLOCK_ECO_PASSES} {incr pass} {
    extract_corner
    lassign [gate_arrivals] gates all
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $report [spread_line "pass $pass, before" $all]

    # Lift each late gate to the ancestor net whose arrival is earlier by about its lateness, where that net
    # has room, and delay each early leaf by a buffer in front of its input
    set changed {}
    set delayed 0
    global_route -start_incremental
    foreach name [lsort [dict keys $gates]] {
        set arrivals [dict get $gates $name]
        set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
        if {$late < $CLOCK_LIFT} continue
        set clock [[$block findInst $name] findITerm CLK]
        set here [arrival $name/CLK]
        set net [$clock getNet]
        set best ""
        for {set level 0} {$level < 4} {incr level} {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            set saving [expr {$here - [arrival [$driver getName]/A]}]
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$saving > $late + $CLOCK_LIFT_OVERSHOOT} break
            if {$loads < 8} {
                set best [list $net $saving]
            }
        }
        if {$best eq ""} {
            puts $report [format "%-45s %+.3f ns, not lifted: no ancestor net with room within the lateness" $name $late]
            continue
        }
        lassign $best parent saving
        set old [$clock getNet]
        set old_name [$old getName]
        $clock disconnect
        $clock connect $parent
        puts $report [format "%-45s %+.3f ns, lifted from %s to %s, %.3f ns earlier" $name $late \
            $old_name [$parent getName] $saving]

        # Remove the tree buffers that the lift leaves without a load, which the clock report fails on
        while {[llength [$old getITerms]] == 1} {
            set buffer [driver_of $old]
            if {$buffer eq ""} break
            set input [[$buffer findITerm A] getNet]
            puts $report [format "%-45s removed, it drives no load after the lift" [$buffer getName]]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            set old $input
        }
        lappend changed $old $parent
    }

    # Hang the BIST gate of a macro that routes late above the tree stage's delay of that macro. The gate
    # adds about as much delay as the buffer, so A_BIST_CLK comes nearer A_CLK and under the insertion limit.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set late [expr {[arrival [$inst getName]/A_CLK] - $mean}]
        if {$late < $CLOCK_LIFT} continue
        set gate [[bist_clock_gate $inst] findITerm CLK]
        set delay [driver_of [$gate getNet]]
        if {$delay eq "" || ![string match clock_macro* [$delay getName]]} continue
        set above [[$delay findITerm A] getNet]
        if {[llength [$above getITerms]] > 8} {
            puts $report [format "%-45s %+.3f ns late, BIST gate kept: no room above the delay" [$inst getName] $late]
            continue
        }
        lappend changed [$gate getNet] $above
        $gate disconnect
        $gate connect $above
        puts $report [format "%-45s %+.3f ns late, BIST gate hung above the tree stage's delay %s" [$inst getName] \
            $late [$delay getName]]
    }

    # Delay the early leaves that drive registers directly, and those of the macros where the layout's
    # settings ask for it
    set leaves [dict create]
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && $CLOCK_DELAY_MACROS} {
            set driver [driver_of [[$inst findITerm A_CLK] getNet]]
            if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                dict set macros [$inst getName] [list [arrival [$inst getName]/A_CLK] [arrival [$inst getName]/A_BIST_CLK]]
            }
            continue
        }
        if {![$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} continue
        set driver [driver_of [[$inst findITerm CLK] getNet]]
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        dict lappend leaves [$driver getName] [arrival [$inst getName]/CLK]
    }
    foreach name [lsort [dict keys $leaves]] {
        set arrivals [dict get $leaves $name]
        set early [expr {$mean - [tcl::mathfunc::max {*}$arrivals]}]
        if {$early < $CLOCK_LIFT} continue
        set input [[$block findInst $name] findITerm A]
        lappend changed [$input getNet]
        insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins $name/A] -buffer_name clock_delay \
            -net_name clock_delay
        incr delayed
        puts $report [format "%-45s %+.3f ns early, delayed by a %s" $name [expr {-$early}] $CLOCK_DELAY_CELL]
    }
    foreach name [lsort [dict keys $macros]] {
        lassign [dict get $macros $name] clock test_clock
        set early [expr {$mean - $clock}]
        if {$early < $CLOCK_LIFT} continue
        lappend changed {*}[delay_macro_clock [$block findInst $name] $CLOCK_DELAY_CELL clock_delay]
        incr delayed
        puts $report [format "%-45s %+.3f ns early (A_BIST_CLK %+.3f), delayed with its BIST gate by a %s" \
            $name [expr {-$early}] [expr {$test_clock - $mean}] $CLOCK_DELAY_CELL]
    }
    if {$delayed} {
        set placed {}
        foreach inst [$block getInsts] {
            if {[string match clock_delay* [$inst getName]]} continue
            lappend placed [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
        detailed_placement
        foreach item $placed {
            [lindex $item 0] setPlacementStatus [lindex $item 1]
        }
    }

    # Route the changed clock nets afresh
    foreach net [lsort -unique $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {[llength $changed]} {
        detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    }
}

# Save, then time the result
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
extract_corner
lassign [gate_arrivals] gates all
puts $report [spread_line "after the last pass" $all]
close $report
puts [exec cat $::env(REPORTS)/clock_eco.rpt]
