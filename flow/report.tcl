# Stage reports

# Write the slack at each corner, the area and the limits into the stage's summary
proc report_stage {title} {
    set dir $::env(REPORTS)
    set summary [open $dir/summary.rpt w]
    puts $summary "stage $title"
    # Time setup with the test ports held as the mode holds them, and hold with them free
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            if {$check == "setup"} {
                hold_test_ports
            }
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            free_test_ports
            puts $summary [format "%s %s wns %.3f tns %.3f" $check $corner [expr {min($worst, 0.0)}] $total]
            puts $summary [format "%s %s worst %.3f" $check $corner $worst]
        }
    }
    set area 0.0
    set count 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *fill* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    puts $summary [format "cells %d cell_area_um2 %.0f" $count $area]

    # Count the cells that the stage resized, and those made smaller
    set resized 0
    set smaller 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::input_masters $name]} continue
        set before [[ord::get_db] findMaster [dict get $::input_masters $name]]
        set after [$inst getMaster]
        if {$before == $after} continue
        incr resized
        if {[$after getWidth] < [$before getWidth]} {
            incr smaller
        }
    }
    puts $summary [format "resized %d smaller %d" $resized $smaller]

    # Write the setup slack of the crossbar stage, which ends at the lanes' V2 terms
    set ends {}
    foreach term {x y z} {
        foreach cell [get_cells -quiet lane_slice*.u_lane.v2_$term*] {
            lappend ends [get_pins -of_objects $cell -filter "name == D"]
        }
    }
    if {![llength $ends]} {
        error "report_stage: no V2 term register of the lanes found"
    }
    hold_test_ports
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay max -to $ends -corner $corner] 0]
        puts $summary [format "crossbar setup %s %.3f" $corner [expr {[$path slack] * 1e9}]]
    }
    close $summary
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $dir/setup.rpt
    free_test_ports
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $dir/limits.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $dir/hold.rpt
    puts [exec cat $dir/summary.rpt]
}
