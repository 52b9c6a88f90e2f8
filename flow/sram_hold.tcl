# Hold at the SRAM inputs

source [file join [file dirname [info script]] load_corner.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Extract the routed wires and read them back for this corner, since the extraction alone leaves the
# corner's wires unannotated
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).spef
read_spef -corner $corner $::env(OUTPUT).spef
file delete $::env(OUTPUT).spef
report_worst_slack -min

# Write the hold slack and the driving cell of every connected SRAM input
set report [open $::env(OUTPUT) w]
puts $report "mode\tcorner\tpin\tslack_ns\tdriver\tdriver_cell"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set name "[$inst getName]/[[$term getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "no timing pin for $name"
        }
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
            set slack untimed
        } else {
            set slack [format %.4f $slack]
        }
        set driver ""
        set driver_cell ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
                set driver_cell [[[$other getInst] getMaster] getName]
            }
        }
        puts $report "$::env(MODE)\t$corner\t$name\t$slack\t$driver\t$driver_cell"
    }
}
close $report
puts "wrote $::env(OUTPUT)"
