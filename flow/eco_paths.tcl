# Timing of the paths that a metal-only ECO made

source [file join [file dirname [info script]] load_corner.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Extract the routed wires and read them back for this corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).spef
read_spef -corner $corner $::env(OUTPUT).spef
file delete $::env(OUTPUT).spef

# Find the new registers on spare flops and the register inputs that the ECO moved
set flops {}
set report [open $::env(SPARE_REPORT)]
foreach line [split [read $report] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 1] eq $SCAN_CELL} {
        lappend flops [lindex $fields 2]
    }
}
close $report
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $SCAN_CELL || [lsearch -exact $flops [$inst getName]] >= 0} continue
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && [string match "$::env(ECO_PREFIX)out*" [$net getName]]} {
        lappend moved [$inst getName]
    }
}
puts "eco paths: [llength $flops] new registers, [llength $moved] moved register inputs"

# Write the worst setup and hold slack of each group of paths
proc slack {path} {
    if {$path eq "" || $path eq "NULL"} {
        return untimed
    }
    return [format %.4f [get_property $path slack]]
}
proc group_slack {group args} {
    set max [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1] 0]
    set min [lindex [find_timing_paths {*}$args -path_delay min -group_path_count 1] 0]
    set endpoint [expr {$max eq "" ? "" : [get_full_name [get_property $max endpoint]]}]
    puts $::out "$::env(MODE)\t$::corner\t$group\t[slack $max]\t[slack $min]\t$endpoint"
}
set out [open $::env(OUTPUT) w]
puts $out "mode\tcorner\tpaths\tsetup_ns\thold_ns\tworst_setup_endpoint"
set flag_d [get_pins [lmap name $flops {string cat $name /D}]]
set flag_clk [get_pins [lmap name $flops {string cat $name /CLK}]]
set moved_d [get_pins [lmap name $moved {string cat $name /D}]]
group_slack "lanes to the flags" -to $flag_d
group_slack "flags to out_data and the FIFO" -from $flag_clk -to $moved_d
group_slack "any path into the moved inputs" -to $moved_d
puts $out [format "%s\t%s\twhole block\t%.4f\t%.4f\t" $::env(MODE) $corner [sta::worst_slack -max] [sta::worst_slack -min]]
close $out
puts "wrote $::env(OUTPUT)"
