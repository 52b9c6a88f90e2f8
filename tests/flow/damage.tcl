# Damaged floorplans for the flow's own checks

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set block [ord::get_db_block]
set fault $::env(FAULT)

# Pick the first two macros in name order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
lassign $macros first second

# Move a macro by a new origin, keeping it fixed
proc move_macro {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

switch $fault {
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
        set inst [lindex [lsort -dictionary [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] getName] eq $SCAN_CELL ? [$inst getName] : [continue]}
        }]] 0]
        set iterm [[$block findInst $inst] findITerm VDD]
        $iterm disconnect
        puts "disconnected $inst/VDD"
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
        error "unknown fault $fault"
    }
}
write_db $::env(OUTPUT_DB)
