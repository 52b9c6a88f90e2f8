# Clock arrival report

# Read the layout at one corner, so that the arrivals of the other corner do not mix in
source [file join [file dirname [info script]] load_corner.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_extraction_rules_file $::env(RCX_RULES)

# Time routed wires as extracted and placed ones as estimated
if {[[$block findNet $CLOCK_PORT] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}
puts "clock report: $corner corner, $wires wires"

# Write every clock sink with its branch, its depth in cells and its arrival
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS)/clock_arrival_$corner.tsv w]
puts $report "pin\tmaster\tbranch\tdepth\tdriver\tx_um\ty_um\tlate_ns\tearly_ns"

proc write_sink {term depth branch driver} {
    global report dbu
    set inst [$term getInst]
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin == ""} return
    set box [$inst getBBox]
    puts $report [format "%s\t%s\t%s\t%d\t%s\t%.1f\t%.1f\t%s\t%s" $name [[$inst getMaster] getName] $branch $depth \
        $driver [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [sta::pin_property $pin arrival_max_rise] [sta::pin_property $pin arrival_min_rise]]
}

# List each buffer or inverter of the tree that drives nothing
set unloaded [open $::env(REPORTS)/clock_unloaded_$corner.tsv w]
puts $unloaded "cell\tmaster\tbranch\tdepth\tdriver\tx_um\ty_um"
proc write_unloaded {inst depth branch driver} {
    global unloaded dbu
    set box [$inst getBBox]
    puts $unloaded [format "%s\t%s\t%s\t%d\t%s\t%.1f\t%.1f" [$inst getName] [[$inst getMaster] getName] $branch $depth \
        $driver [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walk the tree from the port through buffers, inverters and clock gates
proc walk {net depth branch} {
    set driver port
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [[$term getInst] getName]
        }
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} {
            write_sink $term $depth [$inst getName] $driver
            walk [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] [$inst getName]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set loads 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal]} {
                            incr loads
                        }
                    }
                    incr loads [llength [[$output getNet] getBTerms]]
                    walk [$output getNet] [expr {$depth + 1}] $branch
                }
            }
            if {!$loads} {
                write_unloaded $inst $depth $branch $driver
            }
        } else {
            write_sink $term $depth $branch $driver
        }
    }
}
walk [$block findNet $CLOCK_PORT] 0 free
close $report
close $unloaded
