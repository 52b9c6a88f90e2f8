# Damaged floorplans for the flow's own checks

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set block [ord::get_db_block]

# List the macros and the scan flops by name
set macros {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$inst getName]
    } elseif {[$master getName] eq $SCAN_CELL} {
        lappend flops [$inst getName]
    }
}
set first [$block findInst [lindex [lsort $macros] 0]]
set second [$block findInst [lindex [lsort $macros] 1]]

# Move a macro to a new origin and fix it there
proc move_macro {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

switch $::env(FAULT) {
    macro_overlap {
        move_macro $second {*}[$first getLocation]
        puts "moved [$second getName] onto [$first getName]"
    }
    macro_off_grid {
        lassign [$first getLocation] x y
        move_macro $first [expr {$x + 1}] $y
        puts "moved [$first getName] by one database unit"
    }
    open_supply_pin {
        set inst [$block findInst [lindex [lsort $flops] 0]]
        [$inst findITerm VDD] disconnect
        puts "disconnected [$inst getName]/VDD"
    }
    cut_grid {
        set count 0
        foreach swire [[$block findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    odb::dbSBox_destroy $box
                    incr count
                }
            }
        }
        puts "removed $count vias of VDD"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db $::env(OUTPUT_DB)
