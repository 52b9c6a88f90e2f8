# Functional mode

source /opt/signoff/sdc.tcl

# Clock
# The layout closes at the 150 MHz grade, and sign-off of the 137.5 MHz grade sets PERIOD to 7.27 ns.
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 6.66}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Hold scan_en low because the functional mode never shifts the chains.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that the reset goes through the synchronizer as in the application.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set outside [at_mean_arrival clk]

# West interface: frame-fetch DMA, scan and test pins
set west_inputs [get_ports {in_valid in_data[*] in_last scan_en test_mode scan_in[*]}]
set west_outputs [get_ports {in_ready scan_out[*]}]
set_input_delay {*}$outside -max 2.9 $west_inputs
set_input_delay {*}$outside -min 0.0 $west_inputs
set_output_delay {*}$outside -max 2.9 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs

# East interface: entropy coder
set east_inputs [get_ports {out_ready}]
set east_outputs [get_ports {out_valid out_data[*]}]
set_input_delay {*}$outside -max 3.6 $east_inputs
set_input_delay {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 3.6 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Reset
# rst_n is asynchronous to clk and is sampled only by the two-flop synchronizer, so it gets a bound
# on its wire to the synchronizer in place of a clocked budget.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage absorbs any arrival of rst_n, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
