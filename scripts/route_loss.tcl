# Crossbar stage paths and their wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
set reports $::env(REPORTS)
set count 20
if {[info exists ::env(PATH_COUNT)]} {
    set count $::env(PATH_COUNT)
}

# Price the wires as the stage did, and keep them as SPEF
# The saved guides are what detailed routing follows, but the global-route stage timed its own routes
# in memory, which the database does not keep, so rerouted routes the nets again as that stage did.
switch $::env(PARASITICS) {
    global {
        estimate_parasitics -global_routing -spef_file $reports/wires.spef
    }
    rerouted {
        # Time on the saved guides first, because the router takes the nets in order of their slack
        estimate_parasitics -global_routing
        foreach {layer share} $LAYER_ADJUSTMENT {
            set_global_routing_layer_adjustment $layer $share
        }
        global_route -congestion_report_file $reports/congestion.rpt
        estimate_parasitics -global_routing -spef_file $reports/wires.spef
    }
    extracted {
        extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    }
    default {
        error "PARASITICS is global, rerouted or extracted"
    }
}
puts "route loss: $::env(INPUT_DB), $::env(PARASITICS) wires"

# Escape the brackets of a full name, which get_pins and get_nets would take as a pattern
proc pattern {name} {
    string map {[ \\[ ] \\]} $name
}

# Find one pin by its full name
proc pin_named {name} {
    set pin [get_pins -quiet [pattern $name]]
    if {[llength $pin] != 1} {
        error "route loss: pin $name not found"
    }
    return $pin
}

# Write one path and its points
proc write_path {paths points rank path} {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
    }
    set start [lindex $pins 0]
    set clock [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
    set launch [get_property $clock arrival_max_rise]
    if {![string is double -strict $launch]} {
        error "route loss: no clock arrival at [get_full_name $clock]"
    }
    set previous $launch
    set cells 0.0
    set wires 0.0
    set names {}
    foreach point [get_property $path points] pin $pins {
        set arrival [get_property $point arrival]
        set delay [expr {$arrival - $previous}]
        set instance [get_cells -of_objects $pin]
        set master [get_property $instance ref_name]
        set net [get_nets -of_objects $pin]
        set kind wire
        if {[get_property $pin direction] eq "output"} {
            set kind cell
            set cells [expr {$cells + $delay}]
        } else {
            set wires [expr {$wires + $delay}]
        }
        set fanout [expr {[llength [get_pins -of_objects $net -filter "direction == input"]]}]
        puts $points [format "%d\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%d\t%.5f\t%.5f" $rank [get_full_name $pin] $kind \
            $master [get_full_name $net] $delay $arrival [get_property $pin slew_max] $fanout \
            [get_property $net wire_capacitance] [get_property $net pin_capacitance]]
        lappend names [get_full_name $pin]
        set previous $arrival
    }
    puts $paths [format "%d\t%.4f\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $rank [expr {[$path slack] * 1e9}] \
        [lindex $names 0] [lindex $names end] $launch [expr {[$path target_clk_delay] * 1e9}] \
        [expr {[$path crpr] * 1e9}] [expr {[$path margin] * 1e9}] [expr {[$path data_arrival_time] * 1e9}] \
        $cells $wires [join $names " "]]
    return $pins
}

proc open_tables {name} {
    set paths [open $::reports/${name}_paths.tsv w]
    puts $paths "rank\tslack\tstart\tend\tlaunch\tcapture\tcrpr\tsetup\tarrival\tcells\twires\tpins"
    set points [open $::reports/${name}_points.tsv w]
    puts $points "rank\tpin\tkind\tcell\tnet\tdelay\tarrival\tslew\tfanout\twire_cap\tpin_cap"
    return [list $paths $points]
}

# Collect the crossbar endpoints, the D pins of the lanes' V2 terms
set ends {}
foreach term {x y z} {
    foreach cell [get_cells -quiet lane_slice*.u_lane.v2_$term*] {
        lappend ends [get_pins -of_objects $cell -filter "name == D"]
    }
}
if {![llength $ends]} {
    error "route loss: no V2 term register of the lanes found"
}
puts "route loss: [llength $ends] crossbar endpoints"

# Write the slack of every crossbar endpoint, with scan_en held as the mode holds it
hold_test_ports
set table [open $reports/endpoints.tsv w]
puts $table "pin\tslack"
foreach pin $ends {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        error "route loss: no setup slack at [get_full_name $pin]"
    }
    puts $table [format "%s\t%.4f" [get_full_name $pin] $slack]
}
close $table

# Time the worst paths to distinct endpoints
set found [find_timing_paths -path_delay max -to $ends -corner slow -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
if {![llength $found]} {
    error "route loss: no path to the crossbar endpoints"
}
lassign [open_tables worst] paths points
set path_pins {}
set rank 0
foreach path $found {
    incr rank
    lappend path_pins {*}[write_path $paths $points $rank $path]
}
close $paths
close $points
puts [format "route loss: worst crossbar slack %.3f ns, %d paths" [expr {[[lindex $found 0] slack] * 1e9}] $rank]

# Time the paths of another database through the same pins
if {[info exists ::env(PATHS)]} {
    set table [open $::env(PATHS)]
    gets $table
    lassign [open_tables same] paths points
    set timed 0
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        set names [split [lindex $fields end] " "]
        set through {}
        foreach name [lrange $names 0 end-1] {
            lappend through -through [pin_named $name]
        }
        set start [get_cells -of_objects [pin_named [lindex $names 0]]]
        set path [lindex [find_timing_paths -path_delay max -from $start {*}$through -to [pin_named [lindex $names end]] \
            -corner slow] 0]
        if {$path eq ""} {
            error "route loss: path [lindex $fields 0] not found again"
        }
        set again [write_path $paths $points [lindex $fields 0] $path]
        if {[llength $again] != [llength $names]} {
            error "route loss: path [lindex $fields 0] takes other pins here"
        }
        lappend path_pins {*}$again
        incr timed
    }
    close $table
    close $paths
    close $points
    if {!$timed} {
        error "route loss: $::env(PATHS) holds no path"
    }
    puts "route loss: $timed paths timed again through their pins"
}
free_test_ports

# Write the path nets' wires by layer, from the guides and from the routed wires
set nets {}
foreach pin $path_pins {
    lappend nets [get_full_name [get_nets -of_objects $pin]]
}
set nets [lsort -unique $nets]
report_wire_length -net $nets -verbose -global_route -file $reports/guides.txt
set routed 0
foreach name $nets {
    if {[[$block findNet $name] getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    report_wire_length -net $nets -verbose -detailed_route -file $reports/routes.txt
} elseif {$::env(PARASITICS) eq "extracted"} {
    error "route loss: no path net is routed, so there is nothing to extract"
}
puts "route loss: [llength $nets] path nets, $routed of them routed"

# Keep the slow corner's parasitics of the path nets
# An estimate writes every net, one file per corner.
set spef $reports/wires.spef
if {$::env(PARASITICS) eq "extracted"} {
    set objects {}
    foreach name $nets {
        lappend objects [get_nets [pattern $name]]
    }
    write_spef -nets $objects $spef
} else {
    file rename -force $reports/wires_slow.spef $spef
    file delete $reports/wires_fast.spef
}
if {![file exists $spef]} {
    error "route loss: no parasitics written to $spef"
}
puts "route loss: tables in $reports"
