# Cells and crossbar-stage setup of one stage's database

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]

# Price the wires as the stage did
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global { estimate_parasitics -global_routing }
    extracted { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
    default { error "PARASITICS is placement, global or extracted" }
}

# Write every instance with its cell
set out [open $::env(OUTPUT) w]
foreach inst [$block getInsts] {
    puts $out "cell\t[$inst getName]\t[[$inst getMaster] getName]"
}

# Time the crossbar stage and the whole block at the slow corner, with scan_en held and free
set ends {}
foreach term {x y z} {
    foreach cell [get_cells -quiet lane_slice*.u_lane.v2_$term*] {
        lappend ends [get_pins -of_objects $cell -filter "name == D"]
    }
}
if {![llength $ends]} {
    error "no V2 term register of the lanes found"
}
foreach {state action} {held hold_test_ports free free_test_ports} {
    $action
    set path [lindex [find_timing_paths -path_delay max -to $ends -corner slow] 0]
    puts $out [format "crossbar_setup_%s\t%.4f" $state [expr {[$path slack] * 1e9}]]
    puts $out [format "block_setup_%s\t%.4f" $state [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]]
}
free_test_ports
close $out
