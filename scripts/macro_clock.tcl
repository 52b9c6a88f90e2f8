# Macro clock pins against their registers

source [file join [file dirname [info script]] .. flow load_corner.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance
set_extraction_rules_file $::env(RCX_RULES)
if {[[$block findNet $CLOCK_PORT] getWire] eq "NULL"} {
    error "macro clock: $::env(INPUT_DB) has no routed clock"
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "macro clock: $::env(INPUT_DB), $corner corner"

# Time both checks with the test ports held as the mode holds them
proc worst {side pins through} {
    if {$through} {
        set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
    } else {
        set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
    }
    if {![llength $ends]} {
        error "macro clock: no $side path [expr {$through ? {through} : {to}}] [get_full_name [lindex $pins 0]]"
    }
    set end [lindex $ends 0]
    list [expr {[$end slack] * 1e9}] [expr {[$end margin] * 1e9}] [get_full_name [$end startpoint]]
}

proc clock_arrivals {cells} {
    set values {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq ""} continue
        lappend values [sta::pin_property $pin arrival_max_rise]
    }
    if {![llength $values]} {
        error "macro clock: no register clock pin among [llength $cells] cells"
    }
    list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set out [open $::env(REPORTS)/macro_clock_$corner.tsv w]
puts $out "macro\tgroup\tpins\tregisters\tclock_ns\tmean_ns\tmin_ns\tmax_ns\tsetup_ns\tsetup_check_ns\thold_ns\thold_check_ns\tclock_to_output_ns\tworst_setup_from"
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock [sta::pin_property [get_pins $name/A_CLK] arrival_max_rise]

    # Group the connected pins that a register drives or loads
    set groups [dict create address {} data {} enable {} output {}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin_name [[$term getMTerm] getName]
        switch -glob $pin_name {
            A_ADDR* { set group address }
            A_DIN* - A_BM* { set group data }
            A_MEN - A_REN - A_WEN { set group enable }
            A_DOUT* { set group output }
            default { continue }
        }
        dict lappend groups $group [get_pins $name/$pin_name]
    }

    # Time each group against the registers that launch into it or capture from it
    dict for {group pins} $groups {
        if {![llength $pins]} {
            error "macro clock: $name has no connected $group pin"
        }
        if {$group eq "output"} {
            set cells [get_fanout -from $pins -endpoints_only -flat -only_cells]
            set through 1
            set delays {}
            foreach pin $pins {
                lappend delays [expr {[sta::pin_property $pin arrival_max_rise] - $clock}]
            }
            set clock_to_output [format %.4f [tcl::mathfunc::max {*}$delays]]
        } else {
            set cells [get_fanin -to $pins -startpoints_only -flat -only_cells]
            set through 0
            set clock_to_output -
        }
        set registers {}
        foreach cell $cells {
            if {[get_property $cell is_sequential] && ![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
                lappend registers $cell
            }
        }
        lassign [clock_arrivals $registers] number mean earliest latest
        lassign [worst max $pins $through] setup setup_check setup_from
        lassign [worst min $pins $through] hold hold_check
        puts $out [format "%s\t%s\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%s" $name $group \
            [llength $pins] $number $clock $mean $earliest $latest $setup $setup_check $hold $hold_check \
            $clock_to_output $setup_from]
    }
    incr count
}
close $out
if {$count == 0} {
    error "macro clock: no macro in $::env(INPUT_DB)"
}
puts "macro clock: $count macros"
