# Hold ECO at the fast corner

# Time the routed layout at the fast corner alone, because with the slow corner loaded as well the
# launching flops behind the clock gates took slow delays up to the gate, which hid 20 to 40 ps of hold
# at the SRAM inputs from every repair of the flow
source [file join [file dirname [info script]] load_corner.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_extraction_rules_file $::env(RCX_RULES)
set_dont_use $DONT_USE
set_routing_layers -signal $SIGNAL_LAYERS -clock $CLOCK_LAYERS
foreach {layer share} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS)/fast.spef
read_spef -corner $corner $::env(REPORTS)/fast.spef
file delete $::env(REPORTS)/fast.spef

# Find the SRAM inputs under the target
proc short_macro_inputs {} {
    set short {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $::SRAM_HOLD_TARGET} {
                lappend short [list $slack [get_full_name $pin] $term]
            }
        }
    }
    return [lsort -real -index 0 $short]
}
set short [short_macro_inputs]
set report [open $::env(REPORTS)/macro_hold.rpt w]
puts $report "SRAM inputs under $SRAM_HOLD_TARGET ns of hold at the $corner corner: [llength $short]"

# Hold every routed cell where it stands, and put a delay cell in front of each short input
set placed {}
foreach inst [$block getInsts] {
    lappend placed [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
set changed {}
foreach item $short {
    lassign $item slack name term
    set old_net [$term getNet]
    lappend changed $old_net
    insert_buffer -buffer_cell $SRAM_HOLD_CELL -load_pins [get_pins $name] -buffer_name sram_hold -net_name sram_hold
    puts $report [format "%-40s %+.3f ns, padded with %s" $name $slack $SRAM_HOLD_CELL]
}

# Repair every other hold miss under the timing ECO's margin at this corner too, since the flow's
# two-corner sessions read the same clock skew against it (a scan link between the bank capture registers
# at -0.015 ns in sign-off, +0.06 ns in the flow)
set before [sta::worst_slack -min]
unset_dont_use $HOLD_CELLS
keep_port_nets 1
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
keep_port_nets 0
set_dont_use $HOLD_CELLS
puts $report [format "worst hold before the repair of the other endpoints: %.3f ns" $before]
detailed_placement
foreach item $placed {
    lassign $item inst status
    $inst setPlacementStatus $status
}

# Route the split nets afresh
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
if {[check_antennas -report_file $::env(REPORTS)/antenna.rpt] > 0} {
    repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
    detailed_placement
    detailed_route -output_drc $::env(REPORTS)/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
    check_antennas -report_file $::env(REPORTS)/antenna.rpt
}

# Save before extraction, then time the result
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS)/fast.spef
read_spef -corner $corner $::env(REPORTS)/fast.spef
file delete $::env(REPORTS)/fast.spef
set left [short_macro_inputs]
puts $report "after the ECO: [llength $left] SRAM inputs under $SRAM_HOLD_TARGET ns"
foreach item $left {
    puts $report [format "%-40s %+.3f ns" [lindex $item 1] [lindex $item 0]]
}
puts $report [format "worst hold at the %s corner: %.3f ns" $corner [sta::worst_slack -min]]
close $report
puts [exec cat $::env(REPORTS)/macro_hold.rpt]
