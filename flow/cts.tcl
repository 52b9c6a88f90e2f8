# Clock tree and repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] report.tcl]

# Build the tree from the west pin, eight sinks at most per leaf for the cells' fanout limit, with the
# strongest buffer at the root to carry the pin's wire across the memory wall
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
    -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW
report_clock_skew -digits 3 > $::env(REPORTS)/skew.rpt

# Read the mode again so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Free the test ports that the mode holds, so that the shift paths into the scan inputs get hold repair
foreach port $FREE_IN_FLOW {
    unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
puts [format "after the tree: setup %.3f hold %.3f" [functional_setup_slack] [sta::worst_slack -min]]

# Keep the spare flops from repair once the tree holds them, since the tree builder stops on a flop
# that is kept before it
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}

# Repair limits, setup and then hold at both corners
repair_design
repair_setup -skip_pin_swap
repair_hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_LIMIT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
report_clock_skew -digits 3 >> $::env(REPORTS)/skew.rpt
report_stage cts
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
