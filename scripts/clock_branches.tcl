# Clock tree branches at one corner

source [file join [file dirname [info script]] .. flow load_corner.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_extraction_rules_file $::env(RCX_RULES)
set dbu [$block getDbUnitsPerMicron]

# Time routed wires as extracted and placed ones as estimated
set root [$block findNet $CLOCK_PORT]
if {$root eq "NULL"} {
    error "clock branches: no net $CLOCK_PORT in $::env(INPUT_DB)"
}
if {[$root getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    set wires routed
} else {
    estimate_parasitics -placement
    set wires placed
}
puts "clock branches: $::env(INPUT_DB), $corner corner, $wires wires"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Measure a routed net by its wire and a placed one by the half perimeter of its pins
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($::dbu)}]
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [centre [$term getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [expr {[$box xMin] / double($::dbu)}]
        lappend ys [expr {[$box yMin] / double($::dbu)}]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Read a pin's arrival, and stop on a pin that the timer did not reach
proc arrival {name side} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "clock branches: no pin $name"
    }
    set value [sta::pin_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || $value > 1e6} {
        error "clock branches: no $side arrival at $name"
    }
    return $value
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

set sinks [open $::env(REPORTS)/clock_sinks_$corner.tsv w]
puts $sinks "pin\tmaster\tkind\tx_um\ty_um\tlate_ns\tearly_ns\tslew_ns\tdepth\tdriver\tnet\twire_um\tdistance_um\tgate\tpath"
set nets [open $::env(REPORTS)/clock_nets_$corner.tsv w]
puts $nets "net\tdriver\tmaster\tdepth\tx_um\ty_um\tloads\twire_um\tinput_ns\toutput_ns\tgate\tparent"
set counts [dict create register 0 gate 0 macro 0 net 0]

# Write one sink with the cells above it
proc write_sink {term kind depth driver net gate path} {
    global sinks counts
    set inst [$term getInst]
    set name [pin_name $term]
    lassign [centre $inst] x y
    if {$driver eq "port"} {
        set box [[[ord::get_db_block] findBTerm $::CLOCK_PORT] getBBox]
        set dx [expr {[$box xMin] / double($::dbu)}]
        set dy [expr {[$box yMin] / double($::dbu)}]
    } else {
        lassign [centre [[ord::get_db_block] findInst $driver]] dx dy
    }
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    set slew [sta::pin_property [get_pins $name] slew_max_rise]
    puts $sinks [format "%s\t%s\t%s\t%.1f\t%.1f\t%.4f\t%.4f\t%.4f\t%d\t%s\t%s\t%.1f\t%.1f\t%s\t%s" $name \
        [[$inst getMaster] getName] $kind $x $y [arrival $name max] [arrival $name min] $slew $depth $driver \
        [$net getName] [wire_length $net] $distance $gate [join $path " "]]
    dict incr counts $kind
}

# Walk the tree from the port through buffers, inverters and clock gates
proc walk {net depth gate path parent} {
    global nets counts
    # The port's row has no cell, so its place and times are left blank
    set driver port
    set master port
    set place {- -}
    set times {- -}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            set driver [$inst getName]
            set master [[$inst getMaster] getName]
            set place [lmap value [centre $inst] {format %.1f $value}]
            set input [expr {[string match sg13g2_slgcp_* $master] ? "CLK" : "A"}]
            set times [list [format %.4f [arrival $driver/$input max]] [format %.4f [arrival [pin_name $term] max]]]
        }
    }
    set loads [expr {[llength [$net getITerms]] - ($driver eq "port" ? 0 : 1)}]
    puts $nets [format "%s\t%s\t%s\t%d\t%s\t%s\t%d\t%.1f\t%s\t%s\t%s\t%s" [$net getName] $driver $master \
        $depth {*}$place $loads [wire_length $net] {*}$times $gate $parent]
    dict incr counts net
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set cell [[$inst getMaster] getName]
        set below [concat $path [list $driver]]
        if {[string match sg13g2_slgcp_* $cell] && [[$term getMTerm] getName] eq "CLK"} {
            write_sink $term gate $depth $driver $net $gate $below
            walk [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] [$inst getName] $below [$net getName]
        } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    walk [$output getNet] [expr {$depth + 1}] $gate $below [$net getName]
                }
            }
        } elseif {[[$inst getMaster] isBlock]} {
            write_sink $term macro $depth $driver $net $gate $below
        } elseif {[[$inst getMaster] isSequential]} {
            write_sink $term register $depth $driver $net $gate $below
        } else {
            error "clock branches: [pin_name $term] ($cell) on clock net [$net getName] is no buffer, gate, register or macro"
        }
    }
}
walk $root 0 free {} none
close $sinks
close $nets

# Stop on an empty tree
dict for {kind count} $counts {
    puts "clock branches: $count ${kind}s"
    if {$count == 0} {
        error "clock branches: no $kind found under $CLOCK_PORT"
    }
}
