# Scan stitch by location

set scan_master_name $SCAN_CELL

# Follow a net back through buffers and inverters to an input port
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Follow a net back through buffers and inverters to a tie cell
proc driven_by_tie {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match {sg13g2_tie*} $master]} {
            return 1
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Find the synchronizer's first stages: the raw reset on D, or a constant D and the raw reset on RESET_B
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master_name} continue
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    set data [[$inst findITerm D] getNet]
    if {[source_port $data] eq $RESET_PORT ||
        ([driven_by_tie $data] && [source_port [[$inst findITerm RESET_B] getNet]] eq $RESET_PORT)} {
        lappend first_stages $inst
    }
}
if {[llength $first_stages] == 0} {
    error "no synchronizer first stage found on $RESET_PORT"
}
puts "synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# Cut the flops into bands from the north, equal to one flop
set flops [lsort -real -decreasing -index 1 $flops]
set count [llength $flops]
set base [expr {$count / $SCAN_CHAINS}]
set extra [expr {$count % $SCAN_CHAINS}]
set start 0
set report [open $::env(REPORTS)/scan_chains.rpt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # Run east along the band's upper half and back west along its lower half
    set half [expr {($size + 1) / 2}]
    set upper [lsort -real -increasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set lower [lsort -real -decreasing -index 0 [lrange $band $half end]]
    set order [lmap item [concat $upper $lower] {lindex $item 2}]

    # Keep a synchronizer first stage off the end of the chain
    if {[lindex $order end] in $first_stages} {
        set index [llength $order]
        while {[incr index -1] >= 0 && [lindex $order $index] in $first_stages} {}
        if {$index < 0} {
            error "scan chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Link scan_in, the flops and scan_out
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $net
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set old $port_net
        $port disconnect
        $port connect $net
    }

    # Remove the tie that held scan_out low once nothing else reads it
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set readers 0
        set drivers {}
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {$readers == 0} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old
        }
    }
    puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
puts [exec cat $::env(REPORTS)/scan_chains.rpt]
