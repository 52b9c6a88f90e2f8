# Stage reports

# Write the slack at each corner, the area and the limits into the stage's summary
proc report_stage {title} {
    set dir $::env(REPORTS)
    set summary [open $dir/summary.rpt w]
    puts $summary "stage $title"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side check} {max setup min hold} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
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
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $dir/limits.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $dir/setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $dir/hold.rpt
    puts [exec cat $dir/summary.rpt]
}
