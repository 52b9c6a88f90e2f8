# Paths of the saturation count

# Report the worst path from each lane's V4 registers into the held flag, and from the count into the
# status field of the beat registers, at the slow corner
proc report_status_paths {file} {
    set paths [open $file w]
    close $paths
    for {set lane 0} {$lane < 6} {incr lane} {
        set paths [open $file a]
        puts $paths "== lane $lane flag to saturation_held"
        close $paths
        report_checks -path_delay max -corner slow -from [get_cells "lane_slice\\\[$lane\\\].u_lane.v4_*"] \
            -to [get_pins {u_east_port.saturation_held*/D}] -fields {slew cap fanout} -digits 3 >> $file
    }
    set paths [open $file a]
    puts $paths "== saturation count to the status field"
    close $paths
    report_checks -path_delay max -corner slow -from [get_cells {u_east_port.saturation_*}] \
        -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
}
